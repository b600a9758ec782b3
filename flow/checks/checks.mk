CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -exit -no_splash -threads $(CHECK_THREADS)
CHECK_PYTHON = openroad -python -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: checks check-flat-timing check-flat-timing-bad check-clock check-clock-bad check-clock-layers check-clock-layers-bad check-outline check-outline-bad \
	check-spare-distance check-spare-distance-bad check-rc check-rc-bad check-rc-congestion-bad check-margins check-margins-bad \
	check-scan check-scan-bad check-scan-plain-bad flat-parasitics cell-count cell-count-bad cell-count-spares-bad cell-roles checks-bad

# KIT AND DATABASES
# Kit files as the technology set-up found them, and each level's latest database: placed, after the tree or final
kit = $(shell sed -n 's/^export $(1) = //p' $(TECHNOLOGY)/technology.mk)
corner_libs = $(call kit,KIT_$(1)_LIBS) $(call kit,LANE_SRAM_$(1)_LIB) $(call kit,MASTER_SRAM_$(1)_LIB)

# The top's final database comes from the flow variant TOP_VARIANT and its synthesis from TOP_SYNTH_VARIANT.
# Any variant but the repair stage's is read from its final database alone, so that a missing ECO database
# fails the check instead of leaving it an earlier stage of the frozen top.
TOP_VARIANT ?= eco
TOP_SYNTH_VARIANT ?= base
final_variant = $(if $(filter equalizer,$(1)),$(TOP_VARIANT),eco)
final_odb = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(call final_variant,$(1))/6_final.odb
top_synthesis = $(BUILD)/equalizer/results/ihp-sg13g2/equalizer/$(TOP_SYNTH_VARIANT)/1_2_yosys.v
stage_odb = $(if $(filter eco,$(call final_variant,$(1))),$(lastword $(wildcard \
	$(foreach stage,3_place 4_cts 6_final,$(call results,$(1))/$(stage).odb) $(call final_odb,$(1)))),$(call final_odb,$(1)))
# The correlation and the layer RC fit take the routed database before the repair stage, whose netlist is
# the global route's
routed_odb = $(firstword $(wildcard $(foreach stage,6_final 5_route,$(call results,$(1))/$(stage).odb)))
partition_slow_lib = $(wildcard $(BUILD)/carrier_equalizer/views/carrier_equalizer_slow.lib)
rc_tcl = $(or $(RC_TCL),$(PROJECT)/flow/layer_rc_$(1).tcl)
RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# FLAT TIMING
# Each level's netlist and SPEF are written from its latest database: OpenRCX on a final database, else the
# placement estimate. The clocks are propagated once both levels have their tree.
level_parasitics = odb=$(call stage_odb,$(1)); test -f "$$odb" || { echo "FAIL  $(1) has no database $$odb"; exit 1; }; \
	kind=placement; case $$odb in *6_final.odb) kind=extracted;; esac; \
	echo "$(1): $$kind parasitics of $$odb"; \
	if [ $(CHECKS)/flat/$(1).spef -nt $$odb ] && [ $(CHECKS)/flat/$(1).spef -nt flow/checks/parasitics.tcl ] \
		&& [ "$$(cat $(CHECKS)/flat/$(1).source 2>/dev/null)" = "$$odb" ]; \
	then echo "$(1): $(CHECKS)/flat/$(1).spef is up to date"; else \
	CHECK_ODB=$$odb CHECK_SDC=$${odb%.odb}.sdc CHECK_SPEF=$(CHECKS)/flat/$(1).spef CHECK_NETLIST=$(CHECKS)/flat/$(1).v \
	CHECK_LIBS="$(call corner_libs,SLOW) $(partition_slow_lib)" \
	CHECK_PARASITICS=$$kind CHECK_RC_TCL=$(call rc_tcl,$(1)) CHECK_RCX_RULES=$(RCX_RULES) CHECK_TECH_LEF=$(call kit,KIT_TECH_LEF) \
	$(CHECK_OPENROAD) flow/checks/parasitics.tcl > $(CHECKS)/flat/parasitics_$(1).log 2>&1 \
	|| { tail -5 $(CHECKS)/flat/parasitics_$(1).log; rm -f $(CHECKS)/flat/$(1).source; exit 1; }; \
	echo $$odb > $(CHECKS)/flat/$(1).source; fi
