RC check timed at the flow's corner (R2)
========================================

Run P9's record gives four setup readings of one partition. They differ in corner scale and database, not in
constraints. Every one times the flow's own SDC, the one written with its database (``sdc_mode`` flow: test
mode held at 0, scan enable free with its early budget), with propagated clocks and the slow libraries.

.. list-table::
   :header-rows: 1

   * - Reading
     - Database
     - Capacitance scale
     - Setup WNS
   * - global route, after its repair
     - the global-route session, before the trunk guides
     - 1.12 (the flow's slow corner)
     - -0.053 ns
   * - RC check, estimate
     - ``5_1_grt.odb`` read back, with the trunk guides
     - 1.00
     - +0.315 ns
   * - repair stage, extraction
     - ``5_route.odb``, the repair stage's input
     - 1.12 (sign-off's slow scale)
     - -0.665 ns
   * - RC check, extraction
     - ``6_final.odb`` of the base flow, the same wires as ``5_route.odb``
     - 1.00
     - -0.141 ns

The check read both sides at nominal capacitance, while the flow and sign-off time the slow corner with
1.12. The paths that matter carry slews of 0.5 to 1.1 ns, so 12% more capacitance costs the extracted
partition 0.52 ns. The check now defines the flow's slow corner, sources the layer RC file whose slow values
already carry the scale, and reads its own extraction with a SPEF unit of 1.12 (``RC_SCALE`` in
``flow/checks/checks.mk``). On P9 and T9 it then reads what the flow read::

    carrier_equalizer  FIGURE rc_estimated_setup_wns_ns -0.011     FIGURE rc_extracted_setup_wns_ns -0.665
    equalizer          FIGURE rc_estimated_setup_wns_ns 0.252      FIGURE rc_extracted_setup_wns_ns -0.033

The top's global route had read +0.252 ns in the flow and the repair stage -0.033 ns, exactly these
figures. The remaining 0.042 ns at the partition is the trunk guides below. The top's pass in T9's record
(0.047 ns apart) came from the nominal scale and becomes a miss of 0.285 ns.

Where estimate and extraction part
----------------------------------

On P9 the 40 endpoints farthest apart are the correlators' ``sum_q`` and ``sum_i`` registers, started by
``u_input.run``, 0.42 to 0.56 ns worse when extracted. On the worst of them,
``g_lane[1].u_correlator.g_tap[1].sum_q[13]``, the launch clock arrives 0.220 ns later, the capture clock
0.155 ns later and the data path takes 0.488 ns more over eleven stages.

* Clock. The trunk's guides (``partition_trunk_guides.tcl``) join the Metal4 riser to the Metal5 run only
  where a pin's via stack stands. The global router turns a guide into a via only when the guide covers one
  cell, so the riser's foot gets none, and the estimate read from the database leaves the root buffer's side
  apart from the run: 0.016 pF at ``clock_root/X`` against 0.158 pF extracted. The flow's own repair ran
  before the hook and did not see this, but any later reading of ``5_1_grt.odb`` does.
* Data. The long nets on the path hold more capacitance than their guides foretell, by 13% to 38%
  (``g_lane[0].u_correlator.run`` 1,011 um -13%, ``_08470_`` 389 um -38%, ``_08605_`` 447 um -27%,
  ``_08428_`` 903 um -20%). Over the 152 nets of the 200 worst paths, those over 200 um sum to 0.90 of their
  extracted capacitance and those under 20 um to 1.30. Repair then fixed the paths that the estimate saw as
  failing and left those it underrated.

At the top the worst endpoint, ``u_update_engine/coef_data[13]``, is 0.44 ns apart, on
``u_update_engine/net1118`` (455 um, 354 um of it on Metal5, -40%) and ``_0593_`` (mostly Metal5, -31%).
Fitted again on T9, Metal5 takes 0.190 fF/um against the 0.146 fitted on T5.

Fixes and figures
-----------------

A via guide at each riser's foot (proposed for ``partition_trunk_guides.tcl``, tried offline on P9's
database) gives the root buffer 0.115 pF and the launch clock 1.613 ns against 1.693 extracted (1.473 before).
The same layer RC fitted again on P9 and T9 is the third column (in-sample on the run it was fitted to).

.. list-table::
   :header-rows: 1

   * - Level, reading
     - Check as it was
     - At the slow corner
     - Trunk via guide
     - Layer RC fitted on the same run
   * - partition, nets within 10%
     - 47.0%
     - 47.0%
     - 47.0%
     - 46.8%
   * - partition, WNS estimate less extracted
     - +0.456 ns
     - +0.654 ns
     - +0.608 ns
     - +0.617 ns
   * - top, nets within 10%
     - 37.7%
     - 37.7%
     - no trunk guides
     - 43.1%
   * - top, WNS estimate less extracted
     - +0.047 ns
     - +0.285 ns
     - no trunk guides
     - -0.114 ns

Neither level meets 0.22 ns at the partition with the layer RC alone; the estimate scaled by track usage
(R3) takes P9 to 0.362 ns in-sample and the held-out P8 and P6 inside the limit.

Not checked: the fast corner, which the check does not define because setup at slow decides both figures;
the trunk via guide in a full run of the flow (only in R3's run, whose hook adds it). The top's views for
these readings were the partition's final views, which T9's global route predates by half an hour.
