# FUNCTIONAL ECO eco1: SOURCES
# The released RTL, testbench, model and vectors are copied and patched. The copy is laid out as the project's
# root, so that its own scripts find their files.
ECO1_SOURCE = $(BUILD)/eco1/source

.PHONY: eco1-source
eco1-source:
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r design.json rtl tb model $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	for patch in eco/eco1/*.patch; do patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; done
