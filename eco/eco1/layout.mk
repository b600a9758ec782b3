# FUNCTIONAL ECO eco1: LAYOUT
# The patched RTL is synthesised in the top's flow variant eco1, for the equivalence proof. The ECO itself
# starts from the frozen top's final database and writes the same variant's routed database, which the stock
# finish and GDS steps take from there.
ECO1_RESULTS = $(BUILD)/equalizer/results/ihp-sg13g2/equalizer/eco1
ECO1_LOGS = $(BUILD)/equalizer/logs/ihp-sg13g2/equalizer/eco1
eco1_orfs = $(call orfs,equalizer) FLOW_VARIANT=eco1

.PHONY: eco1-synth eco1-equalizer signoff-equalizer_eco1 picture-eco1
eco1-synth: eco1-source
	$(eco1_orfs) RTL_FILES="$$(echo $(ECO1_SOURCE)/rtl/common/*.sv $(ECO1_SOURCE)/rtl/top/*.sv)" synth
	$(PYTHON) flow/check_cells.py --roles $(TECHNOLOGY)/cells.json --clock clk --clock reg_clk \
		--block carrier_equalizer $(ECO1_RESULTS)/1_2_yosys.v

eco1-equalizer: eco1-synth $(TOP_FINAL)/6_final.gds
	cp $(TOP_FINAL)/6_final.odb $(ECO1_RESULTS)/5_eco1_0_start.odb
	cp $(TOP_FINAL)/6_final.sdc $(ECO1_RESULTS)/5_eco1_0_start.sdc
	for corner in slow fast; do cp $(TOP_FINAL)/6_final_$$corner.spef $(ECO1_RESULTS)/5_eco1_0_start_$$corner.spef; done
	$(eco1_orfs) run RUN_SCRIPT=$(PROJECT)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=5_eco1
	$(eco1_orfs) do-finish do-gds
	$(eco1_orfs) run RUN_SCRIPT=$(PROJECT)/flow/hooks/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco1_after \
		ECO_DATABASE=6_final $(ECO_SETTINGS)
	grep -h "^eco" $(ECO1_LOGS)/5_eco1.log $(ECO1_LOGS)/6_eco1_after.log

# SIGN-OFF
signoff-equalizer_eco1: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(BUILD)/signoff
	signoff run signoff/equalizer_eco1.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/equalizer_eco1.full \
		| tee $(BUILD)/signoff/equalizer_eco1.full.log

$(ECO1_RESULTS)/6_final.gds:
	$(MAKE) eco1-equalizer

# PICTURE
# The ECO's cells highlighted among the cells around them, cut to 64 colours for the runs records
picture-eco1:
	PICTURE_DB=$(ECO1_RESULTS)/6_final.odb PICTURE_PNG=$(PROJECT)/runs/equalizer_eco1_cells.png PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/eco1/picture.tcl
	convert runs/equalizer_eco1_cells.png -colors 64 PNG8:runs/equalizer_eco1_cells.png