flat_clocks = $(if $(filter 3_place.odb,$(notdir $(call stage_odb,carrier_equalizer) $(call stage_odb,equalizer))),ideal,propagated)
flat_session = FLAT_CORNER=$(1) FLAT_LIBS="$(call corner_libs,$(if $(filter fast,$(1)),FAST,SLOW))" \
	FLAT_TOP_NETLIST=$(CHECKS)/flat/equalizer.v FLAT_PARTITION_NETLIST=$(CHECKS)/flat/carrier_equalizer.v \
	FLAT_TOP_SPEF=$(CHECKS)/flat/equalizer_$(1).spef FLAT_PARTITION_SPEF=$(CHECKS)/flat/carrier_equalizer_$(1).spef \
	FLAT_TOP_SDC=flow/constraints/equalizer.func.sdc FLAT_PARTITION_SDC=flow/constraints/carrier_equalizer.func.sdc \
	FLAT_CLOCKS=$(flat_clocks) FLAT_REPORTS=$(CHECKS)/flat/$(2) FLAT_CASE=$(3) sta -no_splash -exit

# Each corner's copy carries sign-off's capacitance scale in its unit, 1.12 at slow and 0.88 at fast
flat-parasitics: technology
	mkdir -p $(CHECKS)/flat
	$(call level_parasitics,carrier_equalizer)
	$(call level_parasitics,equalizer)
	for level in carrier_equalizer equalizer; do \
		for corner in slow:1.12 fast:0.88; do \
			sed 's/^\*C_UNIT 1 PF$$/*C_UNIT '$${corner#*:}' PF/' $(CHECKS)/flat/$$level.spef > $(CHECKS)/flat/$${level}_$${corner%:*}.spef; \
			grep -q "^\*C_UNIT $${corner#*:} PF$$" $(CHECKS)/flat/$${level}_$${corner%:*}.spef \
				|| { echo "FAIL  $$level.spef has no capacitance unit of 1 PF"; exit 1; }; \
		done; \
	done

check-flat-timing: flat-parasitics
	$(call flat_session,slow,reports) flow/checks/flat_timing.tcl > $(CHECKS)/flat/timing_slow.log 2>&1; \
		slow=$$?; $(call flat_session,fast,reports) flow/checks/flat_timing.tcl > $(CHECKS)/flat/timing_fast.log 2>&1; \
		fast=$$?; grep -h "^FIGURE\|^FAIL\|^pass\|^note\|^partition\|^flat" $(CHECKS)/flat/timing_slow.log \
		$(CHECKS)/flat/timing_fast.log; test $$slow -eq 0 -a $$fast -eq 0

# A gate in carrier 2 fifty times slower
check-flat-timing-bad: flat-parasitics
	$(call flat_session,slow,bad,tests/cases/checks/flat_timing_bad.tcl) flow/checks/flat_timing.tcl \
		> $(CHECKS)/flat/timing_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^flat" $(CHECKS)/flat/timing_bad.log
	grep -q "^FAIL  flat setup slack at slow" $(CHECKS)/flat/timing_bad.log

# CLOCK INSERTION
check-clock: flat-parasitics
	$(call flat_session,slow,clock) flow/checks/clock_insertion.tcl > $(CHECKS)/flat/clock.log 2>&1; status=$$?; \
		grep "^FIGURE\|^FAIL\|^pass\|^note" $(CHECKS)/flat/clock.log; exit $$status

# A clock buffer in carrier 1 forty times slower
check-clock-bad: flat-parasitics
	$(call flat_session,slow,clock_bad,tests/cases/checks/clock_bad.tcl) flow/checks/clock_insertion.tcl \
		> $(CHECKS)/flat/clock_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^clock" $(CHECKS)/flat/clock_bad.log
	grep -q "^FAIL  insertion delay" $(CHECKS)/flat/clock_bad.log
	grep -q "^FAIL  skew" $(CHECKS)/flat/clock_bad.log

# CLOCK LAYERS AND LEAF DRIVERS
# Each level's final database: every clock tree net on the level's clock layers, every leaf net on its signal
# layers, and every leaf driver within CTS_BUF_DISTANCE of the centre of its sinks. A leaf net reaches a register
# clock pin or a hard block. The partition's clock layers are the -clock range of its technology layer file (its
# routing layers), the top's the repair stage's ECO_CLOCK_LAYERS. A lower layer is allowed within
# CLOCK_PIN_REACH of a pin, for the via stack and jog that reach it. Another build folder is read with
# BUILD=..., and nothing is written there.
CLOCK_LAYERS_OUT ?= $(PROJECT)/build/checks/clock_layers
CLOCK_PIN_REACH ?= 2
config_value = $(shell sed -n 's/^export $(2) = //p' flow/$(1)/config.mk)
partition_clock_layers = $(shell sed -n 's/.*-clock \([^ ]*\).*/\1/p' $(call kit,KIT_LAYERS_CARRIER_EQUALIZER))
clock_layers = $(CHECK_PYTHON) flow/checks/clock_layers.py --odb $(or $(3),$(call final_odb,$(1))) --level $(1) \
	--cells $(TECHNOLOGY)/cells.json $(2) --pin-reach $(CLOCK_PIN_REACH) \
	--leaf-distance $(call config_value,$(1),CTS_BUF_DISTANCE) $(4)
partition_signal_layers = $(shell sed -n 's/.*-signal \([^ ]*\).*/\1/p' $(call kit,KIT_LAYERS_CARRIER_EQUALIZER))
partition_clock_layers_args = --clock clk --layers $(partition_clock_layers) --leaf-layers $(partition_signal_layers)
top_clock_layers_args = --clock clk --clock reg_clk --layers $(call config_value,equalizer,ECO_CLOCK_LAYERS) \
	--leaf-layers $(call config_value,equalizer,MIN_ROUTING_LAYER)-$(call config_value,equalizer,MAX_ROUTING_LAYER)

check-clock-layers:
	mkdir -p $(CLOCK_LAYERS_OUT)
	$(call clock_layers,carrier_equalizer,$(partition_clock_layers_args),$(CLOCK_LAYERS_PARTITION_ODB)) \
		> $(CLOCK_LAYERS_OUT)/carrier_equalizer.log 2>&1; partition=$$?; \
		$(call clock_layers,equalizer,$(top_clock_layers_args),$(CLOCK_LAYERS_TOP_ODB)) \
		> $(CLOCK_LAYERS_OUT)/equalizer.log 2>&1; top=$$?; \
		grep -h "^FIGURE\|^FAIL\|^pass\|^note" $(CLOCK_LAYERS_OUT)/carrier_equalizer.log $(CLOCK_LAYERS_OUT)/equalizer.log; \
		tail -n 3 $(CLOCK_LAYERS_OUT)/*.log | grep -h "^FAIL  .*no \|Error\|Traceback" || true; \
		test $$partition -eq 0 -a $$top -eq 0

# One leaf buffer of the partition 1 mm away, its net laid again on Metal1
check-clock-layers-bad:
	mkdir -p $(CLOCK_LAYERS_OUT)
	$(call clock_layers,carrier_equalizer,$(partition_clock_layers_args),$(CLOCK_LAYERS_PARTITION_ODB),\
		--case tests/cases/checks/clock_layers_bad.py) > $(CLOCK_LAYERS_OUT)/bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^case" $(CLOCK_LAYERS_OUT)/bad.log
	grep -q "^FAIL  carrier_equalizer: leaf nets' wire on Metal2-Metal5 beyond 2 um of a pin" $(CLOCK_LAYERS_OUT)/bad.log
	grep -q "^FAIL  carrier_equalizer: tree nets' wire on Metal2-Metal5 beyond 2 um of a pin" $(CLOCK_LAYERS_OUT)/bad.log
	grep -q "^FAIL  carrier_equalizer: every leaf driver within 150 um of its sinks' centre" $(CLOCK_LAYERS_OUT)/bad.log
	moved=$$(sed -n 's/^case  \([^ ]*\) moved.*/\1/p' $(CLOCK_LAYERS_OUT)/bad.log); test -n "$$moved" \
		&& grep -qF "note  carrier_equalizer: $$moved (" $(CLOCK_LAYERS_OUT)/bad.log

# SPARE DISTANCE
# Every placed standard cell of each level's final database within SPARE_REACH of a free spare of each kind
# of the spare role. SPARE_DISTANCE_LEVELS and SPARE_DISTANCE_ODB_<level> choose other databases, as CI does
# with its placement, and nothing is written beside them.
SPARE_DISTANCE_OUT ?= $(PROJECT)/build/checks/spare_distance
SPARE_DISTANCE_LEVELS ?= carrier_equalizer equalizer
spare_distance = $(CHECK_PYTHON) flow/checks/spare_distance.py --odb $(or $(SPARE_DISTANCE_ODB_$(1)),$(call final_odb,$(1))) \
	--level $(1) --cells $(TECHNOLOGY)/cells.json --reach $(call config_value,$(1),SPARE_REACH) $(2)

check-spare-distance:
	mkdir -p $(SPARE_DISTANCE_OUT)
	status=0; $(foreach level,$(SPARE_DISTANCE_LEVELS),\
		$(call spare_distance,$(level)) > $(SPARE_DISTANCE_OUT)/$(level).log 2>&1 || status=1; \
		grep -v "^\[\|^$$" $(SPARE_DISTANCE_OUT)/$(level).log;) exit $$status

# The two spare groups nearest the middle of the partition's logic removed
check-spare-distance-bad:
	mkdir -p $(SPARE_DISTANCE_OUT)
	$(call spare_distance,carrier_equalizer,--case tests/cases/checks/spare_distance_bad.py) \
		> $(SPARE_DISTANCE_OUT)/bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^case\|^spare distance" $(SPARE_DISTANCE_OUT)/bad.log
	grep -q "^FAIL  carrier_equalizer: every placed cell within 150 um of a free spare of each of 11 kinds ([1-9][0-9]* of" \
		$(SPARE_DISTANCE_OUT)/bad.log

# OUTLINE, CHANNELS AND PINS
check-outline:
	mkdir -p $(CHECKS)
	odb=$(call stage_odb,equalizer); test -f "$$odb" || { echo "FAIL  the top has no database $$odb"; exit 1; }; \
		$(CHECK_PYTHON) flow/checks/outline.py --odb $$odb > $(CHECKS)/outline.log 2>&1; status=$$?; \
		grep "^FIGURE\|^FAIL\|^pass\|^outline" $(CHECKS)/outline.log; exit $$status

# A die 3% too tall, a 25 um channel, a sample pin out of carrier order and clk off the middle
check-outline-bad:
	mkdir -p $(CHECKS)
	$(CHECK_PYTHON) flow/checks/outline.py --odb $(call stage_odb,equalizer) --case tests/cases/checks/outline_bad.py \
		> $(CHECKS)/outline_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^outline" $(CHECKS)/outline_bad.log
	grep -q "^FAIL  height 1.6[0-9]* times the width" $(CHECKS)/outline_bad.log
	grep -q "^FAIL  channel between carrier 2 and 3 is 25.24 um" $(CHECKS)/outline_bad.log
	grep -q "^FAIL  samples in carrier order" $(CHECKS)/outline_bad.log
	grep -q "^FAIL  clock, reset and scan pins in the middle third" $(CHECKS)/outline_bad.log

# RC CORRELATION
# Long nets of the routed database, extracted, against the same nets estimated from the global route
RC_LEVELS ?= carrier_equalizer equalizer
rc_grt_odb = $(or $(RC_GRT_ODB),$(call results,$(1))/5_1_grt.odb)
rc_routed_odb = $(or $(RC_ROUTED_ODB),$(call routed_odb,$(1)))
rc_libs = $(call corner_libs,SLOW) $(partition_slow_lib)
# Sign-off's capacitance scale at its slow corner, which the flow's slow corner also takes
RC_SCALE ?= 1.12
# The flow's own estimate from global route on, scaled by track usage (flow/hooks/rc_congestion.tcl); 0 reads
# the layer RC alone
RC_CONGESTION ?= 1
rc_session = RC_MODE=$(2) RC_ODB=$(3) RC_SDC=$(basename $(3)).sdc RC_LIBS="$(rc_libs)" RC_SCALE=$(RC_SCALE) \
	RC_CONGESTION=$(RC_CONGESTION) RC_TCL=$(4) \
	RC_RULES=$(RCX_RULES) RC_TECH_LEF=$(call kit,KIT_TECH_LEF) RC_NETS=$(CHECKS)/rc/$(1)/lengths.txt RC_OUTPUT=$(CHECKS)/rc/$(1)/$(5).txt \
	$(CHECK_OPENROAD) flow/checks/rc_nets.tcl > $(CHECKS)/rc/$(1)/$(5).log 2>&1 || { tail -3 $(CHECKS)/rc/$(1)/$(5).log; exit 1; }
rc_compare = python3 flow/checks/rc_compare.py --level $(1) --extracted $(CHECKS)/rc/$(1)/extracted.txt \
	--estimated $(CHECKS)/rc/$(1)/$(2).txt --extract-log $(CHECKS)/rc/$(1)/extracted.log \
	--estimate-log $(CHECKS)/rc/$(1)/$(2).log

check-rc: technology
	status=0; for level in $(RC_LEVELS); do \
		mkdir -p $(CHECKS)/rc/$$level; \
		$(MAKE) --no-print-directory rc-$$level || status=1; \
	done; exit $$status

rc-%:
	@test -f "$(call rc_routed_odb,$*)" || { echo "FAIL  $* has no routed database"; exit 1; }
	@test -f "$(call rc_grt_odb,$*)" || { echo "FAIL  $* has no global-route database"; exit 1; }
	$(CHECK_PYTHON) flow/checks/rc_lengths.py --odb $(call rc_routed_odb,$*) --out $(CHECKS)/rc/$*/lengths.txt \
		> $(CHECKS)/rc/$*/lengths.log 2>&1 || { tail -3 $(CHECKS)/rc/$*/lengths.log; exit 1; }
	$(call rc_session,$*,extract,$(call rc_routed_odb,$*),$(call rc_tcl,$*),extracted)
	$(call rc_session,$*,estimate,$(call rc_grt_odb,$*),$(call rc_tcl,$*),estimated)
	$(call rc_compare,$*,estimated)

# Layer capacitance far too high in the estimate, read with the layer RC alone
check-rc-bad: RC_CONGESTION = 0
check-rc-bad:
	mkdir -p $(CHECKS)/rc/carrier_equalizer
	test -f $(CHECKS)/rc/carrier_equalizer/extracted.txt || $(MAKE) --no-print-directory rc-carrier_equalizer || true
	$(call rc_session,carrier_equalizer,estimate,$(call rc_grt_odb,carrier_equalizer),tests/cases/checks/rc_bad.tcl,estimated_bad)
	$(call rc_compare,carrier_equalizer,estimated_bad) > $(CHECKS)/rc/rc_bad.log; test $$? -eq 1
	cat $(CHECKS)/rc/rc_bad.log
	grep -q "^FAIL  .* nets over 100 um have a wire capacitance within" $(CHECKS)/rc/rc_bad.log

# The estimate scaled by track usage, asked of a layer RC file that has no model for it
check-rc-congestion-bad: RC_CONGESTION = 1
check-rc-congestion-bad:
	mkdir -p $(CHECKS)/rc/carrier_equalizer
	if ( $(call rc_session,carrier_equalizer,estimate,$(call rc_grt_odb,carrier_equalizer),tests/cases/checks/rc_bad.tcl,estimated_congestion_bad) ); \
		then echo "FAIL  the congestion estimate ran without a model"; exit 1; fi
	grep "congestion:" $(CHECKS)/rc/carrier_equalizer/estimated_congestion_bad.log
	grep -q "sets no ::layer_rc_congestion" $(CHECKS)/rc/carrier_equalizer/estimated_congestion_bad.log

# STAGE MARGINS
# Each stage's slack less its margin against signoff's setup slack, or our own extracted one before a full run
synthesis_slack = mkdir -p $(CHECKS)/margins; SYNTH_LEVEL=$(1) SYNTH_NETLIST=$(call results,$(1))/1_2_yosys.v \
	SYNTH_LIBS="$(rc_libs)" SYNTH_SDC=flow/constraints/$(1).sdc sta -no_splash -exit flow/checks/synthesis_slack.tcl \
	> $(CHECKS)/margins/synthesis_$(1).log 2>&1
margins = python3 flow/checks/margins.py --level $(1) --config flow/$(1)/config.mk \
	--logs $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base \
	--synthesis $(CHECKS)/margins/synthesis_$(1).log --signoff $(2) --extracted $(CHECKS)/rc/$(1)/extracted.log

check-margins:
	status=0; for level in carrier_equalizer equalizer; do \
		$(call synthesis_slack,$$level); \
		$(call margins,$$level,$(BUILD)/signoff/$$level.full/report.json) || status=1; \
	done; exit $$status

# A sign-off report whose setup slack is 1 ns worse than every stage foresaw
check-margins-bad:
	$(call synthesis_slack,carrier_equalizer)
	$(call margins,carrier_equalizer,tests/cases/checks/signoff_bad.json) > $(CHECKS)/margins/margins_bad.log; test $$? -eq 1
	cat $(CHECKS)/margins/margins_bad.log
	grep -q "^FAIL  placement: slack" $(CHECKS)/margins/margins_bad.log

# SCAN SHIFT
# Every chain of the latest netlists, or of those named, shifted in Icarus with the kit's cell and memory models
SCAN_MEMORIES = $(foreach model,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_MODELS)/sg13g2_sram/verilog/$(model).v)
SCAN_TOP_NETLIST ?= $(CHECKS)/flat/equalizer.v
SCAN_PARTITION_NETLIST ?= $(CHECKS)/flat/carrier_equalizer.v
scan_shift = python3 flow/checks/scan_shift.py --top-netlist $(SCAN_TOP_NETLIST) \
	--partition-netlist $(SCAN_PARTITION_NETLIST) --cells $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--primitives $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v --memories $(SCAN_MEMORIES)

