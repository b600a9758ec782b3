import argparse
import collections
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

STAGES = [
    ("synthesis", "base/1_synth.odb", "synthesized netlist"),
    ("floorplan", "base/2_1_floorplan.odb", "tie fan-out repair unless skipped, removal of synthesis buffers, scan swap"),
    ("placement", "base/3_3_place_gp.odb", "macros, grid, pins, port buffers, global placement and its hook"),
    ("placement repair", "base/3_place.odb", "design and setup repair, detailed placement"),
    ("clock tree", "base/4_1_cts.odb", "trunk, tree and balance, then setup and hold repair"),
    ("global route", "base/5_1_grt.odb", "diodes at block pins and driven gates, repair on the scaled estimate, diodes again, antennas"),
    ("detailed route", "base/6_final.odb", "antenna repair, decap and fill"),
    ("repair stage", "eco/6_final.odb", "fanout and clock reach buffers, repair on extraction, block diodes, antennas, fill"),
]
ROLES = ["tie", "buffer or inverter", "clock", "hold", "diode", "other logic"]
HOLD_NAME = re.compile(r"hold\d+$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return database, chip.getBlock()


# CLOCK PATHS
# A buffer, inverter or clock gate is on a clock path when it lies between a clock pin and that clock's root.
# The roots are found from every clock pin backwards, and the paths then forwards from the roots, so that the
# tree builder's dummy loads, which drive nothing, are found too.
def passing_pins(master, cells):
    cell = cells.get(master)
    if cell is None:
        return None
    if cell["clock_gate"]:
        return cell["clocks"][0], cell["outputs"][0]
    if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and cell["storage"] is None:
        return cell["inputs"][0], cell["outputs"][0]
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_cells(block, cells, roles):
    sinks = set()
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None:
                sinks.add(iterm.getNet().getName())
    nets = {net.getName(): net for net in block.getNets()}

    roots = set()
    seen = set()
    pending = list(sinks)
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        driver = driver_of(nets[name])
        if driver is None:
            roots.add(name)
            continue
        master = driver.getInst().getMaster()
        if master.isBlock() or master.getName() in roles["tie"]:
            continue
        pins = passing_pins(master.getName(), cells)
        if pins is None or driver.getMTerm().getName() != pins[1]:
            roots.add(name)
            continue
        source = driver.getInst().findITerm(pins[0]).getNet()
        if source is not None:
            pending.append(source.getName())

    found = set()
    seen = set()
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for iterm in nets[name].getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isBlock():
                continue
            pins = passing_pins(inst.getMaster().getName(), cells)
            if pins is None or iterm.getMTerm().getName() != pins[0]:
                continue
            found.add(inst.getName())
            output = inst.findITerm(pins[1]).getNet()
            if output is not None:
                pending.append(output.getName())
    return found


# ROLES
def role_of(name, master, clock, cells, roles):
    for role in ("decap", "fill", "tie"):
        if master in roles[role]:
            return role
    if master in roles["antenna"]:
        return "diode"
    if name in clock:
        return "clock"
    if (master in roles["hold"] and master not in roles["data"]) or HOLD_NAME.match(name):
        return "hold"
    if passing_pins(master, cells) is not None and not cells[master]["clock_gate"]:
        return "buffer or inverter"
    return "other logic"


def snapshot(path, cells, roles):
    database, block = read(path)
    clock = clock_cells(block, cells, roles)
    area_unit = block.getDbUnitsPerMicron() ** 2
    state = {"cells": {}, "names": set(), "area": 0.0, "masters": {}}
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        state["names"].add(name)
        if master.isBlock():
            continue
        if master.getName() not in cells:
            fail(f"{name} in {path} is a {master.getName()}, which the technology set-up does not list")
        role = role_of(name, master.getName(), clock, cells, roles)
        state["cells"][name] = (master.getName(), role)
        state["masters"][master.getName()] = master.getWidth() * master.getHeight() / area_unit
        if role not in ("decap", "fill", "diode"):
            state["area"] += state["masters"][master.getName()]
    odb.dbDatabase.destroy(database)
    return state


# NAMES
# Repair, the tree builder and the flow's own scripts name a new cell with a word and a number. A tie cell
# that the fan-out repair adds takes its load's name and a number.
def name_pattern(name, known):
    base = re.sub(r"_\d+$", "", name)
    if base != name and base in known:
        return "load name and _#"
    if name.startswith("clkbuf_"):
        return "clkbuf_*"
    pattern = re.sub(r"\d+", "#", name.rsplit("/", 1)[-1])
    if pattern.startswith("_") or re.search(r"[.\\$\[]", pattern):
        return "netlist names"
    return pattern


def name_summary(names, known):
    counts = collections.Counter(name_pattern(name, known) for name in names)
    shown = [f"{pattern} {count}" for pattern, count in counts.most_common(4)]
    if len(counts) > 4:
        shown.append(f"{len(counts) - 4} more")
    return ", ".join(shown)


def composition(state):
    rows = {role: {"added": [], "removed": [], "resized": [], "area": 0.0} for role in ROLES}
    for name, (master, role) in state["cells"].items():
        if role in ROLES:
            rows[role]["added"].append(name)
            rows[role]["area"] += state["masters"][master]
    return rows


def is_scan_swap(old, new, cells):
    return cells[old]["storage"] == "ff" and "SCD" not in cells[old]["inputs"] and "SCD" in cells[new]["inputs"]


def compare(before, after, cells):
    rows = {role: {"added": [], "removed": [], "resized": [], "area": 0.0} for role in ROLES}
    swaps = 0
    for name, (master, role) in after["cells"].items():
        if role in ("decap", "fill"):
            continue
        if name not in before["cells"]:
            rows[role]["added"].append(name)
            rows[role]["area"] += after["masters"][master]
        elif before["cells"][name][0] != master:
            old = before["cells"][name][0]
            rows[role]["resized"].append(name)
            rows[role]["area"] += after["masters"][master] - before["masters"][old]
            if is_scan_swap(old, master, cells):
                swaps += 1
    for name, (master, role) in before["cells"].items():
        if role not in ("decap", "fill") and name not in after["cells"]:
            rows[role]["removed"].append(name)
            rows[role]["area"] -= before["masters"][master]
    return rows, swaps


# TABLES
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def counted(state):
    return sum(1 for master, role in state["cells"].values() if role not in ("decap", "fill", "diode"))


def role_count(state, role):
    return sum(1 for master, kind in state["cells"].values() if kind == role)


# TIE NETS
def bus_pin(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def tie_figures(path, roles, libraries, spef):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName() in roles["tie"]]
    figures = {"masters": collections.Counter(inst.getMaster().getName() for inst in ties),
               "loads": collections.Counter(), "per_net": [], "diodes": 0, "unrouted": 0,
               "longest": (0.0, "", 0), "worst": (-1.0, "", "")}
    pins = []
    drivers = {}
    for inst in ties:
        for output in inst.getITerms():
            net = output.getNet()
            if not output.isOutputSignal() or net is None:
                continue
            drivers[f"{inst.getName()}/{output.getMTerm().getName()}"] = net.getName()
            count = 0
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if load.getMaster().getName() in roles["antenna"]:
                    figures["diodes"] += 1
                    continue
                pins.append((f"{load.getName()}/{iterm.getMTerm().getName()}", net.getName()))
                count += 1
                figures["loads"][(load.getMaster().getName(), bus_pin(iterm.getMTerm().getName()))] += 1
            for bterm in net.getBTerms():
                count += 1
                figures["loads"][("output port", bus_pin(bterm.getName()))] += 1
            figures["per_net"].append(count)
            wire = net.getWire()
            if wire is None:
                figures["unrouted"] += 1
                continue
            length = wire.getLength() / dbu
            if length > figures["longest"][0]:
                figures["longest"] = (length, net.getName(), count)

    # Slew at the loads, slow corner
    for library in libraries:
        design.evalTclString(f"read_liberty {{{library}}}")
    design.evalTclString(f"read_spef {{{spef}}}")
    annotation = "with_output_to_variable text { report_parasitic_annotation -report_unannotated }; set text"
    report = design.evalTclString(annotation)
    lines = report.splitlines()
    if not lines or not re.match(r"Found \d+ unannotated drivers\.$", lines[0]):
        fail(f"the parasitic annotation report of {spef} can't be read: {report[:200]!r}")
    bare = sorted(drivers[line.strip()] for line in lines[1:] if line.strip() in drivers)
    if bare:
        fail(f"{len(bare)} tie nets have no parasitics in {spef}, such as {bare[0]}")
    for pin, net in pins:
        value = design.evalTclString(f"get_property [get_pins {{{pin}}}] slew_max")
        try:
            slew = float(value)
        except ValueError:
            fail(f"no slew for {pin} on tie net {net}: {value!r}")
        if slew > figures["worst"][0]:
            figures["worst"] = (slew, pin, net)
    return figures


NOTES = """Notes on the tables:

- Each stage's row compares its database with the stage before, so a row holds the work of every step since
  then. The synthesis row counts the synthesized cells as added.
- The area column is the outline area that the added cells bring, less that of the removed ones, plus the
  change of the resized ones. The second table's area leaves out the diodes, as its cell count does.
- Decap and fill cells are counted apart, in the second table only, and so are macros.
- Roles are decided in this order. Decap, fill, diode and tie cells are told by the technology set-up's role
  lists (cells.json). A buffer, inverter or clock gate is a clock cell when it lies on a clock path: every
  clock pin is traced back through buffers, inverters and clock gates to its root, and the roots forward
  again, so that the tree builder's dummy loads count as clock cells too. A cell is a hold cell when its
  master is in the hold list and not in the data list (the delay cells), or when its name is hold and a
  number, as repair_timing names its hold buffers. Any other cell with one input and one output and no
  storage is a buffer or inverter, and the rest is other logic, flip-flops included.
- A resized cell keeps its instance name under another master, and takes the role of its new master.
- The names column gives the added cells' names with each number as #. The resizer names its cells after
  the repair (fanout, wire, load_slew, max_cap, rebuffer, split, clone, hold) and its port buffers input and
  output. The tree builder uses clkbuf and clkload, and antenna repair ANTENNA. The flow's own scripts use
  clock_trunk, clock_leaf, clock_memory, clock_pad, clock_group, scan_out_buffer, block_antenna,
  eco_fanout, eco_clock, and a port's name followed by _buffer. A tie cell from the fan-out repair takes
  its load's name and a number, and netlist names are those that synthesis gave.
- Standard cells are counted as flow/checks/cell_count.py counts them, without decap, fill, diodes and
  macros, and the area is the sum of those cells' outlines.
- The tie figures come from the repair stage's database. A load is an input pin or an output port on a tie
  net, and diodes are counted apart. The wire length is the routed wire's. The slew is OpenSTA's at the
  input pins at the slow corner, from the kit's slow libraries and sign-off's slow extraction, with no
  constraints read. The kit's tie cells have no timing arcs, so the slew is that of the extracted wire
  alone, driven by an ideal step.
"""


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--libs", required=True, nargs="+")
parser.add_argument("--spef", required=True)
parser.add_argument("--source", help="what the build folder holds, for the generated file's first lines")
parser.add_argument("--notes", action="store_true")
args = parser.parse_args()

results = f"{args.build}/{args.level}/results/ihp-sg13g2/{args.level}"
technology = f"{args.build}/flow/technology/cells.json"
netlist = f"{results}/base/1_2_yosys.v"
for path in [technology, netlist, args.spef, *args.libs] + [f"{results}/{file}" for stage, file, work in STAGES]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
setup = json.load(open(technology))
cells = setup["cells"]
roles = setup["roles"]
synthesized = len(re.findall(r"^\s*sg13g2_\w+\s+\\?\S+\s*\(", open(netlist).read(), re.M))

previous = None
change_rows = []
total_rows = []
swap_notes = []
for stage, file, work in STAGES:
    state = snapshot(f"{results}/{file}", cells, roles)
    if previous is None:
        changes = composition(state)
        swaps = 0
    else:
        changes, swaps = compare(previous, state, cells)
        known = state["names"] | previous["names"]
    listed = False
    for role in ROLES:
        change = changes[role]
        if change["added"] or change["removed"] or change["resized"]:
            names = name_summary(change["added"], known) if previous else f"netlist names {len(change['added'])}"
            change_rows.append([stage, role, len(change["added"]), len(change["removed"]), len(change["resized"]),
                                f"{change['area']:+.0f}", names])
            listed = True
    if not listed:
        change_rows.append([stage, "none", 0, 0, 0, "+0", ""])
    if swaps:
        swap_notes.append(f"{swaps} of the cells resized at {stage} are flip-flops swapped for their scan twin.")
    total_rows.append([stage, file, counted(state), f"{state['area']:.0f}", role_count(state, "diode"),
                       role_count(state, "decap"), role_count(state, "fill")])
    previous = state

ties = tie_figures(f"{results}/eco/6_final.odb", roles, args.libs, args.spef)

# OUTPUT
if args.source:
    print(f".. Generated by make cell-roles (flow/cell_roles.py) from {args.source}.")
    print()
    print("Cells by stage and role")
    print("=======================")
    print()
print(args.level)
print("-" * len(args.level))
print()
print(table(["stage", "role", "added", "removed", "resized", "area (um2)", "names of the added cells"], change_rows))
print()
for note in swap_notes:
    print(note)
print()
print(f"The synthesized netlist (1_2_yosys.v) has {synthesized} standard-cell instances in its modules.")
print()
print(table(["stage", "database", "standard cells", "area (um2)", "diodes", "decap", "fill"], total_rows))
print()
per_net = ties["per_net"]
masters = ties["masters"]
longest = ties["longest"]
worst = ties["worst"]
kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
figures = [
    ["tie cells", f"{sum(masters.values())} ({kinds})"],
    ["tie nets", f"{len(per_net)}, {ties['unrouted']} of them without a routed wire"],
    ["loads per tie net", f"{max(per_net, default=0)} at most, {sum(per_net) / max(len(per_net), 1):.2f} on average"],
    ["diodes on tie nets", ties["diodes"]],
    ["longest tie net", f"{longest[0]:.1f} um routed, {longest[1]} with {longest[2]} load" + "s" * (longest[2] != 1)],
    ["worst slew at a load, slow corner", f"{worst[0]:.3f} ns at {worst[1]} ({worst[2]})" if worst[1] else "no loads"],
]
print(table(["tie nets", "value"], figures))
print()
load_rows = [[master, pin, count] for (master, pin), count in ties["loads"].most_common()]
print(table(["load master", "pin", "tie nets' loads"], load_rows))
print()
if args.notes:
    print("Stages and their databases:")
    print()
    print(table(["stage", "database", "work in the stage"], [[stage, file, work] for stage, file, work in STAGES]))
    print()
    print(NOTES)
