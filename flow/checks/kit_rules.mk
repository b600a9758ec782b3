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

.PHONY: antenna-deck check-antenna-carrier_equalizer check-antenna-equalizer check-antenna check-antenna-bad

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

# RECOMMENDED RULES
# Sign-off runs the kit's DRC deck without the rules that the kit calls recommended. They are few and lie in
# four of the deck's tables: TM2.bR (5 um beside a TopMetal2 line over 5 um wide along a run over 50 um),
# MIM.gR, Pad.fR and three counts of npn emitters. This check runs those four tables of the kit's deck, with
# its own run script, on each level's final GDS, and fails on any marker of a recommended rule. The tables'
# other rules are sign-off's: their markers are counted and not judged here. It takes a few minutes.
DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
recommended_home := $(BUILD)/checks/recommended
recommended_tables = --table=topmetal2 --table=mim --table=pad --table=npnsubstratetie
recommended_run = rm -rf $(recommended_home)/$(2) && mkdir -p $(recommended_home) \
	&& $(PYTHON) $(DRC_DECKS)/run_drc.py --path=$(1) --topcell=$(2) $(recommended_tables) --mp=4 \
	--run_dir=$(recommended_home)/$(2) > $(recommended_home)/$(2).log 2>&1; \
	report=$$(ls $(recommended_home)/$(2)/*_$(2)_full.lyrdb 2>/dev/null | head -1); \
	test -n "$$report" || { tail -5 $(recommended_home)/$(2).log; echo "FAIL  the kit's DRC run on $(2) left no report"; exit 1; }

.PHONY: check-recommended-carrier_equalizer check-recommended-equalizer check-recommended check-recommended-bad

check-recommended-%:
	test -s $(call antenna_gds,$*) || { echo "FAIL  $* has no final GDS $(call antenna_gds,$*)"; exit 1; }
	$(call recommended_run,$(call antenna_gds,$*),$*); \
		$(PYTHON) flow/checks/drc_recommended.py --report $$report > $(recommended_home)/$*.txt; \
		status=$$?; cat $(recommended_home)/$*.txt; exit $$status

check-recommended: check-recommended-carrier_equalizer check-recommended-equalizer

# Two cells of a 6 um and a 4 um TopMetal2 line along 100 um (tests/cases/checks/recommended_cases.py):
# 2 um apart, which TM2.bR must mark, and 5 um apart, which it must pass
check-recommended-bad:
	mkdir -p $(recommended_home)
	$(PYTHON) tests/cases/checks/recommended_cases.py $(recommended_home)/cases.gds
	$(call recommended_run,$(recommended_home)/cases.gds,recommended_cases); \
		$(PYTHON) flow/checks/drc_recommended.py --report $$report; test $$? -eq 1 || exit 1; \
		$(PYTHON) flow/checks/drc_recommended.py --report $$report --expect too_near