check-scan: flat-parasitics
	$(scan_shift) --work $(CHECKS)/scan > $(CHECKS)/scan.log 2>&1; status=$$?; \
		grep "^FIGURE\|^FAIL\|^pass\|^scan" $(CHECKS)/scan.log; exit $$status

# The scan input of one flip-flop in the partition tied low
check-scan-bad: flat-parasitics
	$(scan_shift) --work $(CHECKS)/scan_bad --case tests/cases/checks/scan_broken.json > $(CHECKS)/scan_bad.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL\|^scan\|^case" $(CHECKS)/scan_bad.log
	grep -q "^scan shift: 14 of 18 chains intact" $(CHECKS)/scan_bad.log

# A scan flip-flop at the top swapped for its twin without scan
check-scan-plain-bad: flat-parasitics
	$(scan_shift) --work $(CHECKS)/scan_plain_bad --case tests/cases/checks/scan_plain.json > $(CHECKS)/scan_plain_bad.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL\|^scan\|^case" $(CHECKS)/scan_plain_bad.log
	grep -q "^FAIL  1 flip-flops and latches without a scan input (top 1, partition 0)" $(CHECKS)/scan_plain_bad.log

# PLACED CELLS
# Standard cells of both final databases beside the synthesized ones, with decap, fill and antenna cells apart,
# and every spare cell FIRM and dont_touch
cell_count = $(CHECK_PYTHON) flow/checks/cell_count.py --roles $(TECHNOLOGY)/cells.json \
	--partition-odb $(1) --partition-netlist $(call results,carrier_equalizer)/1_2_yosys.v \
	--top-odb $(or $(CELL_COUNT_TOP_ODB),$(call final_odb,equalizer)) --top-netlist $(top_synthesis) $(2)

