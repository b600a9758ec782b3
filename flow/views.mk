# HAND-OFF VIEWS
# Both levels' views for the modem top, from the final databases of the flow variant named for each level.
# The partition's views come first, because the top's timing model reads its netlist and extraction.
views_home := $(BUILD)/views
VIEWS_VARIANT_carrier_equalizer ?= eco

VIEWS_VARIANT_equalizer ?= eco
views_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(VIEWS_VARIANT_$(1))
views_logs := $(views_home)/logs
views_work := $(views_home)/work
views_corners := slow typ fast
views_key_slow := SLOW
views_key_typ := TYP
views_key_fast := FAST
views_kit = $(shell sed -n 's/^export $(1) = //p' $(TECHNOLOGY)/technology.mk)
views_libs_carrier_equalizer = $(foreach corner,$(views_corners),VIEWS_LIBS_$(corner)="$(call views_kit,KIT_$(views_key_$(corner))_LIBS) \
	$(call views_kit,LANE_SRAM_$(views_key_$(corner))_LIB)")
views_libs_equalizer = $(foreach corner,$(views_corners),VIEWS_LIBS_$(corner)="$(call views_kit,KIT_$(views_key_$(corner))_LIBS) \
	$(call views_kit,MASTER_SRAM_$(views_key_$(corner))_LIB) $(call views_kit,LANE_SRAM_$(views_key_$(corner))_LIB)")

# The timing sessions run in OpenSTA on the netlists, the top's with the partition's extraction at each instance
views_netlists_carrier_equalizer = VIEWS_NETLISTS=$(views_work)/carrier_equalizer.v
views_netlists_equalizer = VIEWS_NETLISTS="$(views_work)/carrier_equalizer.v $(views_work)/equalizer.v" \
	VIEWS_PARTITION=carrier_equalizer VIEWS_PARTITION_SPEF=$(views_home)/carrier_equalizer/carrier_equalizer_$$corner.spef

# The top's database may hold the partition from an abstract without antenna data, so the antenna step and
# the check take the partition's areas from its hand-off abstract
views_block_lef_equalizer = VIEWS_BLOCK_LEF=$(views_home)/carrier_equalizer/carrier_equalizer.lef

# One session, its log named by the third argument
views_session = cd $(views_logs) && $(4) VIEWS_DESIGN=$(1) VIEWS_DIR=$(views_home)/$(1) VIEWS_DB=$(call views_results,$(1))/6_final.odb \
	$(views_libs_$(1)) $(or $(5),openroad) -no_init -no_splash -threads 3 -exit $(PROJECT)/$(2) > $(views_logs)/$(1)_$(3).log 2>&1 \
	|| { tail -20 $(views_logs)/$(1)_$(3).log; exit 1; }

views_check = openroad -python -no_splash -exit flow/views/check_views.py --design $(1) --views $(2) --logs $(5) \
	--odb $(call views_results,$(1))/6_final.odb --tech-lef $(call views_kit,KIT_TECH_LEF) --arcs $(3) \
	--budget $(6) --bare test_mode --insertion-limit clk=4.6 $(views_given_$(1)) > $(views_logs)/check_$(1)$(4).log 2>&1
views_given_equalizer = --block-lef $(views_home)/carrier_equalizer/carrier_equalizer.lef
views_arcs_carrier_equalizer = 'in_*' 'out_*' 'coef_*' 'acc_*' 'err_*' 'cfg_*'
views_arcs_equalizer = 'c*_in_*' 'c*_out_*' 'reg_*'

# The late delays outside the ports, as the constraints give them
views_budgets_carrier_equalizer = 'in_*=3.5' 'out_*=4.1' 'coef_*=4.8' 'acc_*=4.8' 'err_*=4.8' 'cfg_*=4.8' 'swap_overrun=4.8'
views_budgets_equalizer = 'c*_in_*=2.9' 'c*_out_*=3.6' 'reg_req=9' 'reg_write=9' 'reg_addr*=9' 'reg_wdata*=9' \
	'reg_ack=9' 'reg_rdata*=9'

.PHONY: views views-bad views-model-case

# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays
handoff-views-%:
	test -s $(TECHNOLOGY)/technology.mk
	test -s $(call views_results,$*)/6_final.odb
	test -s $(call views_results,$*)/6_final.gds
	rm -rf $(views_home)/$* $(views_logs)/$*_*.log $(views_work)/$*.v
	mkdir -p $(views_home)/$* $(views_logs) $(views_work)
	cp $(call views_results,$*)/6_final.gds $(views_home)/$*/$*.gds
	echo "views: copied $*.gds from 6_final.gds" > $(views_logs)/$*_copy.log
	for file in $*.sdc $*.func.sdc $*.shift.sdc $*.views.sdc; do \
		cp flow/constraints/$$file $(views_home)/$*/ || exit 1; \
		echo "views: copied $$file from flow/constraints/$$file" >> $(views_logs)/$*_copy.log; \
	done
	$(call views_session,$*,flow/views/physical.tcl,physical,VIEWS_TECH_LEF=$(call views_kit,KIT_TECH_LEF) \
		VIEWS_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules VIEWS_WORK=$(views_work))
	$(call views_session,$*,flow/views/antenna.py,physical_antenna,VIEWS_TECH_LEF=$(call views_kit,KIT_TECH_LEF) \
		$(views_block_lef_$*),openroad -python)
	for corner in $(views_corners); do \
		$(call views_session,$*,flow/hooks/views.tcl,$$corner,VIEWS_CORNER=$$corner \
			VIEWS_SDC=$(PROJECT)/flow/constraints/$*.views.sdc $(views_netlists_$*),sta); \
	done
	for mode in func shift; do \
		$(call views_session,$*,flow/views/constraints.tcl,$$mode,VIEWS_MODE=$$mode VIEWS_SDC_DIR=$(PROJECT)/flow/constraints); \
	done
	$(PYTHON) flow/views/manifest.py --design $* --views $(views_home)/$* --logs $(views_logs) \
		--odb $(call views_results,$*)/6_final.odb --gds $(call views_results,$*)/6_final.gds \
		--run $(BUILD)/$*/logs/ihp-sg13g2/$*/$(VIEWS_VARIANT_$*)/6_report.log

