#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SPARE_NAME = re.compile(r"spare_\d+_(tie)?\d+")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_names(expression, widths):
    """Single-bit net names of a connection; constants give none."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        names = []
        for part in split_top(expression[1:-1]):
            names += net_names(part, widths)
        return names
    if re.match(r"^\d*'[bhdoBHDO]", expression) or re.match(r"^\d+$", expression):
        return []
    match = re.match(rf"^({IDENTIFIER})\s*(\[[^\]]*\])?$", expression)
    if not match:
        raise ValueError(f"unparsed connection {expression!r}")
    name, select = match.group(1).strip(), match.group(2)
    if select:
        if ":" in select:
            high, low = (int(v) for v in select[1:-1].split(":"))
            step = 1 if high >= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
        return [f"{name}{select}"]
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
    return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    """Modules of a structural netlist: ports, bus widths, instances and assigns."""
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1).strip(), match.group(2)
        module = {"inputs": [], "outputs": [], "widths": {}, "instances": [], "assigns": []}
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(rf"^(input|output|inout|wire|reg)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, re.S)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for item in split_top(names):
                    item = item.strip()
                    if high is not None:
                        module["widths"][item] = (int(high), int(low))
                    if kind in ("input", "output"):
                        module[kind + "s"].append(item)
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                module["assigns"].append((left.strip(), right.strip()))
                continue
            instance = re.match(rf"^({IDENTIFIER})\s*(#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement in {name}: {statement[:80]!r}")
            cell, _, instance_name, connections = instance.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"^\s*\.\s*([\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise ValueError(f"{path}: positional connection on {instance_name.strip()}")
                pins[pin.group(1)] = pin.group(2)
            module["instances"].append((cell.strip(), instance_name.strip(), pins))
        modules[name] = module
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def check_module(name, module, library, clocks, blocks, problems, counts):
    roles = library["roles"]
    cells = library["cells"]
    macros = set(library["macros"]) | set(blocks)
    listed = set().union(*roles.values())
    widths = module["widths"]

    # Alias nets joined by assigns
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in module["assigns"]:
        for a, b in zip(net_names(left, widths), net_names(right, widths)):
            parent[find(a)] = find(b)

    loads = defaultdict(list)
    kinds = {}
    for cell, instance, pins in module["instances"]:
        if cell in cells:
            kinds[instance] = cell
            if cell not in listed:
                problems.append(f"{name}/{instance}: {cell} is in no role")
        elif cell in macros:
            kinds[instance] = cell
            counts["macro"] += 1
            continue
        else:
            problems.append(f"{name}/{instance}: {cell} is neither a kit cell nor a listed macro")
            continue
        for pin, expression in pins.items():
            if pin in cells[cell]["inputs"]:
                for net in net_names(expression, widths):
                    loads[find(net)].append((instance, pin))

    outputs = {}
    for cell, instance, pins in module["instances"]:
        if cell in cells:
            outputs[instance] = [find(net) for pin, expression in pins.items()
                                 if pin in cells[cell]["outputs"] for net in net_names(expression, widths)]

    # Clock network from the clock ports
    on_clock = set()
    pending = [find(port) for port in clocks if port in module["inputs"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell = kinds[instance]
            kind = cells[cell]
            if pin in kind["clocks"] and not kind["clock_gate"]:
                continue
            through_gate = kind["clock_gate"] and pin in kind["clocks"]
            repeater = not kind["storage"] and len(kind["inputs"]) == 1 and len(kind["outputs"]) == 1
            if through_gate or repeater:
                on_clock.add(instance)
                pending += outputs.get(instance, [])
            else:
                problems.append(f"{name}/{instance}: clock reaches {cell} pin {pin}, which is not a clock pin")

    # Roles by place
    logic = set(roles["data"]) | set(roles["hold"]) | set(roles["tie"])
    physical = set(roles["fill"]) | set(roles["decap"]) | set(roles["antenna"])
    for cell, instance, pins in module["instances"]:
        if cell not in cells or cell not in listed:
            continue
        spare = SPARE_NAME.fullmatch(instance.lstrip("\\"))
        if instance in on_clock:
            counts["clock"] += 1
            if cell not in roles["clock"]:
                problems.append(f"{name}/{instance}: {cell} drives a clock but is not in the clock role")
        elif spare:
            counts["spare"] += 1
            role = "tie" if spare.group(1) else "spare"
            if cell not in roles[role]:
                problems.append(f"{name}/{instance}: {cell} is named as a spare but is not in the {role} role")
        elif cell in physical:
            counts["physical"] += 1
        elif cells[cell]["clock_gate"]:
            problems.append(f"{name}/{instance}: clock gate {cell} has no clock on its CLK pin")
        else:
            counts["logic"] += 1
            if cell not in logic:
                problems.append(f"{name}/{instance}: {cell} is used in logic but listed only as "
                                f"{', '.join(role for role, names in roles.items() if cell in names)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--roles", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--fill-cells", default=None)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    library = json.load(open(args.roles))
    problems = []
    counts = defaultdict(int)

    if args.fill_cells is not None:
        for cell in args.fill_cells.split():
            if cell not in library["roles"]["decap"] + library["roles"]["fill"]:
                problems.append(f"FILL_CELLS: {cell} is in neither the decap nor the fill role")

    for path in args.netlists:
        try:
            modules = read_netlist(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        defined = set(modules)
        for name, module in modules.items():
            check_module(name, module, library, args.clock, set(args.block) | defined, problems, counts)

    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL and {len(problems) - 50} more")
    summary = ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
    if problems or not counts:
        print(f"cell roles: FAIL, {len(problems)} problems ({summary or 'no cells'})")
        sys.exit(1)
    print(f"cell roles: PASS ({summary})")


if __name__ == "__main__":
    main()
