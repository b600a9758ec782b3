Estimate scaled by track usage (R3)
===================================

Per-layer constants leave a long net's coupling to chance (R1), and on P9 the long nets of the worst paths
held 10% to 38% more capacitance than their guides foretold (R2). The global router knows how full each of
its cells is. A net in a crowded cell has neighbours on more of its length, and one under or over a crowded
layer has more capacitance to it.

Model
-----

``flow/layer_rc.py`` now also fits, on the same long nets, the capacitance that extraction finds beyond the
layer RC's estimate. Per um of guide on each layer it is a base plus slopes on the usage (tracks used over
tracks available) of the net's own cells on that layer, and of the same cells on the layer below and the
layer above. The fit is relative least squares with the layers' Huber weight and slopes of either sign, and
the layer RC file carries it as ``::layer_rc_congestion``. ``flow/hooks/rc_congestion.tcl`` reads the usage
from the global route (``dbGCellGrid``), writes the estimate of every corner as SPEF, scales each signal net's
capacitance by its share and reads the files back. The SPEF that ``estimate_parasitics`` writes leaves out the
capacitance at pin nodes, up to a tenth of a net's, so the hook takes each net's total from the estimate in
memory, and it writes every net because ``read_spef`` drops the parasitics of nets missing from a file.

Fitted on P9, the model puts 57.1% of its 2,006 long nets within 10% against 46.8% for the layers alone.
Applied unchanged to the partition's earlier runs, and the top's model to its earlier run, it gives:

.. list-table::
   :header-rows: 1

   * - Run (held out)
     - Nets within 10%, layer RC
     - With track usage
     - WNS estimate less extracted, layer RC
     - With track usage
   * - P8
     - 49.2%
     - 57.9%
     - +0.431 ns
     - -0.139 ns
   * - P6
     - 50.2%
     - 58.1%
     - +0.037 ns
     - -0.054 ns
   * - T5 (the top's model, fitted on T9)
     - 44.7%
     - 55.1%
     - +0.203 ns
     - +0.040 ns

On T9 itself, in-sample, the top goes from 43.1% to 56.1%, but its WNS reading becomes 0.234 ns more
pessimistic than extraction, over the limit: T9 was repaired on the plain estimate, and the scaled one finds
paths that extraction does not confirm.

Flow run
--------

R3 starts from P9's tree. Global route is the flow's, without its own repair and antenna repair
(``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``), and ``flow/hooks/rc_congestion_grt.tcl`` runs after
it: the scaled estimate, ``repair_design``, two rounds of ``repair_timing`` each on a freshly scaled estimate,
antenna repair, the trunk guides with a via guide at each riser's foot (R2), then the usual detailed route. The
layer RC and model are those that ``flow/layer_rc.py`` fitted on P9 and T9, written into the run's own folder
and not into ``flow/``, and the run used 4 threads. The hooks are those of commit 913a4d3. The flow took them
up later in changed form (release 1.1 record).

::

    congestion repair 1: setup WNS before -0.310 ns
    [INFO RSZ-0094] Found 93 endpoints with setup violations.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    stage slack: grt setup 0.017 ns, hold 0.055 ns (estimate scaled by track usage)
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - R3
   * - global route WNS after its repair, flow
     - -0.053 ns
     - +0.017 ns
   * - RC check, global-route estimate
     - -0.011 ns
     - +0.015 ns
   * - RC check, extracted routed database
     - -0.665 ns
     - -0.094 ns
   * - WNS estimate less extracted
     - +0.654 ns (fail)
     - +0.109 ns (pass)
   * - nets within 10%, layer RC
     - 47.0% of 2,006
     - 48.2% of 2,011
   * - nets within 10%, with track usage
     - 57.1% (in-sample)
     - 56.5% of 2,011 (fail)
   * - routed wire length, DRC
     - 899,741 um, 0
     - 899,559 um, 0

The routed database now reads -0.094 ns and a TNS of -2.07 ns, where P9's read -0.665 ns and -27.79 ns, so
the repair stage would start much closer to closure. The worst endpoints left (``g_lane[1].u_correlator.g_tap[*].carry_q[16]``)
are 0.13 to 0.15 ns apart. With the via guide the estimate gives the root buffer 0.115 pF and the trunk's
centre buffer 0.315 pF against 0.152 and 0.359 pF extracted.

Top
---

R5 is the same recipe on the top, from T9's tree, with the model fitted on T9, the top's own global-route hook
before it and its repair margin of 0.30 ns unchanged. The RC check reads the database after metal fill, as
for T9.

.. list-table::
   :header-rows: 1

   * - Figure
     - T9
     - R5
   * - RC check, global-route estimate
     - +0.252 ns
     - +0.300 ns
   * - RC check, extracted database after fill
     - -0.033 ns
     - +0.076 ns
   * - WNS estimate less extracted
     - +0.285 ns (fail)
     - +0.224 ns (fail)
   * - nets within 10%, layer RC fitted on T9
     - 43.1% (in-sample)
     - 42.7% of 1,894
   * - nets within 10%, with track usage
     - 56.1% (in-sample)
     - 55.0% of 1,894 (fail)
   * - detailed-route violations
     - 0
     - 0

The top's routed database gains 0.109 ns, but its reading misses the limit by 0.004 ns; read with the plain
layer RC fitted on T9, the same global route gives +0.116 ns, 0.040 ns from extraction. The repair margin of
0.30 ns holds the scaled estimate at +0.300 ns by construction, so at the top the margin, not the estimate,
sets the reading.

Limits and what was not checked
-------------------------------

* The per-net figure stays far from 90%. Track usage moves it by 8 to 13 points on every run tried; what is
  left is the actual neighbours, which only the detailed route knows.
* A net that the resizer changes takes the plain estimate until the next round scales it again.
* R3 starts from P9's placement and tree, on which the model was fitted, so only P8, P6 and T5 are held out.
  R3 also took the layer RC fitted on P9 where P9 had R1's, which alone moves the check by 0.04 ns on P9.
* The repair stage, finish and sign-off were not run on R3 or R5. R5 used the partition's final views of P9,
  which postdate T9's global route.
* ``TopMetal1`` at the top is fitted on 31 nets, and its slopes are large; the hook bounds any net's change
  to between -50% and +100%.
