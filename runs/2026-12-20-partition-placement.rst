Partition placement (P2 to P4)
==============================

The partition was floorplanned from its synthesized area and placed with scan flip-flops and clock gates in.
Each run used 8 threads and took about 4 minutes to the placed database.

P2, first placement
-------------------

The floorplan script sized the core from 298,536 um2 of cells (flip-flops as scan flip-flops, ABC buffers left
out) with 15% for the tree and repairs at 54%, which gave a core of 1,480.80 x 559.44 um, close to the plan's
1,480 x 565 um. Utilization as the specification defines it (cells over the core less the SRAM outlines) was
53.9%.

Timing repair at placement took WNS from -2.694 ns to -0.109 ns against its 0.30 ns margin and stopped with::

    [WARNING RSZ-0062] Unable to repair all setup violations.

P3, Metal5 straps
-----------------

The partition's grid must have Metal5 and TopMetal1 straps. Metal5 straps in the same grid as the Metal1 rails
failed every time with::

    [ERROR PDN-0179] Unable to repair all channels.

pdngen takes the lowest strap layer as the one that every rail must reach. Metal5 runs parallel to the Metal1
rails, so each row between two Metal5 straps was a channel that no repair could close, and turning off channel
repair did not help. The fix put the Metal5 straps (2.2 um wide at a 75.6 um pitch) in a second grid of the
core domain, joined only to TopMetal1. The placed partition then passed ``check_power_grid`` on VDD and VSS.

With the straps the placement reached WNS -0.09 ns and TNS -7.87 ns. The worst paths all started at
``scan_en``, which the flow's SDC left free so that shift paths get hold repair, and which it then timed as a
single-cycle path at 7.273 ns from the pin to the correlator's scan flip-flops.

P4, scan enable timed as it is used
-----------------------------------

``scan_en`` changes only while the chains shift at 25 MHz, at least five clk periods apart, so the flow's SDC
now gives its paths a multicycle of 5 for setup and 4 for hold, with that reason above it. The sign-off modes
do not read this SDC: ``func`` holds ``scan_en`` at 0 and ``shift`` times at 40 ns. Placement then ended with
WNS 0.00 ns (worst slack +0.15 ns), TNS 0.00, and utilization 53.2% by the specification's definition. The
floorplan check passed 36 of 36 items.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - P2
     - -0.109
     - -2.3
     - 53.9%
   * - P3
     - -0.09
     - -7.87
     - 53.2%
   * - P4
     - 0.00
     - 0.00
     - 53.2%

Not checked here: hold (P3 showed -0.42 ns into an SRAM before any hold repair, which comes after the clock
tree), and all parasitics beyond the placement estimate.
