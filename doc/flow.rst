Implementation flow
===================

The equalizer is built with OpenROAD-flow-scripts (ORFS), one configuration for each level, Tcl hooks for the
stages where the stock flow does not fit, and a Python floorplan script. The technology set-up is generated at
build time from the installed IHP SG13G2 kit. The partition ``carrier_equalizer`` is built first, and the top
``equalizer`` reads its abstract, timing views and GDS. Both levels end in a repair stage on the routed database
(the flow variant ``eco``), which sign-off, the hand-off views and the project's checks read.

A team that reuses the flow on its next block keeps the technology set-up, the layer RC fit, the repair stage,
the views and the checks. It writes its own floorplan branch, pin sides, clock trunks, grid and constraints.

Technology set-up
-----------------

``make technology`` runs ``flow/technology.py``, which reads the ORFS platform ``ihp-sg13g2`` in
``$FLOW_HOME`` and the memory views in ``$PDK_ROOT`` and writes ``build/flow/technology``. It stops on any
missing kit file and edits none. It can only narrow the kit: it picks the corners, limits the routing layers and
lists the cells that each role may use. Make runs it again whenever the script changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``technology.mk``
     - kit files by corner, the memories' views, the cell lists below, the paths of the other files
     - both levels' ``config.mk``, the checks and the views
   * - ``cells.json``
     - each cell's role, pins, clock pins, storage and area
     - the cell, floorplan and cell-count checks
   * - ``tracks.tcl``
     - routing tracks
     - ``MAKE_TRACKS``
   * - ``layers_LEVEL.tcl``
     - signal and clock layer range, global-route adjustment by layer
     - ``FASTROUTE_TCL``
   * - ``platform/``
     - the kit's platform linked file by file, with ``setRC.tcl`` replaced by one that sources
       ``flow/layer_rc_LEVEL.tcl`` for the level being built
     - ``PLATFORM_DIR``

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memories
     - Used for
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - setup, the flow's timing, the hand-off views
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - power, clock pin slew, the hand-off views
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - hold, the hand-off views

The kit characterizes the fast memories at -55 C, so the fast corner pairs them with cells at -40 C. The
script stops if the three cell libraries do not list the same cells.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals and clocks
     - Supply
     - Global-route adjustment
   * - ``carrier_equalizer``
     - Metal2 to Metal5
     - Metal5, TopMetal1
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15
   * - ``equalizer``
     - Metal2 to TopMetal1
     - TopMetal2
     - Metal2 to Metal4 0.3, Metal5 and TopMetal1 0.15

Metal1 carries only cell pins and rails. The script refuses a level that would route signals above TopMetal1.
Metal1 to Metal5 get tracks at 0.48 um across and 0.42 um up, on the cell grid, because the platform's own
tracks do not line up with the cell pins. TopMetal1 and TopMetal2 keep the platform's tracks.

Cells by role
~~~~~~~~~~~~~

Each role is a list of name patterns. A cell that no role lists is kept out of synthesis and repair, and every
cell outside the data, clock, hold and tie roles goes into ``DONT_USE_CELLS`` (21 cells on the installed kit).

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Used by
   * - data
     - 56 cells: AND, NAND, OR and NOR gates of 2 to 4 inputs and their inverted-input forms, AO, AOI, OAI,
       XOR, XNOR, MUX2, MUX4, buffers and inverters of strength 1 to 16, the reset flip-flops
       ``sg13g2_dfrbp(q)`` and their scan twins ``sg13g2_sdfrbp(q)``
     - synthesis and every repair
   * - clock
     - ``sg13g2_buf_2`` to ``_16``, ``sg13g2_inv_2`` to ``_16``, ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - the trunks, the tree builder (``CTS_BUF_LIST`` takes the buffers), the clock gates
   * - hold
     - ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - hold repair
   * - tie
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - constants
   * - fill
     - ``sg13g2_fill_1`` to ``_8``
     - filling gaps narrower than a decap cell
   * - decap
     - ``sg13g2_decap_4``, ``sg13g2_decap_8``
     - filling every gap that takes one
   * - antenna
     - ``sg13g2_antennanp``
     - antenna repair, and at both levels a diode beside every input of a partition or a memory and beside
       every gate that one drives (``hooks/block_antennas.tcl``)
   * - spare
     - ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_2``, ``sg13g2_or2_2``,
       ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``,
       ``sg13g2_sdfrbpq_1``
     - the cell check and the spare distance check, as the kinds that the spare groups hold
       (``KIT_SPARE_CELLS``)

