Release 1.1 (P11 to P14, T11 to T14)
=====================================

Release 1.1 puts the estimate scaled by global-route track usage into the flow at both levels, with the layer
RC and model refitted on P10 and T10 (record R6 and R7). Each release run is ``make signoff`` from a fresh
clone of one commit, with ``build/`` linked to an empty folder under /var/cache and 8 threads. Four were
started. The first two each found one fault that the rebuild had brought out, and each fault was fixed before
the next run. The third ended when its machine was shut down. The fourth, P14 and T14 from commit 1d42111, is
the release run: SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - Outcome
   * - P11, T11
     - 3321375
     - partition SIGNOFF FAIL on ``electrical``: three lane memory read data pins at up to 70.53 fF against
       64 fF. Stopped during the top's sign-off.
   * - P12, T12
     - eede9ea
     - partition SIGNOFF PASS; top SIGNOFF FAIL on ``antenna``: one Metal2 net at a fanout buffer of the repair
       stage, ratio 272.77 against 200. Every own check ran.
   * - P13, T13
     - 17ccf87
     - the partition's repair stage gave P12's setup slack (+0.188 ns); the run ended in the top's flow when its
       machine was shut down, and nothing of it was kept.
   * - P14, T14
     - 1d42111
     - the release run, on a second machine. SIGNOFF PASS at both levels, also with ``signoff run --release``.
       Every own check passed but the RC check's per-net figure, which ``signoff/pending`` lists. The commit
       holds 17ccf87 and the RC check's bad input read with the layer RC alone (7270355).

Faults found and fixed
----------------------

P11's memory pins drove one buffer each, 250 to 280 um away, through nets that the global route's estimate
read at up to 47.9 fF and sign-off extracted at 70.53 fF, 1.47 times more. Release 1.0 kept them in with a
quarter of every limit in hand; release 1.1's stronger timing repair at a 0.20 ns margin left less. Commit
7c88d69 keeps 45% of every load limit in hand in the partition. Standard cells allow 0.3 pF or more, so the
margin binds almost only on the memory pins, and P12's worst memory pin came to 49.98 fF. P11 also moved the
partition's setup slack from the recorded +0.018 ns to +0.196 ns, more than sign-off's ``record`` check allows
(2% of the period), so its slack figures were renewed with ``signoff run --record --only slack`` on P11's
database (eede9ea).

T12's repair stage split a net over the fanout limit with ``eco_fanout_1``, routed it again and left the
buffer's input net ``net1989`` with 272.77 times its gate area of Metal2::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 1 net violations.

One round of diodes and routing had not mended it, and the stage did not check again. Commit 17ccf87 repeats
check and repair up to five times, as the stock detailed route step does. On T12's database a second pass left
no violation (a scratch session, not part of the flow). In T14 the stage's first round split four nets over
the fanout limit and rebuffered 13 far clock registers, and the antenna loop then took two passes::

    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    eco: 2 rounds of antenna repair

Sign-off's antenna check passed at the top.

Global route and the repair stage
---------------------------------

