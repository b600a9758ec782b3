Partition back end and sign-off (P5, P6)
========================================

The placed partition was taken through the clock tree, routing and GDS twice, and the second result signed
off. Both runs used 8 threads.

Clock tree
----------

The clock enters at the middle of the west edge. A root ``sg13g2_buf_16`` at the pin and a centre buffer drive
eight tap buffers on one row across the partition over a Metal5 trunk (1,193 um on the centre net). The taps
drive the 48 clock gates and seven leaf drivers for the 202 ungated flip-flops, and ``clock_tree_synthesis
-clk_nets`` builds only the leaf trees, at a fanout of 8. Early branches get ``sg13g2_buf_2`` stages, 95 in all,
and the lane memories are clocked 0.2 ns ahead of the flip-flops to widen their read path. At the slow corner
with derates the flip-flops see 1.18 to 1.55 ns and the memory clock pins 1.05 to 1.23 ns, against the
2.2 ns budgeted inside a partition.

P5, first routing
-----------------

Routing finished with no violations and five antenna diodes, setup +0.222 ns and hold +0.035 ns at sign-off,
but two checks failed::

    M5.b: Min. Metal5 space or notch: 0.21 um      (209 markers)
    capacitance/func/slow_1p08V_125C: 6 pins over; worst g_lane[0].u_memory.u_macro/B_DOUT[2] 83.46 fF (at most 64)

Each Metal5 strap edge stood 0.11 um from the Metal5 pad of a rail's via stack, because the strap offset did not
centre the straps on rows. The lane memories' data outputs drive capture flip-flops that the placer spread along
the macro, and repair worked to the Liberty limit with no margin.

P6, fixes
---------

The strap offset moved from 32.5 to 32.13 um, which centres each strap on a row, and repair now keeps a 25%
capacitance margin. Gate-level simulation had stopped on two top-level assertions that sampled power-up state
at the first clock edge; both now sample on the falling edge. The second routing took 17:54 minutes with no
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - setup slack at sign-off, slow
     - +0.222 ns
     - +0.199 ns
   * - hold slack at sign-off, fast
     - +0.035 ns
     - +0.011 ns
   * - DRC markers
     - 209
     - 0
   * - pins over their capacitance limit
     - 6
     - 0
   * - cell area
     - 386,634 um2
     - 387,108 um2
   * - clock latency and skew (signoff)
     - 
     - 1.375 ns, 0.238 ns
   * - IR drop
     - 
     - 1.27 mV (0.106%)
   * - power on the workload
     - 31.6 mW
     - 31.6 mW, of which clock 10.1 mW

The sign-off run of P6 ended::

    SIGNOFF PASS carrier_equalizer: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Open after P6
-------------

* Utilization by the specification's definition is 60.9% after the tree and repairs, against 54% (53.2% at
  placement). The clock tree has 1,104 buffers (46,400 um2, mostly ``sg13g2_buf_16``) and takes 32% of the
  power. Leaf buffers limited to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` should recover most of that area.
* Hold at the fast corner has 11 ps to spare.
* The partition's inputs get no antenna diodes inside the partition; the top places them.
