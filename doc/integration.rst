Integration notes
=================

These notes are for the modem top that instantiates ``equalizer``. Ports and registers are in the *Equalizer
interface*, function and timing in the *Four-carrier LMS equalizer specification*, whose section *Clocking and
floorplan* derives the sizes and budgets used here. The figures come from the run of release 1.4, the latest
release, a clean ``make signoff`` of commit 6a12415: P22 for the partition ``carrier_equalizer``, T24 for release
1.3's top and E3 for the top that release 1.4 ships. P22 and T24 repeat release 1.3's P21 and T23 byte for byte
in their final databases, so a figure that names P21 or T23 holds for them. Release 1.5 builds both levels from
the same RTL by the full flow, and its figures will replace these.

Release 1.4
-----------

Release 1.4 added the MSE_NEW flags and the ID's revision to release 1.3's routed top as a functional ECO. It
added 43 cells to the top (4 flip-flops, 34 gates and 5 buffers) and one antenna diode on sites of fill and
decap, and moved, removed and resized none. The outline, pins, partitions and clock tree are those of release
1.3, with the four new flip-flops on existing leaves. Sign-off's figures of the top before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - T24 (release 1.3's top)
     - E3 (shipped)
   * - Setup slack, slow; hold slack, fast
     - +0.167 ns, +0.055 ns
     - +0.165 ns, +0.055 ns
   * - ``clk`` latency and skew at the top's registers, slow
     - 2.326 ns, 0.353 ns
     - 2.327 ns, 0.353 ns
   * - Static IR drop at the top
     - 1.55 mV
     - 1.55 mV
   * - Power, block
     - 106.92 mW
     - 106.95 mW
   * - Registers at the top, sign-off's placed cells at the top
     - 1,105, 10,290
     - 1,109, 10,334

Release 1.4's hand-off views of the top come from E3. A checkout of commit 5c9494a rebuilds them with
``make signoff``.

Outline and pins
----------------

The block is a rectangle of 1,687.04 x 2,700.02 um (T23). Samples enter on the west edge and equalized outputs
leave on the east edge, both in carrier order with carrier 0 northmost, so the front end sits to the west and
the demapper to the east.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``cN_in_i``, ``cN_in_q``, ``cN_in_valid``
     - west, beside carrier N's partition
     - Metal3
   * - ``cN_out_*``
     - east, beside carrier N's partition
     - Metal3
   * - ``reg_clk``, ``reg_rst_n`` and the register port
     - north, at the west end above the spine
     - Metal2
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the middle of the south edge, where the block's clock root sits
     - Metal2
   * - ``VDD``, ``VSS``
     - straps across the full width, fed at the east and west edges
     - TopMetal2

Routing
-------

The block uses every signal layer up to TopMetal1. The partitions route signals on Metal2 to Metal5, the top on
Metal2 to TopMetal1, and TopMetal2 carries only the block's own power straps. The abstract obstructs Metal1 to
TopMetal2 over the whole outline, so the modem top routes nothing across the block and reaches it only at its
pins and at the ends of the TopMetal2 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed wire in one partition (P21)
     - Routed wire at the top (T23)
   * - Metal2
     - 259,695 um
     - 451,406 um
   * - Metal3
     - 370,261 um
     - 267,127 um
   * - Metal4
     - 114,362 um
     - 239,783 um
   * - Metal5
     - 122,825 um
     - 83,013 um
   * - TopMetal1
     - none
     - 16,050 um
   * - TopMetal2
     - none
     - none, power straps only

Supply
------

The supply pins are the top's TopMetal2 straps, 6 um wide at a 75.6 um pitch, which run from the west edge to
the east edge. There are 35 VDD straps, centred from y = 69.14 um to 2,639.54 um, and 36 VSS straps, from
y = 31.34 um to 2,677.34 um. The modem top feeds each strap at both ends. Inside the block the straps join
TopMetal1 straps in the spine and the south band, and the partitions' TopMetal1 supply pins, by vias.

The specification limits static IR drop to 36 mV (3% of 1.2 V) per rail. The block holds it from the ends of
the TopMetal2 straps inward, with 18 mV (1.5%) for each level, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - partition, from its TopMetal1 pins
     - 18 mV
     - 1.11 mV
     - 0.82 mV
     - P21
   * - top, from the strap ends, with each partition a 24.30 mW load
     - 18 mV
     - 1.55 mV
     - 1.50 mV
     - T23

