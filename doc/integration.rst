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

``make views`` writes the views of both levels from their final databases (the flow variant ``eco``) into
``build/views/carrier_equalizer`` and ``build/views/equalizer``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``LEVEL.gds``
     - the final GDS, with the SRAMs and, at the top, the partitions merged in
   * - abstract
     - ``LEVEL.lef``
     - outline, pins and obstructions, from ``write_abstract_lef``
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - each written in a session with only its corner loaded, from that corner's SPEF
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - the second with supply pins and every cell, for LVS
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the flow's rules and the kit's cut resistance; slow and fast scale capacitance by 1.12 and
       0.88, as sign-off does
   * - constraints
     - ``LEVEL.sdc`` and its ``func``, ``shift`` and ``views`` modes, ``LEVEL.func.resolved.sdc``,
       ``LEVEL.shift.resolved.sdc``
     - the committed files, and each mode as read, standing alone
   * - manifest
     - ``views.txt``
     - size, source database and run of every file

The timing models include the constraints' 5% derates, so a reader should not apply OCV to them again.
Their clock pin has no driver, and the level above adds the source latency up to the pin. The top's model
gives ``clock_tree_path`` arcs whose minimum exceeds the maximum at the typical and fast corners; they do not
describe the insertion delay to the top's flip-flops, and the modem top should balance its clock to the
figures in the runs' records instead. ``test_mode`` has no arcs, because every mode holds it by case
analysis.

The partition's own views, which the top's flow and sign-off read, are copies of its hand-off abstract, timing
views and GDS in ``build/carrier_equalizer/views``. Until the partition is routed, that folder holds views
written from its placed database for the top's floorplan.
