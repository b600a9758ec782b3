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
