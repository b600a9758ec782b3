Release 1.3 (P19 to P21, T19 to T23)
====================================

Release 1.2 signed off at 120.07 mW on the testbench's sustained workload (P18, T18). Release 1.3 recovers the
power that served no function, with the function, the testbench and every target unchanged. The power tables
of ``make power-table`` (``flow/power/``) decided what to change: ``2026-12-21-power-P18-T18.rst`` before and
``2026-12-21-power-P21-T23.rst`` after.

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - Outcome
   * - T19
     - working tree, 8 threads, on P18
     - the top's tree on smaller buffers alone. Sign-off's ``slack``, ``clocks``, ``power`` and
       ``electrical``: 116.45 mW, setup +0.111 ns, but 143.6 ps of clock slew at typical on a reg_clk register
       against 150 ps.
   * - P19, T20
     - working tree, 6 and 8 threads
     - the gates, the lane memory's read enable and the tree. SIGNOFF FAIL at the top on ``electrical``: the
       roots of two gated nets drove 16 leaf clusters each. P19 failed ``record`` alone, on power.
   * - P20, T21
     - 4b2de5f
     - first release flow. SIGNOFF FAIL on ``record`` at both levels (and ``levels`` at the top). The top
       signed off at +0.064 ns; the RC check's WNS difference (0.329 ns) and the placement stage's optimism
       (0.190 ns) missed, and the power table stopped on names it did not know.
   * - T22
     - 2abb905, 8 threads, on P20
     - the register file clocked freely again. SIGNOFF FAIL on ``record`` and ``levels`` alone; RC WNS
       difference 0.054 ns, every stage margin met. The record was renewed from P20 and T22 (fb36da2).
   * - P21, T23
     - fb36da2
     - the release run, ``make signoff`` from a fresh clone with ``build/`` linked to an empty folder under
       /var/cache, 8 threads and an empty HOME, 1 h 04 min. SIGNOFF PASS at both levels, and
       ``signoff run --release`` afterwards SIGNOFF PASS at both levels. Every own check passed but the RC
       check's per-net figure, which ``signoff/pending`` lists. Both final databases are byte for byte those
       of P20 and T22.

Where the power went
--------------------

Release 1.2's table, with the clock pins of the registers split from the rest by a second analysis in which
only the clock pins toggle, gave these items that serve no function.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition, each
     - Top's own cells
   * - register clock pins on cycles with no load
     - 2.963 mW
     - 5.194 mW (no clock gate at the top)
   * - clock tree on ``sg13g2_buf_16`` where smaller buffers serve
     - none, the tree is on ``sg13g2_buf_4``
     - 6.366 mW in 236 buffers, 5.735 mW of them in the south band's 186
   * - lane memory re-reading tap 0 while the carrier waits for a sample
     - two memories, 11.2% of all cycles, 0.40 mW each at the kit's 26.0 pJ a read
     - none
   * - clock padding and dummy loads
     - 0.644 and 0.029 mW
     - 0.164 and 0.471 mW

The top's 1,105 flip-flops were clocked on every cycle while they loaded, by the workload's activity, on 6.5%
of the cycles weighted by clock pin power. The monitors' window registers (``mse``, ``sum``, ``count``) and the
update engine's holding registers led the list. The partition's own list is led by the MAC lanes' partial sums
and coefficient registers. The partial sums already sit behind their gates, and the table counts only loads
that change a bit, which the coefficients' imaginary parts never do in this workload (``coef_q`` 0%).

The power tables' own checks hold their sums to sign-off's figures within 0.5% and their clock network to
sign-off's clock group; the second caught the gate balance's padding buffers in P20/T21, whose names no clock
pattern matched, and the pattern was added before the release run.

Fixes
-----

* Clock gates at the top, through the existing ``clock_gate`` wrapper with ``scan_en`` on the test enable, on
  enables the RTL already had: each monitor's errors and squares, each monitor's window, and the update engine's
  holding, merge, start-up and master memory capture registers. 596 of 1,105 flip-flops behind 12 gates. The
  register file had two gates as well in T21. They put the top's worst path, from the request's address to
  the read data, between two gated branches with 0.38 ns of skew against it and little common path, so
  sign-off setup fell from +0.262 to +0.064 ns. They saved 1.09 mW and were taken out again (T22).
