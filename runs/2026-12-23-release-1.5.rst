Release 1.5: runs P28 to P31 and T30 to T33
===========================================

Release 1.5's first release run (P27 and T29, commit a9e234f, ``runs/2026-12-22-release-1.5.rst``) missed the
top's +0.10 ns setup goal. Four full runs followed, each ``make signoff`` from a fresh clone of one commit with
``build/`` linked to an empty folder under /var/cache, at 8 threads and with an empty HOME. The first three ran
on a machine that was replaced before their records were committed. Their figures below are those read from
their reports while they ran; their logs and databases are gone. The fourth, P31 and T33, is the release run.

Runs
----

=========  ===========  ======================================================================================
Runs       Commit       Result
=========  ===========  ======================================================================================
P28, T30   621413e      the third repair round, which only resizes, in the flow. Partition SIGNOFF PASS
                        (+0.311 ns setup, +0.050 ns hold, 24.37 mW). The top met every item of sign-off with
                        +0.188 ns setup and +0.080 ns hold, but gave SIGNOFF FAIL on its goals and the record,
                        which asked for the pending row of the setup goal to be removed once it was met
P29, T31   41c12c9      the pending rows of the top's setup goal removed. SIGNOFF PASS at both levels, with
                        P28's and T30's figures. Own checks failed the clock layer check at both levels (14 top
                        leaf drivers and one partition leaf driver beyond ``CTS_BUF_DISTANCE``), the RC check,
                        and passed the stage margins. ``signoff run --release`` gave SIGNOFF PASS on the
                        partition; the top's was cut off by the machine's replacement
P30, T32   8404e4a      the clock leaf reach step and the top's clock guides. SIGNOFF PASS at both levels, with
                        the figures of P31 and T33 below. Its own checks were still running when the machine was
                        replaced
P31, T33   8404e4a      the release run, on a new machine: SIGNOFF PASS at both levels, and SIGNOFF PASS from
                        ``signoff run --release`` on each afterwards
=========  ===========  ======================================================================================

Two trials decided the clock change of commit 8404e4a, each from the tree step on T29's or P27's placement, at 4
threads. K1 (top) left no leaf driver beyond 100 um of its sinks' centre (14 in T29) and raised the top's tree
wire on Metal5 and TopMetal1 from 80.5% to 85.9%, with the flow's estimate at +0.286 ns setup and +0.103 ns hold
after the repair stage. K2 (partition) moved the one far leaf driver, passed the clock layer check and ended at
+0.317 ns and +0.054 ns.

Release run
-----------

``make signoff`` from a fresh clone of commit 8404e4a took 1 h 18 min on this machine, and the kit's files were
unchanged by it. The ``--release`` runs started beside its last steps, with the specification's locked limits
installed beside the clone: sign-off's ``lock`` item passed there, while in ``make signoff``, which had no locked
limits beside it, it read "not applicable". P31 and T33 repeat the sign-off figures of P30 and T32 that were
read (slacks, power, clock latency and skew, IR drop, placed cells, coverage and mutants).

==============================  ====================  ====================
Figure                          P31 (partition)       T33 (top)
==============================  ====================  ====================
Sign-off                        PASS, 29 passed       PASS, 30 passed
``--release``                   PASS, 30 passed       PASS, 31 passed
Setup slack, slow, extracted    +0.317 ns             +0.165 ns
Hold slack, fast, extracted     +0.053 ns             +0.107 ns
Power (typical, workload)       24.36 mW              106.94 mW (block)
Leakage                         16.8 uW               46.0 uW (own cells)
Clock latency, skew (sign-off)  1.541, 0.205 ns       2.321, 0.280 ns
IR drop                         1.97 mV (0.164%)      1.69 mV (0.141%)
Placed cells, own count         20,097                11,157
Without spares                  19,536                9,729
Spare groups, cells             33, 561               84, 1,428
Synthesized cells               16,824                7,863
Mutants (all, control)          30 of 30, 18 of 20    27 of 30, 20 of 20
Coverage (lines, branches)      100%, 99.1%           100%, 99.4%
==============================  ====================  ====================

