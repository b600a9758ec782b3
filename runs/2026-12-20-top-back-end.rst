Top back end and sign-off (T4, T5)
==================================

The top was taken through its clock tree, routing and GDS twice: first on the partition's placement-stage
views (T4), then rebuilt from synthesis on its routed views (T5). Both runs used 6 to 8 threads.

Clock trunk
-----------

A ``sg13g2_buf_16`` root under the mid-south ``clk`` pin drives one repeater to the spine, where the trunk
splits into halves between the partition clock pins, with one ``sg13g2_buf_16`` beside each pin. The split is
symmetric, so the four partition pins arrive within 25 ps without padding, unlike the plan's single padded
trunk. The top's own registers form six groups (the south band, the master memory, and the registers up the
spine beside each partition), each with its own root padded with ``sg13g2_buf_2`` stages to the partition pins'
arrival plus the partition's internal insertion read from its timing view. ``reg_clk`` has its own root buffer
beside its pin from T5 on.

T4, placement-stage views
-------------------------

The first attempts show why the views matter. The placement-stage view has no tree, and its clock arcs gave
0.89 to 5.14 ns of insertion, which drove the padding to 4.7 ns, setup to -3.1 ns and 1,454 hold buffers before
detailed placement failed with DPL-0036. With the insertion taken from the partition's CTS report instead, T4
routed with no violation, but sign-off failed on eleven items, among them::

    fail setup/func/slow_1p08V_125C: -0.651 ns ... u_register_file/address[4] to read_data[1]
    fail hold: -0.139 ns at fast, 13 endpoints from the partitions' acc_data into the engine
    lvs gds/macros: the partition's GDS was written again after the top merged it

A check of the final netlist also found that the trunk script gave each buffer and its net one name, which made
the netlist illegal Verilog and left 1,183 lines of its SPEF unread.

T5, routed partition views
--------------------------

The trunk's nets got their own names, port buffers lost their brackets, global route got a 0.30 ns setup
margin (the read path had looked 0.53 ns better there than extracted) and hold repair a 0.15 ns margin, and the
top was rebuilt from synthesis on the routed partition's LEF and Liberty. Global route had no overflow on any
layer and detailed route no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - setup slack at sign-off, slow
     - -0.651 ns
     - -0.113 ns (2 endpoints)
   * - hold slack at sign-off, fast
     - -0.139 ns
     - +0.082 ns
   * - clock insertion over both levels, flat, slow with derates
     - 
     - 2.056 to 2.507 ns
   * - clock skew over both levels, flat
     - 1.032 ns
     - 0.451 ns
   * - IR drop at the top
     - not run
     - 0.23% (VDD), 0.21% (VSS)
   * - DRC, LVS
     - not finished, failed
     - pass, pass
   * - power on the workload
     - 
     - 143.4 mW

The sign-off of T5 ran in two parts (every check but DRC, and DRC alone) and ended::

    SIGNOFF FAIL equalizer (not signed off): 19 passed; failed: mutants, crossings, power, ir, lvs,
    parasitics, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults; not run: drc

where crossings, power, ir, lvs, parasitics, clocks and levels failed only on pending rows left from T4 under
which nothing failed any more, and DRC passed alone in 923 s. The real misses are

* setup -0.113 ns on two endpoints of the register file's read path. Global route repaired at nominal RC to
  +0.295 ns, and sign-off times the slow corner at 1.12 times that capacitance, where a ``nand2_1`` drives
  181 fF on the path;
* one slew of 2.708 ns against 2.507 ns on ``err_i[15]``, which runs unbuffered about 1.3 mm from carrier 2's
  error output to its monitor in the south band;
* mutants 25 of 30 against 26. The mutant that drops the reset of ``partial_start`` in a MAC lane was set aside
  as reaching no output in every other run, but its analysis did not finish in this one, which ran beside the
  DRC run. The other four survivors are explained in the *Verification notes*;
* no ``runs/signoff.csv`` row for the top yet.

The next round buffers the partitions' outputs at their pins and times the flow's slow corner at the sign-off
capacitance, or raises the global-route margin to about 0.5 ns.