Some cells are excluded whatever the patterns say: ``sg13g2_sighold``, ``sg13g2_dfrbp_2``, the tri-state
buffers and inverters, the latches and ``sg13g2_sdfbbp_1``. The script also checks that every role matches a
cell, that fill and decap cells are core cells and no cell is both, and that the clock role holds only buffers,
inverters and clock gates. The spare role names each kind exactly, and the script stops when one is missing
from the kit or from the data role, because a spare is used in place of a data cell.

``flow/check_cells.py`` holds every synthesized and placed netlist to the roles and fails when a clock reaches
a data gate. An instance named as a spare (``spare_<g>_<i>``) must be of the spare role, and one named as a
spare's tie cell (``spare_<g>_tie<k>``) of the tie role. The check counts both apart from the logic.
``make check-cells-bad`` shows it failing on ``tests/cases/flow/cell_roles_bad.v``, which holds one fault of
each kind, a ``sg13g2_nand2_1`` named as a spare among them.

Layer RC
~~~~~~~~

The flow estimates wires from per-layer R and C and per-cut R in ``flow/layer_rc_LEVEL.tcl``, scaled net by net
by the global route's track usage. These files are generated by ``flow/layer_rc.py`` (``make layer-rc``) from
the current routed databases, say so in their first line and are committed. The fit works as follows (records
R1 and R3).

* Every signal net over 100 um of a level is extracted with OpenRCX on the routed database, with the flow's
  rules and the kit's cut resistance.
* Six runs of ``estimate_parasitics -global_routing`` on the global-route database, each with one layer or cut
  at a unit value and the rest at zero, give each net's guide length on each layer and its guide vias.
* A relative least-squares fit with a Huber weight at 10% gives each layer's R and C and each cut's R.
* Each level is fitted on its own nets, because one level's values misread the other's by 16% to 17% on
  average. TopMetal1 and TopVia1 come from the top, the only level that routes them. Metal1 and TopVia2,
  which no guide uses, come from the technology LEF.
* A second fit on the same nets gives the capacitance that extraction finds beyond the layer values. Per um of
  guide on each layer it is a base plus slopes on the usage (tracks used over tracks available) of the net's
  global-route cells on that layer and on the layers below and above. The file carries it as
  ``::layer_rc_congestion``.
* The slow and fast corners take sign-off's capacitance scale, 1.12 and 0.88 of nominal, with the resistance
  unchanged.

The current files are fitted on the release 1.0 runs P10 and T10.

.. list-table::
   :header-rows: 1

   * - Layer
     - R, partition (ohm/um)
     - R, top (ohm/um)
     - C, partition (fF/um)
     - C, top (fF/um)
   * - Metal2
     - 0.460
     - 0.458
     - 0.119
     - 0.148
   * - Metal3
     - 0.410
     - 0.373
     - 0.146
     - 0.160
   * - Metal4
     - 0.391
     - 0.445
     - 0.120
     - 0.155
   * - Metal5
     - 0.436
     - 0.486
     - 0.129
     - 0.190
   * - TopMetal1
     - 0.050
     - 0.050
     - 0.121
     - 0.121

The fitted cuts take 11 to 21 ohm for Via1 to Via4 and 13 ohm for TopVia1. The platform stores 2 ohm a cut in
the database, a tenth of the technology LEF, so ``flow/via_resistance.tcl`` sets the LEF's values before every
extraction of the flow, as sign-off does. TopMetal1's resistance rests on the top's few long TopMetal1 nets
and lies well above the metal's sheet resistance; it carries the resistance of their vias and pin access too.

Estimate scaled by track usage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From global route on, every estimate of the flow is scaled net by net by ``flow/hooks/rc_congestion.tcl``. It
reads the usage of every global-route cell (``dbGCellGrid``), writes the global-route estimate of each corner
as SPEF, scales each signal net's capacitance by the model's share, bounded to between -30% and +100%, and
reads the files back. Clock nets keep the layer values. The global-route stage's repair
(``flow/hooks/rc_congestion_grt.tcl``) runs on this estimate, and so does the estimate side of the RC check.

The resizer estimates each net that it changes from the layer values alone. The repair therefore goes in
rounds, and each round scales the whole design again before it repairs. The rounds end once one starts with
nothing to repair, once a round gains under 5 ps, or after three repairs.

Layer values alone put 46.8% of the partition's and 43.1% of the top's long nets within 10% of extraction on
the runs that they were fitted on; with track usage 57.1% and 56.2%. On runs left out of the fit the figures
are 50.2% and 58.1% (P6) and 44.7% and 55.1% (T5). What is left is coupling to the actual neighbours, which
only the detailed route decides. It is the main cause for 59.6% of the partition's nets still outside 10% and
for 66.8% of the top's, and it makes up nearly all of their error (runs P14 and T14, release 1.1 record). The
specification's 90% stays in the pending list.

Flow configuration
------------------

