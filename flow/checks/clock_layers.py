import argparse
import json
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--cells", required=True, help="the technology set-up's cells.json")
parser.add_argument("--clock", action="append", required=True, help="a clock port")
parser.add_argument("--layers", required=True, help="the level's clock layers, such as Metal5-TopMetal1")
parser.add_argument("--leaf-layers", required=True, help="the level's signal layers, which leaf nets may take")
parser.add_argument("--pin-reach", type=float, required=True, help="um from a pin that a lower layer may reach")
parser.add_argument("--leaf-distance", type=float, required=True, help="um from a leaf driver to its sinks' centre")
parser.add_argument("--case", help="a script that edits the block before the checks")
arguments = parser.parse_args(sys.argv[1:])

if not os.path.isfile(arguments.odb):
    sys.exit(f"FAIL  {arguments.level} has no database {arguments.odb}")

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if arguments.case:
    exec(open(arguments.case).read(), {"block": block, "design": design, "odb": odb, "level": arguments.level})

dbu = block.getDbUnitsPerMicron()
cells = json.load(open(arguments.cells))
clock_cells = set(cells["roles"]["clock"])
failures = 0
level = arguments.level


def check(condition, message):
    global failures
    print(("pass  " if condition else "FAIL  ") + f"{level}: {message}")
    failures += 0 if condition else 1


def microns(value):
    return value / dbu


# CLOCK LAYERS
# Tree nets, which reach no register clock pin and no hard block, take the clock layers. Leaf nets take the
# signal layers, as the global router gives them, and the leaf distance below bounds their length.
routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def layer_range(text, what):
    low, high = text.split("-")
    if low not in routing or high not in routing:
        sys.exit(f"FAIL  {level}: {what} {text} are not in the kit")
    return set(routing[routing.index(low):routing.index(high) + 1])


clock_layers = layer_range(arguments.layers, "clock layers")
leaf_layers = layer_range(arguments.leaf_layers, "signal layers")


# CLOCK NETS
# From each clock port through the clock role's buffers, inverters and gates. Every other load ends a branch.
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def is_register_clock(iterm):
    master = iterm.getInst().getMaster()
    cell = cells["cells"].get(master.getName())
    return (cell is not None and cell["storage"] == "ff" or cell is not None and cell["storage"] == "latch") \
        and iterm.getMTerm().getName() in cell["clocks"]


nets = []
tree_cells = []
stray = []
dummies = 0
queue = []
for name in arguments.clock:
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        sys.exit(f"FAIL  {level}: no clock port {name}")
    queue.append(port.getNet())
seen = set()
while queue:
    net = queue.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    nets.append(net)
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master in clock_cells:
            tree_cells.append(inst)
            following = output_net(inst)
            if following is not None:
                queue.append(following)
        elif output_net(inst) is None:
            dummies += 1
        elif not is_register_clock(iterm) and not inst.getMaster().isBlock() \
                and iterm.getMTerm().getSigType() != "CLOCK":
            stray.append(f"{inst.getName()}/{iterm.getMTerm().getName()} ({master})")

registers = sum(1 for net in nets for iterm in loads(net) if is_register_clock(iterm))
print(f"FIGURE {level}_clock_nets {len(nets)}")
print(f"FIGURE {level}_clock_tree_cells {len(tree_cells)}")
print(f"FIGURE {level}_clock_register_pins {registers}")
print(f"FIGURE {level}_clock_dummy_loads {dummies}")
print(f"FIGURE {level}_clock_other_loads {len(stray)}")
check(registers > 0, f"the clocks {' '.join(arguments.clock)} reach {registers} register clock pins")
for text in stray[:10]:
    print(f"note  {level}: a clock net ends on {text}")


# WIRES
# A path's points on its layer, each via with its two layers, and each patch at the last point
def wire_shapes(wire):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return shapes
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = (point[0], point[1])
            if previous is not None and point != previous:
                shapes.append(("wire", layer, layer, previous, point))
            previous = point
        elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            shapes.append(("via", via.getBottomLayer(), via.getTopLayer(), previous, previous))
            layer = decoder.getLayer()
        elif operation == odb.dbWireDecoder.RECT:
            # The wrapper gives no patch offsets, so a patch is taken at its point
            shapes.append(("patch", layer, layer, previous, previous))


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return boxes


# Both ends of a shape lie within the reach of one pin's box
def near_pin(shape, boxes, reach):
    for box in boxes:
        if all(box.xMin() - reach <= x <= box.xMax() + reach and box.yMin() - reach <= y <= box.yMax() + reach
               for x, y in (shape[3], shape[4])):
            return True
    return False


def is_leaf_net(net):
    return any(is_register_clock(iterm) or iterm.getInst().getMaster().isBlock() for iterm in loads(net))


