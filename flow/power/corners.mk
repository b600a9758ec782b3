# CORNER POWER
CORNER_POWER_PARTITION ?= $(BUILD)/signoff/carrier_equalizer.full
CORNER_POWER_TOP ?= $(BUILD)/signoff/equalizer.full
CORNER_POWER_VIEWS ?= $(BUILD)/carrier_equalizer/views
CORNER_POWER_OUT ?= $(BUILD)/power/corners.rst
corner_power_work = $(basename $(CORNER_POWER_OUT))
corner_power_kit = $(shell sed -n 's/^export $(1) = //p' $(TECHNOLOGY)/technology.mk)

# A memory without a model at the corner falls back to its typical model, and the table marks it
corner_power_sram = $(or $(wildcard $(call corner_power_kit,$(1)_$(2)_LIB)),$(call corner_power_kit,$(1)_TYP_LIB))

# One session per level and corner: the corner, its kit key, the level, its sign-off folder, the macro models
corner_power_session = CORNER_POWER_CORNER=$(1) CORNER_POWER_LEVEL=$(4) CORNER_POWER_LIBS="$(call corner_power_kit,KIT_$(2)_LIBS)" \
	CORNER_POWER_MACROS="$(5)" CORNER_POWER_PARTITION=carrier_equalizer CORNER_POWER_OUT=$(corner_power_work)/$(3).$(1).txt \
	openroad -no_init -no_splash -threads 1 -exit flow/power/corners.tcl > $(corner_power_work)/$(3).$(1).log 2>&1
corner_power_partition = $(call corner_power_session,$(1),$(2),carrier_equalizer,$(CORNER_POWER_PARTITION),$(call corner_power_sram,LANE_SRAM,$(2))) \
	|| { tail -5 $(corner_power_work)/carrier_equalizer.$(1).log; exit 1; }
corner_power_top = $(call corner_power_session,$(1),$(2),equalizer,$(CORNER_POWER_TOP),$(call corner_power_sram,MASTER_SRAM,$(2)) \
	$(CORNER_POWER_VIEWS)/carrier_equalizer_$(firstword $(subst _, ,$(1))).lib) \
	|| { tail -5 $(corner_power_work)/equalizer.$(1).log; exit 1; }

# TABLE
# The top's figures add each partition instance at the partition's own figure. Typical must agree with
# sign-off's power_mw within 0.5 %.
define corner_power_table
import json
import re
import sys
from pathlib import Path

work, out, partition_folder, top_folder = map(Path, sys.argv[1:5])
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
failures = []


def read_run(level, corner):
    run = {"memories": {}, "groups": {}}
    for line in (work / f"{level}.{corner}.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "CELL_LIBRARY":
            run["cells"] = fields[1]
        elif fields[0] == "MEMORY_LIBRARY":
            run["memories"][fields[1]] = fields[2]
        elif fields[0] in ("cells", "memories", "partitions"):
            run["groups"][fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:]]
    return run


def conditions(path):
    text = Path(path).read_text()
    found = [re.search(rf"nom_{name}\s*:\s*([-+.0-9eE]+)", text) for name in ("voltage", "temperature")]
    if None in found:
        sys.exit(f"FAIL  {path} gives no nominal voltage and temperature")
    return tuple(float(match.group(1)) for match in found)


