PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TECHNOLOGY := $(PROJECT)/build/flow/technology
include $(TECHNOLOGY)/technology.mk

export DESIGN_NAME = carrier_equalizer
export DESIGN_NICKNAME = carrier_equalizer
export PLATFORM = ihp-sg13g2
# The kit's platform with the layer RC fitted to this design's extraction
export PLATFORM_DIR = $(KIT_PLATFORM_DIR)

RTL_FILES ?= $(wildcard $(PROJECT)/rtl/common/*.sv) $(wildcard $(PROJECT)/rtl/carrier/*.sv)
ifeq ($(strip $(RTL_FILES)),)
  $(error no partition RTL in $(PROJECT)/rtl)
endif
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT)/flow/constraints/carrier_equalizer.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT)/flow

# CORNERS AND VIEWS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS) $(LANE_SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_FAST_LIBS) $(LANE_SRAM_FAST_LIB)
export TYP_LIB_FILES = $(KIT_TYP_LIBS) $(LANE_SRAM_TYP_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(LANE_SRAM_SLOW_LIB)
export ADDITIONAL_LEFS = $(LANE_SRAM_LEF)
export ADDITIONAL_GDS = $(LANE_SRAM_GDS)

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
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# ABC's area script does not read its delay target, so the margin is what synthesis's own timing must keep;
# the netlist is the same at 1.10 and 1.20. Runs P9 and T9 signed off about 1.3 ns below the synthesized slack.
export SYNTH_SETUP_MARGIN = 1.20
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk "BEGIN { print (7.273 - $(SYNTH_SETUP_MARGIN)) * 1000 }")

# FLOORPLAN
# The Python floorplan writes the outline, macros and pins; the flow reads them back from its DEF.
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/carrier_equalizer.def
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_CELL_AREA ?=
# The tree and the repairs add about 12% to the synthesized cells once tie cells are shared (release 1.1's
# cell roles, less its per-load tie cells)
export FLOORPLAN_GROWTH = 1.12
export MACRO_HALO = 25
export DIE_MARGIN = 10
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(KIT_TRACKS)
export FASTROUTE_TCL = $(KIT_LAYERS_CARRIER_EQUALIZER)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/carrier_equalizer/pdn.tcl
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
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export SCAN_PORT_OFFSET = 0

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export PLACE_SETUP_MARGIN = 0.30
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/hooks/place_repair.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# At 300 um the root of a leaf tree drove 16 buffers, over the kit's fanout limit of 8 (run P8)
export CTS_BUF_DISTANCE = 150
# sg13g2_buf_4 through the leaves, where the tree builder's own choice of sg13g2_buf_16 took 47,000 um2
export CLOCK_LEAF_ARGS = -root_buf sg13g2_buf_4 -tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4
export CTS_SETUP_MARGIN = 0.15
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/partition_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/cts_repair.tcl
# The memories' clock pins lead the registers by this much, which the read path uses
export CLOCK_MEMORY_LEAD = 0.2
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# Repair on the estimate scaled by track usage, in place of the stage's own repair and antenna repair. The
# margin is that estimate's optimism against extraction at the worst endpoint (run R6: 0.196 ns).
export GRT_SETUP_MARGIN = 0.20
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
# A diode of a block's net this near a block's pin or a gate that a block drives counts as present
# (hooks/block_antennas.tcl)
export BLOCK_ANTENNA_REACH = 40
# Antenna repair at global route and in the repair stage works to this share of the limit, in %
export ANTENNA_RATIO_MARGIN = 10
export CONGESTION_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export CONGESTION_REPAIR_ROUNDS = 4
# Extraction read up to 59% more load than the estimate on long nets estimated at 100 fF or more, and up to
# 49% more on the memories' read data nets (P14), so repair keeps 37% of every limit in hand. That holds the
# read data pins to 40 fF of estimate against the 43 fF that their 64 fF limit allows.
export CAP_MARGIN = 37
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/grt_margin.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/rc_congestion_grt.tcl
export CONGESTION_POST_TCL = $(FLOW_SCRIPTS)/hooks/partition_trunk_guides.tcl

# FINISH
# Decap and fill cells after detailed routing, no metal density fill
export USE_FILL = 0
export SKIP_REPORT_METRICS = 0