cell-count: technology
	mkdir -p $(CHECKS)
	$(call cell_count,$(or $(CELL_COUNT_PARTITION_ODB),$(call eco_results,carrier_equalizer)/6_final.odb)) \
		> $(CHECKS)/cell_count.log 2>&1; status=$$?; \
		grep -v "^\[\|^$$" $(CHECKS)/cell_count.log; exit $$status

# A partition database that does not exist
cell-count-bad: technology
	mkdir -p $(CHECKS)
	$(call cell_count,$(CHECKS)/missing.odb) > $(CHECKS)/cell_count_bad.log 2>&1; test $$? -ne 0
	grep -q "Failed to open" $(CHECKS)/cell_count_bad.log

# A spare gate without dont_touch, a spare flip-flop only PLACED and a spare tie net without dont_touch
cell-count-spares-bad: technology
	mkdir -p $(CHECKS)
	$(call cell_count,$(or $(CELL_COUNT_PARTITION_ODB),$(call eco_results,carrier_equalizer)/6_final.odb),\
		--case tests/cases/checks/cell_count_spares_bad.py) > $(CHECKS)/cell_count_spares_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL\|^note\|^case" $(CHECKS)/cell_count_spares_bad.log
	grep -q "^FAIL  partition: every one of .* spare cells FIRM and dont_touch, and their tie nets dont_touch (3 not)" \
		$(CHECKS)/cell_count_spares_bad.log

