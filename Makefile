PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
TECHNOLOGY := $(BUILD)/flow/technology
NUM_CORES ?= 8
PYTHON ?= python3
LEVELS := carrier_equalizer equalizer

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
orfs = cd $(BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

.PHONY: technology check-cells-bad floorplan-check floorplan-check-bad

# TECHNOLOGY
technology: $(TECHNOLOGY)/technology.mk

$(TECHNOLOGY)/technology.mk: flow/technology.py
	$(PYTHON) flow/technology.py --out $(TECHNOLOGY)

# The role check must reject this netlist for each of its three faults, and for nothing else
check-cells-bad: technology
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk \
		--fill-cells "sg13g2_fill_1 sg13g2_decap_4" tests/cases/flow/cell_roles_bad.v \
		> $(BUILD)/flow/check_cells_bad.log; test $$? -eq 1
	cat $(BUILD)/flow/check_cells_bad.log
	grep -q "FILL_CELLS: sg13g2_decap_4 is not in the fill role" $(BUILD)/flow/check_cells_bad.log
	grep -q "bus_driver: sg13g2_ebufn_2 is in no role" $(BUILD)/flow/check_cells_bad.log
	grep -q "gate_by_logic: clock reaches sg13g2_and2_1" $(BUILD)/flow/check_cells_bad.log
	test $$(grep -c "^FAIL" $(BUILD)/flow/check_cells_bad.log) -eq 3

# SYNTHESIS
synth-%: technology
	mkdir -p $(BUILD)/$*
	$(call orfs,$*) synth
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk --clock reg_clk \
		--block carrier_equalizer $(call results,$*)/1_2_yosys.v

# FLOORPLAN AND PLACEMENT
floorplan-%: synth-%
	mkdir -p $(BUILD)/$*/floorplan
	$(call orfs,$*) run RUN_SCRIPT=$(PROJECT)/flow/floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan
	$(call orfs,$*) floorplan

place-%: floorplan-%
	$(call orfs,$*) $(call results,$*)/3_place.odb
	ODB_FILE=$(call results,$*)/3_place.odb VERILOG_FILE=$(call results,$*)/3_place.v \
		openroad -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_verilog.tcl
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk --clock reg_clk \
		--block carrier_equalizer $(call results,$*)/3_place.v

floorplan-check:
	$(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_floorplan_check

# The floorplan check must reject its case for layers, fill cells, chains, keep-outs and utilization
floorplan-check-bad:
	$(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_floorplan_check_bad \
		FLOORPLAN_CASE=$(PROJECT)/tests/cases/flow/floorplan_bad.env > $(BUILD)/flow/floorplan_check_bad.log 2>&1; test $$? -ne 0
	grep "FAIL\|passed" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  signal layers Metal2 to TopMetal2" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  global router limited" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  FILL_CELLS are fill cells only" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  every scan flip-flop in a chain" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  .* has a placement blockage of 60 um" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  utilization" $(BUILD)/flow/floorplan_check_bad.log
