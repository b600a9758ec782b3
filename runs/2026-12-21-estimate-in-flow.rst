Estimate scaled by track usage in the flow (R6, R7)
===================================================

R6 (partition) and R7 (top) rebuild the release 1.0 layouts P10 and T10 from their trees with the estimate of
R3 in the flow: the layer RC and track-usage model refitted on P10 and T10, the global-route repair in rounds
on the scaled estimate (``flow/hooks/rc_congestion_grt.tcl``), the partition's trunk guides with a via guide at
each riser's foot, then detailed route, finish and the repair stage. The margins were those of the first
draft, 0.10 ns in the partition and 0.30 ns at the top, and the runs used 6 and 5 threads side by side. R7 read
the partition's P10 views. The runs set the margins, the 30% floor of the scaled estimate and one repair-stage
fix of release 1.1.

Refit
-----

``make layer-rc`` on P10 and T10 gives the partition the same values as P9 within 0.5%, since P10 repeats P9's
route. The top's values change more, because they were last fitted on T5: Metal5 0.190 fF/um against 0.146, as
R2 measured. On runs left out of the fit the model reads as in R3:

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets within 10%, layer RC
     - With track usage
     - WNS estimate less extracted, layer RC
     - With track usage
   * - P10 (fitted on)
     - 46.8%
     - 57.1%
     - in-sample
     - in-sample
   * - P6 (left out)
     - 50.2% of 1,975
     - 58.1%
     - +0.037 ns
     - -0.054 ns
   * - T10 (fitted on)
     - 43.1%
     - 56.2%
     - in-sample
     - in-sample
   * - T5 (left out)
     - 44.7% of 1,768
     - 55.1%
     - +0.203 ns
     - +0.040 ns

Global route
------------

::

    congestion repair 1: setup WNS -0.310 ns, hold WNS 0.053 ns before
    [WARNING RSZ-0062] Unable to repair all setup violations.
    congestion repair 3: the last round gained under 5 ps
    stage slack: grt setup 0.052 ns, hold 0.055 ns (estimate scaled by track usage)

    congestion repair 1: setup WNS -1.022 ns, hold WNS 0.142 ns before
    congestion repair 3: nothing to repair
    stage slack: grt setup 0.300 ns, hold 0.138 ns (estimate scaled by track usage)

The partition's repair stops at +0.05 ns, short of its 0.10 ns margin, on the paths from ``u_input.run``
through its fanout tree into the correlators' carry registers. The top reaches its margin in two rounds. The
stage took 9 min 49 s in the partition and 6 min 42 s at the top, of which the hook took 5 min 29 s and 3 min
15 s. Detailed routing ended with no violation at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - R6
     - T10
     - R7
   * - global-route WNS, flow
     - -0.053 ns
     - +0.052 ns
     - +0.252 ns
     - +0.300 ns
   * - RC check, estimate
     - -0.011 ns
     - +0.049 ns
     - +0.252 ns
     - +0.300 ns
   * - repair stage, first extraction
     - -0.665 ns
     - -0.147 ns
     - -0.033 ns
     - +0.076 ns
   * - WNS estimate less extracted
     - 0.654 ns (fail)
     - 0.196 ns (pass)
     - 0.285 ns (fail)
     - 0.224 ns (fail)
   * - repair stage, result
     - +0.040 ns
     - +0.040 ns
     - +0.038 ns
     - +0.075 ns
   * - repair stage's share
     - 0.705 ns
     - 0.187 ns
     - 0.071 ns
     - none
   * - long nets within 10%
     - 47.0% of 2,006
     - 56.1% of 2,008
     - 37.7% of 1,855
     - 55.0% of 1,894

With the via guide the partition's root net is whole in the check's estimate: 0.099 pF of wire against
0.136 pF extracted at the slow corner, where P10's estimate gave it none. The trunk's centre net reads
0.185 pF against 0.219 pF.

Where estimate and extraction differ
------------------------------------

A session on R6's routed database timed the 400 worst endpoints twice, on the check's scaled estimate and on
its extraction. Every one of the 25 worst extracted endpoints starts at ``u_input.run``, and on the 369
endpoints in both lists the estimate is 0.125 ns optimistic on average. On the worst,
``g_lane[1].u_correlator.g_tap[1].carry_q[16]``, the launch and capture clocks move together (+0.074 and
+0.066 ns) and the 6.3 ns data path is 0.201 ns slower extracted, spread over its 14 stages. The register's own
net carries 0.173 pF extracted against 0.144 pF, and most of the buffer nets behind it 5% to 17% more. The
flow cannot remove this spread, which is coupling on nets inside the correlators (release 1.1 record). The
repair stage's share of 0.187 ns is over the 0.15 ns aimed at, because the global-route repair cannot lift
those paths; the register's replication in each lane is an RTL change.

At the top the worst extracted endpoint, ``u_register_file/read_data[10]`` (+0.076 ns), reads +0.417 ns
estimated. One net makes the difference: the read multiplexer net ``u_register_file/_0436_`` (368 um, driven by
an ``sg13g2_a21oi_1``) holds 0.072 pF extracted against 0.048 pF scaled, which costs 0.215 ns in that gate. The
layer values alone give it 0.085 pF. In its nearly empty global-route cells the model's base, which is
negative, took 44% off. A wire without neighbours keeps its capacitance to the layers and the substrate, so the
hook now lowers a net by 30% at most. Read again with that floor, the same databases give:

.. list-table::
   :header-rows: 1

   * - Floor
     - R6 within 10%
     - R6 WNS difference
     - R7 within 10%
     - R7 WNS difference
   * - 50% (R6, R7 as run)
     - 56.1%
     - 0.196 ns
     - 55.0%
     - 0.224 ns
   * - 30% (release 1.1)
     - 55.8%
     - 0.196 ns
     - 54.9%
     - 0.185 ns
   * - 20%
     - 55.1%
     - 0.196 ns
     - 54.2%
     - 0.134 ns

The 30% floor is the one that the wire's own capacitance justifies. A tighter one helps the top's worst path
but moves more nets away from extraction.

Margins
-------

Release 1.1 takes each level's global-route margin from the optimism measured here at its worst endpoint,
0.196 ns in the partition and 0.185 ns at the top with the floor, so 0.20 ns at both. The partition's repair
does not reach it on the ``u_input.run`` paths, and the margin then only sets how far the other paths are taken.

Repair stage
------------

R6's repair stage stopped in its second round::

    eco: 0 cells added, 0 nets to route again
    Error: eco.tcl, 205 eco: the design has unrouted nets

The round changed no cell, so it skipped the detailed route, yet the database was left with nets without wires.
The first round's database had none, and the round's ``repair_design`` had looked at five nets over their
load limit that it could not mend. Commit cf8f6b7 routes whenever a net with two or more pins has no wire and
logs their count. R6's result in the table is the first round's, as the second round extracted it.

Both rounds' extraction also found a lane memory's read data pin over its load limit,
``g_lane[0].u_memory.u_macro/B_DOUT[9]`` at 0.07 pF against 0.06 pF, among five nets that ``repair_design``
reported and could not mend on the routed database. P10 had kept these nets in at global route with the layer
values and ``CAP_MARGIN``. From commit 3321375 the global-route stage repairs load and slew on the layer values'
estimate first and then on the scaled one.

Not checked
-----------

* The margins of 0.20 ns, the 30% floor and the design repair on both estimates were not run end to end before
  the release 1.1 run; the floor was read on R6 and R7 only.
* R7 read the partition's P10 views, and neither run went through sign-off or the hand-off views.
* The held-out runs P6 and T5 were read with the floor of 50%.
