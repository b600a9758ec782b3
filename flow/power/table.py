import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.005
TOP_GROUPS = 25

# CLOCK NETWORK NAMES
# Padding is matched before the group roots, whose names it extends
CLOCK_KINDS = [
    ("padding", ["clock_group_*_padding*", "clock_pad_*", "*_u_cell_padding_*"]),
    ("trunk", ["clock_trunk*", "clock_root*", "clock_group_*", "clock_register_root"]),
    ("tree", ["clkbuf_*", "clkload*", "clock_leaf_*", "clock_memory_*", "eco_clock*"]),
]
PHYSICAL_CELLS = ["*fill*", "*decap*", "*antenna*", "*tap*"]

KINDS = [
    ("trunk", "Clock trunk buffers"),
    ("tree", "Clock tree buffers"),
    ("padding", "Clock padding buffers"),
    ("gate", "Clock gates"),
    ("clock_pin", "Register clock pins"),
    ("register", "Registers without clock pins"),
    ("logic", "Combinational logic and tie cells"),
    ("physical", "Fill, decap and antenna cells"),
    ("memory", "Memories"),
    ("partition", "Partitions"),
]
CLOCK_NETWORK = {"trunk", "tree", "padding", "gate"}
UNIT_COLUMNS = [
    ("clock", "Clock network"),
    ("clock_pin", "Clock pins"),
    ("register", "Registers"),
    ("logic", "Logic"),
    ("memory", "Memories"),
    ("partition", "Partitions"),
    ("physical", "Fill and decap"),
]
GROUP_COLUMNS = ["flops", "clock_pin", "other", "idle"]


class TableError(Exception):
    pass


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# INPUTS
def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")


