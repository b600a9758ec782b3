Release 1.2 (P15 to P18, T15 to T18)
====================================

Release 1.1 placed 100,140 standard cells against about 80,000 planned, while synthesis gave 75,732. Release
1.2 recovers the area that served no function: the tie cells, and the buffers that margins larger than their
cause had added. The RTL and the testbench are those of release 1.1. P15 to P17 and T15 to T17 were built and
judged first. The last of them moved sign-off's recorded figures by more than the 2% that its ``record`` check
allows, so the record was renewed from them, and the release run P18/T18 rebuilt everything from the commit
that holds it.

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - Outcome
   * - P15, T15
     - working tree, 8 threads
     - tie plan and the lower partition. Partition SIGNOFF FAIL on ``electrical``: a tree buffer drove 16
       loads. Top SIGNOFF FAIL on ``clocks``: 237 ps of clock pin slew at typical on four reg_clk registers.
   * - P16, T16
     - working tree, 4 threads
     - the two faults fixed, the new margins. Sign-off's ``clocks``, ``electrical`` and ``slack`` alone pass
       at both levels (P16 +0.141 / +0.043 ns, T16 +0.095 / +0.091 ns). T16 reads P15's views.
   * - P17, T17
     - 5b8c2ec
     - the release flow. SIGNOFF FAIL at both levels on ``record`` alone (and ``levels`` at the top, which
       reads the partition's verdict): cell area, outline and wire length had moved. The record was renewed
       with ``signoff run --record --only placement,routing,slack,power`` on these databases (752fb5c).
   * - P18, T18
     - 752fb5c
     - the release run, ``make signoff`` from a fresh clone with ``build/`` linked to an empty folder under
       /var/cache, 8 threads and an empty HOME. SIGNOFF PASS at both levels, and ``signoff run --release``
       afterwards SIGNOFF PASS at both levels. Every own check passed but the RC check's per-net figure,
       which ``signoff/pending`` lists. Both final databases are byte for byte those of P17 and T17, and
       sign-off's figures are the same but for the RTL simulation's run time.

Where the cells came from
-------------------------

``make cell-roles`` (``flow/cell_roles.py``) compares each stage's database with the one before, instance by
instance, and counts what it adds, removes and resizes by role. On release 1.1 (P14, T14,
``2026-12-21-cell-roles-P14-T14.rst``) it gave these main items.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, each
     - Top's own cells
   * - floorplan, tie cells
     - +3,221 (23,362 um2)
     - +528
   * - placement repair, fanout, wire and slew buffers
     - +1,952 (1,772 for the fanout of 8, 514 of them the ``scan_en`` tree)
     - +1,147 (768 for the fanout, 204 of them ``scan_en``)
   * - clock tree, clock buffers
     - +1,141
     - +355
   * - clock tree, hold buffers
     - +77
     - +177
   * - global route and repair stage
     - +26 buffers and hold buffers
     - +71 buffers and hold buffers, +6 clock buffers

Tie cells were the largest item with no function. The fanout buffers and the clock tree serve the kit's
fanout limit of 8, which sign-off holds. The split of the fanout buffers by net (``scan_en``, and 132 on
``top_rst_n`` at the top) comes from a one-off query of P14's and T14's placement, not from the table. Two
margins were examined against their cause (doc/flow.rst, *Repair margins*): the top's hold margin of 0.15 ns,
three times the hold uncertainty, and the partition's 45% load margin.

Tie cells by plan
-----------------

The stock floorplan step gave every tied pin its own tie cell. The flow now skips it and splits each tie net
after global placement into clusters of at most 8 loads within 40 um, with one tie cell at each cluster's
centre (the flow notes, *Tie cells*, derive both values). P18 and T18 report::

    tie plan: 457 tie cells for 3217 loads, at most 8 loads and 45.2 um from a load to its tie
    tie plan: 138 tie cells for 529 loads, at most 8 loads and 45.8 um from a load to its tie

.. list-table::
   :header-rows: 1

   * - Tie nets (final database, slow corner)
     - P14
     - P18
     - T14
     - T18
   * - tie cells
     - 3,217
     - 457
     - 526
     - 138
   * - loads per tie net, most and mean
     - 1, 1.00
     - 8, 7.04
     - 4, 1.01
     - 8, 3.83
   * - longest tie net, routed
     - 77.7 um
     - 121.6 um
     - 1,956.9 um
     - 117.0 um
   * - worst slew at a tie load
     - 0.006 ns
     - 0.014 ns
     - 0.314 ns
     - 0.019 ns

T14's longest tie net joined ``coef_data[15]`` of all four partitions. The stock step had tied a synthesis
buffer's input, and the buffer's removal after it then joined the four pins to that one tie cell. The plan
runs after the removal, so each pin gets a tie cell beside it. The kit's tie cells have no timing arc, so the
slews are the wire's alone. On the new netlists sign-off's equivalence, gate-level simulation (the bench from
three random starts and from all ones), LVS and antenna checks pass, and so does the own scan shift through all
18 chains (P18, T18). The own four-state check simulates the RTL, which did not change, and passes in CI.

Repair buffers by cause
-----------------------

* The top's hold margin is now 0.10 ns, the estimate's measured optimism near the limit on T14. Its tree step
  inserted 139 hold buffers in place of 177, and the top signs off with +0.128 ns of hold slack (T14 +0.117).
* The partition's load margin is now 37%, from the estimate's measured error on long nets. Placement repair
  inserted 1,908 buffers in place of 1,952 (fanout 1,759, wire 117).
* The partition's hold margin of 0.05 ns stays (flow notes). The fanout buffers, the clock tree and the scan
  enable's tree serve the kit's fanout limit, and none was changed.

Two faults of the new layout
----------------------------

P15's tree step left one buffer driving 16 loads, which sign-off's ``electrical`` check failed::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_g_lane[0].u_mac.product_clk/X 16 (at most 8)

The leaf net ``g_lane[0].u_mac.product_clk`` (74 flip-flops in 193 x 222 um) had an H-tree of four levels
whose segments were all shorter than the buffer distance, so the tree builder put no buffer at its branch
points and the root drove all 16 clusters. ``hooks/clock_fanout.tcl`` now clones such a buffer at the tree
step, each copy driving up to eight neighbouring loads, which keeps the branch's depth. P16 and P17 cloned
one buffer and passed, and so did P18.

T15's repair stage had placed one reach buffer for five ``reg_clk`` registers that lay beyond 400 um of their
leaf driver, at their centre. They lay on both sides of the driver, from 0.79 mm to 2.62 mm up the spine, so
the buffer stood 1 mm from the nearest one::

    fail slew/func/typ_1p20V_25C: 237.09 ps (at most 150), u_register_port/reg_rdata[6]$_DFFE_PP_/CLK; 4 of 1105 pins over

The stage now gives each group of far registers within 400 um of its first register a buffer of its own. T16
placed four, and sign-off's ``clocks`` check passed on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - P18
     - T14
     - T18
   * - placed standard cells
     - 22,487
     - 19,657
     - 10,192
     - 9,540
   * - standard-cell area (sign-off)
     - 355,875 um2
     - 335,005 um2
     - 168,119 um2
     - 160,264 um2
   * - outline
     - 1,500.80 x 602.12 um
     - 1,500.80 x 571.88 um
     - 1,687.04 x 2,700.02 um
     - 1,687.04 x 2,700.02 um
   * - utilization (own check, partition)
     - 53.6%
     - 54.1%
     -
     -
   * - global route, the flow's estimate
     - +0.285 ns
     - +0.211 ns
     - +0.163 ns
     - +0.229 ns
   * - repair stage, first extraction
     - +0.188 ns
     - -0.004 ns
     - +0.061 ns
     - +0.261 ns
   * - sign-off setup, hold
     - +0.188, +0.059 ns
     - +0.141, +0.043 ns
     - +0.060, +0.117 ns
     - +0.262, +0.128 ns
   * - long nets within 10%
     - 55.2% of 2,049
     - 59.9% of 1,967
     - 55.3% of 1,913
     - 53.1% of 1,700
   * - global-route WNS less extracted
     - 0.097 ns
     - 0.215 ns
     - 0.102 ns
     - -0.032 ns
   * - routed wire
     - 899,150 um
     - 867,089 um
     - 1,222,951 um
     - 1,013,305 um
   * - power, leakage (sign-off, typical)
     - 25.95 mW, 18.8 uW
     - 26.02 mW, 17.5 uW
     - 120.49 mW, 33.9 uW
     - 120.07 mW, 45.6 uW
   * - decap and fill cells
     - 19,699, 11,326
     - 17,893, 9,625
     - 40,683, 6,631
     - 55,742, 6,261

Over both levels the placed cells fell from 100,140 to 88,168, by 11,972. The tie cells account for 11,428
of them (2,760 in each partition and 388 at the top), and fewer data, clock and hold buffers for the other
544. The specification expected about 89,000.

The RC check on partition output ports
--------------------------------------

Release 1.1 noted that ``flow/checks/rc_nets.tcl`` read about 10 fF less on nine partition output-port nets.
On P14's ten output-port nets over 100 um the check's wire and pin figures agree within 0.01 fF, on both the
estimated and the extracted side, with sign-off's slow SPEF, ``report_net``, the driver's load in
``report_checks`` and the flow's own SPEF of the scaled estimate. The pin figure holds the constraints' 10 fF
``set_load`` on both sides. The difference did not appear again. It equals that load, so the earlier reading
most likely compared against figures without it. Neither the check nor the netlist showed a fault, and the
check was left as it is. Its bad input still fails (P18).

What got worse or was left unchecked
------------------------------------

* The partition's global-route WNS stands 0.215 ns from its first extraction, against the target's 0.22 ns.
  The lower partition's first extraction read -0.004 ns, on the paths from ``u_input.run`` that the repair
  stage then lifts to +0.141 ns.
* The partition's hold slack fell from +0.059 to +0.043 ns and the flat hold slack from +0.059 to +0.052 ns.
* The top's leakage rose from 33.9 to 45.6 uW because the taller south band holds 15,059 more decap cells.
* The two southern partitions are now clocked 0.06 ns after the northern ones, since the trunk's southern
  branch also feeds the padded root of the top's registers beside ``u_carrier3``. The flat skew rose from
  0.371 to 0.411 ns, against 0.6 ns.
* The hold margin sweep and the load margin trial ran only to the tree step and to placement repair on the
  release 1.1 databases. Global route and the repair stage were judged in the full runs alone.
