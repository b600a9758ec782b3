Top rebuild (T7 to T9)
======================

The top was built again from synthesis on the rebuilt partition, with its own fitted layer RC (R1), a
synthesis margin of 1.10 ns and the repair stage on the routed database (T6). Each run used 8 threads, and
the repair stage 8.

T7: legalization at global route
--------------------------------

T7 ran on P8's views. Global route stopped in its own repair::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire1640
    [ERROR DPL-0036] Detailed placement failed.

``wire1640`` is an ``sg13g2_buf_8`` that ``repair_design`` put on ``u_mse_monitor0/error_i[4]``, a net from a
capture register beside carrier 0's pins at (136, 2,162) um to the monitor's logic in the south band at
(1,550, 150) um. It landed in the 10 um strip east of the partitions, which already held the output pins'
buffers, and when ``repair_timing`` resized it, its own legalization (with the placer's default reach of 240 um
and 100 rows, not the flow's) found no free site. The strip was widened to 20 um.

T8: legalization in the tree step
---------------------------------

T8 ran on P9's views with the 20 um strip. Global placement then drew 581 of the MSE monitors' cells into the
strip, towards the partitions' error pins, and the tree step stopped::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [INFO DPL-0035]  clkbuf_0_clock_group_u_carrier0_output
    [ERROR DPL-0036] Detailed placement failed.

The tree of carrier 0's output group had sinks on both sides of the partition, and its branch buffers stood
over it, farther than the default reach from any free row. Fixes: a soft blockage keeps global placement out of
the strip, as the spine's does (158 cells there after placement, the output buffers, against 774), and the tree
step's legalization takes the flow's reach, as global route's already did.

T9
--

T9 ran with the strip kept from global placement. Placement read +0.425 ns, the tree step's repair +0.153 ns
and global route +0.252 ns after its repair, with no overflow (0 of 869,233 Metal2 to TopMetal1 tracks over).
Detailed routing finished clean. The routed database, extracted as sign-off extracts it, read setup -0.033 ns,
hold +0.124 ns, two pins over their slew limit and two nets over the fanout limit.

The repair stage took three attempts on this database, each from the same routed input:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Extracted setup after it
     - Outcome
   * - 1
     - one round; ``repair_design`` split the fanout nets with ``sg13g2_buf_1``
     - -1.466 ns
     - a 1.1 mm register file net behind a weak buffer, judged on estimates
   * - 2
     - fanout split first with ``sg13g2_buf_4``, then a second round that reads the first one's extraction and
       only resizes
     - +0.032 ns
     - sign-off passed everything but the clock pin slew at typical: 164.6 ps against 150 on seven reg_clk
       register pins, whose leaf driver stood 1.1 mm away
   * - 3
     - registers over 400 um from their clock leaf driver get an ``sg13g2_buf_8`` among them (13 nets)
     - +0.038 ns, hold +0.047 ns
     - worst clock pin slew at typical 72.5 ps (own timing of the flow's SPEF)

The far leaf drivers come from the tree step's legalization with the flow's reach (T8's fix), which moved
reg_clk tree buffers from over the partitions into the spine. The second attempt's sign-off run passed DRC, LVS,
IR, mutants, gate-level simulation and every other check; the third is the one signed off.

Sign-off and own checks
-----------------------

``signoff run signoff/equalizer.toml --record`` on the third attempt: SIGNOFF PASS, 30 checks passed, with the
partition's own run (P9) also SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
   * - setup slack, slow, extracted
     - +0.038 ns
   * - hold slack, fast
     - +0.047 ns
   * - clock latency and skew (sign-off)
     - 2.407 ns, 0.284 ns
   * - worst clock pin slew at typical
     - 72.5 ps
   * - IR drop
     - 3.45 mV (0.288%)
   * - power at typical
     - 120.4 mW
   * - cell area, top's own cells
     - 166,938 um2
   * - flat timing over both levels (own check)
     - setup +0.018 ns slow, hold +0.047 ns fast
   * - flat clock insertion and skew (own check)
     - 2.485 to 2.808 ns, 0.323 ns
   * - scan shift (own check)
     - 18 of 18 chains intact
   * - RC correlation (own check)
     - 37.7% of 1,855 nets within 10% (missed), WNS 0.047 ns apart
   * - stage margins (own check)
     - synthesis +0.092, placement +0.087, tree -0.035, global route -0.086 ns
