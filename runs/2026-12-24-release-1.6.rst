Release 1.6 candidate: runs P36 and T38
=======================================

P36 and T38 are ``make signoff`` of commit d55d633 from a fresh clone, with an empty build folder, 8 threads, an
empty HOME and the locked limits beside the clone. Commit d55d633 places the block diodes with named targets
(``hooks/block_antennas.tcl``), cuts the rows inside the channels, repairs antennas to 90% of the limit first,
and runs the strict antenna check and the TopMetal2 spacing check on both final GDS files.

The partition's sign-off failed the record check alone: the diodes raise its cell area to 345,794 um2, 2.3% over
the recorded 337,996 um2. Commit 71ef309 renews the partition's rows of ``runs/signoff.csv`` from P36's report;
it changes no file that the flow or sign-off reads besides that one. ``make signoff-carrier_equalizer`` and
``signoff run --release`` from a clone of 71ef309, on P36's databases, then gave SIGNOFF PASS.

Partition, P36
--------------

=======================================  =====================================================
Figure                                   P36
=======================================  =====================================================
Verdict in ``make signoff``              SIGNOFF FAIL, record only (cell area)
Verdict with the renewed record          SIGNOFF PASS, 30 passed (34 min, beside the top's run)
``signoff run --release``                SIGNOFF PASS, 30 passed (17 min 43 s)
Setup slack, slow, extracted             +0.2944 ns
Hold slack, fast                         +0.0509 ns
Power                                    24.413 mW
Static IR drop                           1.97 mV (0.164%)
Clock latency and skew                   1.545 ns, 0.210 ns; worst clock pin slew 69.6 ps
Cell area, placed cells (sign-off)       345,794 um2, 20,605
Mutants, all and control                 30 of 30 (100%), 18 of 20 (90%)
Lines and branches covered               100%, 99.1%
Block diodes                             342: 235 before global route, 15 after its repair,
                                         69 and 11 in the repair stage's first round, 7 and 5
                                         after the second's and third's repair
Global route, scaled estimate            setup +0.201 ns, hold +0.054 ns
Repair stage end, flow's extraction      setup +0.299 ns, hold +0.055 ns
Strict antenna check                     no gate over a limit
TopMetal2 spacing                        no pair
=======================================  =====================================================

Top, T38
--------

=======================================  =====================================================
Figure                                   T38
=======================================  =====================================================
Block diodes                             800: 703 before global route, 8 after its repair,
                                         12 and 58 in the repair stage's first round, 16 and 3
                                         after the second's and third's repair
Repair stage, flow's extraction          before the rounds +0.035 ns; -0.867 and -0.426 ns
                                         after rounds 1 and 2; +0.130 ns at the end (T35: +0.178)
Setup slack, slow, extracted (sign-off)  +0.1303 ns (sign-off's setup report)
Hold slack, fast (sign-off)              +0.0774 ns (sign-off's hold report)
Strict antenna check                     no gate over a limit
TopMetal2 spacing                        no pair
=======================================  =====================================================

Top verdict
-----------

The top's sign-off in ``make signoff`` (T38) had not ended when this record was written. It had passed lock, size,
design, structure, antenna, placement, crossings, routing, parasitics, electrical, slack, corners, grid, equiv,
clocks, constrained, exceptions, sdc, rtl, macros and coverage, and was running the kit's extra DRC rules, which
took over 60 minutes each beside the partition's sign-off runs and the strict antenna check; lvs, drc, power,
ir, bench, gatesim, mutants, goals, record and levels were still to run. The views, the own checks of
``make checks``, their bad inputs, the RC error by cause and the power tables come after it in ``make signoff``
and had not run either. The TopMetal2 spacing check ran by hand on both final GDS files (no pair), and the strict
antenna check ran in ``make signoff`` (no gate over a limit at either level).
