Double spacing on long nets (R4)
================================

Coupling is 16% to 59% of a long net's capacitance (R1), and it is the part that the global route cannot
foresee. On P9 the nets that placement already showed to be long, 578 signal nets over 200 um of
half-perimeter, were the worst estimated: 37.7% within 10% against 50.8% for the other long nets, with a
coupling share of 13% to 63% (10th to 90th percentile, median 38%). A spacing rule on those nets should
bound their coupling and with it the spread.

R4 starts from P9's tree. The hook ``flow/hooks/rc_spacing.tcl`` of commit 913a4d3, since taken out of the
flow, ran before global route in place of ``grt_margin.tcl`` (which it sources). It gives the nets over
``SPACING_LEAST_LENGTH`` (200 um) of half-perimeter a non-default rule of double spacing on Metal2 to Metal5 at
the default width; clock nets keep the default rule. The layer RC is the flow's (R1), and the run used 4 threads.

::

    spacing: 576 signal nets over 200 um of half-perimeter take double spacing
    [INFO RSZ-0094] Found 290 endpoints with setup violations.
    [INFO FLW-0009] Clock clk slack 0.046

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - R4
   * - global-route demand, Metal3 / all layers
     - 47.6% / 24.4%
     - 62.5% / 30.7%
   * - global-route wire length
     - 1,261,044 um
     - 1,281,124 um
   * - endpoints failing before the global-route repair
     - 79
     - 290
   * - global route WNS after its repair, flow
     - -0.053 ns
     - +0.046 ns
   * - detailed-route violations after iterations 0 and 1
     - 4,234 and 851 (R3, 4 threads: 4,187 and 795)
     - 8,309 and 3,101
   * - detailed route
     - 15 min at 8 threads (R3: 21 min at 4 threads, 0 violations)
     - stopped after 64 min at 4 threads, in iteration 2

The spaced nets took a third more tracks on Metal3, and the detailed router, which must keep double spacing on
576 nets through crowded Metal2 and Metal3, converged far more slowly: after its first optimization pass it
still had 3.6 times P9's violations. The run was stopped in the second pass to report on time, so R4 has no
routed database, and neither its per-net correlation nor its extracted slack was measured.

The global-route repair found 290 failing endpoints against P9's 79, on 1.6% more guide length; the cause was
not traced. The estimate does not know the rule and gives a spaced net the capacitance per um of a default
one, so the layer RC would need values of its own for such nets, fitted on a routed run, before the check
could read them fairly.

Not checked: the per-net figure and WNS correlation of spaced nets (no routed database); a shorter list of
nets or spacing on Metal4 and Metal5 only, which would leave Metal2 and Metal3 alone; the repair stage's
incremental detailed route with these rules, which broke on the clock trunk's rule in P8.