# CELL ROLES
# What each stage adds, removes and resizes, by role, and the final tie nets, as a table. Another build folder
# is read with BUILD=..., and its own cell roles are taken, since nothing is built or written there.
CELL_ROLES_OUT ?= $(PROJECT)/build/checks/cell_roles.rst
CELL_ROLES_SOURCE ?= the databases in $(BUILD)
cell_roles = $(CHECK_PYTHON) flow/cell_roles.py --build $(BUILD) --level $(1) --libs $(call corner_libs,SLOW) $(2) \
	--spef $(BUILD)/signoff/$(1).full/parasitics/slow_1p08V_125C.spef $(3) >> $(CELL_ROLES_OUT).part 2>&1

cell-roles:
	mkdir -p $(dir $(CELL_ROLES_OUT))
	rm -f $(CELL_ROLES_OUT).part
	$(call cell_roles,carrier_equalizer,,--source "$(CELL_ROLES_SOURCE)") \
		&& $(call cell_roles,equalizer,$(BUILD)/carrier_equalizer/views/carrier_equalizer_slow.lib,--notes) \
		|| { grep -v "^\[INFO\|^ *[0-9]*# " $(CELL_ROLES_OUT).part | tail -5; rm -f $(CELL_ROLES_OUT).part; exit 1; }
	grep -v "^\[" $(CELL_ROLES_OUT).part > $(CELL_ROLES_OUT)
	rm -f $(CELL_ROLES_OUT).part
	@echo "cell roles: $(CELL_ROLES_OUT)"

