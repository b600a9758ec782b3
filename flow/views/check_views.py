import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from pins import SIDES  # noqa: E402

CORNERS = ("slow", "typ", "fast")
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}  # as the floorplan places them

# The model and the timer's report of the views session both give the insertion to 10 fs, and both come from
# the same extraction and libraries, so anything beyond rounding is a fault of the model
INSERTION_TOLERANCE = 0.005
AREA_TOLERANCE = 1e-5  # the abstract gives antenna areas to 0.00001 um2
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True, help="the folder with the design's views")
parser.add_argument("--odb", required=True, help="the database that the views were written from")
parser.add_argument("--arcs", nargs="*", default=[], help="port patterns of which every port needs a timing arc")
parser.add_argument("--logs", required=True, help="the folder with the views sessions' logs")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--budget", nargs="*", default=[], help="PATTERN=NS, the late delay outside the matching ports")
parser.add_argument("--bare", nargs="*", default=[], help="ports that may have no arc, held by case analysis")
parser.add_argument("--insertion-limit", nargs="*", default=[], help="CLOCK=NS, the largest insertion delay")
parser.add_argument("--block-lef", nargs="*", default=[], help="abstracts of hard blocks whose database masters "
                    "have no antenna data")
arguments = parser.parse_args(sys.argv[1:])

failures = 0
passes = 0


def check(condition, message):
    global failures, passes
    print(("pass  " if condition else "FAIL  ") + message)
    failures += 0 if condition else 1
    passes += 1 if condition else 0


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = values
                position = close + 1
        else:
            raise ValueError(f"unexpected '{token}' after {' '.join(tokens[max(0, position - 5):position])}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def clock_to_output(pin):
    delays = []
    for timing in pin.groups:
        if timing.kind != "timing" or timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                for row in table.attributes.get("values", []):
                    delays += [float(value) for value in row.split(",")]
    return max(delays) if delays else None


def read_liberty(path):
    try:
        with open(path) as liberty:
            root = parse_liberty(liberty.read())
    except (OSError, ValueError) as error:
        check(False, f"{os.path.basename(path)} parsed: {error}")
        return None
    cells = [cell for library in root.groups if library.kind == "library"
             for cell in library.groups if cell.kind == "cell"]
    check(len(cells) >= 1, f"{os.path.basename(path)} has a cell ({len(cells)})")
    if not cells:
        return None
    pins = {pin.names[0]: pin for cell in cells for pin in pins_of(cell)}
    arcs = sum(1 for pin in pins.values() for timing in pin.groups if timing.kind == "timing")
    check(arcs > 0, f"{os.path.basename(path)} has timing arcs ({arcs})")
    for pattern in arguments.arcs:
        matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        bare = [name for name in matched if not any(timing.kind == "timing" for timing in pins[name].groups)]
        check(matched and not bare, f"{os.path.basename(path)}: {len(matched)} ports {pattern} with timing arcs"
              + (f", none on {' '.join(bare[:6])}" if bare else ""))
    models[os.path.basename(path)] = (next(group for group in root.groups if group.kind == "library"), cells[0])
    return {name: clock_to_output(pin) for name, pin in pins.items()}


# FILES
design = arguments.design
expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v", "views.txt",
            f"{design}.sdc", f"{design}.func.sdc", f"{design}.shift.sdc", f"{design}.views.sdc",
            f"{design}.func.resolved.sdc", f"{design}.shift.resolved.sdc"]
expected += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
for name in expected:
    path = os.path.join(arguments.views, name)
    size = os.path.getsize(path) if os.path.isfile(path) else None
    check(bool(size), f"{name} " + ("missing" if size is None else f"{size} bytes"))

# TIMING MODELS
delays = {}
models = {}
for corner in CORNERS:
    path = os.path.join(arguments.views, f"{design}_{corner}.lib")
    if os.path.isfile(path) and os.path.getsize(path) > 0:
        delays[corner] = read_liberty(path)

# A view written with several corners loaded takes the slow clock to output at every corner
slow = delays.get("slow")
fast = delays.get("fast")
if slow is None or fast is None:
    check(False, "clock to output compared at slow and fast: a timing model is missing or unread")
