import argparse
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

CORNERS = ("slow", "typ", "fast")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--views", required=True, help="the folder with the design's views")
parser.add_argument("--odb", required=True, help="the database that the views were written from")
parser.add_argument("--arcs", nargs="*", default=[], help="port patterns of which every port needs a timing arc")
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
lef = os.path.join(arguments.views, f"{design}.lef")
text = open(lef).read() if os.path.isfile(lef) else ""
macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
check(bool(macro) and macro.group(1) == design, f"{design}.lef holds the macro {design}")
if not os.path.isfile(arguments.odb):
    check(False, f"{design}.lef outline: no database {arguments.odb}")
elif not size:
    check(False, f"{design}.lef outline: no SIZE")
else:
    tech = Tech()
    database = Design(tech)
    database.readDb(arguments.odb)
    block = database.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / units
    height = (die.yMax() - die.yMin()) / units
    outline = (float(size.group(1)), float(size.group(2)))
    check(abs(outline[0] - width) < 1 / units and abs(outline[1] - height) < 1 / units,
          f"{design}.lef outline {outline[0]:.3f} by {outline[1]:.3f} um, database {width:.3f} by {height:.3f} um")

print(f"views check {design}: {passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
