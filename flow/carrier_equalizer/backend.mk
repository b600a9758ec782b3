# PARTITION BACK END
# Each stage starts from the database of the one before, and ORFS repeats a stage only when its input is newer
partition_results := $(call results,carrier_equalizer)
partition_logs := $(BUILD)/carrier_equalizer/logs/ihp-sg13g2/carrier_equalizer/base

.PHONY: cts-carrier_equalizer grt-carrier_equalizer route-carrier_equalizer final-carrier_equalizer \
	clock-report-carrier_equalizer views-carrier_equalizer picture-carrier_equalizer \
	signoff-carrier_equalizer

# On a clean build the placement comes first, with the project's floorplan script and checks
$(partition_results)/3_place.odb:
	$(MAKE) place-carrier_equalizer

cts-carrier_equalizer: $(partition_results)/3_place.odb
	$(call orfs,carrier_equalizer) cts

grt-carrier_equalizer: cts-carrier_equalizer
	$(call orfs,carrier_equalizer) grt

route-carrier_equalizer: grt-carrier_equalizer
	$(call orfs,carrier_equalizer) route

final-carrier_equalizer: route-carrier_equalizer
	$(call orfs,carrier_equalizer) finish

# CLOCK REPORT
# One corner a session, so that no corner's latency mixes with another's
CLOCK_REPORT_STAGE ?= 4_cts
clock-report-carrier_equalizer:
	for corner in slow fast; do \
		$(call orfs,carrier_equalizer) run RUN_SCRIPT=$(PROJECT)/flow/hooks/partition_clock_report.tcl CORNERS=$$corner \
			CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) RUN_LOG_NAME_STEM=clock_$(CLOCK_REPORT_STAGE)_$$corner || exit 1; \
	done
	grep -h "^clock report" $(partition_logs)/clock_$(CLOCK_REPORT_STAGE)_*.log

# PARTITION VIEWS FROM THE ROUTED DATABASE
# The hand-off views of the repaired database. The top reads its abstract, timing views and GDS.
partition_final := $(BUILD)/carrier_equalizer/results/ihp-sg13g2/carrier_equalizer/eco
views-carrier_equalizer: $(partition_final)/6_final.gds
	$(MAKE) handoff-views-carrier_equalizer
	mkdir -p $(BUILD)/carrier_equalizer/views
	cd $(BUILD)/views/carrier_equalizer && cp carrier_equalizer.lef carrier_equalizer_*.lib carrier_equalizer.gds \
		$(BUILD)/carrier_equalizer/views/

$(partition_final)/6_final.gds:
	$(MAKE) eco-carrier_equalizer

# LAYOUT PICTURE
# At 0.4 um a pixel the 1,500 um wide partition comes to about 800 pixels, cut to 64 colours to stay small
picture-carrier_equalizer: $(partition_final)/6_final.gds
	PICTURE_DB=$(partition_final)/6_final.odb PICTURE_FILE=$(BUILD)/carrier_equalizer/carrier_equalizer.png PICTURE_RESOLUTION=1.9 \
		FLOW_SCRIPTS=$(PROJECT)/flow QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash $(PROJECT)/flow/hooks/partition_picture_session.tcl
	convert $(BUILD)/carrier_equalizer/carrier_equalizer.png -colors 64 PNG8:$(BUILD)/carrier_equalizer/carrier_equalizer.png

# SIGN-OFF
signoff-carrier_equalizer: $(partition_final)/6_final.gds
	mkdir -p $(BUILD)/signoff
	signoff run signoff/carrier_equalizer.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/carrier_equalizer.full \
		| tee $(BUILD)/signoff/carrier_equalizer.full.log