else:
    outputs = sorted(name for name in slow if slow[name] is not None and fast.get(name) is not None)
    equal = [name for name in outputs if slow[name] <= fast[name]]
    if outputs:
        print(f"FIGURE clock_to_output_slow_ns {max(slow[name] for name in outputs):.4f}")
        print(f"FIGURE clock_to_output_fast_ns {max(fast[name] for name in outputs):.4f}")
    check(bool(outputs) and not equal, f"clock to output longer at slow than at fast on {len(outputs) - len(equal)} "
          f"of {len(outputs)} outputs" + (f", not on {' '.join(equal[:6])}" if equal else ""))

# OUTLINE
block = None
if os.path.isfile(arguments.odb):
    tech = Tech()
    database = Design(tech)
    database.readDb(arguments.odb)
    block = database.getBlock()
lef = os.path.join(arguments.views, f"{design}.lef")
text = open(lef).read() if os.path.isfile(lef) else ""
macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
check(bool(macro) and macro.group(1) == design, f"{design}.lef holds the macro {design}")
if block is None:
    check(False, f"{design}.lef outline: no database {arguments.odb}")
elif not size:
    check(False, f"{design}.lef outline: no SIZE")
else:
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / units
    height = (die.yMax() - die.yMin()) / units
    outline = (float(size.group(1)), float(size.group(2)))
    check(abs(outline[0] - width) < 1 / units and abs(outline[1] - height) < 1 / units,
          f"{design}.lef outline {outline[0]:.3f} by {outline[1]:.3f} um, database {width:.3f} by {height:.3f} um")

# ABSTRACT READ BACK
# The abstract is read into an empty database with the kit's technology LEF, as the modem top reads it
master = None
if not os.path.isfile(arguments.tech_lef) or not text:
    check(False, f"{design}.lef read back: no abstract or no technology LEF {arguments.tech_lef}")
else:
    library_db = odb.dbDatabase.create()
    try:
        odb.read_lef(library_db, arguments.tech_lef)
        odb.read_lef(library_db, lef)
        master = library_db.findMaster(design)
        problem = "" if master else ", none found"
    except Exception as error:
        problem = f", not read: {error}"
    check(master is not None and master.getType() == "BLOCK", f"{design}.lef read back: a BLOCK macro {design}" + problem)