The whole 36 mV is shared out between the block's two levels, so the drop in the modem top's grid up to the
strap ends lies outside it and must be budgeted by the modem top. Against the same 36 mV the block measures at
most 2.66 mV (0.22%), which leaves 33.3 mV (P21, T23). Both analyses are static and take ideal supplies at
their pins. Sign-off fed the top's grid at the two ends of 35 straps for each net (70 points a net), so the
northmost VSS strap at y = 2,677.34 um was not a feed point in that analysis.

Power
-----

Sign-off computes power at the typical corner (1.2 V, 25 C) from the testbench's sustained workload, 87.66 us
with every carrier at one symbol per 8 cycles, ``clk`` at 137.5 MHz and ``reg_clk`` at 50 MHz. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Total
     - Clock network
     - Memories
     - Leakage
     - Run
   * - one partition
     - 24.30 mW
     - 4.27 mW
     - 5.63 mW, two lane memories
     - 17.2 uW
     - P21
   * - the top's own cells
     - 9.74 mW
     - 3.53 mW
     - 1.18 mW, master memory
     - 47.1 uW
     - T23
   * - the block, four partitions and the top
     - 106.9 mW
     -
     -
     - 116.0 uW, four partitions and the top's cells added
     - P21, T23

The top counts each partition with the 24.30 mW of the partition's own run, whose activity is carrier 0's in
the same workload. ``make power-table`` splits these figures by kind, by unit and by register group
(``runs/2026-12-21-power-P21-T23.rst``). 12 clock gates at the top and 48 in each partition hold 596 of the
top's 1,105 and 2,679 of each partition's 2,881 flip-flops (T23, P21). Sign-off's power model takes a lane
memory's ``B_MEN`` and ``B_REN``, which are one signal, as independent, so it counts a read in 0.736 of the
cycles where the workload reads in 0.858. At the kit's 26.0 pJ a read each lane memory then takes about
0.33 mW more than the table gives, and the block about 109.6 mW.

Most of the leakage is the decap's, which took the partition's from 4.75 uW (P9) to 17.2 uW and the top's from
2.51 uW (T9) to 47.1 uW. ``make corner-power`` repeats sign-off's analysis with each corner's Liberty and
extraction on the final databases, and checks typical against sign-off within 0.5%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition leakage
     - Partition total
     - Block leakage
     - Block total
   * - slow, 1.08 V, 125 C
     - 24.2 uW
     - 20.54 mW
     - 118.6 uW
     - 90.09 mW
   * - typical, 1.2 V, 25 C
     - 17.2 uW
     - 24.30 mW
     - 116.0 uW
     - 106.92 mW
   * - fast, 1.32 V, -40 C
     - 57.1 uW
     - 30.24 mW
     - 399.7 uW
     - 133.00 mW

The kit characterizes its fast memories at -55 C, so the fast figures rest on that model and are estimates. At
the slow corner the cells leak more, but the kit's ``sg13g2_decap_8`` leaks a quarter of its typical figure, so
the block's leakage barely rises. The slow corner's lower supply lowers the dynamic power.

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other. The ``clk`` tree is built so that the insertion delay
from the pin to every flip-flop and memory clock pin is at most 4.6 ns with at most 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - ``clk``, corner
     - Least
     - Most
     - Mean (sign-off)
     - Skew
   * - slow, 1.08 V, 125 C
     - 2.262 ns
     - 2.652 ns
     - 2.326 ns
     - 0.389 ns flat, 0.353 ns (sign-off)
   * - typical, 1.2 V, 25 C
     - 1.320 ns
     - 1.588 ns
     - 1.459 ns
     - 0.268 ns (timing view)
   * - fast, 1.32 V, -40 C
     - 0.900 ns
     - 1.086 ns
     - 0.984 ns
     - 0.187 ns (timing view)

The least and most are late arrivals from the project's flat check over all 12,587 clock sinks of both levels,
extracted, with the 5% derates (T23). Between the earliest early arrival and the latest late one the same check
reads 0.605 ns. The mean is sign-off's clock latency at the top, and its skew covers the top's 1,110 clock
pins, among them the partitions' (T23). At typical and fast the least and most are the rising ``clk`` edge's
``clock_tree_path`` arcs of the top's timing views, written from the flat netlist without derates (T23); the
views give 2.100 to 2.471 ns at slow, 2.594 ns at most with 5% of derate against the flat check's 2.652 ns,
which also counts the driver on the ``clk`` pin. The flat check itself has
not been run at those corners.

