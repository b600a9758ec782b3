Partition first synthesis (P1)
==============================

The first synthesis of the full partition RTL set ``LANES``. It ran the flow's Yosys with ABC in area mode,
flip-flops counted as scan flip-flops for the floorplan, on 8 threads in 26 s.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (2 SRAMs included)
     - 16,922
   * - of which buffers from ABC
     - 1,030
   * - flip-flops
     - 2,881
   * - clock gates
     - 48
   * - area, SRAMs included
     - 458,121 um2
   * - of which the two lane SRAMs
     - 192,535 um2

The tool's summary line::

    Chip area for module '\carrier_equalizer': 458121.342200
      of which used for sequential elements: 141136.732800 (30.81%)

Decision
--------

The specification plans about 17,500 cells in a partition. Two lanes give 16,922 cells after synthesis and
about 21,100 after scan insertion and repair, so ``LANES`` stays at 2 (16 taps). A third lane adds a MAC lane,
a correlator with its state and holding arrays and a third lane memory, roughly a third more logic, which would
put the partition near 23,000 cells, further from the plan. The update engine's budget also fits four carriers
with two lanes (188 of 232 cycles) but not with three (252).

The 2,881 flip-flops agree with the plan's estimate of about 2,800.