Both levels together placed 91,545 standard cells, and 87,873 without the spares (decap, fill and antenna cells
apart). The repair stage read the routed top at +0.251 ns, its first round, which repairs slew to 1.0 ns, at
-0.760 ns, the second at -0.242 ns and the third, which only resizes, at +0.178 ns (flow's extraction;
+0.165 ns in sign-off). In the partition it read -0.151 ns and then +0.317 ns after the first round.

Own checks
----------

==============================  ==============================================================================
Check                           Result
==============================  ==============================================================================
cell-count                      pass, spares FIRM and dont_touch at both levels
floorplan-check-final           pass, 55.7% of the core less the lane memories, spares included
check-outline                   pass, 1,687.04 x 2,700.02 um, channels 10.24 um
check-flat-timing               pass, setup +0.268 ns (slow), hold +0.060 ns (fast)
check-clock                     pass, insertion at most 2.669 ns, skew 0.432 ns
check-clock-layers              FAIL on the top's tree nets: 774 shapes on 158 nets off Metal5-TopMetal1,
                                87.5% of 35,100.6 um on them; every other item passes at both levels
check-spare-distance            pass, at most 133.2 um (partition) and 125.2 um (top)
check-rc                        FAIL: 58.3% of 1,965 and 57.1% of 1,828 nets within 10%; the partition's
                                WNS part also fails (0.205 ns at global route against -0.151 ns extracted
                                before the repair stage); the top's passes (0.209 against 0.251 ns)
check-margins                   pass, at most -0.184 ns (partition synthesis) and -0.005 ns (top placement)
check-scan                      pass, 18 of 18 chains intact, no spare flip-flop in a chain
views                           pass, 98 and 106 items
==============================  ==============================================================================

The own checks exited with status 2 for the two failures above, which ``signoff/pending`` lists. Every own
check failed on its bad input. The RC error by cause stopped on the partition with its own guard: the decoded
wire of net300 was 232.5 um against 239.7 um in the database. The database's length counts the detailed
router's patches, 22 on that net; commit d72055c lets the guard allow 0.4 um a patch, and the analysis then ran
to its end on P31's and T33's databases. Coupling to signal neighbours is the main cause of the error on 60.5%
of the partition's 820 nets outside 10% and 72.2% of the top's 784, and of 91.8% and 99.9% of the error.

The partition's RC WNS part: the worst path extracted before the repair stage runs through net ``_09927_``,
about 480 um from ``sg13g2_nand3_1`` ``_15599_`` at (756, 93) um to two loads at (337, 155) um. Global route's
estimate gives its wire 0.070 pF and extraction 0.121 pF, and the gate's delay rises from 0.90 to 1.42 ns at
1.71 ns of slew. The traces were read in sessions of the check's own script with a path report added, outside
the project.

The top's clock layer miss: of the 4,203 um of tree wire off Metal5 and TopMetal1, 2,797 um lie in 361 runs that
start within 8 um of a pin, where the detailed router reaches the pin through Metal2 to Metal4, and 1,332 um in
21 runs of 30 to 205 um, most on Metal4 in the spine west of the partitions. Those runs lie beside TopMetal1
guides of the global route (``clknet_3_1_0_clock_register_root_output``: guide at x 36.0 to 43.2 um, wire at
43.68 um); one guide column, x 57.6 to 64.8 um, holds a VDD strap on TopMetal1.

Mutants
-------

The top's draw left the same three survivors as T29. The partition's left the lost reset of ``y_valid``, as in
P27, and ``'epoch == 2'd0'`` inverted in the first lane memory's read enable, which P27's draw did not leave.
``doc/verification.rst`` gives its reason, and ``make bench-mutant-survivors`` now runs both benches on a copy of
the RTL with that change in both lanes too: 52 of 52 runs pass. The four-state simulation passes on that copy.

Not checked
-----------

The byte-for-byte comparison with P30 and T32 could not be made, since their databases went with the machine; the
sign-off figures that were read are equal. The views model case (``make views-model-case``) ran in another build
folder of the same commit and gave the figures that ``signoff/pending`` lists.
