Partition clock tree trial (P7)
===============================

Run P6 signed off, but its cells filled 60.9% of the core less the lane memories against the specification's
54%. The placed partition stood at 53.3%, and the whole difference was the clock tree: 1,013
``sg13g2_buf_16`` and 100 ``sg13g2_buf_2`` cells, 47,069 um2. The tree builder picks its largest listed
buffer for the root, the tree and the sink clusters, and it builds a four-level tree under each of the 55
leaf nets although none has more than 92 sinks::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

Trial
-----

P6's placed database went through the clock tree step three times, 4 threads each, with the same trunk,
balancing and repair, and only the tree builder's buffers and spacing changed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Root, tree and cluster buffer
     - Buffer distance
     - Clock tree area
     - Utilization after the tree
   * - P6
     - tool's choice (``sg13g2_buf_16``)
     - 100 um
     - 47,069 um2
     - 60.87%
   * - a
     - ``sg13g2_buf_4``
     - 100 um
     - 16,359 um2
     - 56.05%
   * - b
     - ``sg13g2_buf_8`` root, ``sg13g2_buf_4`` tree, ``sg13g2_buf_2`` clusters, one clustering level
     - 100 um
     - 22,065 um2
     - 56.96%
   * - c
     - ``sg13g2_buf_4``
     - 300 um
     - 12,184 um2
     - 55.41%

Variant c, beside P6, from the project's clock report on the tree-stage database (placement estimate, slow
corner with derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - c
   * - insertion, flip-flops and memories
     - 1.250 to 1.688 ns
     - 1.343 to 1.811 ns
   * - skew, late maximum less early minimum
     - 0.438 ns
     - 0.468 ns
   * - worst clock pin slew at typical
     - 60 ps
     - 86 ps
   * - setup WNS after the tree's repair
     - +0.053 ns
     - +0.137 ns

Decision
--------

Variant c goes into the flow (``CLOCK_LEAF_ARGS`` and ``CTS_BUF_DISTANCE`` in the partition's settings). It
costs 0.12 ns of insertion and 30 ps of skew, which the budgets of 4.6 ns and 0.6 ns absorb, and its clock pin
slew stays under sign-off's 150 ps at typical. Even this tree leaves the cells 2 points over 54% in P6's
outline, so the outline follows the measured cells, as the plan foresees at RTL freeze: the growth over the
synthesized cells becomes 1.19 (352,182 um2 after the tree against 298,808 um2 synthesized), which makes the
partition's core 578.34 um high instead of 563.22 um.
