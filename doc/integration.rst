Integration notes
=================

These notes are for the modem top that instantiates ``equalizer``. Ports and registers are in the *Equalizer
interface*, function and timing in the *Four-carrier LMS equalizer specification*.

Placement and pins
------------------

The block is a rectangle 1.6 times as high as it is wide. Samples enter on the west edge and equalized outputs
leave on the east edge, both in carrier order with carrier 0 northmost, so the front end sits to the west and the
demapper to the east. The register port is on the north edge. ``clk``, ``rst_n`` and the scan pins are in the
middle of the south edge, where the clock root of the block sits.

Signals are routed up to TopMetal1 inside the block. TopMetal2 carries only the block's power straps, and the
modem top feeds them at their ends on the east and west edges.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other. The block's ``clk`` tree is built to an insertion delay
of at most 4.6 ns from the pin to every flip-flop and memory clock pin, so that the modem top can balance it with
the front-end and demapper neighbours. The measured figure for each run is in the runs table.

Port timing
-----------

The block is built against these budgets outside its pins, counted from the mean clock arrival at its port
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``cN_in_*``
     - input delay 2.9 ns
   * - ``cN_out_*``
     - output delay 3.6 ns
   * - ``reg_*``
     - 9 ns in and out of ``reg_clk``
   * - ``scan_*``
     - 2.9 ns in, 3.6 ns out, in shift at 25 MHz

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously. The block releases each through its own
synchronizer. In test mode the flip-flops take their resets straight from the pins, so the tester must hold
``rst_n`` and ``reg_rst_n`` high while it shifts. The eighteen scan chains run from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 15 belong to the carriers, four each, and chains 16 and 17 to the top level.

Software
--------

After ``rst_n`` the carriers run from the 320th clock edge with a main tap of 1.0 at tap 4 and adaptation off.
Software sets each carrier's CONTROL register (constellation, step size, leakage) and then ADAPT. To load a
coefficient set exactly, it clears ADAPT, writes the four halves of each master word in address order, and sets
ADAPT again once the set has reached the filter two blocks later. RESTART runs one carrier's start-up again,
for instance with a new MAIN_TAP.

Hand-off views
--------------

The hand-off views of both levels (GDS, LEF, Liberty at slow, typical and fast corners, netlist, SPEF and SDC)
come from the routed databases, which do not exist yet. The partition's abstract and timing views are written
from its placed database for the top level's floorplan.
