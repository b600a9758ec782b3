# STRICT ANTENNA RULE
# The kit's rule counts the metal joined to a gate, layer by layer from Metal1 up, and a diode or driver
# protects the gate only at the layers where metal joins it. The kit's antenna deck counts a diode on the net
# at every layer, even one that only a higher metal joins, and the flow's check_antennas does not see the metal
# and gates inside a partition or a memory. Neither sign-off nor the flow therefore shows a gate whose wire
# crosses a block's edge and reaches its driver or diode only on a higher layer. This check runs a copy of the
# kit's deck, made at run time in the build folder, that counts a diode at a layer only where the metal up to
# that layer joins it, on each level's final GDS with the memories' and the partitions' layouts inside.
# The limits are the deck's own: a cumulative metal ratio of 200 and a via ratio of 20 without diode.
# The top takes about half an hour and more, so `make signoff` runs it and CI runs only the bad case.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
antenna_home := $(BUILD)/checks/antenna
antenna_gds = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco/6_final.gds
antenna_run = klayout -b -r $(antenna_home)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3) \
	-rd threads=$(ANTENNA_THREADS)

.PHONY: antenna-deck check-antenna check-antenna-bad

# The three changes, each checked: no net counts as protected as a whole (has_diode is 0), every layer's ratio
# reads the diodes that its connectivity joins, and a joined diode larger than the kit's 0.16 um2 sets that
# layer's ratio to 0. script_dir points back at the kit's folder for its rule values.
antenna-deck:
	mkdir -p $(antenna_home)
	test -s $(ANTENNA_DECKS)/antenna.drc || { echo "FAIL  no antenna deck $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(antenna_home)/strict.drc
	test $$(grep -c "put('has_diode', 0)" $(antenna_home)/strict.drc) -eq 1 \
		&& test $$(grep -c '{ "d" => diode, var => eval(layer.to_s) }' $(antenna_home)/strict.drc) -eq 1 \
		&& test $$(grep -c "area(d) > 0.16 ? 0 : area(#{var}) / area" $(antenna_home)/strict.drc) -eq 1 \
		&& test $$(grep -c "^script_dir = '$(ANTENNA_DECKS)'" $(antenna_home)/strict.drc) -eq 1 \
		|| { echo "FAIL  the kit's antenna deck lacks a line that the strict copy changes"; exit 1; }
	echo "antenna: strict deck $(antenna_home)/strict.drc from $(ANTENNA_DECKS)/antenna.drc"

check-antenna-%: antenna-deck
	test -s $(call antenna_gds,$*) || { echo "FAIL  $* has no final GDS $(call antenna_gds,$*)"; exit 1; }
	$(call antenna_run,$(call antenna_gds,$*),$*,$(antenna_home)/$*.lyrdb) > $(antenna_home)/$*.log 2>&1 \
		|| { tail -5 $(antenna_home)/$*.log; echo "FAIL  the strict antenna deck stopped on $*"; exit 1; }
	$(PYTHON) flow/checks/antenna_report.py --report $(antenna_home)/$*.lyrdb > $(antenna_home)/$*.txt; \
		status=$$?; cat $(antenna_home)/$*.txt; exit $$status

check-antenna: check-antenna-carrier_equalizer check-antenna-equalizer

# Three cells of one gate on a 220 um Metal3 wire (tests/cases/checks/antenna_cases.py): without a diode,
# with a diode that only Metal4 joins, and with one joined on Metal1. The check must list the first two and
# pass the third.
check-antenna-bad: antenna-deck
	$(PYTHON) tests/cases/checks/antenna_cases.py $(antenna_home)/cases.gds
	$(call antenna_run,$(antenna_home)/cases.gds,antenna_cases,$(antenna_home)/cases.lyrdb) \
		> $(antenna_home)/cases.log 2>&1 || { tail -5 $(antenna_home)/cases.log; exit 1; }
	$(PYTHON) flow/checks/antenna_report.py --report $(antenna_home)/cases.lyrdb; test $$? -eq 1
	$(PYTHON) flow/checks/antenna_report.py --report $(antenna_home)/cases.lyrdb --expect wire_only diode_above

# TOPMETAL2 SPACING BESIDE WIDE LINES
# The kit's rule TM2.bR wants 5 um between TopMetal2 lines where one is over 5 um wide and they run side by
# side for over 50 um. Sign-off runs the kit's deck without it, as the deck counts it among its recommended
# rules, and the deck's own form of it lets two wide lines shield each other, so that two of the grid's 6 um
# straps 2 um apart pass there. flow/checks/tm2_spacing.drc measures the rule as its table states it, on each
# level's final GDS, in seconds.
tm2_home := $(BUILD)/checks/tm2_spacing
tm2_run = mkdir -p $(tm2_home) && klayout -b -r flow/checks/tm2_spacing.drc -rd input=$(1) -rd topcell=$(2) \
	-rd report=$(tm2_home)/$(2).lyrdb > $(tm2_home)/$(2).log 2>&1 \
	|| { tail -5 $(tm2_home)/$(2).log; echo "FAIL  the TopMetal2 spacing script stopped on $(2)"; exit 1; }

.PHONY: check-tm2-spacing check-tm2-spacing-bad

check-tm2-spacing-%:
	test -s $(call antenna_gds,$*) || { echo "FAIL  $* has no final GDS $(call antenna_gds,$*)"; exit 1; }
	$(call tm2_run,$(call antenna_gds,$*),$*)
	$(PYTHON) flow/checks/tm2_spacing.py --report $(tm2_home)/$*.lyrdb > $(tm2_home)/$*.txt; \
		status=$$?; cat $(tm2_home)/$*.txt; exit $$status

check-tm2-spacing: check-tm2-spacing-carrier_equalizer check-tm2-spacing-equalizer

# Four cells of two TopMetal2 lines (tests/cases/checks/tm2_spacing_cases.py): 6 and 6 um wide 2 um apart, 6 and
# 4 um wide 2 um apart, which the check must mark, and 6 and 6 um wide 5 um apart, and 2 um apart along only
# 40 um, which it must pass
check-tm2-spacing-bad:
	mkdir -p $(tm2_home)
	$(PYTHON) tests/cases/checks/tm2_spacing_cases.py $(tm2_home)/cases.gds
	$(call tm2_run,$(tm2_home)/cases.gds,tm2_spacing_cases)
	$(PYTHON) flow/checks/tm2_spacing.py --report $(tm2_home)/tm2_spacing_cases.lyrdb; test $$? -eq 1
	$(PYTHON) flow/checks/tm2_spacing.py --report $(tm2_home)/tm2_spacing_cases.lyrdb --expect wide_wide wide_narrow