if master is not None:
    lef_units = library_db.getTech().getDbUnitsPerMicron()
    width = master.getWidth()
    height = master.getHeight()
    signals = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    ports = set()
    if block is not None:
        ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    check(block is not None and not missing and not extra,
          f"{design}.lef read back: {len(signals)} signal pins for the database's {len(ports)} ports"
          + (f", missing {' '.join(missing[:6])}" if missing else "") + (f", unknown {' '.join(extra[:6])}" if extra else ""))

    # Pins on their edge and layer
    sides = SIDES.get(design, [])
    placed = {}
    wrong = []
    for name, mterm in sorted(signals.items()):
        side = next((side for side, _, patterns in sides if any(re.fullmatch(pattern, name) for pattern in patterns)), None)
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        fault = "no side in the floorplan" if side is None else "no shape" if not boxes else None
        for box in boxes if side else []:
            layer = box.getTechLayer().getName() if box.getTechLayer() else "a via"
            edge = {"west": box.xMin() == 0, "east": box.xMax() == width,
                    "south": box.yMin() == 0, "north": box.yMax() == height}[side]
            inside = box.xMin() >= 0 and box.yMin() >= 0 and box.xMax() <= width and box.yMax() <= height
            if layer != PIN_LAYERS[side] or not edge or not inside:
                fault = f"{layer} at ({box.xMin() / lef_units:.3f}, {box.yMin() / lef_units:.3f}), not on the {side} edge on {PIN_LAYERS[side]}"
        if fault:
            wrong.append(f"{name} {fault}")
        else:
            placed[side] = placed.get(side, 0) + 1
    for side in dict.fromkeys(side for side, _, _ in sides):
        print(f"note  {design}.lef read back: {placed.get(side, 0)} pins on the {side} edge on {PIN_LAYERS[side]}")
    check(bool(signals) and not wrong, f"{design}.lef read back: every pin on its edge and layer"
          + (f", {len(wrong)} not: {'; '.join(wrong[:4])}" if wrong else ""))

    # Obstructions over the layers that the block routes on, and over its macros on their obstructed layers
    used = {}

    def grow(layer, box):
        if layer is None or layer.getType() != "ROUTING":
            return
        old = used.get(layer.getName(), box)
        used[layer.getName()] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))

    if block is None:
        check(False, f"{design}.lef read back: obstructions compared with no database")
    else:
        for net in block.getNets():
            if net.getWire():
                paths = odb.dbWirePathItr()
                paths.begin(net.getWire())
                path = odb.dbWirePath()
                while paths.getNextPath(path):
                    shape = odb.dbWirePathShape()
                    while paths.getNextShape(shape):
                        box = shape.shape
                        if not box.isVia():
                            grow(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        grow(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                placed_box = inst.getBBox()
                for box in inst.getMaster().getObstructions():
                    grow(box.getTechLayer(), (placed_box.xMin(), placed_box.yMin(), placed_box.xMax(), placed_box.yMax()))
        scale = lef_units / block.getDbUnitsPerMicron()
        covers = {}
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                name = box.getTechLayer().getName()
                old = covers.get(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                covers[name] = (min(old[0], box.xMin()), min(old[1], box.yMin()),
                                max(old[2], box.xMax()), max(old[3], box.yMax()))
        bare = []
        for name, extent in sorted(used.items()):
            extent = tuple(round(value * scale) for value in extent)
            cover = covers.get(name)
            if cover is None:
                bare.append(f"{name} has none")
            elif cover[0] > extent[0] or cover[1] > extent[1] or cover[2] < extent[2] or cover[3] < extent[3]:
                bare.append(f"{name} leaves ({extent[0] / lef_units:.3f}, {extent[1] / lef_units:.3f}) to "
                            f"({extent[2] / lef_units:.3f}, {extent[3] / lef_units:.3f}) uncovered")
        check(bool(used) and not bare, f"{design}.lef read back: obstructions over the block's routing on "
              f"{' '.join(sorted(used))}" + (f", but {'; '.join(bare)}" if bare else ""))


    # Antenna areas behind every pin, summed over the database's net and set against OpenROAD's reading of the
    # abstract. A database master without data takes it from the abstract that the block was given.
    def largest(entries):
        return max((area for area, _ in entries), default=None)

    def pin_areas(mterm):
        given = library_db.findMaster(mterm.getMaster().getName()) if mterm.getMaster().isBlock() else None
        for candidate in [mterm] + ([given.findMTerm(mterm.getName())] if given else []):
            gate = largest(candidate.getDefaultAntennaModel().getGateArea()) if candidate.hasDefaultAntennaModel() \
                else None
            diff = largest(candidate.getDiffArea())
            if gate is not None or diff is not None:
                return gate, diff
        return None, None

    for path in arguments.block_lef:
        check(os.path.isfile(path), f"{design}.lef read back: the hard block abstract {os.path.basename(path)} read")
        if os.path.isfile(path):
            odb.read_lef(library_db, path)
    if block is None:
        check(False, f"{design}.lef read back: antenna areas compared with no database")
    else:
        expected = {}
        unknown = []
        for bterm in block.getBTerms():
            if bterm.getName() not in signals:
                continue
            gate_total = diff_total = 0.0
            for iterm in bterm.getNet().getITerms() if bterm.getNet() else []:
                gate, diff = pin_areas(iterm.getMTerm())
                if iterm.getMTerm().getIoType() in ("INPUT", "INOUT") and gate is None and diff is None:
                    unknown.append(f"{bterm.getName()} at {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
                gate_total += gate or 0.0
                diff_total += diff or 0.0
            expected[bterm.getName()] = (gate_total, diff_total)
        check(not unknown, f"{design}.lef read back: every input behind a pin has antenna data in the database"
              + (f", {len(unknown)} not: {'; '.join(unknown[:4])}" if unknown else ""))
        found = {name: (largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel()
                        else None, largest(mterm.getDiffArea())) for name, mterm in signals.items()}
        outputs = sorted(name for name in expected if signals[name].getIoType() == "OUTPUT")
        gated = sorted(name for name, areas in expected.items() if areas[0] > 0)
        for kind, index, scope, needed in (("ANTENNAGATEAREA", 0, "pin that reaches a gate", gated),
                                           ("ANTENNADIFFAREA", 1, "output", outputs)):
            without = [name for name in needed if found[name][index] is None]
            unlike = [f"{name} {found[name][index] or 0:g} against {expected[name][index]:g}" for name in sorted(expected)
                      if abs((found[name][index] or 0.0) - expected[name][index]) > AREA_TOLERANCE
                      and name not in without]
            values = [expected[name][index] for name in needed]
            check(bool(signals) and not without and not unlike,
                  f"{design}.lef read back: {kind} on every {scope} ({len(needed)}"
                  + (f", {min(values):.4f} to {max(values):.4f} um2)" if values else ")")
                  + (f", {len(without)} without: {' '.join(without[:6])}" if without else "")
                  + (f", {len(unlike)} unlike the database: {'; '.join(unlike[:4])}" if unlike else ""))

# TIMING MODEL READ BACK
def tcl_list(values):
    return " ".join("{" + str(value) + "}" for value in values)


def resolved_constraints():
    path = os.path.join(arguments.views, f"{design}.func.resolved.sdc")
    clocks = {}
    delays = {}
    if not os.path.isfile(path):
        return clocks, delays
    for line in open(path):
        found = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            clocks.setdefault(found.group(1), {})["period"] = float(found.group(2))
            continue
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line.strip())
        if found:
            clocks.setdefault(found.group(3), {})[found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                         r"\[get_ports \{([^}]+)\}\]$", line.strip())
        if found:
            for port in found.group(5).split():
                delays.setdefault(port, {"direction": found.group(1), "clock": found.group(3)})[found.group(4)] = \
                    float(found.group(2))
    return clocks, delays


def wrapper_of(cell, types):
    names = []
    lines = []
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.names[0]
        direction = group.attributes.get("direction")
        if group.kind == "bus":
            kind = types.get(group.attributes.get("bus_type"))
            if kind is None:
                raise ValueError(f"bus {name} without its type")
            lines.append(f"  {direction} [{kind.attributes['bit_from']}:{kind.attributes['bit_to']}] {name};")
        else:
            lines.append(f"  {direction} {name};")
        names.append(name)
    connections = ", ".join(f".{name}({name})" for name in names)
    return (f"module views_wrapper ({', '.join(names)});\n" + "\n".join(lines)
            + f"\n  {design} block ({connections});\nendmodule\n")


def reference_insertion(corner):
    """{(clock, edge): (early, late)} from the timer's report in the session that wrote the model."""
    path = os.path.join(arguments.logs, f"{design}_{corner}.log")
    found = {}
    if not os.path.isfile(path):
        return found
    started = False
    clock = edge = None
    for line in open(path):
        if line.startswith("views: clock insertion"):
            started = True
            continue
        if not started:
            continue
        if line.startswith("views: "):
            break
        heading = re.match(r"Clock (\S+)", line)
        if heading:
            clock = heading.group(1)
        heading = re.match(r"(rise|fall) -> ", line)
        if heading:
            edge = heading.group(1)
        total = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", line)
        if total and clock and edge:
            found[clock, edge] = (float(total.group(1)), float(total.group(2)))
    return found


clocks, constraints = resolved_constraints()
limits = {clock: float(limit) for clock, limit in (entry.split("=") for entry in arguments.insertion_limit)}
budgets = [(pattern, float(value)) for pattern, value in (entry.split("=") for entry in arguments.budget)]
check(bool(clocks) and all({"period", "setup", "hold"} <= set(clock) for clock in clocks.values()),
      f"{design}.func.resolved.sdc: clocks {' '.join(clocks) or 'none'} with period and uncertainty")

# The budgets must be the ones that the constraints give
budgeted = []
for pattern, value in budgets:
    matched = sorted(port for port in constraints if fnmatch.fnmatchcase(port, pattern))
    off = [port for port in matched if abs(constraints[port].get("max", -1) - value) > 1e-4
           or abs(constraints[port].get("min", -1)) > 1e-4]
    check(bool(matched) and not off, f"{design}.func.resolved.sdc: ports {pattern} ({len(matched)}) at {value} ns late "
          f"and 0 early" + (f", not {' '.join(off[:6])}" if off else ""))
    budgeted += [(port, pattern, value) for port in matched if port not in off]

for corner in CORNERS:
    name = f"{design}_{corner}.lib"
    if name not in models:
        check(False, f"{name} in OpenSTA: no model read")
        continue
    library, cell = models[name]
    types = {group.names[0]: group for group in library.groups if group.kind == "type"}
    lines = []
    with tempfile.TemporaryDirectory() as work:
        try:
            wrapper = wrapper_of(cell, types)
        except (ValueError, KeyError) as error:
            check(False, f"{name} in OpenSTA: no wrapper ({error})")
            continue
        with open(os.path.join(work, "wrapper.v"), "w") as output:
            output.write(wrapper)
        with open(os.path.join(work, "data.tcl"), "w") as output:
            output.write(f"set design {design}\nset model {{{os.path.abspath(os.path.join(arguments.views, name))}}}\n")
            output.write(f"set wrapper {{{os.path.join(work, 'wrapper.v')}}}\n")
            output.write("set clocks {" + tcl_list(value for clock, entry in clocks.items() if "period" in entry
                                                  for value in (clock, entry["period"], entry.get("setup", 0),
                                                                entry.get("hold", 0))) + "}\n")
            output.write("set budgets {" + tcl_list(value for port, _, late in budgeted for value in
                                                   (port, constraints[port]["direction"], constraints[port]["clock"],
                                                    late, 0.0)) + "}\n")
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                  os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_back.tcl")],
                                 env=dict(os.environ, VIEWS_READ_BACK=os.path.join(work, "data.tcl")),
                                 capture_output=True, text=True, timeout=600)
            lines = run.stdout.splitlines()
            complete = run.returncode == 0 and "read back done" in lines
            problem = next((line for line in lines + run.stderr.splitlines()
                            if line.startswith(("Error", "error", "Warning"))), "")
        except (OSError, subprocess.TimeoutExpired) as error:
            complete = False
            problem = str(error)
    check(complete and not problem, f"{name} read in OpenSTA" + (f": {problem}" if problem else "")
          + ("" if complete else ", not to its end"))
    if not complete:
        continue

    # Arcs and constraints on every port
    arcs = {}
    slacks = {}
    insertion = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["arcs"]:
            arcs[words[1]] = int(words[2])
        elif words[:1] == ["slack"]:
            slacks[words[1]] = (words[2], words[3])
        elif words[:1] == ["insertion"]:
            insertion[words[1], words[2]] = (float(words[3]), float(words[4]))
    bare = sorted(port for port, count in arcs.items() if count == 0
                  and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.bare))
    held = sorted(port for port, count in arcs.items() if count == 0 and port not in bare)
    check(bool(arcs) and not bare, f"{name} in OpenSTA: {len(arcs) - len(bare) - len(held)} of {len(arcs)} ports "
          f"with an arc or a constraint" + (f", {len(held)} held by case analysis ({' '.join(held)})" if held else "")
          + (f", none on {' '.join(bare[:6])}" if bare else ""))

    # Port budgets
    for pattern, value in budgets:
        ports = [port for port, matched, _ in budgeted if matched == pattern]
        worst = {}
        unmet = []
        for port in ports:
            setup, hold = (float(figure) if re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", figure) else None
                           for figure in slacks.get(port, ("none", "none")))
            if setup is None or hold is None or abs(setup) > 1e6 or abs(hold) > 1e6:
                unmet.append(f"{port} unconstrained")
                continue
            worst["setup"] = min(worst.get("setup", setup), setup)
            worst["hold"] = min(worst.get("hold", hold), hold)
            if setup < 0 or hold < 0:
                unmet.append(f"{port} {setup:.3f}/{hold:.3f}")
        figures = ", ".join(f"worst {side} slack {slack:.3f} ns" for side, slack in worst.items())
        check(bool(ports) and not unmet, f"{name} in OpenSTA: ports {pattern} ({len(ports)}) meet {value} ns outside"
              + (f", {figures}" if figures else "") + (f", not {' '.join(unmet[:4])}" if unmet else ""))

    # Clock insertion
    reference = reference_insertion(corner)
    for clock in clocks:
        for edge in ("rise", "fall"):
            figures = insertion.get((clock, edge))
            if figures is None:
                check(False, f"{name} in OpenSTA: no insertion of {clock} {edge}")
                continue
            early, late = figures
            print(f"FIGURE insertion_{clock}_{edge}_{corner}_ns {early:.4f} {late:.4f}")
            limit = limits.get(clock)
            check(0 < early <= late and (limit is None or late <= limit),
                  f"{name} in OpenSTA: {clock} {edge} insertion {early:.4f} to {late:.4f} ns"
                  + (f", limit {limit} ns" if limit else "") + ("" if early <= late else ", minimum above maximum"))
            known = reference.get((clock, edge))
            check(known is not None and abs(known[0] - early) <= INSERTION_TOLERANCE
                  and abs(known[1] - late) <= INSERTION_TOLERANCE,
                  f"{name} in OpenSTA: {clock} {edge} insertion matches the views session's timer "
                  + (f"{known[0]:.4f} to {known[1]:.4f} ns" if known else "(no report in its log)")
                  + f" within {INSERTION_TOLERANCE} ns")

print(f"views check {design}: {passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
