Integration notes
=================

These notes are for the modem top that instantiates ``equalizer``. Ports and registers are in the *Equalizer
interface*, function and timing in the *Four-carrier LMS equalizer specification*, whose section *Clocking and
floorplan* derives the sizes and budgets used here. The figures are those of release 1.5. Its release run is a
clean ``make signoff`` of commit 8404e4a: P31 for the partition ``carrier_equalizer`` and T33 for the top.
P33 and T35 are a clean ``make signoff`` of commit 10a23ba, which has the same RTL, constraints and flow (its own
checks differ only in the RC error analysis), and they repeat every figure of P31's and T33's record. Figures
that the release run's record does not hold were read from P33 and T35, and name them.

Release 1.6 (runs P36 and T38) is the released version. It changes only the diodes beside the blocks' pins and
the gates that they drive, and the rows in the channels between partitions (README, *Release 1.6*), and it
keeps the outline, pins, constraints and port budgets of release 1.5. The figures below were not measured
again for it unless they name P36 or T38; its sign-off and own checks' figures are in its record
(``runs/2026-12-24-release-1.6.rst``) and in the README's comparison with release 1.5. Those that an integrator
reads first: setup slack +0.294 ns (partition) and +0.130 ns (top), hold +0.051 and +0.077 ns, block power
107.05 mW, static IR drop 1.97 mV in a partition and 1.61 mV at the top, and at the top a clock latency of
2.301 ns with 0.308 ns of skew (sign-off, P36 and T38).

Outline and pins
----------------

The block is a rectangle of 1,687.04 x 2,700.02 um (T33). Samples enter on the west edge and equalized outputs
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
     - Routed wire in one partition (P33)
     - Routed wire at the top (T35)
   * - Metal2
     - 260,953 um
     - 419,171 um
   * - Metal3
     - 375,675 um
     - 279,303 um
   * - Metal4
     - 116,028 um
     - 255,429 um
   * - Metal5
     - 117,672 um
     - 77,469 um
   * - TopMetal1
     - none
     - 27,421 um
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
     - 1.97 mV
     - 1.23 mV
     - P31 (VDD), P33 (VSS)
   * - top, from the strap ends, with each partition a 24.36 mW load
     - 18 mV
     - 1.69 mV
     - 1.31 mV
     - T33 (VDD), T35 (VSS)

The whole 36 mV is shared out between the block's two levels, so the drop in the modem top's grid up to the
strap ends lies outside it and must be budgeted by the modem top. Against the same 36 mV the block measures at
most 3.66 mV (0.31%) on VDD, which leaves 32.3 mV (P31, T33). Both analyses are static and take ideal supplies at
their pins. Sign-off fed the top's grid at the two ends of 35 straps for each net (70 points a net), so the
northmost VSS strap at y = 2,677.34 um was not a feed point in that analysis (T35).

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
     - 24.36 mW
     - 4.33 mW
     - 5.63 mW, two lane memories
     - 16.8 uW
     - P31, P33
   * - the top's own cells
     - 9.48 mW
     - 3.55 mW
     - 1.17 mW, master memory
     - 46.0 uW
     - T33, T35
   * - the block, four partitions and the top
     - 106.94 mW
     -
     -
     - 113.2 uW, four partitions and the top's cells added
     - P31, T33

The top counts each partition with the 24.36 mW of the partition's own run, whose activity is carrier 0's in
the same workload. ``make power-table`` splits these figures by kind, by unit and by register group
(``runs/2026-12-23-power-P33-T35.rst``). 14 clock gates at the top and 48 in each partition hold 684 of the
top's 1,123 and 2,679 of each partition's 2,882 flip-flops (T35, P33). Sign-off's power model takes a lane
memory's ``B_MEN`` and ``B_REN``, which are one signal, as independent, so it counts a read in 0.736 of the
cycles where the workload reads in 0.858. At the kit's 26.0 pJ a read each lane memory then takes about
0.33 mW more than the table gives, and the block about 109.6 mW.

Most of the leakage is the decap's: 12 of the partition's 16.8 uW and 43 of the top's 46.0 uW (P33, T35). ``make corner-power`` repeats sign-off's analysis with each corner's Liberty and
extraction on the final databases, and checks typical against sign-off within 0.5%.

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition leakage
     - Partition total
     - Block leakage
     - Block total
   * - slow, 1.08 V, 125 C
     - 24.4 uW
     - 20.59 mW
     - 120.9 uW
     - 90.10 mW
   * - typical, 1.2 V, 25 C
     - 16.8 uW
     - 24.36 mW
     - 113.1 uW
     - 106.94 mW
   * - fast, 1.32 V, -40 C
     - 55.3 uW
     - 30.33 mW
     - 387.8 uW
     - 133.04 mW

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
     - 2.236 ns
     - 2.669 ns
     - 2.321 ns
     - 0.432 ns flat, 0.280 ns (sign-off)
   * - typical, 1.2 V, 25 C
     - 1.300 ns
     - 1.588 ns
     - 1.454 ns
     - 0.288 ns (timing view)
   * - fast, 1.32 V, -40 C
     - 0.886 ns
     - 1.084 ns
     - 0.981 ns
     - 0.198 ns (timing view)

