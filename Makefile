PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
TECHNOLOGY := $(BUILD)/flow/technology
NUM_CORES ?= 8
PYTHON ?= python3
LEVELS := carrier_equalizer equalizer

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
orfs = cd $(BUILD)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

.PHONY: technology check-cells-bad floorplan-check floorplan-check-equalizer floorplan-check-bad floorplan-check-final floorplan-check-final-bad early-carrier_equalizer early-equalizer \
	ci-flow ci-flow-bad ci-spare-distance ci-spare-distance-bad

# TECHNOLOGY
technology: $(TECHNOLOGY)/technology.mk

$(TECHNOLOGY)/technology.mk: flow/technology.py
	$(PYTHON) flow/technology.py --out $(TECHNOLOGY)

# The role check must reject this netlist for each of its four faults, and for nothing else
check-cells-bad: technology
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk \
		--fill-cells "sg13g2_decap_4 sg13g2_fill_1 sg13g2_buf_1" tests/cases/flow/cell_roles_bad.v \
		> $(BUILD)/flow/check_cells_bad.log; test $$? -eq 1
	cat $(BUILD)/flow/check_cells_bad.log
	grep -q "FILL_CELLS: sg13g2_buf_1 is in neither the decap nor the fill role" $(BUILD)/flow/check_cells_bad.log
	grep -q "bus_driver: sg13g2_ebufn_2 is in no role" $(BUILD)/flow/check_cells_bad.log
	grep -q "gate_by_logic: clock reaches sg13g2_and2_1" $(BUILD)/flow/check_cells_bad.log
	grep -q "spare_0_3: sg13g2_nand2_1 is named as a spare but is not in the spare role" $(BUILD)/flow/check_cells_bad.log
	test $$(grep -c "^FAIL" $(BUILD)/flow/check_cells_bad.log) -eq 4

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
	$(call orfs,$*) place
	ODB_FILE=$(call results,$*)/3_place.odb VERILOG_FILE=$(call results,$*)/3_place.v \
		openroad -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_verilog.tcl
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk --clock reg_clk \
		--block carrier_equalizer $(call results,$*)/3_place.v

# PARTITION VIEWS
# One session for each corner, so that no view takes another corner's delays. The views are written again
# only after a new placement, because the top's flow follows their dates. The routed partition's views
# take their place later (views-carrier_equalizer) and stand until the next placement.
abstract-%: place-%
	if [ $(call results,$*)/3_place.odb -nt $(BUILD)/$*/views/$*_fast.lib ]; then \
		for corner in slow typ fast; do $(call orfs,$*) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; done; \
		mkdir -p $(BUILD)/$*/views; cp $(call results,$*)/$*.lef $(call results,$*)/$*_*.lib $(BUILD)/$*/views/; \
	fi

# The top reads the partition as its abstract and timing views
synth-equalizer: abstract-carrier_equalizer

