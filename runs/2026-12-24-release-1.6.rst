Release 1.6: runs P36 and T38
=============================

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

The top's sign-off in ``make signoff`` (T38) had not ended when the first version of this record was written:
the partition's sign-off, run again with the renewed record in the same build folder, emptied the partition's
sign-off folder while the top's lvs check read it, and the top's run was stopped with the session before drc,
goals, record and levels. Its top rows of ``runs/signoff.csv`` were then renewed (commit 1d3389a) from sign-off
runs with ``--only size,slack,power,routing`` and ``--only placement,sdc,constrained,exceptions`` on T38's
databases: cell area 182,414 um2 (1.9% over the old record), wire 1,061,716 um, 107.05 mW, setup +0.1303 ns and
hold +0.0774 ns. That commit changes no file that the flow or sign-off reads besides that one.

From a clone of commit 1d3389a, with its build folder on P36's and T38's databases and the partition's sign-off
folder of the renewed run:

=======================================  =====================================================
Run                                      Verdict
=======================================  =====================================================
``signoff run signoff/equalizer.toml``   SIGNOFF PASS, 31 passed, not applicable: frozen,
(``make signoff-equalizer``), 8 threads  rebuilt, faults (27 min; drc 1,614 s)
``signoff run --release``, 6 threads,    SIGNOFF PASS, 31 passed, not applicable: frozen,
beside it                                rebuilt, faults (17 min)
=======================================  =====================================================

Excerpt of the top's sign-off log, notes left out (``build/signoff/equalizer.full.log``)::

    signoff 1.6d: equalizer (block, ihp-sg13g2); logs in build/signoff/equalizer.full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  crossings    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  placement    3 of 3 items passed, 75 s
    PASS  bench        16 of 16 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        39 of 39 items passed, 111 s
    PASS  corners      12 of 12 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 189 s
    PASS  constrained  19 of 19 items passed, 189 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  sdc          21 of 21 items passed, 190 s
    PASS  rtl          6 of 6 items passed, 228 s
    PASS  macros       11 of 11 items passed, 237 s
    PASS  power        4 of 4 items passed, 247 s
    PASS  gatesim      24 of 24 items passed, 367 s
    PASS  lvs          11 of 11 items passed, 607 s
    PASS  routing      6 of 6 items passed, 766 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 1015 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS equalizer: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off's inputs by hash (the first 16 hex digits of SHA-256): the partition's final GDS ``82921f53e35db0bc``,
the top's final GDS ``193b14c1f0bfc5a0`` and database ``5c0c274a5c1977e4``.

=======================================  =====================================================
Figure, top (sign-off)                   T38
=======================================  =====================================================
Setup slack, slow, extracted             +0.1303 ns (goal +0.10 ns)
Hold slack, fast                         +0.0774 ns
Power, block                             107.05 mW (goal 114.0 mW); leakage of the top's own
                                         cells 45.8 uW
Static IR drop                           1.61 mV (0.134%)
Clock latency and skew                   2.301 ns, 0.308 ns; port skew 0.128 ns; worst clock
                                         pin slew 71.4 ps
Cell area, placed cells (sign-off)       182,414 um2, 12,065
Wire                                     1,061,716 um, no TopMetal2
Bench                                    16 of 16 items; symbol every 8 cycles, latency 9
Lines and branches covered               100%, 99.4%
Mutants, all and control                 27 of 30 (90%), 20 of 20 (100%); the survivors are
                                         release 1.5's three (``write_enable`` reset, an
                                         inverted clock gate input, a stuck case of the
                                         request tag)
=======================================  =====================================================

The rest of ``make signoff``
----------------------------

Run by hand, in the order of ``make signoff``, from the same clone on the same databases.

=======================================  =====================================================
Step                                     Result
=======================================  =====================================================
``make views``                           views check 98 passed (partition), 106 passed (top),
                                         0 failed
``make checks`` (each check apart;       every check passes but two. ``check-rc`` fails its
``check-margins`` after the top's        per-net figure at both levels and its WNS figure in
sign-off)                                the partition; ``check-clock-layers`` fails on the
                                         top's tree nets and, new in this release, on one leaf
                                         driver (below)
``make -k checks-bad``                   every bad input rejected as expected
``make rc-breakdown-LEVEL``              coupling is the main cause for 472 of the partition's
                                         797 nets outside 10% and 569 of the top's 846, and
                                         96.4% and 97.4% of the error
``make power-table corner-power``        ``runs/2026-12-24-power-P36-T38.rst``; at typical both
                                         levels equal sign-off's power (+0.00%)
=======================================  =====================================================

