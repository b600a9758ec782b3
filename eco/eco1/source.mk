# FUNCTIONAL ECO eco1: SOURCES
# The released RTL, testbench, model and vectors are copied and patched. The copy is laid out as the project's
# root, so that its own scripts find their files. The patched model then writes the copy's vectors.
ECO1_SOURCE = $(BUILD)/eco1/source

.PHONY: eco1-source four-state-eco1 model-test-eco1 eco1-bench-bad
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r design.json rtl tb model $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	for patch in eco/eco1/*.patch; do patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; done
	cd $(ECO1_SOURCE) && $(PYTHON) model/make_cases.py

# FUNCTION
# The pattern rule function-% runs sign-off on a fresh copy
function-equalizer_eco1: eco1-source

four-state-eco1: eco1-source
	$(PYTHON) $(ECO1_SOURCE)/tb/four_state/run_four_state.py --out $(BUILD)/eco1/four_state

model-test-eco1: eco1-source
	cd $(ECO1_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# The patched bench must fail on RTL that lets a sum published in the cycle of a clearing MSE_LOW read, or of a
# restart, come out the other way. Each bad copy fails only at the point of its sweep where the two meet.
ECO1_BAD = $(BUILD)/eco1/bad
ECO1_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

eco1-bench-bad: eco1-source
	for case in read_priority restart_priority; do \
		rm -rf $(ECO1_BAD)/$$case && mkdir -p $(ECO1_BAD)/$$case && cp -r $(ECO1_SOURCE)/rtl $(ECO1_BAD)/$$case/ && \
		patch -p1 -s -d $(ECO1_BAD)/$$case < tests/cases/eco1/$$case.patch && \
		verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(SIGNOFF_CORES) \
			--top-module equalizer_tb --Mdir $(ECO1_BAD)/$$case/obj -o bench $(ECO1_MODELS) \
			$(ECO1_BAD)/$$case/rtl/common/*.sv $(ECO1_BAD)/$$case/rtl/carrier/*.sv $(ECO1_BAD)/$$case/rtl/top/*.sv \
			$(ECO1_SOURCE)/tb/equalizer_tb.sv > $(ECO1_BAD)/$$case/build.log 2>&1 || exit 1; \
		$(ECO1_BAD)/$$case/obj/bench +test=register_map > $(ECO1_BAD)/$$case/register_map.log 2>&1; \
		grep "^ERROR\|^BENCH" $(ECO1_BAD)/$$case/register_map.log; \
	done
	grep -q "^BENCH FAIL 1 errors" $(ECO1_BAD)/read_priority/register_map.log
	grep -q "^ERROR .*read 0x001: 0x000f, expected 0xf00f where the older sum came back" $(ECO1_BAD)/read_priority/register_map.log
	grep -q "^BENCH FAIL 1 errors" $(ECO1_BAD)/restart_priority/register_map.log
	grep -q "^ERROR .*read 0x001: 0xf00f, expected 0x000f" $(ECO1_BAD)/restart_priority/register_map.log