Each level has ``flow/LEVEL/config.mk``, arranged by stage under capital headings, and the Makefile runs ORFS
with it (``DESIGN_CONFIG``) in ``build/LEVEL``. Placement, the tree step and global route each repair setup to a
margin of their own, which a hook copies into ORFS's single ``SETUP_SLACK_MARGIN`` at that stage. The
specification's *Clocking and floorplan* section derives the sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Stage
     - Settings
     - Hooks and scripts
   * - synthesis
     - Yosys with ``read_slang``, ABC in area mode. ``SYNTH_SETUP_MARGIN`` 1.20 ns sets ABC's clock period.
       The partition is flattened. The top stays hierarchical and keeps ``carrier_equalizer`` as a black box
       (``SYNTH_BLACKBOXES``).
     - ``hooks/synth_blackbox.tcl`` drops the black box's parameters, which the partition's Liberty cell does
       not have. ``check_cells.py`` reads the netlist.
   * - floorplan
     - ``FLOORPLAN_UTILIZATION`` 0.54, ``FLOORPLAN_GROWTH`` 1.12, ``MACRO_HALO`` 25, ``DIE_MARGIN`` 10 in the
       partition. ``DIE_ASPECT`` 1.6, ``CHANNEL_WIDTH`` 10, ``EAST_STRIP_WIDTH`` 20, ``SPINE_FILL`` 0.70,
       ``SPINE_RESERVE`` 30, ``FRONT_END_HEIGHT`` 80 at the top. ``REMOVE_ABC_BUFFERS`` 1,
       ``SKIP_REPAIR_TIE_FANOUT`` 1 at both levels.
     - ``floorplan.py`` runs before the ORFS step and writes ``FLOORPLAN_DEF`` (outline, macros, blockages,
       pins by the sides in ``pins.py``). ``hooks/scan_swap.tcl`` swaps every flip-flop for its scan twin.
       ``LEVEL/pdn.tcl`` builds the grid.
   * - placement
     - ``PLACE_DENSITY`` 0.62 and 0.60, ``GPL_TIMING_DRIVEN`` 0, ``PLACE_SETUP_MARGIN`` 0.30. The top legalizes
       with a reach of 1,700 um (``LEGALIZE_DISPLACEMENT``).
     - ``hooks/global_place_post.tcl`` runs ``hooks/scan_stitch.tcl``, which stitches the chains by location,
       one clock each (``SCAN_CHAIN_CLOCKS``), and ``hooks/tie_plan.tcl``, which shares tie cells among
       nearby loads (``TIE_MAX_LOADS`` 8, ``TIE_RADIUS`` 40 um). ``hooks/place_repair.tcl`` repairs setup,
       which the stock flow does not do here.
   * - clock tree
     - ``CTS_SETUP_MARGIN`` 0.15, ``SKIP_CTS_REPAIR_TIMING`` 1, ``CTS_CLUSTER_SIZE`` 8. Partition:
       ``CTS_BUF_DISTANCE`` 150, ``CLOCK_LEAF_ARGS`` on ``sg13g2_buf_4``, ``CLOCK_MEMORY_LEAD`` 0.2,
       ``HOLD_SLACK_MARGIN`` 0.05. Top: ``CTS_BUF_DISTANCE`` 100, ``HOLD_SLACK_MARGIN`` 0.10.
     - ``hooks/partition_clock_trunk.tcl`` and ``hooks/top_clock_trunk.tcl`` build the trunks and hand the
       leaf nets to the tree builder. In the partition ``hooks/clock_fanout.tcl`` clones a tree buffer that
       drives more than eight loads. At both levels ``hooks/clock_leaf_reach.tcl`` then moves each leaf
       driver that lies beyond ``CTS_BUF_DISTANCE`` of its loads among them, or splits its loads under copies
       of it. ``hooks/cts_repair.tcl`` with ``partition_clock_balance.tcl``, and
       ``hooks/top_cts.tcl`` with ``top_clock_report.tcl``, balance the branches, read the constraints again
       and repair.
   * - global route
     - ``GRT_SETUP_MARGIN`` 0.20 at both levels. Repair keeps ``CAP_MARGIN`` 37% in the partition, 40% at the
       top, and ``SLEW_MARGIN`` 30% at the top. The partition's margin also binds placement's repair. ``SKIP_INCREMENTAL_REPAIR`` and ``SKIP_ANTENNA_REPAIR`` hand
       both repairs to the hook, which scales the estimate by ``CONGESTION_CAPACITANCE_SCALE`` at each corner
       and repairs timing in at most ``CONGESTION_REPAIR_ROUNDS`` rounds less one.
     - ``hooks/grt_margin.tcl`` sets the margin and, in the partition, places the diodes of
       ``hooks/block_antennas.tcl`` at the lane memories. ``hooks/top_grt.tcl`` puts the top's trunk on Metal5
       and TopMetal1, places those diodes at the partitions and the master memory and balances the clock again
       on the global routes. ``hooks/rc_congestion_grt.tcl`` repairs load and slew on the layer values and then
       on the scaled estimate, repairs timing on the scaled estimate, adds the diodes that the repair's new
       cells between a block and its loads need, repairs antennas, runs
       ``hooks/partition_trunk_guides.tcl`` in the partition (``CONGESTION_POST_TCL``), which keeps the
       trunk on Metal5, or ``hooks/clock_guides.tcl`` at the top, which moves a clock tree net's runs below
       Metal5 to Metal5 and TopMetal1 (``CLOCK_GUIDE_LAYERS``), and reports the stage on the scaled estimate.
   * - detailed route
     - the stock settings
     - none
   * - repair stage
     - ``make eco-LEVEL``, three rounds. Setup margin 0.12 ns, hold 0.05 ns, slew 60% (1.0 ns) and capacitance 10%, a clock
       buffer among registers over 400 um from their leaf driver. Capacitance at 1.12 (slow) and 0.88 (fast).
     - ``hooks/eco_parasitics.tcl`` extracts the routed database in a session of its own.
       ``hooks/eco.tcl`` splits nets over the fanout limit, repairs against that extraction, adds the block
       diodes that new cells need, legalizes only the new and resized cells and routes only the touched nets
       again, with ``hooks/clock_guides.tcl`` at the top after the global route. The second and third rounds
       only resize.
   * - finish
     - Decap and fill cells, decap first. Metal density fill at the top only (``USE_FILL``).
     - ORFS's finish and GDS steps in the variant ``eco``, then one more extraction of the result.
   * - views
     - ``make views``, from the final databases of both levels
     - ``views/physical.tcl`` (netlists, abstract, SPEF), ``hooks/views.tcl`` (one timing model a corner, each
       in a session of its own), ``views/constraints.tcl`` (each mode resolved), ``views/manifest.py``,
       ``views/check_views.py``
   * - checks
     - ``make checks``
     - ``flow/checks/`` and ``check_floorplan.py``, below

