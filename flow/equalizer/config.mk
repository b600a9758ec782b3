PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TECHNOLOGY := $(PROJECT)/build/flow/technology
include $(TECHNOLOGY)/technology.mk

export DESIGN_NAME = equalizer
export DESIGN_NICKNAME = equalizer
export PLATFORM = ihp-sg13g2
# The kit's platform with the layer RC fitted to this design's extraction
export PLATFORM_DIR = $(KIT_PLATFORM_DIR)

RTL_FILES ?= $(wildcard $(PROJECT)/rtl/common/*.sv) $(wildcard $(PROJECT)/rtl/top/*.sv)
ifeq ($(strip $(RTL_FILES)),)
  $(error no top-level RTL in $(PROJECT)/rtl)
endif
# The partition's RTL is read whole, so that it elaborates, and kept as a black box (SYNTH_BLACKBOXES)
export VERILOG_FILES = $(RTL_FILES) $(wildcard $(PROJECT)/rtl/carrier/*.sv)
export SDC_FILE = $(PROJECT)/flow/constraints/equalizer.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT)/flow

# The partition enters as a hard block, from the views of its own run
PARTITION_VIEWS ?= $(PROJECT)/build/carrier_equalizer/views
PARTITION_LEF = $(PARTITION_VIEWS)/carrier_equalizer.lef

# CORNERS AND VIEWS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS) $(MASTER_SRAM_SLOW_LIB) $(wildcard $(PARTITION_VIEWS)/carrier_equalizer_slow.lib)
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(MASTER_SRAM_FAST_LIB) $(wildcard $(PARTITION_VIEWS)/carrier_equalizer_fast.lib)
export TYP_LIB_FILES = $(KIT_TYP_LIBS) $(MASTER_SRAM_TYP_LIB) $(wildcard $(PARTITION_VIEWS)/carrier_equalizer_typ.lib)
# Synthesis reads the partition's RTL as a black box, not its view. The lane memory's view only lets that
# RTL elaborate; no lane memory stands at this level.
export LIB_FILES = $(KIT_SLOW_LIBS) $(MASTER_SRAM_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)
export ADDITIONAL_LIBS = $(MASTER_SRAM_SLOW_LIB) $(LANE_SRAM_SLOW_LIB)
export ADDITIONAL_LEFS = $(MASTER_SRAM_LEF) $(wildcard $(PARTITION_LEF))
export ADDITIONAL_GDS = $(MASTER_SRAM_GDS) $(wildcard $(PARTITION_VIEWS)/carrier_equalizer.gds)

# CELLS
export DONT_USE_CELLS = $(KIT_DONT_USE)
export FILL_CELLS = $(KIT_FILLER_CELLS)
export TIEHI_CELL_AND_PORT = $(KIT_TIEHI)
export TIELO_CELL_AND_PORT = $(KIT_TIELO)
# Synthesis leaves one tie cell for each constant, and the tie plan after global placement shares
# tie cells among nearby loads (flow/hooks/tie_plan.tcl), in place of one tie cell for every load.
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_PLAN_CELLS = $(KIT_TIEHI) $(KIT_TIELO)
# The Liberty's default fanout of 8 binds the tie cells, and 40 um reaches about ten rows each way
export TIE_MAX_LOADS = 8
export TIE_RADIUS = 40
export CTS_BUF_LIST = $(KIT_CLOCK_BUFFERS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = carrier_equalizer
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/hooks/synth_blackbox.tcl
export ABC_AREA = 1
# ABC's area script does not read its delay target, so the margin is what synthesis's own timing must keep;
# the netlist is the same at 1.10 and 1.20. Runs P9 and T9 signed off about 1.3 ns below the synthesized slack.
export SYNTH_SETUP_MARGIN = 1.20
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print (7.273 - $(SYNTH_SETUP_MARGIN)) * 1000 }")

# FLOORPLAN
# The Python floorplan sizes the spine from the netlist and stacks the partitions east of it
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/equalizer.def
export DIE_ASPECT = 1.6
export DIE_MARGIN = 10
export CHANNEL_WIDTH = 10
# A 10 um strip east of the partitions filled with output buffers, and a repeater that repair put there at
# global route found no free site within the placer's reach (DPL-0036, run T7)
export EAST_STRIP_WIDTH = 20
export SPINE_FILL = 0.70
# The TopMetal1 clock trunk with its sg13g2_buf_16 stages, the bus repeaters and a pair of straps
export SPINE_RESERVE = 30
export MACRO_HALO = 25
# The register port's front end at the spine's north end
export FRONT_END_HEIGHT = 80
export PDN_TCL = $(FLOW_SCRIPTS)/equalizer/pdn.tcl
# Spare cells for metal-only ECOs, placed with the floorplan before the data cells (flow/hooks/spare_cells.tcl;
# the specification's section "Spare cells"). A group is twelve gates and a scan flip-flop with its own tie cells,
# two rows of 32.64 um. The staggered grid puts every standard cell within 150 um of each kind of spare, so the
# pitch is 150 um less half a group and half a sample step (128.7 um), rounded down to 125 um.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/hooks/spare_cells.tcl
export SPARE_GATES = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 \
	sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_buf_4 sg13g2_buf_4
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_TIE_LOW = $(KIT_TIELO)
export SPARE_TIE_LOADS = $(TIE_MAX_LOADS)
export SPARE_REACH = 150
export SPARE_PITCH = 125
export SPARE_SAMPLE = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(KIT_TRACKS)
export FASTROUTE_TCL = $(KIT_LAYERS_EQUALIZER)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/scan_swap.tcl
export SCAN_CHAIN_CLOCKS = clk reg_clk
export SCAN_PORT_OFFSET = 16

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export PLACE_SETUP_MARGIN = 0.30
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/hooks/place_repair.tcl
# Global placement leaves a few cells over a partition, up to 1.2 mm from the nearest free row. Later
# stages legalize their repairs with the same reach.
export LEGALIZE_DISPLACEMENT = 1700 1700
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZE_DISPLACEMENT)}

# CLOCK TREE
# A scripted trunk reaches the partitions; the tree step builds only the top's own leaves and reg_clk
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The builder's own choice was sg13g2_buf_16 for every stage of the south band's tree (5.7 mW in T18). Leaves
# on sg13g2_buf_4 and upper stages on sg13g2_buf_8 spread the top's registers over 0.21 ns; sg13g2_buf_4 on
# every stage spread them over 0.27 ns and needed 33 more hold buffers at the tree step.
export CLOCK_LEAF_ARGS = -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export CTS_SETUP_MARGIN = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/top_clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/top_cts.tcl
# The tree step's hold estimate was up to 0.10 ns optimistic against extraction near the limit (T14)
export HOLD_SLACK_MARGIN = 0.10
# The partition's insertion comes from its view's clock_tree_path arcs. A placement-stage view has no tree,
# and a run with one gives the partition's planned insertion, least and most, as PARTITION_CLOCK_INSERTION.

# GLOBAL ROUTE
# The scaled estimate's optimism against extraction at the worst endpoint, the register file's read path
# (run R7, read with the 30% floor of flow/hooks/rc_congestion.tcl: 0.185 ns)
export GRT_SETUP_MARGIN = 0.20
# Sign-off extraction found slew and load over their limits on long spine nets that passed on the router's estimate
export SLEW_MARGIN = 30
export CAP_MARGIN = 40
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/top_grt.tcl
# Repair on the estimate scaled by track usage, in place of the stage's own repair and antenna repair
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
# A diode of a block's net this near a block's pin or a gate that a block drives counts as present
# (hooks/block_antennas.tcl)
export BLOCK_ANTENNA_REACH = 40
# Antenna repair at global route and in the repair stage works to this share of the limit, in %
export ANTENNA_RATIO_MARGIN = 10
export CONGESTION_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export CONGESTION_REPAIR_ROUNDS = 4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/rc_congestion_grt.tcl
# Clock tree nets that the router took below Metal5 get guides on Metal5 and TopMetal1, after the repair and
# again after each repair round's route (flow/hooks/clock_guides.tcl)
export CONGESTION_POST_TCL = $(FLOW_SCRIPTS)/hooks/clock_guides.tcl
export CLOCK_GUIDE_LAYERS = Metal5 TopMetal1
# The repair stage's clock buffers are routed on the tree's layers. Left to the signal layers, one such net went
# to low metal at 1,111 ohm and clocked its register 0.18 ns late (run T23).
export ECO_CLOCK_LAYERS = Metal5-TopMetal1

# FINISH
export USE_FILL = 1
