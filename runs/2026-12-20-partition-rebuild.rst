Partition rebuild (P8, P9)
==========================

The partition was built again from synthesis with the fitted layer RC (R1), the ``sg13g2_buf_4`` clock tree
of the trial (P7), the outline grown to the measured cells, a synthesis margin of 1.10 ns and the repair stage
on the routed database (T6). Both runs used 8 threads.

P8
--

The outline came out 1,480.80 x 578.34 um. After the tree the cells took 53.35% of the core less the lane
memories, and 53.41% in the final database. Global route read setup +0.005 ns after its repair. The
repair stage's extraction of the routed database read -0.449 ns over 131 endpoints, and ten upsized gates and
one buffer took it to +0.042 ns.

Sign-off failed on two causes::

    fail fanout/func/slow_1p08V_125C: 25 pins over; worst clkbuf_0_g_lane[0].u_correlator.added_clk/X 16 (at most 8)
    fail opens: 9 of 22214 signal nets open: clock_trunk_0_0_net (clock_pad_0_25247/A on Metal1 at
         134.907 262.500 um does not reach clock_pad_0_05245/A), ...
    fail rule/M3.d: 5 of 'Min. Metal3 area (um2) = 0.144' at (136.32, 269.22) in carrier_equalizer, ...

At a buffer distance of 300 um the tree builder put the root of each larger leaf tree 16 buffers deep, over
the kit's fanout limit of 8, which also binds clock nets. The repair stage's detailed route changed 72 nets
that it had not been asked to route; 45 were plain nets, routed again cleanly, and 27 had the trunk's
non-default rule of double width and spacing, whose wires it left open or short of minimum area. Every trunk
net lost length against the database before the repair (``clock_trunk_1_0_net`` 1,311 um to 917 um).

P9
--

Fixes: the buffer distance is 150 um, at which a CTS trial on P8's placement put no clock net over a fanout
of 8 and built 15,718 um2 of tree (53.98% after the tree in P8's outline); the trunk keeps the default
width and spacing; and the outline grows to 1.20 times the synthesized cells, 1,480.80 x 582.12 um.

After the tree the cells took 53.98% of the core less the lane memories; no clock net drove more than 8 loads.
Global route read -0.053 ns after its repair, with no overflow. Extracted as sign-off extracts it, the routed
database read -0.665 ns, and the repair stage's first round upsized
gates and split two nets of tied memory mask pins, which ``repair_design`` had left at ten loads each; the second
round found nothing to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
   * - setup slack, slow, extracted
     - +0.018 ns
   * - hold slack, fast
     - +0.052 ns
   * - clock latency and skew (sign-off)
     - 1.600 ns, 0.184 ns
   * - worst clock pin slew at typical
     - 84.8 ps
   * - IR drop
     - 1.35 mV (0.113%)
   * - power at typical
     - 25.95 mW
   * - cell area
     - 355,475 um2, 53.56% of the core less the lane memories
   * - RC correlation (own check)
     - 47.0% of 2,006 nets within 10%, global-route WNS +0.315 ns against -0.141 ns extracted (both missed)
   * - stage margins (own check)
     - synthesis +0.115, placement +0.102, tree +0.058, global route -0.072 ns