The constraints stand in ``flow/constraints/LEVEL.sdc``, one file for every mode. ``LEVEL.func.sdc``,
``LEVEL.shift.sdc`` and ``LEVEL.views.sdc`` set the mode and read it. The flow's own mode keeps ``scan_en``
free, so that the shift paths get hold repair, and times it from its early arrival. The port budgets take the
register nearest the mean clock arrival as their reference through the sign-off command's ``sdc.tcl``, so they
follow the built tree, and the flow needs the installed command for that.

Tie cells
~~~~~~~~~

Every flip-flop of the kit has a reset pin, so each one without a reset has its ``RESET_B`` tied high, and the
memories have their delay, BIST and unused mask pins tied. That makes 3,217 tied pins in a partition (2,755 of
them ``RESET_B``) and 529 at the top. Synthesis leaves one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for all
of them. The stock floorplan step then gave every load its own tie cell, 3,221 cells (23,362 um2) in each
partition in release 1.1 (P14, ``make cell-roles``).

We skip that step (``SKIP_REPAIR_TIE_FANOUT``) and split the tie nets after global placement instead, so the
clusters follow the placement. ``hooks/tie_plan.tcl`` takes the tied pins in rows from the south-west, gives
each unassigned pin the nearest unassigned pins within ``TIE_RADIUS`` of it, up to ``TIE_MAX_LOADS`` in all,
and places one tie cell at their centre. Detailed placement legalizes the new cells with the rest. The plan
gives 457 tie cells in a partition and 138 at the top (P18, T18).

* Largest cluster. The slow Liberty gives the tie cells no timing arc and no limit of their own, so the
  library's defaults bind them, a fanout of 8, 0.3 pF and 2.507 ns. Sign-off holds every driver to the fanout
  of 8, so a cluster has at most 8 loads.
* Capacitance. Eight ``RESET_B`` pins take 39 fF (4.8 fF each on ``sg13g2_sdfrbpq_1``), which leaves 260 fF
  for wire, about 1.6 mm at the slow corner's 0.16 fF/um on Metal2 and Metal3. A cluster's net is far
  shorter.
* Slew. With no arc the timer drives a tie net with an ideal edge, so only the wire degrades it. The worst
  slew at a tie load was 6 ps in the partition and 0.31 ns at the top in release 1.1 (P14, T14), against
  2.507 ns.
