Release 1.5 run P27 and T29
===========================

We ran ``make signoff`` from a fresh clone of commit a9e234f with ``build/`` linked to an empty folder under
/var/cache, at 8 threads and with an empty HOME. It took 1 h 48 min, and the kit's files were unchanged by it. Run P27 is the partition and T29 the top. The partition gave
SIGNOFF PASS. The top gave SIGNOFF FAIL on its setup goal and on the record, with +0.027 ns of setup slack
against the +0.10 ns goal, so commit a9e234f is not release 1.5. Every other check of sign-off passed at the
top.

Results
-------

==============================  ====================  ====================
Figure                          P27 (partition)       T29 (top)
==============================  ====================  ====================
Sign-off                        PASS, 29 passed       FAIL: goals, record
Setup slack, slow, extracted    +0.311 ns             +0.027 ns
Hold slack, extracted           +0.050 ns             +0.076 ns
Power (typical, workload)       24.37 mW              106.78 mW (block)
Leakage                         16.8 uW               46.0 uW (own cells)
Clock latency, skew (sign-off)  1.544, 0.215 ns       2.370, 0.293 ns
IR drop                         1.97 mV (0.164%)      1.72 mV (0.144%)
Placed cells, own count         20,097                11,131
Without spares                  19,536                9,703
Spare groups, cells             33, 561               84, 1,428
Synthesized cells               16,824                7,863
Mutants (all, control)          30 of 30, 18 of 20    27 of 30, 20 of 20
Coverage (lines, branches)      100%, 99.1%           100%, 99.4%
==============================  ====================  ====================

Both levels together placed 91,519 standard cells, and 87,847 without the spares (decap, fill and antenna
cells apart). The spares' groups hold 396 gates, 33 flip-flops and 132 tie cells in the partition and 1,008,
84 and 336 at the top. Every spare cell is FIRM and dont_touch, and the spare distance check passed at both
levels, with every cell within 133.2 um (partition) and 125.7 um (top) of a spare of each kind.

Top setup
---------

The top's worst path runs from ``u_carrier2/scan_out[3]`` to the ``scan_out[11]`` pin::

     2    0.259    1.631    1.281    4.453 ^ wire1601/X (sg13g2_buf_1)
     2    0.124    0.787    1.083    5.536 ^ wire1543/X (sg13g2_buf_1)
                                     0.023   slack (MET)

The routed top read +0.001 ns before the repair stage. Its first round, which now repairs slew to 1.0 ns,
read -0.446 ns on its own new nets, and the second round's sizing brought it back to +0.023 ns (+0.027 ns in
sign-off). The same stage run again on T29's routed database with a third round that only resizes gave
+0.188 ns of setup and +0.080 ns of hold; with ``sg13g2_buf_1`` kept out of the first round's repairs
instead it gave +0.163 ns and +0.097 ns. Commit 4f0ba56 takes the third round. No full run has built it.

Own checks
----------

==============================  =============================================================
Check                           Result
==============================  =============================================================
cell-count                      pass, spares FIRM and dont_touch at both levels
floorplan-check-final           pass, 55.8% of the core less the lane memories, spares included
check-outline                   pass, 1,687.04 x 2,700.02 um, channels 10.24 um
check-flat-timing               pass, setup +0.074 ns (slow), hold +0.060 ns (fast)
check-clock                     pass, insertion at most 2.672 ns, skew 0.391 ns
check-spare-distance            pass at both levels
check-clock-layers              FAIL, see below
check-rc                        FAIL: 59.6% of 1,962 and 53.4% of 1,838 nets within 10%; the
                                partition's WNS part also fails (0.222 ns at global route against
                                -0.182 ns extracted before the repair stage, 0.404 ns apart)
check-margins                   FAIL at the top: placement +0.179 ns optimistic against +0.15
check-scan                      pass, 18 of 18 chains intact, no spare flip-flop in a chain
==============================  =============================================================

The clock layer check failed at both levels. In the partition one leaf driver,
``clkbuf_3_2_0_clock_leaf_0_net``, lies 160.2 um from its four sinks' centre against 150 um. At the top 376
of 412 clock nets leave Metal5-TopMetal1 beyond 2 um of a pin, and 14 leaf drivers lie beyond 100 um, at most
514.2 um (``reg_clk``'s tree). The partition's RC and the top's margin failures follow from the repair stage
now carrying more of the setup repair: the routed partition read -0.182 ns before it and +0.311 ns after.

Not checked
-----------

``signoff run --release`` was run on the partition only, and gave SIGNOFF PASS, because the top's plain run had
already failed.

Every own check failed on its bad input. The target of the clock layer check's bad input still stopped the
``checks-bad`` step, because it expected exactly one far leaf driver, and P27's own database already has one, so
the bad case reported two. That target now looks for the moved buffer by name (commit ebfe0ba). The RC error by
cause ran to its end on this run.