def read_tsv(path, columns, numbers):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        raise TableError(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: {len(fields)} fields where {len(columns)} are expected")
        row = dict(zip(columns, fields))
        try:
            for column in numbers:
                row[column] = float(row[column])
                if not math.isfinite(row[column]):
                    raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number}: cannot read a number in '{line}'")
        rows.append(row)
    if not rows:
        raise TableError(f"{path} has no rows")
    return rows


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise TableError(f"{path}: {error}")
    figures = report.get("figures", {})
    names = ["power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing or "top" not in report:
        raise TableError(f"{path} lacks {' '.join(missing or ['top'])}")
    return report["top"], figures


def read_groups(path):
    # Only sign-off's own lines are read, and the rest of the log is the tool's messages
    groups = defaultdict(set)
    finished = False
    for number, line in enumerate(read_lines(path), start=1):
        if line.startswith("GROUP "):
            fields = line.split(" ")
            if len(fields) != 3:
                raise TableError(f"{path}:{number}: cannot read '{line}'")
            groups[fields[1]].add(fields[2])
        finished = finished or line == "SCRIPT FINISHED"
    if not finished:
        raise TableError(f"{path} does not end with SCRIPT FINISHED")
    return groups


# KINDS
def classify(power, pins, partition_name):
    kinds = {}
    for name, row in power.items():
        cell = row["cell"]
        clock_kind = next((kind for kind, patterns in CLOCK_KINDS if matches(name, patterns)), None)
        if cell == partition_name:
            kinds[name] = "partition"
        elif cell.startswith("RM_"):
            kinds[name] = "memory"
        elif clock_kind:
            kinds[name] = clock_kind
        elif "lgcp" in cell:
            kinds[name] = "gate"
        elif name in pins:
            kinds[name] = "clock_pin"
        elif matches(cell, PHYSICAL_CELLS):
            kinds[name] = "physical"
        else:
            kinds[name] = "logic"
    return kinds


def kind_sums(power, pins, kinds, partition):
    total = defaultdict(float)
    leakage = defaultdict(float)
    for name, row in power.items():
        kind = kinds[name]
        if kind == "clock_pin":
            total["clock_pin"] += pins[name]["clock_pin_w"]
            total["register"] += row["total_w"] - pins[name]["clock_pin_w"]
            leakage["register"] += row["leakage_w"]
        elif kind == "partition":
            total[kind] += partition["power_mw"] * 1e-3
            leakage[kind] += partition["leakage_power_mw"] * 1e-3
        else:
            total[kind] += row["total_w"]
            leakage[kind] += row["leakage_w"]
    return total, leakage


def check_agreement(power, pins, kinds, groups, clock_pins_path):
    clock_cells = {name for name, kind in kinds.items() if kind in CLOCK_NETWORK}
    if clock_cells != groups["clock"]:
        extra = sorted(clock_cells - groups["clock"])[:3]
        missing = sorted(groups["clock"] - clock_cells)[:3]
        raise TableError(f"the clock network by name differs from sign-off's clock group: "
                         f"extra {extra}, missing {missing}")
    flops = {name for name, kind in kinds.items() if kind == "clock_pin"}
    sequential = {name for name in groups["sequential"] if kinds.get(name) not in {"memory", "partition"}}
    if flops != sequential:
        raise TableError(f"the flip-flops of {clock_pins_path} differ from sign-off's sequential group: "
                         f"{sorted(flops ^ sequential)[:3]}")
    for name, row in pins.items():
        if name not in power:
            raise TableError(f"{clock_pins_path}: {name} is not in the power table")
        expected = power[name]["total_w"]
        if abs(row["total_w"] - expected) > 1e-6 * abs(expected) + 1e-15:
            raise TableError(f"{name}: {row['total_w']} W in the clock pin pass, {expected} W in sign-off's "
                             "table, so the two did not read the same inputs")
        # Some of the kit's energy tables on the data pins are negative, so a busy flip-flop's clock pin
        # can come out a little above its whole power
        if not 0.0 <= row["clock_pin_w"] <= 1.01 * row["total_w"]:
            raise TableError(f"{name}: clock pin power {row['clock_pin_w']} W outside 0 to {row['total_w']} W")
    loaded = [name for name, kind in kinds.items() if kind == "partition" and power[name]["total_w"] != 0.0]
    if loaded:
        raise TableError(f"{', '.join(loaded)} already carry power in the top's table")
    return flops


# UNITS
def named_unit(name, level):
    path = re.split(r"[/.]", name)[:-1]
    if path:
        depth = 2 if path[0].startswith("g_") and len(path) > 1 else 1
        return ".".join(path[:depth])
    if "$_" in name:
        return f"{level} (own)"
    return None


def vote(candidates):
    counts = Counter(candidates)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def spread(units, neighbours, open_cells):
    # Each pass takes the units known before it, so that the nearest named cells decide
    while True:
        found = {}
        for cell in open_cells:
            known = [units[other] for other in neighbours.get(cell, ()) if other in units]
            if known:
                found[cell] = vote(known)
        if not found:
            return
        units.update(found)
        open_cells.difference_update(found)


def attribute(power, kinds, level, connections):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for row in connections:
        loads[row["driver"]].append(row["load"])
        drivers[row["load"]].append(row["driver"])
    units = {}
    open_cells = set()
    for name in power:
        if kinds[name] in {"trunk", "tree", "padding", "partition", "physical"}:
            continue
        unit = named_unit(name, level)
        if unit:
            units[name] = unit
        else:
            open_cells.add(name)
    spread(units, loads, open_cells)
    spread(units, drivers, open_cells)
    return units, open_cells


def unit_sums(power, pins, kinds, units, partition):
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, row in power.items():
        kind = kinds[name]
        if kind in CLOCK_NETWORK:
            unit, column = "clock network", "clock"
        elif kind == "physical":
            unit, column = "fill, decap and antenna", kind
        elif kind == "partition":
            unit, column = "partitions", kind
        else:
            unit, column = units.get(name, "no unit"), kind
        cells = by_unit[unit]
        cells["cells"] += 1
        if kind == "clock_pin":
            cells["clock_pin"] += pins[name]["clock_pin_w"]
            cells["register"] += row["total_w"] - pins[name]["clock_pin_w"]
            cells["leakage"] += row["leakage_w"]
        elif kind == "partition":
            cells["partition"] += partition["power_mw"] * 1e-3
            cells["leakage"] += partition["leakage_power_mw"] * 1e-3
        else:
            cells[column] += row["total_w"]
            cells["leakage"] += row["leakage_w"]
    return by_unit


# REGISTER GROUPS
def register_name(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def generic_name(name):
    parts = re.split(r"([/.])", name)
    for index in range(0, len(parts) - 1, 2):
        parts[index] = re.sub(r"\[\d+\]", "[*]", parts[index])
        parts[index] = re.sub(r"^(u_[a-z_]*[a-z])\d+$", r"\1*", parts[index])
    return "".join(parts)


def register_groups(flops):
    members = defaultdict(list)
    for row in flops:
        members[register_name(row["instance"])].append(row)
    registers = {}
    for name, bits in members.items():
        cycles = max(bit["clock_toggles"] for bit in bits) / 2.0
        share = min(1.0, max(bit["output_toggles"] for bit in bits) / cycles) if cycles else 0.0
        clock_pins = sum(bit["clock_pin_w"] for bit in bits)
        registers[name] = {
            "flops": len(bits),
            "clock_pin": clock_pins,
            "other": sum(bit["total_w"] - bit["clock_pin_w"] for bit in bits),
            "idle": clock_pins * (1.0 - share),
        }

    # Copies of one register in replicated instances share a row when every copy has the same width
    copies = defaultdict(list)
    for name in registers:
        copies[generic_name(name)].append(name)
    rows = {}
    for generic, names in copies.items():
        same = len({registers[name]["flops"] for name in names}) == 1
        for name in names:
            row = rows.setdefault(generic if same else name, dict.fromkeys(GROUP_COLUMNS, 0.0))
            for column in GROUP_COLUMNS:
                row[column] += registers[name][column]
    return rows


# OUTPUT
def table(title, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [title, "-" * len(title), "", rule, line(headers), rule, *[line(row) for row in rows], rule, ""]


def kind_section(total, leakage, figures, partition, partition_name, count):
    grand = sum(total.values())
    rows = [[label, milliwatts(total[kind] - leakage[kind]), milliwatts(leakage[kind]), milliwatts(total[kind]),
             f"{100.0 * total[kind] / grand:.1f}"] for kind, label in KINDS if total[kind] or leakage[kind]]
    all_leakage = sum(leakage.values())
    rows.append(["Total", milliwatts(grand - all_leakage), milliwatts(all_leakage), milliwatts(grand), "100.0"])
    output = table("Power by kind", ["Kind", "Dynamic mW", "Leakage mW", "Total mW", "Share %"], rows)

    def sum_of(*kinds):
        return sum(total[kind] for kind in kinds)

    own_leakage = sum(value for kind, value in leakage.items() if kind != "partition")
    checks = [
        ("power_mw", grand),
        ("clock_power_mw", sum_of(*CLOCK_NETWORK)),
        ("sequential_power_mw", sum_of("clock_pin", "register")),
        ("combinational_power_mw", sum_of("logic", "physical")),
        ("macro_power_mw", sum_of("memory", "partition")),
        ("leakage_power_mw", own_leakage),
    ]
    rows = [[name, f"{figures[name]:.3f}", milliwatts(ours)] for name, ours in checks]
    output += table("Sign-off figures", ["Figure", "Sign-off mW", "This table mW"], rows)
    if partition_name:
        output += [f"The partitions are {count} x {partition['power_mw']:.3f} mW from the {partition_name} run. "
                   "Sign-off's leakage figure counts the level's own cells only.", ""]
    return output


def unit_section(by_unit, unplaced):
    columns = [(key, label) for key, label in UNIT_COLUMNS if any(cells[key] for cells in by_unit.values())]

    def unit_total(cells):
        return sum(cells[key] for key, _ in columns)

    rows = []
    for unit, cells in sorted(by_unit.items(), key=lambda item: (-unit_total(item[1]), item[0])):
        rows.append([unit, int(cells["cells"]), *[milliwatts(cells[key]) for key, _ in columns],
                     milliwatts(unit_total(cells)), milliwatts(cells["leakage"])])
    every = by_unit.values()
    rows.append(["Total", int(sum(cells["cells"] for cells in every)),
                 *[milliwatts(sum(cells[key] for cells in every)) for key, _ in columns],
                 milliwatts(sum(unit_total(cells) for cells in every)),
                 milliwatts(sum(cells["leakage"] for cells in every))])
    output = table("Power by unit (mW)", ["Unit", "Cells", *[label for _, label in columns], "Total", "Leakage in total"],
                   rows)
    output += ["A cell without a hierarchical name takes the unit that most of its loads have, nearest named "
               "cells first, or else the unit of most of its drivers. Clock buffers and clock gates form the "
               "clock network row."]
    if unplaced:
        output[-1] += (f" The {len(unplaced)} cells of the no unit row connect only ports, partitions and "
                       "one another.")
    return output + [""]


def group_section(groups):
    def group_row(label, values):
        share = 1.0 - values["idle"] / values["clock_pin"] if values["clock_pin"] else 0.0
        return [label, int(values["flops"]), milliwatts(values["clock_pin"]), milliwatts(values["other"]),
                f"{100.0 * share:.1f}", milliwatts(values["idle"])]

    def summed(items):
        return {column: sum(values[column] for values in items) for column in GROUP_COLUMNS}

    ranked = sorted(groups.items(), key=lambda item: (-item[1]["idle"], item[0]))
    rows = [group_row(name, values) for name, values in ranked[:TOP_GROUPS]]
    rest = [values for _, values in ranked[TOP_GROUPS:]]
    if rest:
        rows.append(group_row(f"Other {len(rest)} groups", summed(rest)))
    everything = summed(groups.values())
    rows.append(group_row("Total", everything))
    output = table("Register groups", ["Register", "Flip-flops", "Clock pins mW", "Other mW", "Load share %",
                                       "No-load clock mW"], rows)
    output += ["The load share is the highest toggle rate of any bit's output over the cycle rate at the "
               "flip-flop's own clock pin, after its clock gate. A load that leaves every bit unchanged is not "
               "seen, so the share is a lower bound and the no-load figure an upper bound. A row with [*] or * "
               "holds copies of equal width, and its share is weighted by clock pin power.", ""]
    return output, everything["idle"]


def idle_section(power, kinds, total, idle):
    dummy = sum(row["total_w"] for name, row in power.items() if matches(name, ["clkload*"]))
    eco = sum(row["total_w"] for name, row in power.items() if matches(name, ["eco_clock*"]))
    tree = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        if kinds[name] == "tree" and not matches(name, ["clkload*", "eco_clock*"]):
            tree[row["cell"]][0] += 1
            tree[row["cell"]][1] += row["total_w"]
    mix = ", ".join(f"{count} {cell} {milliwatts(watts)} mW" for cell, (count, watts) in sorted(tree.items()))
    items = [("Register clock pins on cycles with no load", idle),
             ("Clock padding buffers", total["padding"]),
             ("Clock tree dummy loads (clkload)", dummy),
             ("Clock buffers added by the ECO (eco_clock)", eco)]
    return ["Items that serve no function", "----------------------------", "",
            *[f"- {label}: {milliwatts(watts)} mW" for label, watts in items if watts], "",
            f"For comparison, the clock tree buffers by cell are {mix}.", ""]


def build(arguments):
    folder = Path(arguments.signoff)
    level, figures = read_report(folder)
    instances = read_tsv(arguments.instances or folder / "power/instances.tsv",
                         ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                         ["internal_w", "switching_w", "leakage_w", "total_w"])
    groups = read_groups(folder / "power/clocks.log")
    pins = read_tsv(arguments.clock_pins,
                    ["instance", "cell", "clock_pin", "clock_toggles", "output_toggles", "total_w", "clock_pin_w"],
                    ["clock_toggles", "output_toggles", "total_w", "clock_pin_w"])
    connections = read_tsv(arguments.connections, ["driver", "load"], [])
    partition_name, partition = read_report(arguments.partition) if arguments.partition else (None, None)
    power = {row["instance"]: row for row in instances}
    pins = {row["instance"]: row for row in pins}

    kinds = classify(power, pins, partition_name)
    blocks = sorted(name for name in groups["sequential"] if kinds.get(name) == "logic")
    if blocks:
        raise TableError(f"{', '.join(blocks[:4])} are blocks of no known kind; give the partition's sign-off "
                         "folder with --partition")
    total, leakage = kind_sums(power, pins, kinds, partition)
    grand = sum(total.values())
    if abs(grand - figures["power_mw"] * 1e-3) > TOLERANCE * figures["power_mw"] * 1e-3:
        raise TableError(f"the instances add up to {grand * 1e3:.3f} mW and sign-off's power_mw is "
                         f"{figures['power_mw']:.3f} mW, more than {100 * TOLERANCE:.1f}% apart")
    flops = check_agreement(power, pins, kinds, groups, arguments.clock_pins)

    count = sum(kind == "partition" for kind in kinds.values())
    output = [level, "=" * len(level), ""]
    output += kind_section(total, leakage, figures, partition, partition_name, count)
    units, unplaced = attribute(power, kinds, level, connections)
    output += unit_section(unit_sums(power, pins, kinds, units, partition), unplaced)
    section, idle = group_section(register_groups([pins[name] for name in sorted(flops)]))
    output += section
    output += idle_section(power, kinds, total, idle)
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power tables of one level from its sign-off folder")
    parser.add_argument("signoff", help="the level's sign-off folder, such as build/signoff/equalizer.full")
    parser.add_argument("--clock-pins", required=True, help="clock pin power written by clock_pins.tcl")
    parser.add_argument("--connections", required=True, help="drivers and loads written by clock_pins.tcl")
    parser.add_argument("--partition", help="the partition's sign-off folder, for the top")
    parser.add_argument("--instances", help="a power table to read in place of the folder's power/instances.tsv")
    parser.add_argument("--out", help="file to write, else stdout")
    arguments = parser.parse_args()
    try:
        text = build(arguments)
    except TableError as error:
        print(f"FAIL  power table: {error}", file=sys.stderr)
        return 1
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
