.PHONY: layer-rc

# LAYER RC
# Layer and via RC for each level's estimates, fitted on its own global route against OpenRCX on its routed
# database. The other level supplies only the layers that this one does not route.
LAYER_RC_WORK ?= $(BUILD)/layer_rc
LAYER_RC_THREADS ?= $(CHECK_THREADS)
LAYER_RC_RUNS ?=
layer_rc_other_carrier_equalizer = equalizer
layer_rc_other_equalizer = carrier_equalizer
layer_rc_level = --level $(1) $(call results,$(1))/5_1_grt.odb $(call routed_odb,$(1))

# Sign-off's capacitance scale at its slow and fast corners, the C_UNIT of its SPEFs; resistance is not scaled
LAYER_RC_CORNERS = --corner slow 1.12 --corner fast 0.88

layer-rc: layer-rc-carrier_equalizer layer-rc-equalizer

layer-rc-%: technology
	mkdir -p $(LAYER_RC_WORK)/$*
	$(PYTHON) flow/layer_rc.py $(call layer_rc_level,$*) $(call layer_rc_level,$(layer_rc_other_$*)) \
		--libs $(rc_libs) --rules $(RCX_RULES) --tech-lef $(call kit,KIT_TECH_LEF) $(LAYER_RC_CORNERS) \
		--threads $(LAYER_RC_THREADS) --work $(LAYER_RC_WORK)/$* --out flow/layer_rc_$*.tcl \
		$(if $(LAYER_RC_RUNS),--runs "$(LAYER_RC_RUNS)") \
		> $(LAYER_RC_WORK)/$*/layer_rc.log 2>&1; status=$$?; cat $(LAYER_RC_WORK)/$*/layer_rc.log; exit $$status