Inside a partition its timing view gives 1.259 to 1.583 ns at slow, 0.806 to 1.007 ns at typical and 0.558 to
0.680 ns at fast from the partition's clock pin (P21), and the top's trunk adds 1.090 to 1.127 ns at slow (T23,
global route estimate). ``reg_clk`` reaches its registers at a mean of 1.295 ns at slow, 0.827 ns at typical
and 0.575 ns at fast, with 0.279 ns of skew at its port registers (T23). The worst clock pin slew at typical is
109.5 ps at the top (T23) and 73.3 ps in a partition (P21). At the top 12 clock gates hold 596 of the 1,105
flip-flops (T23), and each gate is clocked from the point of the tree that brings its registers to the free
ones' arrival.

The port budgets below count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
To balance the block with the front-end and demapper neighbours, the modem top takes the block's ``clk`` pin as
a sink with the mean insertion above and delays the block's branch by the neighbours' insertion less that mean,
or the neighbours' branches by the difference the other way. The spread of the block's own arrivals, 0.389 ns
over the flat design at slow, stays as skew between the block and its neighbours. The block uses at most
2.652 ns of the 4.6 ns that the specification allows.

The timing models give the insertion from the ``clk`` pin as ``clock_tree_path`` arcs, without derates. The
top's model is written from the flat netlist of both levels, because OpenROAD's ``write_timing_model`` drops a
hard block's internal clock latency from the arcs that it writes (the case in ``tests/cases/views/clock_tree_path``,
``make views-model-case``). Models written that way had a minimum above the maximum at typical and fast.

Port timing
-----------

The budgets hold outside the block and count from the mean clock arrival at its registers, with 0 ns as the
least delay. They assume an ``sg13g2_buf_4`` driving each input and 10 fF on each output. The slacks are
sign-off's worst over each group in the functional mode (T23).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Setup slack, slow
     - Hold slack, fast
   * - ``cN_in_i``, ``cN_in_q``, ``cN_in_valid``
     - ``clk``
     - input 2.9 ns
     - +1.991 ns
     - +0.163 ns
   * - ``cN_out_i``, ``cN_out_q``, ``cN_out_dec_i``, ``cN_out_dec_q``, ``cN_out_valid``
     - ``clk``
     - output 3.6 ns
     - +1.819 ns
     - +0.280 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 9.0 ns
     - +8.269 ns
     - +0.250 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 9.0 ns
     - +7.889 ns
     - +0.200 ns
   * - ``scan_in``
     - ``clk``, ``reg_clk`` for ``scan_in[17]``
     - input 2.9 ns
     - +1.342 ns
     - +0.145 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - input 2.9 ns
     - held by case analysis
     - held by case analysis
   * - ``scan_out``
     - ``clk``, ``reg_clk`` for ``scan_out[17]``
     - output 3.6 ns
     - +0.988 ns
     - +0.268 ns
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, see below
     -
     -

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and in scan shift at 1. In scan shift both
clocks run at 25 MHz and the same budgets apply. The tester changes ``scan_en`` only while its shift clock is
stopped.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time. The block asserts each asynchronously and
releases it through a two-flop synchronizer in its own domain, and its constraints bound the assertion path to
the synchronizer at 7.0 ns (in scan shift, to every flip-flop at 20 ns). While ``reg_rst_n`` is low the host
must hold ``reg_req`` low. A ``reg_rst_n`` pulse shorter than one ``reg_clk`` cycle in test mode is not covered
by the testbench, and random runs outside it fired the RTL assertion ``ack_held_until_request_falls`` on such a
pulse.

In test mode the flip-flops take their resets straight from the pins, so the tester must hold ``rst_n`` and
``reg_rst_n`` high while it shifts, and clock gates are held open. The eighteen scan chains run from
``scan_in[c]`` to ``scan_out[c]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length
   * - 0 to 15, chain 4n + c is chain c of carrier n
     - partitions
     - ``clk``
     - 720 or 721 flip-flops
   * - 16
     - top
     - ``clk``
     - 1,050 flip-flops
   * - 17
     - top
     - ``reg_clk``
     - 59 flip-flops

Every chain shifts its pattern intact on the final netlists (E3, own check).

Software
--------

