Runs
====

Each row is one flow run that decided something. Slacks are at the slow corner (1.08 V, 125 C) with 5% derates
and 0.22 ns setup uncertainty, from the flow's own estimates unless the row says otherwise. A dash means the
run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - carrier_equalizer
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 265,586 (+ 192,535 SRAM)
     - `partition first synthesis <2026-12-20-partition-first-synthesis.rst>`_
   * - P2
     - carrier_equalizer
     - placement
     - -0.109
     - -2.3
     - not repaired
     - -
     - -
     - 339,574 (+ 192,535 SRAM)
     - `partition placement <2026-12-20-partition-placement.rst>`_
   * - P3
     - carrier_equalizer
     - placement, Metal5 straps
     - -0.09
     - -7.87
     - -0.42 (into an SRAM)
     - -
     - -
     - 339,266 (+ 192,535 SRAM)
     - `partition placement <2026-12-20-partition-placement.rst>`_
   * - P4
     - carrier_equalizer
     - placement
     - 0.00 (worst +0.15)
     - 0.00
     - not repaired
     - -
     - -
     - 338,280 (+ 192,535 SRAM)
     - `partition placement <2026-12-20-partition-placement.rst>`_
   * - P5
     - carrier_equalizer
     - sign-off
     - +0.222 (extracted)
     - 0.00
     - +0.035 (fast)
     - 0
     - 209
     - 386,634 (+ 192,535 SRAM)
     - `partition back end <2026-12-20-partition-back-end.rst>`_
   * - P6
     - carrier_equalizer
     - sign-off, SIGNOFF PASS
     - +0.199 (extracted)
     - 0.00
     - +0.011 (fast)
     - 0
     - 0
     - 387,108 (+ 192,535 SRAM)
     - `partition back end <2026-12-20-partition-back-end.rst>`_
   * - T1
     - equalizer
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 186,036 with the master SRAM
     - `top floorplan and global route <2026-12-20-top-global-route.rst>`_
   * - T2
     - equalizer
     - trial global route
     - 0.00 (worst +0.34)
     - 0.00
     - -
     - 4,454
     - -
     - -
     - `top floorplan and global route <2026-12-20-top-global-route.rst>`_
   * - T3
     - equalizer
     - trial global route
     - 0.00 (worst +0.38)
     - 0.00
     - -
     - 0
     - -
     - -
     - `top floorplan and global route <2026-12-20-top-global-route.rst>`_
   * - T4
     - equalizer
     - sign-off (no DRC verdict)
     - -0.651 (extracted)
     - not read
     - -0.139 (fast)
     - 0
     - not finished
     - not read
     - `top back end <2026-12-20-top-back-end.rst>`_
   * - T5
     - equalizer
     - sign-off, SIGNOFF FAIL
     - -0.113 (extracted)
     - -0.129
     - +0.082 (fast)
     - 0
     - 0
     - 165,750 (+ partitions and SRAM)
     - `top back end <2026-12-20-top-back-end.rst>`_
   * - P7
     - carrier_equalizer
     - clock tree trial on P6's placement (three variants)
     - +0.137 (variant c, after the tree)
     - 0.00
     - -
     - -
     - -
     - 352,182 (+ 192,533 SRAM), variant c
     - `partition clock tree <2026-12-20-partition-clock-tree.rst>`_
   * - P8
     - carrier_equalizer
     - sign-off, SIGNOFF FAIL (fanout, trunk opens)
     - +0.042 (own extraction after repair)
     - 0.00
     - +0.052 (fast)
     - 0
     - 12 (minimum area)
     - 351,424 (+ 192,533 SRAM)
     - `partition rebuild <2026-12-20-partition-rebuild.rst>`_
   * - P9
     - carrier_equalizer
     - sign-off, SIGNOFF PASS
     - +0.018 (extracted)
     - 0.00
     - +0.052 (fast)
     - 0
     - 0
     - 355,475 (+ 192,533 SRAM)
     - `partition rebuild <2026-12-20-partition-rebuild.rst>`_
   * - R1
     - both
     - layer RC fit on P6 and T5
     - -
     - -
     - -
     - -
     - -
     - -
     - `layer RC <2026-12-20-layer-rc.rst>`_
   * - T6
     - equalizer
     - repair stage trial on T5
     - +0.247 (own extraction)
     - 0.00
     - +0.074 (fast)
     - 0
     - not run
     - -
     - `repair on the routed database <2026-12-20-eco.rst>`_
   * - T7
     - equalizer
     - global route, stopped (DPL-0036)
     - -0.074 (placement)
     - -
     - -
     - -
     - -
     - 146,259 placed
     - `top rebuild <2026-12-21-top-rebuild.rst>`_
   * - T8
     - equalizer
     - tree step, stopped (DPL-0036)
     - +0.473 (placement)
     - -
     - -
     - -
     - -
     - 147,464 placed
     - `top rebuild <2026-12-21-top-rebuild.rst>`_
   * - T9
     - equalizer
     - sign-off, SIGNOFF PASS
     - +0.038 (extracted)
     - 0.00
     - +0.047 (fast)
     - 0
     - 0
     - 166,938 (+ partitions and SRAM)
     - `top rebuild <2026-12-21-top-rebuild.rst>`_
   * - V1
     - both
     - hand-off views on copies of P9 and T9, written in OpenSTA and read back
     - -
     - -
     - -
     - -
     - -
     - -
     - `timing views <2026-12-21-views.rst>`_
   * - P24
     - carrier_equalizer
     - sign-off (extracted)
     - +0.062
     - 0.000
     - +0.071
     - -
     - 0
     - 529,551 (flow's final report)
     - `release 1.5 candidate <2026-12-22-release-1.5-candidate.rst>`_
   * - T26
     - equalizer
     - sign-off (extracted)
     - +0.125
     - 0.000
     - +0.057
     - -
     - 0
     - 3,644,007 (flow's final report)
     - `release 1.5 candidate <2026-12-22-release-1.5-candidate.rst>`_
   * - T27
     - equalizer
     - sign-off (extracted), register file gated
     - +0.216
     - 0.000
     - +0.076
     - -
     - 0
     - -
     - `release 1.5 development <2026-12-22-release-1.5-dev.rst>`_
   * - P25
     - carrier_equalizer
     - sign-off (extracted), spares with the floorplan, repair at 0.12 ns
     - +0.173
     - 0.000
     - +0.051
     - -
     - 0
     - -
     - `release 1.5 development <2026-12-22-release-1.5-dev.rst>`_
   * - P26
     - carrier_equalizer
     - sign-off (extracted), spares on the site grid, SIGNOFF FAIL
     - -0.068
     - -0.30
     - +0.051
     - -
     - 0
     - -
     - `release 1.5 development <2026-12-22-release-1.5-dev.rst>`_
   * - T28
     - equalizer
     - sign-off (extracted), SIGNOFF FAIL (setup, capacitance)
     - -0.131
     - -
     - -
     - -
     - 0
     - -
     - `release 1.5 development <2026-12-22-release-1.5-dev.rst>`_
   * - P27
     - carrier_equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.311
     - 0.000
     - +0.050
     - -
     - 0
     - 341,953 (sign-off)
     - `release 1.5 run <2026-12-22-release-1.5.rst>`_
   * - T29
     - equalizer
     - sign-off (extracted), SIGNOFF FAIL (setup goal, record)
     - +0.027
     - 0.000
     - +0.076
     - -
     - 0
     - 179,763 (sign-off)
     - `release 1.5 run <2026-12-22-release-1.5.rst>`_
   * - P28
     - carrier_equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.311
     - 0.000
     - +0.050
     - -
     - 0
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - T30
     - equalizer
     - sign-off (extracted), SIGNOFF FAIL (goals and record ask for the met setup row to go)
     - +0.188
     - 0.000
     - +0.080
     - -
     - 0
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - P29
     - carrier_equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.311
     - 0.000
     - +0.050
     - -
     - 0
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - T31
     - equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.188
     - 0.000
     - +0.080
     - -
     - 0
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - K1
     - equalizer
     - repair stage from the tree step on T29's placement, leaf reach and clock guides
     - +0.286
     - -
     - +0.103
     - -
     - -
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - K2
     - carrier_equalizer
     - repair stage from the tree step on P27's placement, leaf reach
     - +0.317
     - -
     - +0.054
     - -
     - -
     - -
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - P30
     - carrier_equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.317
     - 0.000
     - +0.053
     - -
     - 0
     - 341,891 (sign-off)
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - T32
     - equalizer
     - sign-off (extracted), SIGNOFF PASS
     - +0.165
     - 0.000
     - +0.107
     - -
     - 0
     - 180,917 (sign-off)
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - P31
     - carrier_equalizer
     - sign-off (extracted), SIGNOFF PASS, also with ``--release``
     - +0.317
     - 0.000
     - +0.053
     - -
     - 0
     - 341,891 (sign-off)
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - T33
     - equalizer
     - sign-off (extracted), SIGNOFF PASS, also with ``--release``
     - +0.165
     - 0.000
     - +0.107
     - -
     - 0
     - 180,917 (sign-off)
     - `release 1.5 <2026-12-23-release-1.5.rst>`_
   * - P32
     - carrier_equalizer
     - synthesis; sign-off's ``lock`` and ``size`` pass, 15,796 cells against a bar of 26,250
     - -
     - -
     - -
     - -
     - -
     - 264,400 (+ 192,535 SRAM)
     - `size bars <2026-12-23-size-bars.rst>`_
   * - T34
     - equalizer
     - synthesis; sign-off's ``lock`` and ``size`` pass, 7,484 cells against a bar of 15,000
     - -
     - -
     - -
     - -
     - -
     - 186,718 with the master SRAM
     - `size bars <2026-12-23-size-bars.rst>`_
   * - P33
     - carrier_equalizer
     - sign-off (extracted) of commit 10a23ba under the locked size bars, SIGNOFF PASS, also with ``--release``
     - +0.317
     - 0.000
     - +0.053
     - -
     - 0
     - 341,891 (sign-off)
     - `release 1.5 repeated <2026-12-23-release-1.5-repeat.rst>`_
   * - T35
     - equalizer
     - sign-off (extracted) of commit 10a23ba under the locked size bars, SIGNOFF PASS, also with ``--release``
     - +0.165
     - 0.000
     - +0.107
     - -
     - 0
     - 180,917 (sign-off)
     - `release 1.5 repeated <2026-12-23-release-1.5-repeat.rst>`_
   * - P34
     - carrier_equalizer
     - GDS of commit 857535e (release 1.5, final database byte-identical to P33's), strict antenna check by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 1.5 against the kit's rules <2026-12-24-kit-rules-release-1.5.rst>`_
   * - T36
     - equalizer
     - GDS of commit 857535e (release 1.5, final database byte-identical to T35's), strict antenna and
       TopMetal2 spacing checks by hand: two gates over the antenna limit, one pair of straps 2 um apart
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 1.5 against the kit's rules <2026-12-24-kit-rules-release-1.5.rst>`_
   * - P35
     - carrier_equalizer
     - sign-off (extracted) of commit 31edcd6, block diodes; SIGNOFF FAIL on the record's cell area alone
     - +0.303
     - 0.000
     - +0.055
     - -
     - 0
     - 346,270 (sign-off)
     - `block diodes, first run <2026-12-24-block-diodes-P35-T37.rst>`_
   * - T37
     - equalizer
     - sign-off (extracted) of commit 31edcd6, block diodes and no channel rows; SIGNOFF FAIL on one output's
       setup, the setup goal and the record
     - -0.137
     - -0.137
     - +0.085
     - -
     - 0
     - 183,650 (sign-off)
     - `block diodes, first run <2026-12-24-block-diodes-P35-T37.rst>`_
   * - P36
     - carrier_equalizer
     - sign-off (extracted) of commit d55d633, block diodes with named targets; SIGNOFF FAIL on the record's cell
       area alone, then SIGNOFF PASS with the record renewed (commit 71ef309), also with ``--release``; release 1.6
     - +0.294
     - 0.000
     - +0.051
     - -
     - 0
     - 345,794 (sign-off)
     - `release 1.6 <2026-12-24-release-1.6.rst>`_
   * - T38
     - equalizer
     - sign-off (extracted) of commit d55d633; strict antenna and TopMetal2 spacing checks pass; the sign-off in
       ``make signoff`` stopped unfinished, then SIGNOFF PASS with the record renewed (commit 1d3389a), also with
       ``--release``; release 1.6
     - +0.130
     - 0.000
     - +0.077
     - -
     - 0
     - 182,414 (sign-off)
     - `release 1.6 <2026-12-24-release-1.6.rst>`_
   * - P37
     - carrier_equalizer
     - sign-off (extracted) of commit 6ac9675, clean ``make signoff``; final database byte-identical to P36's;
       SIGNOFF PASS
     - +0.294
     - 0.000
     - +0.051
     - -
     - 0
     - 345,794 (sign-off)
     - `release 1.6 <2026-12-24-release-1.6.rst>`_
   * - T39
     - equalizer
     - sign-off (extracted) of commit 6ac9675, clean ``make signoff``; final database byte-identical to T38's;
       SIGNOFF PASS
     - +0.130
     - 0.000
     - +0.077
     - -
     - 0
     - 182,414 (sign-off)
     - `release 1.6 <2026-12-24-release-1.6.rst>`_

   * - R2
     - both
     - RC check timed at the flow's slow corner, on P9 and T9
     - -
     - -
     - -
     - -
     - -
     - -
     - `RC check at the flow's corner <2026-12-21-rc-corner.rst>`_
   * - R3
     - carrier_equalizer
     - detailed route from P9's tree, estimate scaled by track usage
     - -0.094 (own extraction)
     - -2.07
     - -
     - 0
     - 0
     - -
     - `estimate by track usage <2026-12-21-rc-congestion.rst>`_
   * - R4
     - carrier_equalizer
     - detailed route from P9's tree, double spacing on long nets; stopped in detailed routing, so its
       correlation and slack were never measured
     - -
     - -
     - -
     - -
     - 3,101 after two passes
     - -
     - `double spacing <2026-12-21-rc-spacing.rst>`_
   * - R5
     - equalizer
     - detailed route from T9's tree, estimate scaled by track usage
     - +0.076 (own extraction)
     - -
     - -
     - 0
     - 0
     - -
     - `estimate by track usage <2026-12-21-rc-congestion.rst>`_
   * - P10
     - carrier_equalizer
     - release run, sign-off, SIGNOFF PASS
     - +0.040 (extracted)
     - 0.00
     - +0.052 (fast)
     - 0
     - 0
     - 355,485 (+ 192,533 SRAM)
     - `release run <2026-12-21-release.rst>`_
   * - T10
     - equalizer
     - release run, sign-off, SIGNOFF PASS
     - +0.038 (extracted)
     - 0.00
     - +0.047 (fast)
     - 0
     - 0
     - 166,938 (+ partitions and SRAM)
     - `release run <2026-12-21-release.rst>`_
   * - R6
     - carrier_equalizer
     - repair stage from P10's tree, estimate scaled by track usage in the flow; stopped in the repair stage's
       second round (unrouted nets, fixed in cf8f6b7)
     - -0.147 (own extraction); +0.040 after the first round
     - -5.27
     - +0.050 (fast)
     - 0
     - 0
     - -
     - `estimate in the flow <2026-12-21-estimate-in-flow.rst>`_
   * - R7
     - equalizer
     - repair stage from T10's tree, estimate scaled by track usage in the flow, partition views of P10
     - +0.076 (own extraction); +0.075 after repair
     - 0.00
     - +0.112 (fast)
     - 0
     - 0
     - -
     - `estimate in the flow <2026-12-21-estimate-in-flow.rst>`_
   * - P11
     - carrier_equalizer
     - release run of 3321375, sign-off, SIGNOFF FAIL (three memory pins over their load limit)
     - +0.196 (extracted)
     - 0.00
     - +0.059 (fast)
     - 0
     - 0
     - 355,739 (+ 192,533 SRAM)
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - T11
     - equalizer
     - release run of 3321375, repair stage; sign-off stopped
     - +0.155 (own extraction)
     - 0.00
     - +0.124 (fast)
     - 0
     - 0
     - -
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - P12
     - carrier_equalizer
     - release run of eede9ea, sign-off, SIGNOFF PASS
     - +0.188 (extracted)
     - 0.00
     - +0.059 (fast)
     - 0
     - 0
     - 355,875 (+ 192,533 SRAM)
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - T12
     - equalizer
     - release run of eede9ea, sign-off, SIGNOFF FAIL (one antenna violation)
     - +0.060 (extracted)
     - 0.00
     - +0.117 (fast)
     - 0
     - 0
     - 168,113 (+ partitions and SRAM)
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - P13
     - carrier_equalizer
     - release run of 17ccf87, repair stage, with the same setup slack as P12; the run ended in the top's
       flow when its machine was shut down, and nothing of it was kept
     - +0.188 (own extraction)
     - -
     - -
     - -
     - -
     - -
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - T13
     - equalizer
     - release run of 17ccf87, tree; ended with P13
     - -
     - -
     - -
     - -
     - -
     - -
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - P14
     - carrier_equalizer
     - release run of 1d42111, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS
     - +0.188 (extracted)
     - 0.00
     - +0.059 (fast)
     - 0
     - 0
     - 355,875 (+ 192,533 SRAM)
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - T14
     - equalizer
     - release run of 1d42111, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS
     - +0.060 (extracted)
     - 0.00
     - +0.117 (fast)
     - 0
     - 0
     - 168,119 (+ partitions and SRAM)
     - `release 1.1 <2026-12-21-release-1.1.rst>`_

   * - P15
     - carrier_equalizer
     - tie plan and lower outline, working tree at 8 threads, sign-off, SIGNOFF FAIL on ``electrical`` (a tree buffer with 16 loads) and ``record``
     - +0.075 (extracted)
     - 0.00
     - +0.044 (fast)
     - 0
     - 0
     - 334,840 (+ 192,533 SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - T15
     - equalizer
     - on P15's views, sign-off, SIGNOFF FAIL on ``clocks`` (237 ps clock pin slew at typical), ``levels`` and ``record``
     - +0.183 (extracted)
     - 0.00
     - +0.123 (fast)
     - 0
     - 0
     - 160,970 (+ partitions and SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - P16
     - carrier_equalizer
     - both faults fixed, new margins, 4 threads, repair stage; sign-off's ``clocks``, ``electrical`` and ``slack`` alone pass
     - +0.141 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - -
     - -
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - T16
     - equalizer
     - on P15's views, as P16
     - +0.095 (extracted)
     - 0.00
     - +0.091 (fast)
     - 0
     - -
     - -
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - P17
     - carrier_equalizer
     - release run of 5b8c2ec, sign-off, SIGNOFF FAIL on ``record`` alone, which ``signoff run --record`` then renewed
     - +0.141 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 335,005 (+ 192,533 SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - T17
     - equalizer
     - release run of 5b8c2ec, sign-off, SIGNOFF FAIL on ``levels`` and ``record`` alone, renewed as for P17
     - +0.262 (extracted)
     - 0.00
     - +0.128 (fast)
     - 0
     - 0
     - 160,264 (+ partitions and SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - T19
     - equalizer
     - top tree on smaller buffers, on P18; sign-off's slack, clocks, power and electrical, 116.45 mW, clock slew 143.6 ps at a reg_clk register
     - +0.111 (extracted)
     - 0.00
     - +0.111 (fast)
     - 0
     - -
     - -
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - P19
     - carrier_equalizer
     - lane memory read enable, working tree at 6 threads; SIGNOFF FAIL on record alone (power 24.30 mW)
     - +0.040 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 333,960 (+ 192,533 SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - T20
     - equalizer
     - 14 clock gates and the new tree, working tree; SIGNOFF FAIL on electrical (two gated roots drove 16), levels and record; 105.25 mW
     - +0.097 (extracted)
     - 0.00
     - +0.051 (fast)
     - 0
     - 0
     - 158,127 (+ partitions and SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - P20
     - carrier_equalizer
     - release flow of 4b2de5f; SIGNOFF FAIL on record alone
     - +0.040 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 333,960 (+ 192,533 SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - T21
     - equalizer
     - release flow of 4b2de5f; SIGNOFF FAIL on levels and record, RC WNS difference 0.329 ns and placement optimism 0.190 ns (own checks); 105.27 mW
     - +0.064 (extracted)
     - 0.00
     - +0.046 (fast)
     - 0
     - 0
     - 158,294 (+ partitions and SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - T22
     - equalizer
     - register file ungated, 2abb905 on P20; SIGNOFF FAIL on levels and record alone; 106.92 mW
     - +0.167 (extracted)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 158,020 (+ partitions and SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - P21
     - carrier_equalizer
     - release run of fb36da2, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS; 24.30 mW
     - +0.040 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 333,960 (+ 192,533 SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - T23
     - equalizer
     - release run of fb36da2, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS; 106.92 mW
     - +0.167 (extracted)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 158,020 (+ partitions and SRAM)
     - `release 1.3 <2026-12-21-release-1.3.rst>`_
   * - E1
     - equalizer_eco1
     - functional ECO on T23's database, commit 7a3da13's script; SIGNOFF FAIL on routing (48 shorts to the old
       metal fill), lvs, drc (259 fill rule errors), electrical (7 pins over fanout 8) and record
     - +0.132
     - 0.00
     - +0.055 (fast)
     - 0
     - 259
     - -
     - `release 1.4 <2026-12-22-release-1.4.rst>`_
   * - E2
     - equalizer_eco1
     - functional ECO on T23's database, commit bb70a67's script, fill removed first; SIGNOFF PASS, recorded
     - +0.165 (extracted)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 158,611 (+ partitions and SRAM)
     - `release 1.4 <2026-12-22-release-1.4.rst>`_
   * - P22
     - carrier_equalizer
     - release run of 6a12415, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS; final
       database byte for byte that of P21
     - +0.040 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 333,960 (+ 192,533 SRAM)
     - `release 1.4 <2026-12-22-release-1.4.rst>`_
   * - T24
     - equalizer
     - release run of 6a12415, the frozen top, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF
       PASS; final database byte for byte that of T23
     - +0.167 (extracted)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 158,020 (+ partitions and SRAM)
     - `release 1.4 <2026-12-22-release-1.4.rst>`_
   * - E3
     - equalizer_eco1
     - release run of 6a12415, the top after the functional ECO, sign-off, SIGNOFF PASS, and ``signoff run
       --release`` SIGNOFF PASS; 106.95 mW
     - +0.165 (extracted)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0
     - 158,611 (+ partitions and SRAM)
     - `release 1.4 <2026-12-22-release-1.4.rst>`_
   * - P18
     - carrier_equalizer
     - release run of 752fb5c, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS
     - +0.141 (extracted)
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 335,005 (+ 192,533 SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_
   * - T18
     - equalizer
     - release run of 752fb5c, sign-off, SIGNOFF PASS, and ``signoff run --release`` SIGNOFF PASS
     - +0.262 (extracted)
     - 0.00
     - +0.128 (fast)
     - 0
     - 0
     - 160,264 (+ partitions and SRAM)
     - `release 1.2 <2026-12-21-release-1.2.rst>`_

Top-level figures of T1 to T4 rest on placement-stage views of the partition and are estimates.

Correlation and margins
-----------------------

Every full run gives the figures of the specification's correlation targets and the setup slack on each side of
the repair stage. Long nets are the signal nets over 100 um, compared by the RC correlation check between the
global-route estimate and OpenRCX on the routed database (90% within 10% wanted). The WNS difference is between
the same two timings (at most 0.22 ns). The stage margin is the worst stage's slack less its margin, against
sign-off's setup slack (at most +0.15 ns). Slack before repair is the repair stage's first extraction of the
routed database, after repair it is sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets within 10%
     - Global-route WNS difference (ns)
     - Worst stage margin (ns)
     - Setup slack before repair (ns)
     - Setup slack after repair (ns)
   * - P9
     - 47.0% of 2,006
     - 0.456 (nominal; 0.654 at the slow corner, R2)
     - +0.115 (synthesis)
     - -0.665
     - +0.018
   * - T9
     - 37.7% of 1,855
     - 0.047 (nominal; 0.285 at the slow corner, R2)
     - +0.092 (synthesis)
     - -0.033
     - +0.038
   * - P10
     - 47.0% of 2,006
     - 0.654 (slow corner, R2's check)
     - +0.093 (synthesis)
     - -0.665
     - +0.040
   * - T10
     - 37.7% of 1,855
     - 0.285 (slow corner, R2's check)
     - +0.092 (synthesis)
     - -0.033
     - +0.038
   * - R3
     - 56.5% of 2,011
     - 0.109
     - not run
     - -0.094
     - not run
   * - R5
     - 55.0% of 1,894
     - 0.224
     - not run
     - +0.076
     - not run
   * - R6
     - 56.1% of 2,008
     - 0.196
     - not run
     - -0.147
     - +0.040 (first round)
   * - R7
     - 55.0% of 1,894
     - 0.224 (0.185 read with the 30% floor)
     - not run
     - +0.076
     - +0.075
   * - P12
     - 55.2% of 2,049
     - 0.097
     - -0.055 (synthesis)
     - +0.188
     - +0.188
   * - T12
     - 55.3% of 1,913
     - 0.102
     - +0.070 (synthesis)
     - +0.061
     - +0.060
   * - P14
     - 55.2% of 2,049
     - 0.097
     - -0.055 (synthesis)
     - +0.188
     - +0.188
   * - T14
     - 55.3% of 1,913
     - 0.102
     - +0.070 (synthesis)
     - +0.061
     - +0.060
   * - P17
     - 59.9% of 1,967
     - 0.215
     - -0.008 (synthesis)
     - -0.004
     - +0.141
   * - T17
     - 53.1% of 1,700
     - -0.032
     - -0.102 (tree)
     - +0.261
     - +0.262
   * - P18
     - 59.9% of 1,967
     - 0.215
     - -0.008 (synthesis)
     - -0.004
     - +0.141
   * - T18
     - 53.1% of 1,700
     - -0.032
     - -0.102 (tree)
     - +0.261
     - +0.262
   * - P20
     - 56.7% of 1,982
     - 0.120
     - +0.093 (synthesis)
     - +0.047
     - +0.040
   * - T21
     - 54.5% of 1,797
     - 0.329 (missed)
     - +0.190 (placement, missed)
     - -0.087
     - +0.064
   * - T22
     - 53.8% of 1,836
     - 0.054
     - +0.002 (placement)
     - +0.167
     - +0.167
   * - P21
     - 56.7% of 1,982
     - 0.120
     - +0.093 (synthesis)
     - +0.047
     - +0.040
   * - T23
     - 53.8% of 1,836
     - 0.054
     - +0.002 (placement)
     - +0.167
     - +0.167
   * - P22
     - 56.7% of 1,982
     - 0.120
     - +0.093 (synthesis)
     - +0.047
     - +0.040
   * - T24
     - 53.8% of 1,836
     - 0.054
     - +0.002 (placement)
     - +0.167
     - +0.167
   * - P27
     - 59.6% of 1,962
     - 0.404 (missed)
     - passed, figure not recorded
     - -0.182
     - +0.311
   * - T29
     - 53.4% of 1,838
     - 0.202
     - +0.179 (placement, missed)
     - +0.001
     - +0.027
   * - P31
     - 58.3% of 1,965
     - 0.356 (missed)
     - -0.184 (synthesis)
     - -0.151
     - +0.317
   * - T33
     - 57.1% of 1,828
     - 0.042
     - -0.005 (placement)
     - +0.251
     - +0.165
   * - P33
     - 58.3% of 1,965
     - 0.356 (missed)
     - -0.184 (synthesis)
     - -0.151
     - +0.317
   * - T35
     - 57.1% of 1,828
     - 0.042
     - -0.005 (placement)
     - +0.251
     - +0.165