* Antennas. A ``RESET_B`` gate has 0.3276 um2, so under the Metal2 ratio of 200 a piece of wire that is not
  yet joined to the tie cell's drain may have 65.5 um2, 327 um of minimum-width Metal2. Once it is joined, the
  drain's 0.39 um2 of diffusion lifts the ratio to several thousand. Every load lies within twice the radius of
  every other in its cluster, so a radius under 160 um keeps even the worst piece within the rule.
* Radius. Rows are 3.78 um apart and a scan flip-flop is 16.8 um wide, so a cluster of eight needs room in
  several rows. On P14's global placement a radius of 20 um gave 1,004 tie cells in a partition (3.2 loads
  each), 30 um gave 616, 40 um gave 466 (6.9 each) and 60 um gave 413. We take 40 um, about ten rows each
  way, because a larger radius saves few cells for markedly longer nets.

Spare cells
~~~~~~~~~~~

The specification's section *Spare cells* sets the mix, the reach and the grid. ``hooks/spare_cells.tcl`` runs
after the power grid (``POST_PDN_TCL``), so the groups are in place before global placement puts any data cell.

* Rows. Row segments at one height are taken as one row, less the placed macros and hard blockages. Soft
  blockages, such as the top's spine and east strip, take spares like any other row.
* Groups. A group is two rows high and 32.64 um wide, or four rows high and 16.80 um wide where no two-row group
  comes nearer by more than a sample step, as in the 17.76 um of row beside the top's partitions in the east strip. The tie cells stand before the
  inputs that they serve, eight at most each.
* Grid and coverage. Every grid point moves to the nearest free place, and is dropped if that lies more than a
  pitch away. Every row is then sampled each 10 um, and a group goes at the nearest free place to the worst
  sample still beyond a pitch, until none is. A sample with no free place within a pitch is reported.
* Fixing. Every spare cell is FIRM and dont_touch, and so are the tie nets. The tie plan and the scan stitch
  pass over instances named ``spare_*``. Supply pins are joined before dont_touch is set, because a dont_touch
  instance takes no new connection.

On the floorplans of the dev run of 9f0542b the hook put 33 groups (561 cells) in the partition and 84 groups
(1,428 cells, 18 of them four rows high) at the top. The top's share is high because its cells are spread thin
over the spine, the strip and the band, and the reach, not the cell count, sets the number of groups.

Sign-off raises no finding on the spares. Their outputs carry no net, so the structure check sees no constant
output, and equivalence and the RTL match pass with them in the netlist (partition trial, ``--only logic``). An
``[[allow]]`` entry for them is therefore not written. Listed anyway, it fails the structure check as a name
that matches no finding.

The checks find the spares by name, ``spare_<g>_<i>`` for a spare and ``spare_<g>_tie<k>`` for its tie cell,
with ``spare_<g>_tie<k>_net`` as the tie net.

* ``make cell-count`` counts each level's spare gates, flip-flops and tie cells, and gives the placed cells with
  and without them. It fails when a spare or its tie cell is not FIRM or not dont_touch, or a tie net is not
  dont_touch. ``make cell-count-spares-bad`` shows it failing on a partition with one of each fault.
* The scan shift check and the floorplan check leave the spare flip-flops out of the scan flip-flops that the
  chains must hold. A flip-flop without a scan input still fails the scan check, a spare as well, and
  ``make check-scan-plain-bad`` shows this on a functional flip-flop of the top.
* The CI check takes the spare flip-flops' clock pins out of the unclocked pins that ``check_setup`` reports,
  and only while each is tied to its group's tie net. Any other unclocked pin still fails it.
* ``make check-spare-distance`` holds every placed standard cell, other than the spares, their tie cells and
  the fill, decap, tap and antenna cells, to ``SPARE_REACH`` (150 um) from the nearest free spare of each kind
  in the spare role. The distance is Manhattan, between the cells' centres. A spare is free while its outputs
  are open, so a spare that a fix has used no longer counts. The check reads both final databases, and CI
  runs it on the partition's placement. On the partition placed from commit 3bb16a0 the worst cell lay
  133.2 um from its nearest ``sg13g2_xor2_1``. ``make check-spare-distance-bad`` removes the two groups nearest
  the middle of the partition's logic, and 852 of its 18,292 cells then lie beyond the reach, up to 244.8 um.

A metal-only fix starts from the level's ``6_final.odb``. It runs ``global_route -start_incremental``, moves
the pins of the chosen spares and of the old logic onto the new nets, destroys the wires of every touched net
(``odb::dbWire_destroy``), ends with ``global_route -end_incremental`` and ``detailed_route``, and writes the
result as ``6_1_fill.odb`` of a new flow variant, from which ``make do-6_report do-gds`` finishes it. The
old metal fill must be removed first (see the functional ECO of release 1.4 below). Its sign-off configuration
then needs a ``[frozen]`` table that keeps ``base_layers``, the same cells in the same places, fill included. The
chosen spares and their tie nets are dont_touch, so the fix clears that flag on them before it moves a pin
(ODB-0373 otherwise), and sets it again after.