.. list-table::
   :header-rows: 1

   * - Reading (slow corner, flow mode, capacitance 1.12)
     - P10
     - P12
     - P14
     - T10
     - T12
     - T14
   * - global route, after its repair (the flow's estimate)
     - -0.053 ns
     - +0.285 ns
     - +0.285 ns
     - +0.252 ns
     - +0.163 ns
     - +0.163 ns
   * - repair stage, first extraction
     - -0.665 ns
     - +0.188 ns
     - +0.188 ns
     - -0.033 ns
     - +0.061 ns
     - +0.061 ns
   * - repair stage, result
     - +0.040 ns
     - +0.188 ns
     - +0.188 ns
     - +0.038 ns
     - +0.060 ns
     - +0.060 ns
   * - sign-off, setup (func, slow, extracted)
     - +0.040 ns
     - +0.188 ns
     - +0.188 ns
     - +0.038 ns
     - +0.060 ns
     - +0.060 ns
   * - sign-off, hold (func, fast, extracted)
     - +0.052 ns
     - +0.059 ns
     - +0.059 ns
     - +0.047 ns
     - +0.117 ns
     - +0.117 ns

::

    congestion repair 1: setup WNS -0.301 ns, hold WNS 0.040 ns before
    congestion repair 3: nothing to repair
    stage slack: grt setup 0.285 ns, hold 0.057 ns (estimate scaled by track usage)
    eco 5_route_input: setup WNS 0.188 ns, TNS 0.000 ns; hold WNS 0.059 ns

P14 repeats P12 in every figure, on another machine. T14 differs from T12 only in the antenna diodes of the
repair stage's second pass.

The partition's global-route repair now reaches its 0.20 ns margin in two rounds, where R6 stopped at +0.05 ns
with the load limits repaired on the scaled estimate alone, and the routed database starts the repair stage
with positive slack at both levels. The repair stage is left with hold, fanout and antenna fixes. The top's
repair stopped at +0.163 ns, under its margin, on the register file's read multiplexer, with the last round
gaining under 5 ps.

RC correlation
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Long nets within 10%
     - Global-route WNS
     - Extracted WNS
     - Difference (at most 0.22 ns)
   * - carrier_equalizer (P12, P14)
     - 55.2% of 2,049
     - +0.285 ns
     - +0.188 ns
     - 0.097 ns (pass)
   * - equalizer (T12, T14)
     - 55.3% of 1,913
     - +0.163 ns
     - +0.061 ns
     - 0.102 ns (pass)

The WNS part of the target is met at both levels. The per-net part is not, and ``make rc-breakdown-LEVEL``
(``flow/checks/rc_breakdown.py``) splits what is left by cause. Each long net's estimate less extracted
capacitance is the sum of terms: guide against routed length, layer changes, coupling to signal neighbours
(from the extraction's coupling capacitance), power straps beside or across the wire, pin-access vias, the
layer constants against this run, and the estimate's scaling. The table counts, for the nets outside 10%, the
nets for which each term is the largest in the direction of the error, and each term's share of the absolute
error. P14 and T14 gave the same table, line for line.

.. list-table::
   :header-rows: 1

   * - Cause
     - P12, main cause (918 nets)
     - P12, share of error
     - T12, main cause (855 nets)
     - T12, share of error
   * - coupling to signal neighbours
     - 547 (59.6%)
     - 93.0%
     - 571 (66.8%)
     - 102.4%
   * - routed against guide length
     - 180 (19.6%)
     - 5.1%
     - 97 (11.3%)
     - 1.2%
   * - layer constants against this run
     - 102 (11.1%)
     - 7.0%
     - 2 (0.2%)
     - 0.0%
   * - the estimate's scaling by track usage
     - 85 (9.3%)
     - -0.5%
     - 178 (20.8%)
     - -3.7%
   * - layer changes between guide and route
     - 0
     - -0.3%
     - 2 (0.2%)
     - 0.1%
   * - power straps beside or across
     - 0
     - 0.0%
     - 0
     - 0.1%
   * - pin-access vias
     - 0
     - -1.8%
     - 0
     - -1.0%
   * - unexplained
     - 4 (0.4%)
     - -2.4%
     - 5 (0.6%)
     - 1.0%

Coupling to the neighbours that the detailed route gives a net is the error's cause on most nets and in
nearly all of its size. The global route knows only how full each cell is, which the scaling already uses,
and not which nets end up side by side, so no change of the flow's estimate that this breakdown names can
remove it. Taking the coupling term away would have put about 84% of the nets within 10% on the release 1.0
layouts, still short of 90%. The target stays in ``signoff/pending`` with its best figure. Coupling is a lower
bound, since OpenRCX grounds every coupling under 0.1 fF, and the power straps are measured from geometry
only, since the extraction holds no supply nets.

Own checks in P12 and T12
-------------------------

P14 and T14 gave the same figures in every check below, and ``checks-bad`` rejected every bad input,
``check-rc-bad`` included.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``cell-count``
     - 22,487 placed standard cells in the partition, 10,192 at the top, 100,140 in all
   * - ``floorplan-check-final``
     - passed, utilization 53.6%
   * - ``check-outline``
     - passed, channels 10.24 um
   * - ``check-flat-timing``
     - passed, setup +0.060 ns (slow), hold +0.059 ns (fast)
   * - ``check-clock``
     - passed, insertion at most 2.825 ns, skew 0.371 ns
   * - ``check-rc``
     - failed on the per-net figure at both levels, WNS passed (above)
   * - ``check-margins``
     - passed, worst stage +0.070 ns (top synthesis)
   * - ``check-scan``
     - passed, 18 of 18 chains intact
   * - ``views``
     - passed, 98 items on the partition and 106 on the top
   * - ``checks-bad``
     - every check rejected its bad input but ``check-rc-bad``, whose bad layer RC file stopped the session for
       want of a track-usage model before the comparison; fixed in 7270355, where it reads the layer RC alone,
       and rejected on P12's databases

P12 and T12 took 2 h 33 min, P14 and T14 1 h 29 min on the second machine; in both, the checksums of the kit
and the flow's platform folder were the same before and after the run.

Sign-off of the release run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_equalizer (P14)
     - equalizer (T14)
   * - ``make signoff``'s ``signoff run``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable
     - SIGNOFF PASS, 30 checks passed, 4 not applicable
   * - ``signoff run --release``, afterwards
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, hold (extracted)
     - +0.188 ns, +0.059 ns
     - +0.060 ns, +0.117 ns
   * - clock latency, skew, worst clock slew
     - 1.614 ns, 0.174 ns, 81.0 ps
     - 2.389 ns, 0.342 ns, 71.3 ps
   * - static IR drop
     - 1.25 mV (0.104%)
     - 3.23 mV (0.269%)
   * - power (typical corner, bench workload)
     - 25.95 mW
     - 120.49 mW with the four partitions
   * - cell area, wire length
     - 355,875 um2, 899,150 um
     - 168,119 um2, 1,222,951 um
   * - lines, branches
     - 100%, 99.1%
     - 99.9%, 99.4%
   * - mutants, all and control
     - 30 of 30, 18 of 20 (17 of 20 at ``--release``)
     - 27 of 30, 20 of 20

Not applicable at both levels: ``lock`` (no locked limits beside the checkout), ``frozen`` and ``rebuilt``
(the configuration lists none) and ``faults`` (none listed); at the partition also ``levels`` (it holds no
hardened block). At ``--release`` the partition bench does not count, so the three control survivors that
``doc/verification.rst`` explains are all left, and the bar is still met. The ``record`` check passed at both
levels against the figures recorded from P10, T10 and P11; the release run's figures were then recorded with
``signoff run --record`` on the same databases.