The least and most are late arrivals from the project's flat check over all 12,609 clock sinks of both levels,
extracted, with the 5% derates (T33, T35). Between the earliest early arrival and the latest late one the same
check reads 0.645 ns (T35). The mean is sign-off's clock latency at the top, and its skew covers the top's 1,128
clock pins, among them the partitions' (T33, T35). At typical and fast the least and most are the rising
``clk`` edge's ``clock_tree_path`` arcs of the top's timing views, written from the flat netlist without
derates (T35); the views give 2.073 to 2.485 ns at slow, 2.609 ns at most with 5% of derate against the flat
check's 2.669 ns, which also counts the driver on the ``clk`` pin. The flat check itself has not been run at
those corners.

Inside a partition its timing view gives 1.247 to 1.597 ns at slow, 0.801 to 1.014 ns at typical and 0.557 to
0.691 ns at fast from the partition's clock pin (P33). The top's trunk brings ``clk`` to the partitions' clock
root buffers at 0.971 to 0.973 ns at slow, flat and extracted with the 5% derates (T35, a session of the flat
check's set-up). ``reg_clk`` reaches its registers at a mean of 1.397 ns at slow, 0.894 ns at typical and
0.621 ns at fast, with 0.130 ns of skew at its port registers (T35). The worst clock pin slew at typical is
62.6 ps at the top (T33) and 70.9 ps in a partition (P33). At the top 14 clock gates hold 684 of the 1,123
flip-flops (T35), and each gate is clocked from the point of the tree that brings its registers to the free
ones' arrival.

The port budgets below count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
To balance the block with the front-end and demapper neighbours, the modem top takes the block's ``clk`` pin as
a sink with the mean insertion above and delays the block's branch by the neighbours' insertion less that mean,
or the neighbours' branches by the difference the other way. The spread of the block's own arrivals, 0.432 ns
over the flat design at slow, stays as skew between the block and its neighbours. The block uses at most
2.669 ns of the 4.6 ns that the specification allows.

The timing models give the insertion from the ``clk`` pin as ``clock_tree_path`` arcs, without derates. The
top's model is written from the flat netlist of both levels, because OpenROAD's ``write_timing_model`` drops a
hard block's internal clock latency from the arcs that it writes (the case in ``tests/cases/views/clock_tree_path``,
``make views-model-case``). Models written that way had a minimum above the maximum at typical and fast.

Port timing
-----------

The budgets hold outside the block and count from the mean clock arrival at its registers, with 0 ns as the
least delay. They assume an ``sg13g2_buf_4`` driving each input and 10 fF on each output. The slacks are
sign-off's worst over each group in the functional mode (T35).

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
     - +2.087 ns
     - +0.148 ns
   * - ``cN_out_i``, ``cN_out_q``, ``cN_out_dec_i``, ``cN_out_dec_q``, ``cN_out_valid``
     - ``clk``
     - output 3.6 ns
     - +2.301 ns
     - +0.263 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 9.0 ns
     - +8.557 ns
     - +0.121 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 9.0 ns
     - +8.186 ns
     - +0.424 ns
   * - ``scan_in``
     - ``clk``, ``reg_clk`` for ``scan_in[17]``
     - input 2.9 ns
     - +1.238 ns
     - +0.327 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - input 2.9 ns
     - held by case analysis
     - held by case analysis
   * - ``scan_out``
     - ``clk``, ``reg_clk`` for ``scan_out[17]``
     - output 3.6 ns
     - +0.165 ns
     - +0.254 ns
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
must hold ``reg_req`` low. A ``reg_rst_n`` pulse may be shorter than one ``reg_clk`` cycle, also in test mode; the
testbench's ``port_reset`` run gives eight such pulses, four of them in test mode, each followed by a write and
its read-back (design review DR-22).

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
     - 1,064 flip-flops
   * - 17
     - top
     - ``reg_clk``
     - 59 flip-flops

Every chain shifts its pattern intact on the final netlists (T33, own check; lengths from T35).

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
  The flat timing and flat clock checks (T33) read both levels' netlists and extracted parasitics instead.
* IR drop is static, with ideal supplies at the pins, and at the top each partition is a single 24.36 mW
  load (T33).
* DRC and LVS treat the memories as the kit's black boxes, and the top treats each partition as a black box
  checked at its own level. The top's antenna check reads each partition input's gate area from the
  abstract, but not the partition's own wire behind the pin, and a memory's LEF gives only part of its own
  wire. Each level therefore places a diode beside every input of a partition or memory and beside every gate
  that one drives, and the project's ``make check-antenna-LEVEL`` reads the final GDS with the blocks' layouts
  inside, counting a diode or driver only at the layers where metal joins it. A modem top that instantiates
  the block should do the same at its own level.

No figure rests on a typical-only memory model, since the kit's memory views cover all three corners. Note
that its fast view is characterized at -55 C, against -40 C for the standard cells.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into
``build/views/carrier_equalizer`` and ``build/views/equalizer``. Both databases are the flow variant ``eco``,
after the repair stage. Release 1.6's views are those that ``make views`` wrote from the final databases of P36 and
T38 (views check: 98 items passed on the partition, 106 on the top), and ``make signoff`` of commit d55d633 or a
later one writes them again.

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
