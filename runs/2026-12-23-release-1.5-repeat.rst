Release 1.5 repeated under the locked size bars: runs P33 and T35
=================================================================

P33 and T35 are ``make signoff`` of commit 10a23ba from a fresh clone, with ``build/`` linked to an empty folder
under /var/cache, 8 threads, an empty HOME and the locked limits installed beside the clone. Commit 10a23ba has
release 1.5's RTL, constraints and flow (commit 8404e4a); it differs in its documents, its records, the RC error
analysis and the limits files, which now carry the specification's planned cell counts. The run took 75 minutes
(16:47 to 18:02), and the kit files were unchanged by it.

Sign-off
--------

===============================  =====================  ====================
Figure                           carrier_equalizer P33   equalizer T35
===============================  =====================  ====================
Verdict                          SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                 passed                  passed
``signoff run --release``        SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                 passed                  passed
``lock``                         pass                    pass
Setup slack, slow, extracted     +0.3173 ns              +0.1654 ns
Hold slack, fast                 +0.0528 ns              +0.1066 ns
Power                            24.365 mW               106.937 mW (block)
Static IR drop, VDD and VSS      1.97 and 1.23 mV        1.69 and 1.31 mV
Synthesized cells                16,824                  7,863
Mutants, all and control         30 of 30, 18 of 20      27 of 30, 20 of 20
Lines and branches covered       100%, 99.1%             100%, 99.4%
===============================  =====================  ====================

Every figure that the release run's record (``runs/2026-12-23-release-1.5.rst``) gives for P31 and T33 came out
the same here, among them the own checks' figures: placed cells 20,097 and 11,157 (91,545 in all, 87,873
without spares), flat setup +0.268 ns and hold +0.060 ns, flat insertion 2.669 ns and skew 0.432 ns, scan 18 of
18 chains, spare distance at most 133.2 and 125.2 um, RC correlation 58.3% of 1,965 and 57.1% of 1,828 nets,
the partition's RC WNS 0.356 ns apart, and the top's tree nets at 87.5% of their wire on Metal5-TopMetal1
(774 shapes on 158 nets). The own checks failed on the same two items as P31 and T33 and passed on the rest,
and every bad input failed as it should. P31's and T33's databases were not kept, so the byte-for-byte
comparison could not be made. The final databases of this run have these SHA-256 sums, for a later run:

* ``carrier_equalizer/eco/6_final.odb``: 8469261be643b83ed2c5c573876ac3ceaeee9a9d954f05ee3b97bb01001bd6bf
* ``equalizer/eco/6_final.odb``: 07b34bea09c6f4434164c6c5b00c3c1b51399fc5e3fdacee1a093cb64b6a363a

Figures read for the integration notes and the specification
------------------------------------------------------------

The documents take release 1.5's figures from P31 and T33 where their record holds them, and from this run
otherwise. These were read here:

* sign-off's reports: routed wire by layer, IR drop on each net and the feed points of the top's grid, power by
  part (and ``make power-table``, ``runs/2026-12-23-power-P33-T35.rst``), ``make corner-power``, mean clock
  latencies and skews of both clocks at three corners, the worst clock pin slews, and the worst slack of each
  port group in the functional mode, from the timer's table of every endpoint (setup at slow, hold at fast);
* the hand-off timing views: ``clock_tree_path`` arcs at three corners;
* the own checks: stage margins, scan chain lengths, flat clock arrivals of the top's registers (2.236 to
  2.531 ns) and of the partitions' (2.299 to 2.669 ns);
* three sessions outside the project on the final databases: the flat check's set-up with a report of the late
  clock arrival at each partition's clock root buffer (0.971 to 0.973 ns at slow); a count of the clock gates
  and of the flip-flops that each one clocks through the tree's buffers (48 gates and 2,679 of 2,882 flip-flops
  in the partition, 14 and 684 of 1,123 at the top); and the TopMetal2 straps of the top (35 VDD and 36 VSS
  across the full width, 6 um wide at a 75.6 um pitch, as before).

Not checked
-----------

The hand-off views of this run were not compared with those of P31 and T33, which are gone.
