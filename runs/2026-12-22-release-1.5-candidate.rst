Release 1.5 candidate run P24/T26
=================================

We ran ``make signoff`` from a fresh clone of commit 3bfb3c2 with ``build/`` linked to an empty folder, at
8 threads. It took 81 minutes (4,859 s) and gave SIGNOFF PASS at both levels. Run P24 is the partition and
T26 the top. This is the first implementation of the RTL with MSE_NEW and revision 2, the correlators' own
``run`` flip-flop and the spare groups of commit c7c36a9. It is not release 1.5, because the spare plan of
that release (groups on a grid placed with the floorplan, flip-flops out of the chains, the spare role and
the spare distance check) and its RTL changes to the register file and the three reset-gated clock enables
are not yet in the design.

Results
-------

==============================  ===============  ===============
Figure                          P24 (partition)  T26 (top)
==============================  ===============  ===============
Setup slack, slow, extracted    +0.062 ns        +0.125 ns
Hold slack, fast, extracted     +0.071 ns        +0.057 ns
Power                           24.49 mW         108.69 mW
Clock latency, skew (sign-off)  1.512, 0.167 ns  2.237, 0.450 ns
IR drop                         1.28 mV          1.80 mV
Placed cells                    19,746           10,593
Synthesized cells               16,824           7,978
Spare cells                     176 gates, 16    176 gates, 16
                                flip-flops       flip-flops
Scan chains                     16 of 725/724    2
==============================  ===============  ===============

Own checks (``make checks``) passed except ``check-rc``, whose per-net target is missed as before
(59.7% of 1,968 partition nets and 55.8% of 1,800 top nets within 10%; the WNS part is met at 0.120 ns and
0.183 ns against 0.22). Flat timing gave +0.062 ns setup and +0.057 ns hold, flat clock skew 0.558 ns against
0.6 ns. Every bad input of the own checks failed as it should. The RC breakdown diagnostic stopped on the
partition (``FAIL  net299: 241.6 um of decoded wire against 249.0 um in the database``), so it gave no split
of the error by cause for this run.

``signoff run --release`` on the same databases then gave SIGNOFF PASS at both levels (``SIGNOFF PASS
carrier_equalizer: 29 passed``, ``SIGNOFF PASS equalizer: 30 passed``).

The clock layer check, written after the run and run on its databases, passes at the partition and fails at
the top: 389 of 434 clock nets leave Metal5-TopMetal1 beyond 2 um of a pin, and 18 of 222 leaf drivers lie
more than 100 um from their sinks' centre, at most 723.5 um (``clkbuf_4_9_0_clock_register_root_output``).
The cause is not yet traced.

Misses and open items
---------------------

- Partition setup is +0.062 ns against the aim of +0.10 ns. Its worst path was not read for this run, so its
  cause is not yet known. The top reaches +0.125 ns.
- Power of the top rose from release 1.4 and was not traced per unit in this run.