After ``rst_n`` the carriers run from the 320th clock edge with a main tap of 1.0 at tap 4 and adaptation off.
Software sets each carrier's CONTROL register (constellation, step size, leakage) and then ADAPT. To load a
coefficient set exactly, it clears ADAPT, writes the four halves of each master word in address order, and sets
ADAPT again once the set has reached the filter two blocks later. RESTART runs one carrier's start-up again,
for instance with a new MAIN_TAP.

ID reads 0xE422 with two lanes. Its REVISION field, 2, tells software that the block has the MSE_NEW flags in
STATUS[15:12], which releases up to 1.3 (REVISION 1) lack. Software that follows the error level of the carriers
polls STATUS, and for each set MSE_NEW bit reads MSE_LOW n and then MSE_HIGH n. The MSE_LOW read clears the bit
and takes a snapshot of the whole sum, so the two halves belong together. A sum published while they are read
sets the bit again for the next poll. No other wide read may come between the two halves, because the block has
one snapshot register. A set bit says that at least one sum was published since the last read, and a sum that
was not read before the next one is overwritten, so software polls at least once per window. After a
``reg_rst_n`` that cut an MSE_LOW read, software reads that carrier's MSE_LOW whatever its bit shows, because the
cut read may have cleared it.

Estimates
---------

The figures below rest on an abstract, a typical-only analysis or a simplified model, and are estimates.

* Sign-off analyses power at the typical corner only, with zero-delay activity, and the slow and fast figures
  come from the project's own analysis on the same activity. The memories' share comes from the kit's Liberty
  power tables, with the lane memory's read counted as described under *Power*, and the fast memory model is
  characterized at -55 C. At the top each partition counts with its own run's figure, taken from carrier 0's
  activity, not from the partition's netlist in place.
* The top's sign-off timing, clock latency and skew read each partition through its timing model and abstract.
  The flat timing and flat clock checks (T23) read both levels' netlists and extracted parasitics instead.
* IR drop is static, with ideal supplies at the pins, and at the top each partition is a single 24.30 mW
  load (T23).
* DRC and LVS treat the memories as the kit's black boxes, and the top treats each partition as a black box
  checked at its own level. The top's antenna check reads each partition input's gate area from the
  abstract, but not the partition's own wire behind the pin, so the top still places a diode beside each
  partition input.

No figure rests on a typical-only memory model, since the kit's memory views cover all three corners. Note
that its fast view is characterized at -55 C, against -40 C for the standard cells.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into
``build/views/carrier_equalizer`` and ``build/views/equalizer``. Both databases are the flow variant ``eco``,
after the repair stage.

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
     - outline, pins and obstructions, from ``write_abstract_lef``, and the antenna areas behind each pin
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - each written in an OpenSTA session with only its corner loaded, from the netlist and that corner's SPEF
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - the second with supply pins and every cell, for LVS
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the flow's rules and the kit's cut resistance. Slow and fast scale the capacitance by 1.12
       and 0.88, as sign-off does
   * - constraints
     - ``LEVEL.sdc`` and its ``func``, ``shift`` and ``views`` modes, ``LEVEL.func.resolved.sdc``,
       ``LEVEL.shift.resolved.sdc``
     - the committed files, and each mode as read, standing alone
   * - manifest
     - ``views.txt``
     - size, source database and run of every file

The timing models are written in OpenSTA from the level's netlist and each corner's SPEF, the top's with the
partition's netlist and extraction at each of its four instances. The model writer leaves the constraints'
derates out of every arc, so the modem top applies its own OCV to them. Their clock pin has no driver, and the level above adds the source latency up to the pin. ``test_mode`` has no arcs,
because every mode holds it by case analysis.

Each signal pin of an abstract carries the antenna areas that its net reaches inside the block, summed over
the net in the final database. ``ANTENNAGATEAREA`` counts the gate pins and ``ANTENNADIFFAREA`` the drivers and
antenna diodes. The cell and SRAM areas are the kit's LEF values, and the top takes each partition pin's areas
from the partition's abstract. The areas are given without a layer, so that they apply to a wire on any layer
that reaches the pin. A pin that reaches no gate has no ``ANTENNAGATEAREA``.

The abstracts give no ``ANTENNAPARTIALMETALAREA``. The block's own antenna check covers the wire between a pin
and the gates behind it, but the modem top's check does not add that wire to its own on the same net.

The partition's own views, which the top's flow and sign-off read, are copies of its hand-off abstract, timing
views and GDS in ``build/carrier_equalizer/views``. Until the partition is routed, that folder holds views
written from its placed database for the top's floorplan.