# ALL
checks: cell-count floorplan-check-final check-outline check-flat-timing check-clock check-clock-layers check-spare-distance \
	check-rc check-margins check-scan check-tm2-spacing

# Each check's bad input, which it must reject
checks-bad: cell-count-bad cell-count-spares-bad floorplan-check-final-bad check-outline-bad check-flat-timing-bad check-clock-bad \
	check-clock-layers-bad check-spare-distance-bad check-rc-bad \
	check-rc-congestion-bad check-margins-bad check-scan-bad check-scan-plain-bad views-bad rc-breakdown-bad power-table-bad corner-power-bad \
	check-antenna-bad check-tm2-spacing-bad

# RC ERROR BY CAUSE
# An analysis of check-rc's output, not a check. It reads the two databases that check-rc read, its extracted
# and estimated lists and its extracted SPEF in $(CHECKS)/rc/<level>, and writes breakdown.txt and nets.txt to
# its own folder under RC_BREAKDOWN_OUT. It fails on a missing input or a line that it can't read.
RC_BREAKDOWN_OUT ?= $(CHECKS)/rc_breakdown
rc_breakdown = mkdir -p $(RC_BREAKDOWN_OUT)/$(1); \
	$(CHECK_PYTHON) flow/checks/rc_breakdown.py --level $(1) --routed-odb $(call rc_routed_odb,$(1)) \
	--grt-odb $(call rc_grt_odb,$(1)) --extracted $(CHECKS)/rc/$(1)/extracted.txt --estimated $(2) \
	--spef $(CHECKS)/rc/$(1)/extracted.spef --out $(RC_BREAKDOWN_OUT)/$(1) > $(RC_BREAKDOWN_OUT)/$(1)/$(3).log 2>&1

rc-breakdown-%:
	@test -f "$(call rc_routed_odb,$*)" || { echo "FAIL  $* has no routed database"; exit 1; }
	@test -f "$(call rc_grt_odb,$*)" || { echo "FAIL  $* has no global-route database"; exit 1; }
	$(call rc_breakdown,$*,$(CHECKS)/rc/$*/estimated.txt,breakdown); status=$$?; \
		grep -v "^\[\|^swig\|^$$" $(RC_BREAKDOWN_OUT)/$*/breakdown.log; exit $$status

# An estimated list with a line cut short
.PHONY: rc-breakdown-bad
rc-breakdown-bad:
	$(call rc_breakdown,carrier_equalizer,tests/cases/checks/rc_breakdown_bad.txt,breakdown_bad); test $$? -eq 1
	grep "^FAIL" $(RC_BREAKDOWN_OUT)/carrier_equalizer/breakdown_bad.log
	grep -q "^FAIL  .*rc_breakdown_bad.txt has a line that can't be read" $(RC_BREAKDOWN_OUT)/carrier_equalizer/breakdown_bad.log