reach = int(round(arguments.pin_reach * dbu))
lengths = defaultdict(float)
tree_lengths = defaultdict(float)
access_length = 0.0
access_vias = 0
missed = []
unrouted = []
leaf_nets = 0
for net in nets:
    leaf = is_leaf_net(net)
    leaf_nets += leaf
    allowed = leaf_layers if leaf else clock_layers
    wire = net.getWire()
    if wire is None:
        if len(list(net.getITerms())) + len(list(net.getBTerms())) > 1:
            unrouted.append(net.getName())
        continue
    boxes = pin_boxes(net)
    for shape in wire_shapes(wire):
        kind, bottom, top, start, end = shape
        length = microns(abs(end[0] - start[0]) + abs(end[1] - start[1])) if kind == "wire" else 0.0
        lengths[bottom.getName()] += length
        if not leaf:
            tree_lengths[bottom.getName()] += length
        if bottom.getName() in allowed and top.getName() in allowed:
            continue
        if near_pin(shape, boxes, reach):
            access_length += length
            access_vias += kind == "via"
            continue
        missed.append((net.getName(), kind, bottom.getName() if kind != "via" else f"{bottom.getName()}-{top.getName()}",
                       microns(start[0]), microns(start[1]), length, leaf))

total = sum(lengths.values())
on_range = sum(value for name, value in lengths.items() if name in clock_layers)
for name in routing:
    if lengths.get(name):
        print(f"FIGURE {level}_clock_wire_um_{name} {lengths[name]:.1f}")
print(f"FIGURE {level}_clock_wire_um {total:.1f}")
print(f"FIGURE {level}_clock_wire_on_clock_layers {on_range / total if total else 0:.4f}")
tree_total = sum(tree_lengths.values())
tree_on_range = sum(value for name, value in tree_lengths.items() if name in clock_layers)
print(f"FIGURE {level}_clock_tree_nets {len(nets) - leaf_nets}")
print(f"FIGURE {level}_clock_leaf_nets {leaf_nets}")
print(f"FIGURE {level}_clock_tree_wire_um {tree_total:.1f}")
print(f"FIGURE {level}_clock_tree_wire_on_clock_layers {tree_on_range / tree_total if tree_total else 0:.4f}")
print(f"FIGURE {level}_clock_pin_access_um {access_length:.1f}")
print(f"FIGURE {level}_clock_pin_access_vias {access_vias}")
print(f"FIGURE {level}_clock_shapes_off_layers {len(missed)}")
print(f"FIGURE {level}_clock_nets_unrouted {len(unrouted)}")
check(total > 0, f"clock nets carry {total:.1f} um of wire")
check(not unrouted, f"every clock net routed ({len(unrouted)} without wire{': ' + unrouted[0] if unrouted else ''})")
for leaf, what, layers in ((False, "tree nets' wire", arguments.layers), (True, "leaf nets' wire", arguments.leaf_layers)):
    shapes = [item for item in missed if item[6] == leaf]
    off_nets = sorted({item[0] for item in shapes})
    check(not shapes, f"{what} on {layers} beyond {arguments.pin_reach:g} um of a pin "
          f"({len(shapes)} shapes on {len(off_nets)} nets off those layers)")
    for net_name, kind, layer_name, x, y, length, _ in shapes[:10]:
        print(f"note  {level}: {net_name} has a {kind} on {layer_name} at ({x:.2f}, {y:.2f}) um, {length:.1f} um long")


# LEAF DRIVERS
# Every clock buffer, inverter or gate that drives a register clock pin, against the mean of its loads' pins
def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


leaves = 0
distances = []
far = []
for inst in tree_cells:
    net = output_net(inst)
    if net is None:
        continue
    sinks = loads(net)
    if not any(is_register_clock(iterm) for iterm in sinks):
        continue
    leaves += 1
    points = [centre(iterm) for iterm in sinks]
    mean_x = sum(x for x, y in points) / len(points)
    mean_y = sum(y for x, y in points) / len(points)
    box = inst.getBBox()
    distance = microns(abs((box.xMin() + box.xMax()) / 2 - mean_x) + abs((box.yMin() + box.yMax()) / 2 - mean_y))
    distances.append(distance)
    if distance > arguments.leaf_distance:
        far.append((distance, inst.getName(), inst.getMaster().getName(), len(sinks)))

distances.sort()
print(f"FIGURE {level}_leaf_drivers {leaves}")
if distances:
    print(f"FIGURE {level}_leaf_distance_median_um {distances[len(distances) // 2]:.1f}")
    print(f"FIGURE {level}_leaf_distance_max_um {distances[-1]:.1f}")
print(f"FIGURE {level}_leaf_drivers_far {len(far)}")
check(leaves > 0, f"{leaves} leaf drivers")
check(not far, f"every leaf driver within {arguments.leaf_distance:g} um of its sinks' centre ({len(far)} beyond)")
for distance, name, master, count in sorted(far, reverse=True)[:10]:
    print(f"note  {level}: {name} ({master}) lies {distance:.1f} um from the centre of its {count} sinks")

sys.exit(1 if failures else 0)