floorplan-check:
	$(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_floorplan_check

# The same check on the partition's final database, for its utilization after the tree and repairs
floorplan-check-final:
	$(call orfs,carrier_equalizer) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py \
		RUN_LOG_NAME_STEM=final_floorplan_check FLOORPLAN_CHECK_STAGE=6_final

# The final database's fill against a fill list without decap
floorplan-check-final-bad:
	$(call orfs,carrier_equalizer) FLOW_VARIANT=$(or $(FINAL_CHECK_VARIANT),eco) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py \
		RUN_LOG_NAME_STEM=final_floorplan_check_bad FLOORPLAN_CHECK_STAGE=6_final \
		FLOORPLAN_CASE=$(PROJECT)/tests/cases/flow/final_fill_bad.env > $(BUILD)/flow/final_check_bad.log 2>&1; test $$? -ne 0
	grep "FAIL" $(BUILD)/flow/final_check_bad.log
	grep -q "FAIL  FILL_CELLS are decap first, then fill cells" $(BUILD)/flow/final_check_bad.log
	grep -q "FAIL  decap and fill from FILL_CELLS only" $(BUILD)/flow/final_check_bad.log

floorplan-check-equalizer:
	$(call orfs,equalizer) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_floorplan_check

# The floorplan check must reject its case for layers, fill cells, chains, keep-outs and utilization
floorplan-check-bad:
	$(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_floorplan_check_bad \
		FLOORPLAN_CASE=$(PROJECT)/tests/cases/flow/floorplan_bad.env > $(BUILD)/flow/floorplan_check_bad.log 2>&1; test $$? -ne 0
	grep "FAIL\|passed" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  signal layers Metal2 to TopMetal2" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  global router limited" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  FILL_CELLS are decap first, then fill cells" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  every scan flip-flop in a chain" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  .* has a placement blockage of 60 um" $(BUILD)/flow/floorplan_check_bad.log
	grep -q "FAIL  utilization" $(BUILD)/flow/floorplan_check_bad.log

# EARLY SIGN-OFF
early-carrier_equalizer: place-carrier_equalizer
	signoff run signoff/carrier_equalizer.toml --early $(call results,carrier_equalizer)/3_place.odb \
		--out $(BUILD)/signoff/carrier_equalizer.early | tee $(BUILD)/flow/early-carrier_equalizer.log
	grep -q "^SIGNOFF PARTIAL" $(BUILD)/flow/early-carrier_equalizer.log

early-equalizer: synth-equalizer
	signoff run signoff/equalizer.toml --early $(call results,equalizer)/1_2_yosys.v \
		--out $(BUILD)/signoff/equalizer.early | tee $(BUILD)/flow/early-equalizer.log
	grep -q "^SIGNOFF PARTIAL" $(BUILD)/flow/early-equalizer.log

# CI FLOW
# The partition through global placement, then its constraints in every mode, its macros and its supply pins
CI_SDC = carrier_equalizer carrier_equalizer.func carrier_equalizer.shift
ci_log = $(BUILD)/carrier_equalizer/logs/ihp-sg13g2/carrier_equalizer/base/$(1).log
ci_check = $(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/ci_check.tcl CI_STAGE=3_3_place_gp \
	CI_SDC=$(PROJECT)/flow/constraints/$(1).sdc CI_LAYOUT=$(2) CI_CASE=$(3) RUN_LOG_NAME_STEM=$(4)

ci-flow: floorplan-carrier_equalizer
	$(call orfs,carrier_equalizer) $(call results,carrier_equalizer)/3_3_place_gp.odb
	$(call ci_check,carrier_equalizer,1,,ci_carrier_equalizer)
	$(call ci_check,carrier_equalizer.func,0,,ci_carrier_equalizer.func)
	$(call ci_check,carrier_equalizer.shift,0,,ci_carrier_equalizer.shift)
	grep -h "^pass\|^FAIL\|^ci check" $(foreach sdc,$(CI_SDC),$(call ci_log,ci_$(sdc)))
	for sdc in $(CI_SDC); do grep -q "^ci check: .* passed, 0 failed" $(call ci_log,ci_$$sdc) || exit 1; done

# The CI check must reject its case for an unmatched name, an unconstrained endpoint, the macros and a supply pin
ci-flow-bad:
	$(call ci_check,carrier_equalizer,1,$(PROJECT)/tests/cases/flow/ci_bad.tcl,ci_bad) > /dev/null; test $$? -ne 0
	grep "^FAIL\|^ci check" $(call ci_log,ci_bad)
	grep -q "^FAIL  ci_bad.sdc read with no warning" $(call ci_log,ci_bad)
	grep -q "^FAIL  check_setup clean" $(call ci_log,ci_bad)
	grep -q "^FAIL  .* on the manufacturing grid" $(call ci_log,ci_bad)
	grep -q "^FAIL  .* clear of" $(call ci_log,ci_bad)
	grep -q "^FAIL  .* oriented R0 (R180)" $(call ci_log,ci_bad)
	grep -q "^FAIL  every supply pin on a supply net" $(call ci_log,ci_bad)

# The spare distance check and its bad case on the partition's placement, which place-carrier_equalizer has
# written before
ci-spare-distance ci-spare-distance-bad: SPARE_DISTANCE_LEVELS = carrier_equalizer
ci-spare-distance ci-spare-distance-bad: SPARE_DISTANCE_ODB_carrier_equalizer = $(call results,carrier_equalizer)/3_place.odb
ci-spare-distance: check-spare-distance
ci-spare-distance-bad: check-spare-distance-bad

# FUNCTION
# The bench, coverage and mutants at both levels, the model's own checks and the four-state simulation
SIGNOFF_CORES ?= 4
function-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/$*.function | tee $(BUILD)/signoff/function-$*.log
	grep -q "^SIGNOFF PARTIAL" $(BUILD)/signoff/function-$*.log

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

four-state:
	$(PYTHON) tb/four_state/run_four_state.py

# The four-state check must report the unknown outputs that a reset stage without its clear gives
four-state-bad:
	$(PYTHON) tb/four_state/run_four_state.py --replace tests/cases/four_state/reset_stage.sv \
		> $(BUILD)/four_state_bad.log 2>&1; test $$? -eq 1
	grep -q "c0_out_valid is .*x" $(BUILD)/four_state_bad.log

# The bench must fail on RTL that lets a sum published in the cycle of a clearing MSE_LOW read, or of a
# restart, come out the other way round. Each bad copy fails only at the point of its sweep where the two meet.
BENCH_BAD = $(BUILD)/bench_bad
BENCH_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

bench_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	-j $(SIGNOFF_CORES) --top-module equalizer_tb --Mdir $(1)/obj -o bench $(BENCH_MODELS) \
	$(1)/rtl/common/*.sv $(1)/rtl/carrier/*.sv $(1)/rtl/top/*.sv tb/equalizer_tb.sv > $(1)/build.log 2>&1

.PHONY: bench-bad-mse-new bench-mutants
bench-bad-mse-new:
	for case in read_priority restart_priority; do \
		rm -rf $(BENCH_BAD)/$$case && mkdir -p $(BENCH_BAD)/$$case && cp -r rtl $(BENCH_BAD)/$$case/ && \
		patch -p1 -s -d $(BENCH_BAD)/$$case < tests/cases/mse_new/$$case.patch && \
		$(call bench_build,$(BENCH_BAD)/$$case) || exit 1; \
		$(BENCH_BAD)/$$case/obj/bench +test=register_map > $(BENCH_BAD)/$$case/register_map.log 2>&1; \
		grep "^ERROR\|^BENCH" $(BENCH_BAD)/$$case/register_map.log; \
	done
	grep -q "^BENCH FAIL 1 errors" $(BENCH_BAD)/read_priority/register_map.log
	grep -q "^ERROR .*read 0x001: 0x000f, expected 0xf00f where the older sum came back" $(BENCH_BAD)/read_priority/register_map.log
	grep -q "^BENCH FAIL 1 errors" $(BENCH_BAD)/restart_priority/register_map.log
	grep -q "^ERROR .*read 0x001: 0xf00f, expected 0x000f" $(BENCH_BAD)/restart_priority/register_map.log

# The bench must catch each mutant that an earlier draw left and that a run now reaches, on a copy of the RTL
# with the mutant, in that run and with the ERROR line given here. Entries are patch:run.
MUTANT_RUNS = reset_test_mode:reset

bench-mutants:
	for entry in $(MUTANT_RUNS); do \
		case=$${entry%%:*}; run=$${entry##*:}; \
		rm -rf $(BENCH_BAD)/$$case && mkdir -p $(BENCH_BAD)/$$case && cp -r rtl $(BENCH_BAD)/$$case/ && \
		patch -p1 -s -d $(BENCH_BAD)/$$case < tests/cases/mutants/$$case.patch && \
		$(call bench_build,$(BENCH_BAD)/$$case) || exit 1; \
		$(BENCH_BAD)/$$case/obj/bench +test=$$run > $(BENCH_BAD)/$$case/$$run.log 2>&1; \
		grep "^ERROR\|^BENCH" $(BENCH_BAD)/$$case/$$run.log | head -4; \
	done
	grep -q "^BENCH FAIL" $(BENCH_BAD)/reset_test_mode/reset.log
	grep -q "^ERROR .*carrier 0 symbol 0: latency 17 cycles, expected 9" $(BENCH_BAD)/reset_test_mode/reset.log

# RANDOM STARTS
# Both benches start from random register values, as sign-off's gate-level runs do, and the partition bench also
# from all ones. An assertion that samples registers before the reset has reached them fires at the first edge.
RANDOM_START = $(BUILD)/random_start
PARTITION_SEEDS = $(shell seq 1 64)
TOP_SEEDS = $(shell seq 1 16)
random_start_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique -j $(SIGNOFF_CORES) --top-module $(2) --Mdir $(1)/$(2) -o bench \
	$(BENCH_MODELS) $(1)/rtl/common/*.sv $(1)/rtl/carrier/*.sv $(3) > $(1)/$(2).log 2>&1
random_start_runs = \
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && $(2) \
	$(call random_start_build,$(1),carrier_equalizer_tb,tb/carrier/carrier_equalizer_tb.sv) && \
	$(call random_start_build,$(1),equalizer_tb,$(1)/rtl/top/*.sv tb/equalizer_tb.sv) && \
	for seed in $(PARTITION_SEEDS); do \
		$(1)/carrier_equalizer_tb/bench +test=step_sampling +verilator+rand+reset+2 +verilator+seed+$$seed \
			+verilator+error+limit+100 > $(1)/partition_seed$$seed.log 2>&1; \
	done; \
	$(1)/carrier_equalizer_tb/bench +test=step_sampling +verilator+rand+reset+1 > $(1)/partition_ones.log 2>&1; \
	for seed in $(TOP_SEEDS); do \
		$(1)/equalizer_tb/bench +test=gaps +period_ns=7.273 +verilator+rand+reset+2 +verilator+seed+$$seed \
			+verilator+error+limit+100 > $(1)/top_seed$$seed.log 2>&1; \
	done; \
	echo "$$(grep -l '^BENCH PASS' $(1)/*_seed*.log $(1)/*_ones.log | wc -l) of \
		$$(ls $(1)/*_seed*.log $(1)/*_ones.log | wc -l) runs end in BENCH PASS"; \
	grep -h "Assertion failed" $(1)/*_seed*.log $(1)/*_ones.log | sed 's/^.*Assertion failed in //' | sort | uniq -c; true

.PHONY: bench-random-start bench-random-start-bad
bench-random-start:
	$(call random_start_runs,$(RANDOM_START)/rtl,)
	test $$(grep -l "^BENCH PASS" $(RANDOM_START)/rtl/*_seed*.log $(RANDOM_START)/rtl/*_ones.log | wc -l) -eq 81
	! grep -l "%Error\|BENCH FAIL" $(RANDOM_START)/rtl/*.log

# The same runs on RTL whose checks do not skip the first edge must report the bank flip and error index checks
bench-random-start-bad:
	$(call random_start_runs,$(RANDOM_START)/bad,patch -p1 -s -d $(RANDOM_START)/bad \
		< tests/cases/random_start/checks_from_first_edge.patch &&)
	grep -q "u_sequencer: bank flip away from a block boundary" $(RANDOM_START)/bad/partition_seed*.log
	grep -q "u_correlator: correlator error index differs" $(RANDOM_START)/bad/partition_seed*.log
	grep -q "u_sequencer: bank flip away from a block boundary" $(RANDOM_START)/bad/top_seed*.log
	grep -q "u_correlator: correlator error index differs" $(RANDOM_START)/bad/top_seed*.log

# PARTITION MUTANTS
# Mutant 110 of the partition's draw samples STEP in the cycles before the edge that accepts x(32b+1) instead of
# at that edge, and the partition bench must fail on it. The patch changes both lanes, the draw only the first.
MUTANTS = $(BUILD)/mutants
mutant_copy = rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1) && cp -r rtl $(MUTANTS)/$(1)/ && \
	patch -p1 -s -d $(MUTANTS)/$(1) < tests/cases/mutants/partition_$(1).patch
mutant_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	-j $(SIGNOFF_CORES) --top-module $(2) --Mdir $(MUTANTS)/$(1)/$(2) -o bench $(BENCH_MODELS) \
	$(MUTANTS)/$(1)/rtl/common/*.sv $(MUTANTS)/$(1)/rtl/carrier/*.sv $(3) > $(MUTANTS)/$(1)/$(2).log 2>&1

.PHONY: bench-mutant-step-load bench-mutant-lost-resets
bench-mutant-step-load:
	$(call mutant_copy,step_load_accept)
	$(call mutant_bench,step_load_accept,carrier_equalizer_tb,tb/carrier/carrier_equalizer_tb.sv)
	$(MUTANTS)/step_load_accept/carrier_equalizer_tb/bench +test=step_sampling \
		> $(MUTANTS)/step_load_accept/step_sampling.log 2>&1; true
	grep "^ERROR" $(MUTANTS)/step_load_accept/step_sampling.log | head -4
	grep "^BENCH" $(MUTANTS)/step_load_accept/step_sampling.log
	grep -q "^BENCH FAIL" $(MUTANTS)/step_load_accept/step_sampling.log
	grep -q "^ERROR .*block 1 (s = 5) lane 0 tap 0 axis 0: u = -64, expected -16" \
		$(MUTANTS)/step_load_accept/step_sampling.log

# Mutants 99 and 103 drop the reset of a valid flag whose own input is reset. They change no port that the
# specification defines, and both benches pass on them: the partition bench, and the top bench's runs with
# rst_n in mid-traffic and in test mode. The patch of 103 changes both lanes, the draw only the first.
bench-mutant-lost-resets:
	for case in y_valid_reset partial_valid_reset; do \
		$(call mutant_copy,$$case) && \
		$(call mutant_bench,$$case,carrier_equalizer_tb,tb/carrier/carrier_equalizer_tb.sv) && \
		$(call mutant_bench,$$case,equalizer_tb,$(MUTANTS)/$$case/rtl/top/*.sv tb/equalizer_tb.sv) || exit 1; \
		$(MUTANTS)/$$case/carrier_equalizer_tb/bench +test=step_sampling > $(MUTANTS)/$$case/step_sampling.log 2>&1; \
		$(MUTANTS)/$$case/equalizer_tb/bench +test=reset +period_ns=7.273 > $(MUTANTS)/$$case/reset.log 2>&1; \
		grep -H "^BENCH" $(MUTANTS)/$$case/step_sampling.log $(MUTANTS)/$$case/reset.log; \
	done
	test $$(grep -l "^BENCH PASS" $(MUTANTS)/*_reset/*.log | wc -l) -eq 4

# The survivors of runs T29 and T33 change no port in any mode that the specification defines
# (doc/verification.rst, "Survivors of runs T29 and T33"). Each patch makes its mutant's change, the first three
# in every lane and tap, and both benches pass every run on each copy: the partition bench and the top bench's
# twelve runs.
top_runs := $(shell sed -n 's/^ *"+test=\([a-z_]*\)",*$$/\1/p' design.json)
survivor_cases := partition_write_enable_reset partition_state_gate_clock partition_read_enable_epoch \
	top_request_tag_held
.PHONY: bench-mutant-survivors
bench-mutant-survivors:
	test $(words $(top_runs)) -eq 12
	for case in $(survivor_cases); do \
		rm -rf $(MUTANTS)/$$case && mkdir -p $(MUTANTS)/$$case && cp -r rtl $(MUTANTS)/$$case/ && \
		patch -p1 -s -d $(MUTANTS)/$$case < tests/cases/mutants/$$case.patch && \
		$(call mutant_bench,$$case,carrier_equalizer_tb,tb/carrier/carrier_equalizer_tb.sv) && \
		$(call mutant_bench,$$case,equalizer_tb,$(MUTANTS)/$$case/rtl/top/*.sv tb/equalizer_tb.sv) || exit 1; \
		$(MUTANTS)/$$case/carrier_equalizer_tb/bench +test=step_sampling > $(MUTANTS)/$$case/step_sampling.log 2>&1; \
		for run in $(top_runs); do \
			$(MUTANTS)/$$case/equalizer_tb/bench +test=$$run +period_ns=7.273 > $(MUTANTS)/$$case/$$run.log 2>&1; \
		done; \
		grep -H "^BENCH" $(MUTANTS)/$$case/*.log; \
	done
	test $$(grep -l "^BENCH PASS" $(foreach case,$(survivor_cases),$(MUTANTS)/$(case)/*.log) | wc -l) -eq 52

# LAYOUT PICTURES
# The committed pictures in runs/ are written by this target from the current databases, cut to 64 colours
picture = PICTURE_DB=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit $(PROJECT)/flow/layout_picture.tcl && convert $(2) -colors 64 $(2)

picture-place-carrier_equalizer: place-carrier_equalizer
	$(call picture,$(call results,carrier_equalizer)/3_place.odb,$(PROJECT)/runs/carrier_equalizer_place.png)

picture-routed-carrier_equalizer:
	$(call picture,$(call eco_results,carrier_equalizer)/6_final.odb,$(PROJECT)/runs/carrier_equalizer_routed.png)

picture-routed-equalizer:
	$(call picture,$(call eco_results,equalizer)/6_final.odb,$(PROJECT)/runs/equalizer_routed.png)

# The spare cells of each level, highlighted among the placed cells
picture-spares-%:
	PICTURE_DB=$(call eco_results,$*)/6_final.odb PICTURE_PNG=$(PROJECT)/runs/$*_spares.png PICTURE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PROJECT)/flow/spare_picture.tcl
	convert runs/$*_spares.png -colors 64 PNG8:runs/$*_spares.png

# CI
# Every step runs, and the summary line counts them
ci:
	bash tests/ci.sh

# ECO
# The routed database repaired against extracted parasitics at the sign-off corners' capacitance scale, then
# filled, reported and streamed as the flow variant "eco", which sign-off reads. The hold margin is the tree
# stage's: at 0.02 ns the stage let a path stand that its own clock buffers had cut to +0.055 ns (run T23).
# The setup margin is the +0.10 ns that a spare cell's wire needs, and a little more: at 0.05 ns the stage left
# the partition at +0.062 ns behind two single-drive gates with over 1 ns of slew (dev run of 9f0542b).
# Slew is repaired to 1.0 ns, 60% inside the kit's 2.507 ns limit: the kit has sg13g2_nand3_1 and sg13g2_o21ai_1
# in one size only, which timing repair left driving 126 fF at 1.71 ns in the partition, and a sg13g2_buf_1 at
# the top drove 315 fF at 1.99 ns on the way to scan_out[5] (candidate run of cd6a0bd, -0.068 and -0.158 ns).
eco_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
ECO_SETTINGS = ECO_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	ECO_CAPACITANCE_SCALE="slow 1.12 fast 0.88" ECO_SLEW_MARGIN=60 ECO_CAP_MARGIN=10 \
	ECO_SETUP_MARGIN=0.12 ECO_HOLD_MARGIN=0.05 ECO_CLOCK_REACH=400

# Three rounds: the second sees the first one's new nets extracted, and only resizes, and the third sizes again
# on the second's extraction. With two the top ended at +0.023 ns after its first round's slew repair had read
# -0.446 ns on its own new nets (T29); a third round on T29's routed database gave +0.188 ns.
ECO_ROUNDS = 1 2 3
eco_logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/eco
eco-%:
	mkdir -p $(call eco_results,$*)
	cp $(call results,$*)/5_route.odb $(call eco_results,$*)/5_route_input.odb
	cp $(call results,$*)/5_route.sdc $(call eco_results,$*)/5_route_input.sdc
	for round in $(ECO_ROUNDS); do \
		$(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/hooks/eco_parasitics.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_before_$$round ECO_DATABASE=5_route_input $(ECO_SETTINGS) || exit 1; \
		$(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/hooks/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_$$round \
			ECO_ROUND=$$round $(ECO_SETTINGS) || exit 1; \
		cp $(call eco_results,$*)/5_route.odb $(call eco_results,$*)/5_route_input.odb; \
		cp $(call eco_results,$*)/5_route.sdc $(call eco_results,$*)/5_route_input.sdc; \
	done
	$(call orfs,$*) FLOW_VARIANT=eco do-finish do-gds
	$(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/hooks/eco_parasitics.tcl \
		RUN_LOG_NAME_STEM=6_eco_after ECO_DATABASE=6_final $(ECO_SETTINGS)
	grep -h "^eco" $(foreach round,$(ECO_ROUNDS),$(call eco_logs,$*)/5_4_eco_before_$(round).log \
		$(call eco_logs,$*)/5_5_eco_$(round).log) $(call eco_logs,$*)/6_eco_after.log

# BACK END AND CHECKS
-include flow/carrier_equalizer/backend.mk
-include flow/equalizer/backend.mk
-include flow/checks/checks.mk
-include flow/checks/kit_rules.mk
-include flow/checks/layer_rc.mk
-include flow/views.mk
-include flow/power/power.mk
-include flow/power/corners.mk

# FULL BUILD AND SIGN-OFF
# Every level from the checkout to GDS and its repair, the partition's routed views before the top reads them,
# then the signoff command at both levels, the hand-off views and the project's own checks. It takes hours and
# runs outside CI. The partition's sign-off runs beside the top's flow, which reads only its views.
kit_sums = find $(PDK_ROOT)/ihp-sg13g2 $(FLOW_HOME)/platforms/ihp-sg13g2 -type f -print0 | sort -z | xargs -0 sha256sum > $(1)

.PHONY: signoff
signoff:
	mkdir -p $(BUILD)
	$(call kit_sums,$(BUILD)/kit_before.sha256)
	$(MAKE) final-carrier_equalizer
	$(MAKE) eco-carrier_equalizer
	$(MAKE) views-carrier_equalizer
	mkdir -p $(BUILD)/signoff
	$(MAKE) signoff-carrier_equalizer > $(BUILD)/signoff/carrier_equalizer.make.log 2>&1 & partition=$$!; \
		$(MAKE) check-antenna-carrier_equalizer > $(BUILD)/signoff/antenna_carrier_equalizer.log 2>&1 & antenna=$$!; \
		$(MAKE) final-equalizer && $(MAKE) eco-equalizer; top=$$?; wait $$partition; \
		wait $$antenna; echo "strict antenna check of carrier_equalizer exit status $$?"; exit $$top
	$(MAKE) check-antenna-equalizer > $(BUILD)/signoff/antenna_equalizer.log 2>&1 & antenna=$$!; \
		$(MAKE) signoff-equalizer; top=$$?; wait $$antenna; echo "strict antenna check of equalizer exit status $$?"; \
		exit $$top
	$(MAKE) views; echo "views exit status $$?"
	$(MAKE) -k checks; echo "own checks exit status $$?"
	$(MAKE) -k checks-bad; echo "bad inputs of the own checks exit status $$?"
	$(MAKE) rc-breakdown-carrier_equalizer rc-breakdown-equalizer; echo "RC error by cause exit status $$?"
	$(MAKE) power-table corner-power; echo "power by kind and unit, and at the corners, exit status $$?"
	$(call kit_sums,$(BUILD)/kit_after.sha256)
	cmp -s $(BUILD)/kit_before.sha256 $(BUILD)/kit_after.sha256 && echo "kit files unchanged by the run" \
		|| echo "FAIL  kit files changed during the run"
	grep -h "^SIGNOFF" $(foreach name,carrier_equalizer equalizer,$(BUILD)/signoff/$(name).full.log)
	test $$(cat $(foreach name,carrier_equalizer equalizer,$(BUILD)/signoff/$(name).full.log) \
		| grep -c "^SIGNOFF PASS") -eq 2