Clock gates and the top's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers hang on the south band's root, the master memory's root and the reg_clk root, and the tree
builder makes only the leaves below them (``hooks/top_clock_trunk.tcl``). Given the kit's buffer list alone, it
took ``sg13g2_buf_16`` for every stage, 186 buffers and 5.7 mW in the band (T18). ``CLOCK_LEAF_ARGS`` now gives
it ``sg13g2_buf_8`` for the root and the branches and ``sg13g2_buf_4`` for the leaves. On ``sg13g2_buf_4``
throughout, the top's registers spread over 0.27 ns at the tree step and needed 33 more hold buffers, against
0.21 ns with the upper stages on ``sg13g2_buf_8`` (trials on T18's placement). The reg_clk tree spans the die's
height and reached 144 ps of clock slew at typical on ``sg13g2_buf_8`` against the limit of 150 ps (T19), so its
buffers are put back on ``sg13g2_buf_16`` after the tree step.

The 14 clock gates of the top are sinks of the band's tree, and each gate's net gets a tree of its own, which
the builder does not balance against the band. Its registers therefore arrive a gate and a few buffers later
than the free ones, up to 0.38 ns in the first trial. ``hooks/top_gate_balance.tcl`` moves each gate's clock
pin to the net above it whose arrival best matches that lateness, among the nets of the band's tree that drive
fewer than eight loads. It runs once before the band's root is padded and once after, when the padding's nets
are candidates too and a gate that ends early gets ``sg13g2_buf_2`` stages in front of its clock pin. On the
trial placement every gate's registers ended within 0.06 ns of the free registers' mean, and the top's
registers spread over 0.26 ns. In T23 four gates stay 0.11 to 0.15 ns late, where the next net up lies a whole
level away, and the top's registers spread over 0.34 ns at the tree step. The builder can give a compact gated net one root for all its leaf clusters,
16 behind two gates in T20, so the partition's clone step (``hooks/clock_fanout.tcl``) runs first.

A group of registers beside a partition hangs on that partition's tap rather than on the split above it. In
T18 the southern split also drove that group's root, 400 um of wire away, and the two southern partitions were
clocked 0.06 ns after the northern ones.

We check the routed trees of both levels with ``make check-clock-layers``. A clock net is any net from a clock
port through the clock role's buffers, inverters and gates. A leaf net reaches a register clock pin or a
partition; every other clock net is a tree net. Tree nets must lie on the level's clock layers: Metal2 to Metal5
in the partition, whose technology layer file gives clocks the signal range, and Metal5 to TopMetal1 at the top
(``ECO_CLOCK_LAYERS``). Leaf nets must lie on the level's signal layers, Metal2 to Metal5 in the partition and
Metal2 to TopMetal1 at the top. This is the split that the global router makes: it gives its clock range only to
nets without register clock pins, and a leaf net takes the signal range. The leaf distance below bounds how
long a leaf net on a lower layer can be. A wire or via on a lower layer is allowed within 2 um of a pin, which
covers the via stack and the short jog that reach a cell pin. Every buffer, inverter or gate that drives a
register clock pin must also lie within ``CTS_BUF_DISTANCE`` of the mean of its loads' pins, 150 um in the
partition and 100 um at the top. A driver farther than that from the mean has at least one load farther still,
and the tree builder would have split such a wire with another buffer. Until release 1.5 the check held leaf
nets at the top to Metal5 and TopMetal1 as well, and all 227 of T29's leaf nets failed it.

At both levels ``hooks/clock_leaf_reach.tcl`` runs after the tree step. A leaf driver beyond
``CTS_BUF_DISTANCE`` of its loads' centre moves to that centre when its loads lie within that distance of the
first of them. Otherwise each such group of loads gets a copy of the driver at its own centre. In T29 the
builder left 14 top leaf drivers beyond 100 um, at most 514 um away on ``reg_clk``, and one partition leaf
driver 160 um away.

At the top the global router is given Metal5 and TopMetal1 for tree nets, yet in T29 it laid 15 of them with
runs longer than one routing cell on Metal2 to Metal4. The spine repeater's net went 1,037 um up Metal4. A
global route of the same database with Metal5 and TopMetal1 as the signal range kept every net on them, so the
range holds for signal nets but not for these clock nets. ``hooks/clock_guides.tcl`` moves such runs to the
clock layer of their direction, on the router's own path, after the global route and after each repair round's
route. A first version laid its own runs along each pin's row and the driver's column. It took the trunk's
root net across a partition, where detailed routing left 12 shorts. The detailed router still lays parts of
these nets on Metal4 beside their TopMetal1 guides, so the check's tree part still fails at the top
(``signoff/pending``). In the release run (P31, T33) no leaf driver lay beyond ``CTS_BUF_DISTANCE`` at either
level, at most 96.1 um from its sinks' centre at the top and 106.6 um in the partition, every clock wire of the
partition lay on its layers, and 87.5% of the top's tree wire lay on Metal5 and TopMetal1. Of the 4,203 um off
them, 2,797 um start within 8 um of a pin and 1,332 um lie in 21 runs of 30 um or more.

Repair margins
~~~~~~~~~~~~~~

Each margin is the flow's estimate's measured optimism against sign-off's extraction, on the release 1.1
databases (P14, T14).

* Hold at the top, ``HOLD_SLACK_MARGIN`` 0.10 ns. The tree step's hold estimate at the fast corner, with
  placement parasitics, was compared with sign-off's extracted hold slack endpoint by endpoint. Over the
  endpoints behind a hold buffer or within 0.3 ns of the limit the estimate was at most 0.100 ns optimistic
  (the SCD pin of a ``u_register_port`` read-data register). The largest differences come from later
  resizing of the launching flip-flop, not from the parasitics. Repair at the tree step with 0.10 ns in place
  of 0.15 ns inserted 132 hold buffers instead of 177 on T14's database.
* Hold in the partition, ``HOLD_SLACK_MARGIN`` 0.05 ns, unchanged. The same comparison gives at most 0.076 ns
  over those endpoints, but at most 0.015 ns over the endpoints that repair brings to its margin, and P14
  signed off with 0.059 ns of hold slack. Raising the margin to 0.08 ns would add 14 hold buffers.
* Capacitance in the partition, ``CAP_MARGIN`` 37%. Extraction read up to 58.8% more load than the global
  route's estimate on long nets estimated at 100 fF or more (the RC check's lists of P14), and
  0.588 / 1.588 is 37%. The memories' read-data nets read up to 49.3% more, so under their 64 fF limit the
  estimate must stay below 42.9 fF, and 37% keeps it below 40.3 fF. They need no limit of their own. The
  earlier 45% added 15 buffers on other pins and 41 on the memories' pins at placement against no margin.
  Note that ``set_max_capacitance`` on a macro pin does not change the timer's limit for that pin.

