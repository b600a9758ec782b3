Release 1.5 against the kit's rules that sign-off does not show: runs P34 and T36
==================================================================================

P34 and T36 are ``make signoff`` of commit 857535e (release 1.5's RTL and flow) from a fresh clone, with an
empty build folder and 8 threads. The run was stopped once the top's repair stage had written its GDS, during
the top's sign-off. Its final databases have the SHA-256 sums that the record of P33 and T35 gives
(``runs/2026-12-23-release-1.5-repeat.rst``), so the layouts are release 1.5's, byte for byte:

* ``carrier_equalizer/eco/6_final.odb``: 8469261be643b83ed2c5c573876ac3ceaeee9a9d954f05ee3b97bb01001bd6bf
* ``equalizer/eco/6_final.odb``: 07b34bea09c6f4434164c6c5b00c3c1b51399fc5e3fdacee1a093cb64b6a363a

The checks below were run on the final GDS files by hand, with the scripts of commits 31edcd6 and 9ae599b
(``make check-antenna-LEVEL`` and ``make check-tm2-spacing-LEVEL`` in their later form).

Strict antenna rule
-------------------

The kit's antenna deck, changed at run time so that a diode or driver counts at a layer only where the metal up
to that layer joins it (``flow/checks/kit_rules.mk``), at 4 threads:

===================  ===========  =======================================================================
Level                Time         Result
===================  ===========  =======================================================================
carrier_equalizer    9 min 22 s   no gate over a limit
equalizer            19 min 21 s  two gates over the Metal3 limit of 200 (each gate two polygons, 4 in all)
===================  ===========  =======================================================================

The two gates, found in the top's final database by their place:

* ``wire1620/A`` (``sg13g2_buf_1``) at (367.3, 379.9) um, net ``net301``, driven by ``u_carrier3/scan_out[1]``
  from inside the partition: cumulative ratio 284.1 on Metal3. The repair at global route put this buffer
  between the partition pin and its load after the partition diodes had been placed, so its input had none.
  OpenROAD's ``check_antennas -net`` reads 273.92 on Metal3 but takes the driver's diffusion area from the
  partition's abstract as joined at every layer, which allows 14,136, and passes it.
* ``wire1528/A`` (``sg13g2_buf_1``) at (432.1, 232.5) um, net ``u_mse_monitor2/_0008_``, driven by the
  top-level ``sg13g2_xnor2_1`` ``u_mse_monitor2/_1402_``, which the router joins on Metal4: ratio 200.2 on
  Metal3. OpenROAD's ``check_antennas -net`` reads 199.45 on Metal3 for the same net, so no repair saw it.

The kit's deck as installed passes both, because it counts a diode or driver on the net at every layer.

TopMetal2 spacing beside wide lines
-----------------------------------

The top's grid holds, besides its regular straps, four TopMetal2 wires from x 98.18 (135.98 for one) to
1,676.64 um: VSS at y 951 to 957 um and VDD at 959 to 965 um in the channel between carriers 3 and 2, VDD at
1,527 to 1,533 um and VSS at 2,119 to 2,125 um. The grid generator put them there to join the rails of the rows
that lie wholly inside the channels (one row from 956.34 to 960.12 um between carriers 3 and 2); running the
project's grid script on the placed floorplan without the partitions' grid gave the same four wires.

* ``flow/checks/tm2_spacing.drc`` (the rule TM2.bR as its table states it): one pair, at (887.41, 958.00) um,
  2.00 um apart along 1,578.46 um, against 5 um. On the partition's GDS it finds no pair.
* The kit's DRC deck, tables ``topmetal2``, ``mim``, ``pad`` and ``npnsubstratetie`` with its recommended
  rules (``run_drc.py``, deep mode, 1 min 19 s), and table ``topmetal2`` in flat mode (9 min 42 s): no marker.
  The deck measures TM2.bR with a shielded separation, and the two straps, both wider than 5 um, shield each
  other; the same separation made transparent finds the pair.