def power_tables(path):
    text = Path(path).read_text()
    tables = re.findall(r"cell_leakage_power\s*:\s*([^;]+);", text)
    for match in re.finditer(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        tables.append(re.sub(r"\s+", "", text[match.start():index]))
    if not tables:
        sys.exit(f"FAIL  {path} has no power data")
    return tables


def memory_model(runs, corner):
    notes = set()
    for level in runs:
        run, typical = runs[level][corner], runs[level]["typ_1p20V_25C"]
        for cell, path in run["memories"].items():
            if corner == "typ_1p20V_25C":
                continue
            if path == typical["memories"][cell] or power_tables(path) == power_tables(typical["memories"][cell]):
                notes.add("typical-only (estimate)")
            elif conditions(path) != conditions(run["cells"]):
                voltage, temperature = conditions(path)
                notes.add(f"{voltage:g} V {temperature:g} C model (estimate)")
    return ", ".join(sorted(notes)) or "corner"


runs = {level: {corner: read_run(level, corner) for corner in corners} for level in ("carrier_equalizer", "equalizer")}
rows = []
figures = {}
for corner in corners:
    partition = runs["carrier_equalizer"][corner]["groups"]
    top = runs["equalizer"][corner]["groups"]
    if partition["partitions"][0] != 0 or top["partitions"][0] == 0:
        sys.exit(f"FAIL  {corner}: the top holds {top['partitions'][0]} partitions and the partition {partition['partitions'][0]}")
    partition_leakage = partition["cells"][3] + partition["memories"][3]
    partition_total = partition["cells"][4] + partition["memories"][4]
    count = top["partitions"][0]
    top_leakage = top["cells"][3] + top["memories"][3] + count * partition_leakage
    top_total = top["cells"][4] + top["memories"][4] + count * partition_total
    figures[corner] = {"carrier_equalizer": partition_total, "equalizer": top_total}
    rows.append(["carrier_equalizer", corner, f"{partition_leakage:.4f}", f"{partition_total:.2f}",
                 memory_model({"carrier_equalizer": runs["carrier_equalizer"]}, corner)])
    rows.append(["equalizer", corner, f"{top_leakage:.4f}", f"{top_total:.2f}", memory_model(runs, corner)])

checks = []
for level, folder in (("carrier_equalizer", partition_folder), ("equalizer", top_folder)):
    signoff = json.loads((folder / "report.json").read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
    ours = figures["typ_1p20V_25C"][level]
    deviation = round(100 * (ours / signoff - 1), 2) + 0.0
    checks.append(f"{level} is {ours:.2f} mW against sign-off's {signoff:.2f} mW ({deviation:+.2f} %)")
    print(f"{'PASS' if abs(deviation) <= 0.5 else 'FAIL'}  at typical {checks[-1]}")
    if abs(deviation) > 0.5:
        failures.append(level)
if failures:
    sys.exit(1)

header = ["Level", "Corner", "Leakage mW", "Total mW", "Memory model"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = ["Power at the sign-off corners", "=" * 29, "",
         "The figures come from the final databases and extraction of the sign-off run, with its workload activity "
         f"and each corner's Liberty. The top's figures include its {count} partition instances, each at the partition's "
         "figure for the same corner.",
         "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, "", f"At typical, {checks[0]}, and {checks[1]}.", "",
          "An estimate in the last column means that the memories' power at that corner rests on a model "
          "characterized at other conditions, which the column names, or on the typical model."]
out.write_text("\n".join(lines) + "\n")
print(out.read_text())
endef
export corner_power_table

.PHONY: corner-power corner-power-bad

corner-power:
	test -s $(TECHNOLOGY)/technology.mk
	rm -f $(CORNER_POWER_OUT)
	mkdir -p $(corner_power_work)
	$(call corner_power_partition,slow_1p08V_125C,SLOW)
	$(call corner_power_partition,typ_1p20V_25C,TYP)
	$(call corner_power_partition,fast_1p32V_m40C,FAST)
	$(call corner_power_top,slow_1p08V_125C,SLOW)
	$(call corner_power_top,typ_1p20V_25C,TYP)
	$(call corner_power_top,fast_1p32V_m40C,FAST)
	$(PYTHON) -c "$$corner_power_table" $(corner_power_work) $(CORNER_POWER_OUT) $(CORNER_POWER_PARTITION) $(CORNER_POWER_TOP)

# A corner without extraction must stop the session before any figure is written
corner-power-bad:
	test -s $(TECHNOLOGY)/technology.mk
	mkdir -p $(corner_power_work)
	rm -f $(corner_power_work)/bad.slow_1p08V_150C.txt
	$(call corner_power_session,slow_1p08V_150C,SLOW,bad,$(CORNER_POWER_PARTITION),$(call corner_power_sram,LANE_SRAM,SLOW)); \
		test $$? -ne 0
	cat $(corner_power_work)/bad.slow_1p08V_150C.log
	grep -q "parasitics/slow_1p08V_150C.spef is missing or empty" $(corner_power_work)/bad.slow_1p08V_150C.log
	test ! -e $(corner_power_work)/bad.slow_1p08V_150C.txt
