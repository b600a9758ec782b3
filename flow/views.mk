# HAND-OFF VIEWS
# Both levels' views for the modem top, from the final databases of the flow variant named for each level.
# The partition's views come first, because the top's timing model reads them.
views_home := $(BUILD)/views
VIEWS_VARIANT_carrier_equalizer ?= eco
VIEWS_VARIANT_equalizer ?= eco
views_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(VIEWS_VARIANT_$(1))
views_logs := $(views_home)/logs
views_corners := slow typ fast
views_key_slow := SLOW
views_key_typ := TYP
views_key_fast := FAST
views_kit = $(shell sed -n 's/^export $(1) = //p' $(TECHNOLOGY)/technology.mk)
views_libs_carrier_equalizer = $(foreach corner,$(views_corners),VIEWS_LIBS_$(corner)="$(call views_kit,KIT_$(views_key_$(corner))_LIBS) \
	$(call views_kit,LANE_SRAM_$(views_key_$(corner))_LIB)")
views_libs_equalizer = $(foreach corner,$(views_corners),VIEWS_LIBS_$(corner)="$(call views_kit,KIT_$(views_key_$(corner))_LIBS) \
	$(call views_kit,MASTER_SRAM_$(views_key_$(corner))_LIB) $(views_home)/carrier_equalizer/carrier_equalizer_$(corner).lib")

# One openroad session, its log named by the third argument
views_session = cd $(views_logs) && $(4) VIEWS_DESIGN=$(1) VIEWS_DIR=$(views_home)/$(1) VIEWS_DB=$(call views_results,$(1))/6_final.odb \
	$(views_libs_$(1)) openroad -no_init -no_splash -threads 3 -exit $(PROJECT)/$(2) > $(views_logs)/$(1)_$(3).log 2>&1 \
	|| { tail -20 $(views_logs)/$(1)_$(3).log; exit 1; }

views_check = openroad -python -no_splash -exit flow/views/check_views.py --design $(1) --views $(2) \
	--odb $(call views_results,$(1))/6_final.odb --arcs $(3) > $(views_logs)/check_$(1)$(4).log 2>&1
views_arcs_carrier_equalizer = 'in_*' 'out_*' 'coef_*' 'acc_*' 'err_*' 'cfg_*'
views_arcs_equalizer = 'c*_in_*' 'c*_out_*' 'reg_*'

.PHONY: views views-bad

# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays
handoff-views-%:
	test -s $(TECHNOLOGY)/technology.mk
	test -s $(call views_results,$*)/6_final.odb
	test -s $(call views_results,$*)/6_final.gds
	rm -rf $(views_home)/$* $(views_logs)/$*_*.log
	mkdir -p $(views_home)/$* $(views_logs)
	cp $(call views_results,$*)/6_final.gds $(views_home)/$*/$*.gds
	echo "views: copied $*.gds from 6_final.gds" > $(views_logs)/$*_copy.log
	for file in $*.sdc $*.func.sdc $*.shift.sdc $*.views.sdc; do \
		cp flow/constraints/$$file $(views_home)/$*/ || exit 1; \
		echo "views: copied $$file from flow/constraints/$$file" >> $(views_logs)/$*_copy.log; \
	done
	$(call views_session,$*,flow/views/physical.tcl,physical,VIEWS_TECH_LEF=$(call views_kit,KIT_TECH_LEF) VIEWS_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules)
	for corner in $(views_corners); do \
		$(call views_session,$*,flow/hooks/views.tcl,$$corner,VIEWS_CORNER=$$corner VIEWS_SDC=$(PROJECT)/flow/constraints/$*.views.sdc); \
	done
	for mode in func shift; do \
		$(call views_session,$*,flow/views/constraints.tcl,$$mode,VIEWS_MODE=$$mode VIEWS_SDC_DIR=$(PROJECT)/flow/constraints); \
	done
	$(PYTHON) flow/views/manifest.py --design $* --views $(views_home)/$* --logs $(views_logs) \
		--odb $(call views_results,$*)/6_final.odb --gds $(call views_results,$*)/6_final.gds \
		--run $(BUILD)/$*/logs/ihp-sg13g2/$*/$(VIEWS_VARIANT_$*)/6_report.log

handoff-views-equalizer: handoff-views-carrier_equalizer

views: handoff-views-equalizer
	$(call views_check,carrier_equalizer,$(views_home)/carrier_equalizer,$(views_arcs_carrier_equalizer)); \
		partition=$$?; $(call views_check,equalizer,$(views_home)/equalizer,$(views_arcs_equalizer)); top=$$?; \
		grep -h "^pass\|^FAIL\|^FIGURE\|^views check" $(views_logs)/check_carrier_equalizer.log $(views_logs)/check_equalizer.log; \
		test $$partition -eq 0 -a $$top -eq 0

# The check must reject the partition's case for an empty netlist, no GDS or SPEF, a timing model without
# arcs, the slow clock to output in the fast model and an abstract of the wrong size, and the top's case
# for a timing model without a cell
views_bad_log = $(views_logs)/check_$(1)_bad.log
views-bad:
	mkdir -p $(views_logs)
	$(call views_check,carrier_equalizer,tests/cases/views/carrier_equalizer,'in_*' 'out_*',_bad); test $$? -eq 1
	$(call views_check,equalizer,tests/cases/views/equalizer,'c*_in_*',_bad); test $$? -eq 1
	grep "^FAIL\|^views check" $(call views_bad_log,carrier_equalizer) $(call views_bad_log,equalizer)
	grep -q "^FAIL  carrier_equalizer.v 0 bytes" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.gds missing" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_slow.spef missing" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer_typ.lib has timing arcs (0)" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  clock to output longer at slow than at fast on 0 of 1 outputs" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  carrier_equalizer.lef outline 1500.800 by 538.220 um" $(call views_bad_log,carrier_equalizer)
	grep -q "^FAIL  equalizer_typ.lib has a cell (0)" $(call views_bad_log,equalizer)