handoff-views-equalizer: handoff-views-carrier_equalizer

views: handoff-views-equalizer
	$(call views_check,carrier_equalizer,$(views_home)/carrier_equalizer,$(views_arcs_carrier_equalizer),,$(views_logs),$(views_budgets_carrier_equalizer)); \
		partition=$$?; $(call views_check,equalizer,$(views_home)/equalizer,$(views_arcs_equalizer),,$(views_logs),$(views_budgets_equalizer)); \
		top=$$?; \
		grep -h "^pass\|^FAIL\|^FIGURE\|^note\|^views check" $(views_logs)/check_carrier_equalizer.log \
		$(views_logs)/check_equalizer.log; test $$partition -eq 0 -a $$top -eq 0

# The check must reject the partition's case for an empty netlist, no GDS or SPEF, a timing model without
# arcs, the slow clock to output in the fast model, an abstract of the wrong size, a pin on the wrong layer, an
# obstruction layer left out, an input without its gate area, an output's diffusion area unlike the database's,
# a port without an arc in OpenSTA, a setup constraint over the input budget, an insertion over the limit or
# unlike the session's report and a minimum insertion above the maximum, and the top's case for a timing model
# without a cell
views_bad_log = $(views_logs)/check_$(1)_bad.log
views_case := tests/cases/views
views-bad:
	mkdir -p $(views_logs)
	$(call views_check,carrier_equalizer,$(views_case)/carrier_equalizer,'in_*' 'out_*',_bad,$(views_case)/carrier_equalizer,'in_*=3.5' 'out_*=4.1'); \
		test $$? -eq 1
	$(call views_check,equalizer,$(views_case)/equalizer,'c*_in_*',_bad,$(views_case)/equalizer,'c*_in_*=2.9'); test $$? -eq 1
	grep "^FAIL\|^views check" $(call views_bad_log,carrier_equalizer) $(call views_bad_log,equalizer)
	grep -q "^FAIL  carrier_equalizer.v 0 bytes" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.gds missing" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_slow.spef missing" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_typ.lib has timing arcs (0)" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  clock to output longer at slow than at fast on 0 of 1 outputs" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef outline 1500.800 by 538.220 um" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef read back: every pin on its edge and layer, 1 not: out_valid Metal2" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef read back: obstructions .*, but Metal4 has none$$" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef read back: ANTENNAGATEAREA on every pin that reaches a gate (1, .*), 1 without: in_valid$$" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef read back: ANTENNADIFFAREA on every output (1, .*), 1 unlike the database: out_valid 0.5 against" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_typ.lib in OpenSTA: 0 of 3 ports with an arc or a constraint, none on clk in_valid out_valid" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_slow.lib in OpenSTA: ports in_\* (1) meet 3.5 ns outside" $(call views_bad_log,carrier_equalizer)
	grep -q "^pass  carrier_equalizer_slow.lib in OpenSTA: ports out_\* (1) meet 4.1 ns outside" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_slow.lib in OpenSTA: clk rise insertion 0.5000 to 4.9000 ns, limit 4.6 ns$$" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_slow.lib in OpenSTA: clk rise insertion matches the views session's timer 0.5000 to 1.6438" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_fast.lib in OpenSTA: clk rise insertion 0.7000 to 0.6000 ns, limit 4.6 ns, minimum above maximum" \
		$(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  equalizer_typ.lib has a cell (0)" $(call views_bad_log,equalizer)

# The model writer's fault on a small case: a flip-flop and a hard block whose clock_tree_path arcs carry its
# internal latency. The target fails while write_timing_model drops that latency from the arcs that it writes.
views-model-case:
	mkdir -p $(views_logs)
	CASE_OUT=$(views_logs) CASE_CELL_LIB=$(call views_kit,KIT_TYP_LIBS) sta -no_init -no_splash -exit \
		$(views_case)/clock_tree_path/clock_tree_path.tcl > $(views_logs)/clock_tree_path.log 2>&1; status=$$?; \
		grep "^pass\|^FAIL\|^clock tree path case" $(views_logs)/clock_tree_path.log; exit $$status
