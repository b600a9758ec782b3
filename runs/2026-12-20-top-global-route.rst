Top floorplan and global route (T1 to T3)
=========================================

The top was synthesized with the partition as a hardened block, floorplanned from its netlist, placed on the
partition's placement-stage views and routed globally as a trial. All figures rest on those views and are
estimates.

Floorplan
---------

Synthesis gave 7,965 cells including the four partition instances and the master SRAM, 1,105 flip-flops and
186,036 um2 with the SRAM. The floorplan script counted the nets between the top's logic and the partitions and
sized the spine from them::

    floorplan: 236 nets between the top's logic and the partitions; Metal2 and Metal4 give 2.92 tracks per um
    after adjustment, so 115.6 um at 70%; spine 145.92 um with 30 um for the clock trunk, repeaters and straps
    (426 tracks)

The die is 1,676.96 x 2,684.90 um (height 1.601 times width), the channels between partitions are 10.24 um and
the south band is 298.62 um high.

T2, spine congestion
--------------------

The first placement met timing (worst slack +0.34 ns), but a trial global route failed with::

    [ERROR GRT-0116] Global routing finished with congestion.

with 4,454 overflows (Metal2 2,276, Metal3 923, Metal4 1,100, Metal5 101, TopMetal1 54). The congestion map
showed the spine about half full of MSE monitor and register file cells between y = 300 and 1,200 um. The
placer had spread the south band's logic up the spine, where its wires met the 236 buses to the partitions.

T3, spine kept for wires
------------------------

The master SRAM moved to the south-west corner of the band and the spine got a soft placement blockage, so its
area stays for repeaters and wires. The top then placed with worst slack +0.38 ns and the trial global route
finished without overflow::

    Total           904499        146038           16.15%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ns)
     - Overflow
   * - T2
     - +0.34
     - 4,454
   * - T3
     - +0.38
     - 0

A workaround remains: with the soft blockage, global placement left one or two monitor flip-flops over a
partition, and detailed placement needed ``-max_displacement {1700 1700}`` to move them out. Fences were tried
first and were dropped by the floorplan read.