* The top's tree. ``CLOCK_LEAF_ARGS`` gives the builder ``sg13g2_buf_8`` for the root and branches and
  ``sg13g2_buf_4`` for the leaves; the reg_clk tree goes back to ``sg13g2_buf_16`` for its slew. Each gate
  climbs the band's tree, or the band root's padding, to the net whose arrival best meets the free registers'
  mean, and an early gate gets ``sg13g2_buf_2`` stages (flow notes, *Clock gates and the top's tree*). The
  builder's overloaded gated roots are cloned first.
* The lane memory reads only while its tap address walks, and before a run's first sample
  (``tap_sequencer.sv``). Resting on tap 0 it keeps the word of the walk's last read (verification notes).
* The partition-side group of top registers hangs on its partition's tap, not on the split.

The top's balance with the partitions costs little: its padding took 0.164 mW and its trunk 0.443 mW in T18.
By estimate, fewer and larger delay stages in place of the ``sg13g2_buf_2`` padding would save a few tens of
microwatts, and the trunk is what reaches the partitions, so neither was changed.

Figures
-------

Sign-off at the typical corner on the unchanged workload, P18 and T18 against P21 and T23.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - block, four partitions and the top
     - 120.07 mW
     - 106.92 mW (-10.9%, goal at most 114.0)
   * - one partition
     - 26.02 mW
     - 24.30 mW (goal at most 25.0)
   * - the top's own cells
     - 15.99 mW
     - 9.74 mW
   * - partition clock network, register clock pins, memories
     - 4.524, 4.725, 7.088 mW
     - 4.265, 4.727, 5.629 mW
   * - top clock network, register clock pins, registers
     - 7.461, 5.553, 0.527 mW
     - 3.535, 3.132, 0.550 mW
   * - top flip-flops behind a gate
     - 0 of 1,105
     - 596 of 1,105, 12 gates
   * - sign-off setup, hold (partition; top)
     - +0.141, +0.043 ns; +0.262, +0.128 ns
     - +0.040, +0.043 ns; +0.167, +0.055 ns

The partition's lower setup slack is the known ``u_input.run`` fanout path, placed differently around the new
read-enable gate; its RC WNS difference fell from 0.215 to 0.120 ns. The top's hold slack fell from +0.128 to
+0.055 ns and stays met; its cause was not traced.

At the slow and fast corners (``make corner-power``, P21 and T23) the block takes 90.09 mW and 133.00 mW, with
118.6 uW and 399.7 uW of leakage, against 106.92 mW and 116.0 uW at typical. The fast figures rest on the
kit's memory model at -55 C and are estimates. The integration notes give the partition's.

What failed or was left
-----------------------

* Sign-off's power model takes the lane memory's ``B_MEN`` and ``B_REN``, which are one signal, as independent,
  so it reads a read on 0.858 x 0.858 of the cycles where the workload reads on 0.858 (0.970 x 0.970 against
  0.970 before). Of the partition's 1.459 mW less in its memories, 0.80 mW is the reads that are gone; the rest
  comes from that model. Counted at the kit's 26.0 pJ a read, the block is about 109.6 mW, still under the goal.
* The MAC lanes' coefficient registers take the memory's output on every cycle, and the partition's padding
  (0.443 mW) and the top's dummy loads (0.203 mW) remain. They were not changed.
* The register file's clock pins (1.22 mW, loading on 2% of the cycles) stay ungated until its read path is
  registered.
* The southern partitions' clock pins are reached 0.036 ns after the northern ones at global route (0.065 ns in
  T18). Moving the group off the split halved the difference; the rest was not traced.
* The gate balance leaves some gates up to 0.15 ns from the free registers' mean, where the next net up is a
  whole tree level away (T23's tree step); the flat skew stays at 0.389 ns against 0.6 ns.
* The register file's gates were checked by the old-against-new comparison, which was not repeated without
  them; the twelve bench runs, coverage and mutants were.