Own checks, figures
-------------------

=======================================  =====================================================
Check                                    P36, T38
=======================================  =====================================================
Placed cells (cell-count)                partition 20,253 with spares, 19,692 without; top's
                                         own 11,214 and 9,786; both levels 92,226 and 88,554
                                         (decap, fill and antenna cells apart)
Antenna cells                            partition 352, top 851
Decap and fill                           partition 16,589 and 9,826; top 55,664 and 6,980
Partition utilization (floorplan check)  56.1% of the core less the lane memories
Outline, pins, channels                  1,687.04 x 2,700.02 um (1.6004); channels 10.24 um;
                                         every pin group on its side and in order
Spare distance                           at most 133.2 um (partition), 125.5 um (top), of 150
Flat timing, both levels                 setup +0.130 ns (slow), hold +0.056 ns (fast)
Flat clock                               insertion 2.194 to 2.653 ns, skew 0.459 ns (slow,
                                         with derates), limits 4.6 and 0.6 ns
Clock layers                             partition: all clock wire on its layers, leaf
                                         drivers at most 106.6 um of 150; top: 88.8% of the
                                         tree nets' 33,642.8 um on Metal5-TopMetal1 (718
                                         shapes on 151 nets off them), FAIL; one leaf driver
                                         beyond 100 um, FAIL
RC correlation                           partition 59.5% of 1,969 nets within 10%, WNS 0.201 ns
                                         at global route against -0.163 ns extracted (0.364 ns
                                         apart), both FAIL; top 54.1% of 1,842 (FAIL), WNS
                                         0.194 against 0.035 ns (0.159 ns apart, pass)
Stage margins                            most optimistic stage -0.161 ns (partition) and
                                         +0.019 ns (top's placement), limit +0.15 ns
Scan                                     18 of 18 chains intact, every scan flip-flop once
TopMetal2 spacing                        no pair at either level
Strict antenna                           no gate over a limit at either level
=======================================  =====================================================

The leaf driver is ``clkbuf_4_0_0_clock_register_root_output``, an ``sg13g2_buf_16`` of the ``reg_clk`` tree,
102.0 um from the centre of its four ``reg_rdata`` registers, against ``CTS_BUF_DISTANCE`` of 100 um. It has not
moved since the tree step (read on T38's databases after the tree step, after global route and at the end). The
tree step runs the leaf reach step (``hooks/clock_leaf_reach.tcl``), which measures from the driver's output pin,
and then upsizes the ``reg_clk`` buffers to ``sg13g2_buf_16`` (12 um wide), which can move that pin. After the
tree step the driver reads 100.8 um from its output pin and 102.0 um from its centre, as the check measures (both
read on T38's databases with OpenROAD's Python), so it is over the limit by either measure; whether the upsizing
moved it past the step's reach was not traced. Release 1.5's placement left this driver within the limit (96.1 um
at most, T33). The flow is not changed for it in this release; ``signoff/pending`` lists it.

Repeat: runs P37 and T39
------------------------

P37 and T39 are ``make signoff`` of commit 6ac9675 from a fresh clone, with an empty build folder, 8 threads, an
empty HOME and the locked limits beside the clone; commit 6ac9675 has the flow of d55d633 and the record of
1d3389a. Both final databases are byte-identical to P36's and T38's, and both final GDS files hold the same
records apart from their timestamps (a record-by-record comparison). In that one run:

=======================================  =====================================================
Step                                     Result
=======================================  =====================================================
Partition sign-off                       SIGNOFF PASS, 30 passed
Top sign-off                             SIGNOFF PASS, 31 passed (drc 2,087 s), the same
                                         figures as T38's
Strict antenna check, both levels        no gate over a limit (exit status 0)
Views                                    98 and 106 items passed (exit status 0)
Own checks                               exit status 2; every pass, fail and figure line of
                                         every check's log equal to P36's and T38's
Bad inputs of the own checks             exit status 0
RC error by cause, power tables          exit status 0
Kit files                                unchanged by the run
Time                                     3 h 0 min
=======================================  =====================================================

Verdict
-------

Both levels give SIGNOFF PASS, with and without ``--release``, on the layout of commit d55d633 with the record
of commit 1d3389a, and ``make signoff`` of commit 6ac9675 repeats that layout and that verdict (P37, T39). The strict antenna check and the TopMetal2 spacing check find nothing at either level. The
own checks miss where release 1.5 missed (RC correlation; the top's clock tree layers) and on one leaf driver's
distance at the top, which release 1.5 met; each is listed in ``signoff/pending``. Release 1.6 is released on
this record, as release 1.5 was with its own pending items.
