Release run (P10, T10)
======================

``make signoff`` ran once from a fresh clone of commit 605ba12, with ``build/`` linked to an empty folder under
/var/cache, an empty ``HOME`` and 8 threads. It ran from 03:55 to 06:30 and ended with exit status 0, the own
checks giving status 2 for the two failures below. The commit carries decap in the fill, the reset cases DR-20 to DR-22, the top's timing views written
flat, and the RTL of the freeze but for the text of one assertion. The technology set-up was generated from the
kit in that run, and the checksums of all 1,244 files of the kit and of the flow's platform folder were the
same before and after it (``kit files unchanged by the run``).

Reproduction
------------

Both levels came out as P9 and T9 did, stage by stage, so the figures of those records stand for these runs.

.. list-table::
   :header-rows: 1

   * - Reading (slow corner, flow mode, capacitance 1.12)
     - P9
     - P10
     - T9
     - T10
   * - global route, after its repair
     - -0.053 ns
     - -0.053 ns
     - same table of repairs
     - same table of repairs
   * - repair stage, first extraction
     - -0.665 ns
     - -0.665 ns
     - -0.033 ns
     - -0.033 ns
   * - repair stage, after both rounds
     - +0.018 ns
     - +0.018 ns
     - +0.038 ns
     - +0.038 ns
   * - sign-off, setup (func, slow, extracted)
     - +0.018 ns
     - +0.040 ns
     - +0.038 ns
     - +0.038 ns

Only the partition's sign-off slack moved. The runs differ in the fill alone, decap in every gap that takes
one, and the cause of the 0.022 ns was not traced.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_equalizer (P10)
     - equalizer (T10)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold
     - +0.040 ns, +0.052 ns
     - +0.038 ns, +0.047 ns
   * - clock latency, skew, worst clock pin slew
     - 1.600 ns, 0.184 ns, 84.8 ps
     - 2.407 ns, 0.284 ns, 72.5 ps
   * - static IR drop
     - 1.19 mV (0.099%)
     - 3.44 mV (0.287%)
   * - power at typical, leakage
     - 25.97 mW, 0.019 mW
     - 120.48 mW, 0.034 mW
   * - cell area, placed cells
     - 355,485 um2, 22,458
     - 166,938 um2, 10,768
   * - lines, branches, mutants (all, control)
     - 100%, 99.1%, 30 of 30, 17 of 20
     - 99.9%, 99.4%, 27 of 30, 20 of 20
   * - DRC, LVS
     - clean
     - clean

``lock`` is not applicable in the clone, which has no locked limits beside it. ``signoff lock`` in the working
tree compared both limits files and passed. ``signoff run --release`` on the same databases gave SIGNOFF PASS
at both levels. The command does not judge the project's own rows in ``signoff/pending``, so the RC
correlation miss below does not show in its verdict.

Worst paths
-----------

The partition's worst setup path starts at ``u_input.run`` and ends at a correlator's carry register::

    1.6932 ^ u_input.run$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)     after four clock_pad buf_2 stages
    2.4688 ^ u_input.run$_DFF_PN0_/Q    174 fF, slew 0.568
    ...      eight buffers of a fanout tree, five of them sg13g2_buf_1
    8.0559 ^ g_lane[1].u_correlator.g_tap[6].carry_q[9]$_DFF_P_/D  slew 0.483, setup 0.466
             0.0402   slack (MET)

The run signal fans out to every correlator tap through a tree of small buffers, and the flip-flop that
launches it is clocked late by the padding that balances the ungated flip-flops with the gated ones. We would
give each lane its own copy of ``run`` next. The worst hold path at the partition goes from
``u_sequencer.fetch_tap[2]`` to the lane memory's B port (+0.052 ns, fast), against the memory's own hold time
with its clock led by six padding stages.

At the top the worst setup path is the register file's read multiplexer::

    2.5653 ^ u_register_file/address[5]$_DFFE_PP_/CLK
    3.1541 ^ u_register_file/address[5]$_DFFE_PP_/Q
    ...      seven fanout buffers, four of them sg13g2_buf_1, into the address decoding
    9.1557 ^ u_register_file/read_data[12]$_DFFE_PP_/D
             0.0380   slack (MET)

We would try a registered decode of the address next, taken one cycle after the address, which would remove
most of that chain. The worst hold path at the top is the register port's acknowledge
synchronizer to ``outgoing_request`` (+0.047 ns, fast).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``cell-count``
     - failed to start, its folder did not exist yet; after the fix (a06977c) on the same databases: 22,444
       placed standard cells in the partition, 10,138 at the top, 99,914 in all, with 19,711 decap and 11,467
       fill cells in a partition and 40,769 and 6,606 at the top
   * - ``floorplan-check-final``
     - 38 passed, utilization 53.6%, every placed cell in a role, decap and fill from the filler list
   * - ``check-outline``
     - passed, die 1,687.04 x 2,700.02 um (1.6004), channels 10.24 um
   * - ``check-flat-timing``
     - passed, setup +0.038 ns (slow), hold +0.047 ns (fast)
   * - ``check-clock``
     - passed, insertion 2.485 to 2.808 ns over 12,587 sinks, skew 0.323 ns
   * - ``check-rc``
     - failed, see below
   * - ``check-margins``
     - passed, worst stage +0.093 ns (partition synthesis) and +0.092 ns (top synthesis)
   * - ``check-scan``
     - passed, 18 of 18 chains intact
   * - ``views``
     - passed, 95 items on the partition and 102 on the top
   * - ``checks-bad``
     - each check rejected its bad input

RC correlation
--------------

In the run the check read both sides at nominal capacitance and gave the same figures as P9 and T9. Record R2
found that reading unlike the flow's, and the check now times the flow's slow corner. On the release run's
databases the corrected check gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Long nets within 10%
     - Global-route WNS
     - Extracted WNS
     - Difference
   * - carrier_equalizer
     - 47.0% of 2,006
     - -0.011 ns
     - -0.665 ns
     - 0.654 ns
   * - equalizer
     - 37.7% of 1,855
     - +0.252 ns
     - -0.033 ns
     - 0.285 ns

Both targets stay missed at both levels after three attempts (R1, R3 to R5). The estimate scaled by track usage
(R3, R5) came closest, and it is not yet in the flow: it was built and judged after this run started.
