TOP_RESULTS = $(call results,equalizer)
TOP_REPORTS = $(BUILD)/equalizer/reports/ihp-sg13g2/equalizer/base

.PHONY: cts-equalizer grt-equalizer route-equalizer final-equalizer picture-equalizer signoff-equalizer

# TOP-LEVEL STAGES
# Each target runs its stage again from the last saved database; on a clean build the files below chain
# back to the placement, which reads the partition's views.
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) place-equalizer

cts-equalizer: $(TOP_RESULTS)/3_place.odb
	$(call orfs,equalizer) do-cts

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) cts-equalizer

grt-equalizer: $(TOP_RESULTS)/4_cts.odb
	$(call orfs,equalizer) do-5_1_grt

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) grt-equalizer

route-equalizer: $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,equalizer) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) route-equalizer

final-equalizer: $(TOP_RESULTS)/5_route.odb
	$(call orfs,equalizer) do-finish do-gds

$(TOP_RESULTS)/6_final.gds:
	$(MAKE) final-equalizer

TOP_FINAL = $(call eco_results,equalizer)

$(TOP_FINAL)/6_final.gds:
	$(MAKE) eco-equalizer

# LAYOUT PICTURE
# Cut to 64 colours, so that the committed copy stays small
picture-equalizer: $(TOP_FINAL)/6_final.gds
	cd $(BUILD)/equalizer && QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/equalizer/equalizer.png PICTURE_DB=$(TOP_FINAL)/6_final.odb \
		openroad -no_init -no_splash -exit $(PROJECT)/flow/equalizer/picture.tcl
	test -s $(BUILD)/equalizer/equalizer.png
	convert $(BUILD)/equalizer/equalizer.png -colors 64 PNG8:$(BUILD)/equalizer/equalizer.png

# SIGN-OFF
signoff-equalizer: $(TOP_FINAL)/6_final.gds
	signoff run signoff/equalizer.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/equalizer.full \
		| tee $(BUILD)/signoff/equalizer.full.log
