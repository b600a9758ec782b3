Layer RC fitted to extraction (R1)
==================================

The flow estimated wires with the platform's layer RC until run P6 and T5. The correlation check read those
estimates after global route against OpenRCX on the routed databases and found them far apart::

    FAIL  12.6% of 1936 nets over 100 um have a wire capacitance within 10% of extraction, at least 90%
    FAIL  setup WNS from global route 0.001 ns against 0.436 ns extracted, at most 0.22 ns apart

The platform's file also stores 2 ohm a cut in the database for Via1 to Via4, a tenth of the kit's technology
LEF, and OpenRCX then extracts with that value. Sign-off sets the LEF's values before it extracts.

Fit
---

``flow/layer_rc.py`` (``make layer-rc``) takes every signal net over 100 um of a level. OpenRCX on the routed
database, with the flow's rules and the LEF's cut resistance, gives each net's wire capacitance and resistance.
Six runs of ``estimate_parasitics -global_routing`` on the global-route database, each with one layer or cut set
to a unit value and the rest to zero, give each net's guide length on each layer and its guide vias, which are
what the flow's estimate sees. A relative least-squares fit with a Huber weight at 10% gives each layer's R and
C and each cut's R. Each level is fitted on its own nets, from P6 and T5; TopMetal1 and TopVia1 come from the
top, the only level that routes them, and Metal1 and TopVia2, which neither level's guides use, from the LEF.
The flow's slow and fast corners take sign-off's capacitance scale, 1.12 and 0.88 of nominal, with resistance
unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R, partition
     - Fitted R, top
     - Platform C (fF/um)
     - Fitted C, partition
     - Fitted C, top
   * - Metal2
     - 2.54
     - 0.410
     - 0.467
     - 0.169
     - 0.114
     - 0.150
   * - Metal3
     - 1.54
     - 0.389
     - 0.380
     - 0.183
     - 0.149
     - 0.151
   * - Metal4
     - 0.631
     - 0.394
     - 0.438
     - 0.166
     - 0.116
     - 0.161
   * - Metal5
     - 0.684
     - 0.441
     - 0.449
     - 0.086
     - 0.129
     - 0.146
   * - TopMetal1
     - none
     - 0.0083
     - 0.0084
     - none
     - 0.113
     - 0.113

The fitted cuts take 15 to 17.5 ohm for Via1 to Via4 against the platform's 2. The routed wires alone give
OpenRCX's 0.44 ohm/um and 20 ohm a cut, so the platform's wire resistance was 1.5 to 6 times too high and its
via resistance 10 times too low.

Correlation on the same databases
---------------------------------

The check's own recipe, run on P6 and T5 with each file. These global routes were made with the platform's
RC, so the figures are a first reading; the rebuilt levels give the final ones.

.. list-table::
   :header-rows: 1

   * - RC file, level
     - Nets within 10%
     - Mean error
     - 90th percentile of the error
     - WNS, estimate less extracted
   * - platform, partition
     - 12.7%
     - +23.8%
     - 55%
     - -0.432 ns
   * - platform, top
     - 35.2%
     - +10.5%
     - 45%
     - -0.095 ns
   * - partition's fit, partition
     - 49.2%
     - -0.5%
     - 26%
     - -0.022 ns
   * - partition's fit, top (held out)
     - 20.6%
     - -15.9%
     - 37%
     - +0.176 ns
   * - top's fit, top
     - 42.7%
     - +0.1%
     - 30%
     - +0.157 ns
   * - top's fit, partition (held out)
     - 33.9%
     - +17.2%
     - 42%
     - -0.294 ns

Each level therefore gets its own file, ``flow/layer_rc_carrier_equalizer.tcl`` and
``flow/layer_rc_equalizer.tcl``, and the run-time platform's ``setRC.tcl`` sources the one for the level
being built.

Why 90% within 10% stays out of reach
-------------------------------------

Per-layer constants on the routed lengths themselves, with no global-route error at all, put only 53.5% of
the partition's nets and 46.9% of the top's within 10%. Coupling is 16% to 50% of a net's capacitance in the
partition (10th to 90th percentile) and 21% to 59% at the top, and nets routed mostly on one layer spread about
25% either way in capacitance per um. Capacitance to ground per um is the same at both levels (0.097 and
0.096 fF/um); the coupling share differs (median 34% against 42%), which is why one level's values misread
the other. The worst outliers of the partition are its output ports' nets, up to +228%. The per-net target
needs an estimate that sees neighbours, which layer RC cannot give; it stays open in the pending list.