Functional ECO of release 1.4
-----------------------------

Release 1.4 added the MSE_NEW flags and the ID's revision after release 1.3, as a functional ECO named eco1 on
release 1.3's routed top. The RTL, model and testbench changes were patches that make applied to a copy, so the
checkout still built release 1.3's databases. A script edited the top's final database by hand and added 43
cells on sites of fill and decap, where the synthesis of the patched RTL would have rebuilt much of the register
file's read multiplexer. No other cell moved. The changed nets were routed incrementally, with one antenna
repair, and ``equiv`` proved every register of the result against the patched synthesis. The top after the ECO
had a sign-off configuration of its own with a ``[frozen]`` table (record ``runs/2026-12-22-release-1.4.rst``,
picture of the added cells ``runs/equalizer_eco1_cells.png``).

Two lessons of that ECO hold for any later edit of a routed database:

* The old metal fill must be removed before new wires are routed, and the finish step draws it again. In the
  first trial the old fill shorted 48 new wires.
* A new load needs a driver with room under the fanout limit of 8, on the copy of its signal with the most setup
  slack. A term that sets a read bit enters the late-arriving input of the NAND that ends the read multiplexer,
  because an AND-OR gate in front of the flip-flop cost 0.21 ns on a path with less slack than that.

From release 1.5 the flags and the revision are part of the RTL, and both levels are built by the flow above
with no functional ECO. Release 1.4 is rebuilt, ECO included, by ``make signoff`` in a checkout of commit
5c9494a.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``technology``
     - the technology set-up
   * - ``synth-LEVEL``, ``floorplan-LEVEL``, ``place-LEVEL``
     - the front of the flow, with the cell check after synthesis and placement
   * - ``abstract-carrier_equalizer``
     - the placed partition's views, which the top's synthesis and floorplan read until the routed ones exist
   * - ``cts-LEVEL``, ``grt-LEVEL``, ``route-LEVEL``, ``final-LEVEL``
     - the back end to GDS in the variant ``base``
   * - ``eco-LEVEL``
     - the repair stage, finish and GDS in the variant ``eco``
   * - ``views-carrier_equalizer``
     - the routed partition's hand-off views, copied to ``build/carrier_equalizer/views`` for the top
   * - ``views``, ``views-bad``
     - the hand-off views of both levels and their check, and the check's bad cases
   * - ``signoff-LEVEL``
     - ``signoff run`` on the level's final database
   * - ``signoff``
     - both levels from the checkout to GDS, sign-off at both, the views and the checks (hours)
   * - ``checks``
     - the project's own checks on the current databases
   * - ``layer-rc``
     - the layer RC fit of both levels
   * - ``ci``
     - the landing checks of ``tests/ci.sh``
   * - ``early-LEVEL``, ``function-LEVEL``
     - ``signoff run --early``, and sign-off's function checks alone
   * - ``clock-report-carrier_equalizer``
     - the partition's clock insertion by group, one corner a session
   * - ``cell-roles``
     - the standard cells that each stage adds, removes and resizes, by role, and the final tie nets, as a
       table in ``build/checks/cell_roles.rst`` (another build folder with ``BUILD=``)

Runs use 8 threads (``NUM_CORES``), at which they repeat exactly.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
   * - ``floorplan-check``, ``floorplan-check-final``
     - utilization, keep-outs, macro orientation, pin sides, chains, routing layers, fill and decap cells
   * - ``ci-flow``
     - the partition through global placement in every mode: constraints read without warnings, no
       unconstrained endpoint, macros legal, every supply pin connected
   * - ``check-outline``
     - the top's aspect, the stacking and channels, the pin sides and order
   * - ``check-flat-timing``, ``check-clock``
     - setup and hold, clock insertion and skew over both levels flat, from each level's extraction at
       sign-off's capacitance scale
   * - ``check-clock-layers``
     - every clock net on its level's clock layers and every leaf driver near its loads, on both final databases
   * - ``check-rc``
     - the correlation of global-route estimates with extraction
   * - ``check-margins``
     - each stage's slack less its margin against sign-off's setup slack
   * - ``check-spare-distance``
     - every placed cell within ``SPARE_REACH`` of a free spare of each kind, on both final databases
   * - ``check-scan``
     - a shift through every chain of the final netlists in Icarus, with the spare flip-flops outside the
       chains, and no flip-flop or latch without a scan input
   * - ``cell-count``
     - the placed cells of both final databases beside the synthesized ones, with and without the spares, and
       every spare cell FIRM and dont_touch
   * - ``check-antenna-LEVEL``
     - the kit's antenna rule on the level's final GDS, memories and partitions inside, with a diode or driver
       counted at a layer only where the metal up to that layer joins it (a copy of the kit's deck made at
       run time; about 10 minutes for the partition and more for the top, so ``make signoff`` runs it and
       ``make checks`` does not)
   * - ``check-tm2-spacing``
     - the kit's rule TM2.bR (5 um between TopMetal2 lines beside a line over 5 um wide along a run over
       50 um) on both final GDS files, as the kit's rule table states it. Sign-off leaves the rule out, and the
       kit's deck lets two wide lines facing each other shield each other (``flow/checks/tm2_spacing.drc``)

Each check has a bad twin (``-bad``) that must fail on its case in ``tests/cases``.

The checks read the top's final database from the flow variant ``TOP_VARIANT`` (``eco`` by default) and its
synthesized netlist from ``TOP_SYNTH_VARIANT`` (``base``). A variant other than ``eco`` is read from its
``6_final.odb`` alone, and a check fails when that file is missing, so a check of an edited top never falls
back on an earlier stage. Release 1.4 checked the top after its functional ECO this way.

Notes for the next block
------------------------

* The floorplan's area model (flip-flops at the scan twin's area, ABC's buffers left out, the growth of 1.12)
  was measured on this design. A new block measures its own growth after its first tree.
* The layer RC files belong to this design's nets. A new block keeps them for its first routed run and then
  runs ``make layer-rc`` on its own databases.
* ``hooks/partition_trunk_guides.tcl`` guides the two trunk nets ``clock_root_net`` and
  ``clock_trunk_1_0_net`` by name. That holds while the trunk has at most 64 loads (gates, leaf drivers and
  memory drivers), which gives one centre buffer over at most eight taps. A larger partition gets more trunk
  levels, whose nets have no guides.
* The tree builder takes its largest listed buffer for the root, the tree and the clusters unless
  ``CLOCK_LEAF_ARGS`` says otherwise. It gives a short H-tree branch no buffer, so a compact leaf net can
  leave one buffer over the kit's fanout of 8, which ``hooks/clock_fanout.tcl`` mends in the partition.
* Sign-off's capacitance scale of 1.12 and 0.88 appears in the layer RC corners, the repair stage, the views
  and the flat checks, and must change in all four together.
* The top's hooks wrap ``detailed_placement`` so that every legalization in the tree and global-route steps
  takes the flow's reach, because the stock scripts use the placer's default of 240 um.
