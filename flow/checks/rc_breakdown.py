import argparse
import bisect
import os
import re
import sys

import numpy
import odb

TOLERANCE = 0.10
BIN = 20.0
# The most that one of the detailed router's patches adds to the database's wire length, in um
PATCH_LENGTH = 0.4
CAUSES = [
    ("length", "routed length against guide length"),
    ("layer", "layer changes between guide and route"),
    ("coupling", "coupling to signal neighbours"),
    ("power", "power straps beside or across"),
    ("vias", "pin-access vias"),
    ("constants", "layer constants against this run"),
    ("estimate", "estimate beyond the guide lengths"),
    ("unexplained", "unexplained"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--routed-odb", required=True)
parser.add_argument("--grt-odb", required=True)
parser.add_argument("--extracted", required=True, help="extracted.txt of the RC check")
parser.add_argument("--estimated", required=True, help="estimated.txt of the RC check")
parser.add_argument("--spef", required=True, help="the RC check's OpenRCX SPEF of the routed database")
parser.add_argument("--out", required=True, help="folder for the per-net table and the summary")
arguments = parser.parse_args(sys.argv[1:])


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError:
        fail(f"{path} is missing")


# CHECK LISTS
def check_nets(path):
    found = {}
    for line in read_lines(path):
        match = re.fullmatch(r"(\S+) (\S+) (\S+) (.+)", line)
        try:
            found[match.group(4)] = tuple(float(value) for value in match.groups()[:3])
        except (AttributeError, ValueError):
            fail(f"{path} has a line that can't be read: {line}")
    if not found:
        fail(f"{path} holds no net")
    return found


extracted = check_nets(arguments.extracted)
estimated = check_nets(arguments.estimated)
if set(extracted) != set(estimated):
    fail(f"{len(set(extracted) ^ set(estimated))} nets are not in both {arguments.extracted} and {arguments.estimated}")
names = sorted(extracted)
for name in names:
    if extracted[name][1] <= 0:
        fail(f"{name} has no extracted wire capacitance")

# EXTRACTED SPEF
# Each net's ground and coupling capacitance. OpenRCX grounds a coupling under its threshold (0.1 fF by
# default), so the coupling read here is a lower bound.
spef_scale = None
net_names = {}
ground = {}
coupling = {}
section = None
current = None
for number, line in enumerate(read_lines(arguments.spef), 1):
    fields = line.split()
    if not fields or line.startswith("//"):
        continue
    if fields[0] == "*C_UNIT":
        units = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "F": 1.0}
        if len(fields) != 3 or fields[2].upper() not in units:
            fail(f"{arguments.spef}:{number} has a capacitance unit that can't be read: {line}")
        spef_scale = float(fields[1]) * units[fields[2].upper()]
    elif fields[0] == "*NAME_MAP":
        section = "map"
    elif fields[0] == "*D_NET":
        if len(fields) != 3 or spef_scale is None:
            fail(f"{arguments.spef}:{number} has a net header that can't be read: {line}")
        # The SPEF escapes more characters than the database, so names are compared without escapes
        current = net_names.get(fields[1], fields[1]).replace("\\", "")
        if current in ground:
            fail(f"{arguments.spef}:{number} holds net {current} twice")
        ground[current] = 0.0
        coupling[current] = 0.0
        section = None
    elif fields[0] == "*CAP":
        section = "cap"
    elif fields[0] == "*END":
        current = None
        section = None
    elif fields[0].startswith("*") and not fields[0][1:].isdigit():
        section = None
    elif section == "map":
        if len(fields) != 2:
            fail(f"{arguments.spef}:{number} has a name that can't be read: {line}")
        net_names[fields[0]] = fields[1]
    elif section == "cap" and current is not None:
        try:
            value = float(fields[-1]) * spef_scale
        except ValueError:
            fail(f"{arguments.spef}:{number} has a capacitance that can't be read: {line}")
        if len(fields) == 3:
            ground[current] += value
        elif len(fields) == 4:
            coupling[current] += value
        else:
            fail(f"{arguments.spef}:{number} has a capacitance that can't be read: {line}")
missing = [name for name in names if name.replace("\\", "") not in ground]
if missing:
    fail(f"{len(missing)} long nets are not in {arguments.spef}, for example {missing[0]}")
ground = {name: ground[name.replace("\\", "")] for name in names}
coupling = {name: coupling[name.replace("\\", "")] for name in names}

# The check's list may carry the slow corner's scale, which this SPEF leaves out, so the scale is taken
# from the two
ratios = sorted(extracted[name][1] / (ground[name] + coupling[name]) for name in names if ground[name] + coupling[name] > 0)
if not ratios:
    fail(f"{arguments.spef} gives no long net any capacitance")
corner_scale = ratios[len(ratios) // 2]
far = [name for name in names
       if abs((ground[name] + coupling[name]) * corner_scale / extracted[name][1] - 1) > 0.01]
if len(far) > 0.05 * len(names):
    fail(f"{len(far)} nets in {arguments.spef} differ from {arguments.extracted} by more than 1% "
         f"after a scale of {corner_scale:.4f}, for example {far[0]}")

# A net on an output port reads the port's load less in the check than in the SPEF, on the extracted side and
# the estimated side alike. The load is added back to both, which leaves the error as the check has it.
for name in far:
    print(f"note  {name}: {(ground[name] + coupling[name]) * corner_scale * 1e15:.2f} fF in the SPEF against "
          f"{extracted[name][1] * 1e15:.2f} fF in the check")
for name in names:
    coupling[name] *= corner_scale
    ground[name] *= corner_scale


def read_database(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"{path} can't be read")
    return database, database.getChip().getBlock()


# GUIDES
# Length of each guide on its layer between the centres of its end cells, as the global-route estimate takes it
grt_database, grt_block = read_database(arguments.grt_odb)
dbu = grt_block.getDbUnitsPerMicron()
grid = grt_block.getGCellGrid()
if grid is None:
    fail(f"{arguments.grt_odb} has no global-route grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
routing_layers = [layer for layer in grt_database.getTech().getLayers() if layer.getRoutingLevel() > 0]
layer_names = [layer.getName() for layer in routing_layers]


def cell_index(coordinates, value):
    return max(0, bisect.bisect_right(coordinates, value) - 1)


def cell_centre(coordinates, index, limit):
    upper = coordinates[index + 1] if index + 1 < len(coordinates) else limit
    return (coordinates[index] + upper) / 2


die = grt_block.getDieArea()
guide_length = {}
pin_stub = {}
for name in names:
    net = grt_block.findNet(name)
    if net is None:
        fail(f"{name} is not in {arguments.grt_odb}")
    lengths = dict.fromkeys(layer_names, 0.0)
    guides = list(net.getGuides())
    if not guides:
        fail(f"{name} has no guides in {arguments.grt_odb}")
    for guide in guides:
        box = guide.getBox()
        i0 = cell_index(grid_x, box.xMin())
        i1 = cell_index(grid_x, box.xMax() - 1)
        j0 = cell_index(grid_y, box.yMin())
        j1 = cell_index(grid_y, box.yMax() - 1)
        length = (abs(cell_centre(grid_x, i1, die.xMax()) - cell_centre(grid_x, i0, die.xMax()))
                  + abs(cell_centre(grid_y, j1, die.yMax()) - cell_centre(grid_y, j0, die.yMax()))) / dbu
        lengths[guide.getLayer().getName()] += length
    guide_length[name] = lengths

    # Distance from each pin to the centre of its cell
    stub = 0.0
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        stub += (abs(x - cell_centre(grid_x, cell_index(grid_x, x), die.xMax()))
                 + abs(y - cell_centre(grid_y, cell_index(grid_y, y), die.yMax()))) / dbu
    pin_stub[name] = stub

# ROUTED WIRES
routed_database, routed_block = read_database(arguments.routed_odb)
if routed_block.getDbUnitsPerMicron() != dbu:
    fail(f"{arguments.routed_odb} and {arguments.grt_odb} differ in database units")
tech_layers = {layer.getName(): layer for layer in routed_database.getTech().getLayers()}

# Power shapes of the grid by layer, binned for look-up. The Metal1 rails go with every cell row, so the
# layer constants carry them and they are left out.
power_boxes = {}
power_bins = {}
for net in routed_block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia() or box.getWireShapeType() == "FOLLOWPIN":
                continue
            layer = box.getTechLayer().getName()
            rectangle = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            index = len(power_boxes.setdefault(layer, []))
            power_boxes[layer].append(rectangle)
            bins = power_bins.setdefault(layer, {})
            for i in range(int(rectangle[0] // BIN), int(rectangle[2] // BIN) + 1):
                for j in range(int(rectangle[1] // BIN), int(rectangle[3] // BIN) + 1):
                    bins.setdefault((i, j), []).append(index)
if not power_boxes:
    fail(f"{arguments.routed_odb} has no power straps")


def power_near(layer, rectangle):
    bins = power_bins.get(layer, {})
    found = set()
    for i in range(int(rectangle[0] // BIN), int(rectangle[2] // BIN) + 1):
        for j in range(int(rectangle[1] // BIN), int(rectangle[3] // BIN) + 1):
            found.update(bins.get((i, j), ()))
    return [power_boxes[layer][index] for index in found]


def overlap(low0, high0, low1, high1):
    return max(0.0, min(high0, high1) - max(low0, low1))


def strap_runs(layer, start, end):
    # Run beside a power shape on the layer within one pitch, and under or over one on the next layer
    tech_layer = tech_layers[layer]
    half = tech_layer.getWidth() / dbu / 2
    pitch = tech_layer.getPitch() / dbu
    horizontal = start[1] == end[1]
    low = (min(start[0], end[0]), min(start[1], end[1]))
    high = (max(start[0], end[0]), max(start[1], end[1]))
    shape = (low[0] - (0 if horizontal else half), low[1] - (half if horizontal else 0),
             high[0] + (0 if horizontal else half), high[1] + (half if horizontal else 0))
    along, across = (0, 1) if horizontal else (1, 0)
    beside = 0.0
    for box in power_near(layer, (shape[0] - pitch, shape[1] - pitch, shape[2] + pitch, shape[3] + pitch)):
        gap = max(box[across] - shape[across + 2], shape[across] - box[across + 2])
        if 0 <= gap <= pitch:
            beside += overlap(shape[along], shape[along + 2], box[along], box[along + 2])
    crossing = 0.0
    level = tech_layer.getRoutingLevel()
    for other in routing_layers:
        if abs(other.getRoutingLevel() - level) != 1:
            continue
        for box in power_near(other.getName(), shape):
            if overlap(shape[across], shape[across + 2], box[across], box[across + 2]) > 0:
                crossing += overlap(shape[along], shape[along + 2], box[along], box[along + 2])
    return beside, crossing


routed_length = {}
beside_strap = {}
across_strap = {}
pin_vias = {}
for name in names:
    net = routed_block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"{name} has no routed wire in {arguments.routed_odb}")
    pins = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    lengths = dict.fromkeys(layer_names, 0.0)
    beside = dict.fromkeys(layer_names, 0.0)
    across = dict.fromkeys(layer_names, 0.0)
    vias = 0
    patches = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            previous = tuple(coordinate / dbu for coordinate in decoder.getPoint())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(coordinate / dbu for coordinate in decoder.getPoint()[:2])
            if previous is not None and point != previous:
                if point[0] != previous[0] and point[1] != previous[1]:
                    fail(f"{name} has a diagonal wire on {layer} at {previous}")
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                runs = strap_runs(layer, previous, point)
                beside[layer] += runs[0]
                across[layer] += runs[1]
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if previous is None:
                fail(f"{name} has a via without a point in {arguments.routed_odb}")
            x, y = previous[0] * dbu, previous[1] * dbu
            at_pin = any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in pins)
            vias += 1 if at_pin else 0
            layer = decoder.getLayer().getName()
        elif opcode == odb.dbWireDecoder.RECT:
            patches += 1
    routed_length[name] = lengths
    beside_strap[name] = beside
    across_strap[name] = across
    pin_vias[name] = vias
    # The database's length also counts a little at each via, and each of the detailed router's patches, whose
    # size the wrapper doesn't give: in P31's partition it exceeded the decoded length by 0.33 um a patch on
    # net300 (22 patches) and by at most 0.39 um a patch on any net with 20 or more
    reported = net.getWire().getLength() / dbu
    if abs(sum(lengths.values()) - reported) > 0.02 * reported + 2.0 + PATCH_LENGTH * patches:
        fail(f"{name}: {sum(lengths.values()):.1f} um of decoded wire against {reported:.1f} um in the database")

# FEATURES
layers = [layer for layer in layer_names
          if any(guide_length[name][layer] > 0 or routed_length[name][layer] > 0 for name in names)]
count = len(names)
checked = numpy.array([extracted[name][1] for name in names])
estimate = numpy.array([estimated[name][1] for name in names])
error = estimate - checked
signal_coupling = numpy.array([coupling[name] for name in names])
wire = signal_coupling + numpy.array([ground[name] for name in names])
port_load = wire - checked
estimate = estimate + port_load
guides = numpy.array([[guide_length[name][layer] for layer in layers] for name in names])
routes = numpy.array([[routed_length[name][layer] for layer in layers] for name in names])
stubs = numpy.array([pin_stub[name] for name in names])
beside = numpy.array([sum(beside_strap[name].values()) for name in names])
across = numpy.array([sum(across_strap[name].values()) for name in names])
vias = numpy.array([float(pin_vias[name]) for name in names])
weight = 1 / wire


def fit(columns, target):
    # Relative to each net's extracted capacitance, as the layer RC is fitted
    # Columns are normalized first, because lengths in um and capacitances in F differ by 1e16
    rows = columns * weight[:, None]
    norms = numpy.linalg.norm(rows, axis=0)
    norms[norms == 0] = 1
    solution = numpy.linalg.lstsq(rows / norms, target * weight, rcond=None)[0] / norms
    return solution, columns @ solution


def spread(target, model):
    return numpy.sqrt(numpy.mean(((target - model) * weight) ** 2))


# ESTIMATE
# The layer values that the estimate used, recovered from its guide lengths and the distance from each pin to
# its cell centre, which the estimate also wires
estimate_values, estimate_model = fit(numpy.column_stack([guides, stubs]), estimate)
layer_values = estimate_values[:len(layers)]
estimate_spread = spread(estimate, estimate_model)
if estimate_spread > 0.05:
    print(f"note  the estimate departs from its guide lengths by {estimate_spread:.1%} rms, so its own term is large")

# GUIDE AGAINST ROUTE
# At the recovered values. The length term takes the estimate's mean capacitance per um, the layer term the rest.
estimate_length = guides.sum(axis=1) + stubs
route_length = routes.sum(axis=1)
route_model = routes @ layer_values
per_micron = estimate_model / estimate_length
length_term = per_micron * (estimate_length - route_length)
layer_term = estimate_model - route_model - length_term

# EXTRACTION AGAINST ROUTE
# Each feature is taken against a typical net of the same routed length on each layer, because the layer
# constants already hold the typical amount. The extracted capacitance is then fitted on the routed lengths and
# these differences together, so the coupling slope also takes the ground capacitance that a neighbour shields.
def centred(feature):
    return feature - fit(routes, feature)[1]


coupling_per_layer = fit(routes, signal_coupling)[0]
features = numpy.column_stack([centred(signal_coupling), centred(beside), centred(across), centred(vias)])
solution, wire_model = fit(numpy.column_stack([routes, features]), wire)
wire_per_layer = solution[:len(layers)]
coupling_slope, beside_slope, across_slope, via_slope = solution[len(layers):]
layers_spread = spread(wire, fit(routes, wire)[1])
wire_spread = spread(wire, wire_model)
coupling_term = -coupling_slope * features[:, 0]
power_term = -(beside_slope * features[:, 1] + across_slope * features[:, 2])
via_term = -via_slope * features[:, 3]
constants_term = routes @ (layer_values - wire_per_layer)
estimate_term = estimate - estimate_model
unexplained_term = wire_model - wire
terms = numpy.column_stack([length_term, layer_term, coupling_term, power_term, via_term, constants_term,
                            estimate_term, unexplained_term])
if numpy.max(numpy.abs(terms.sum(axis=1) - error)) > 1e-6 * numpy.max(numpy.abs(error)):
    fail("the terms do not add up to the error of every net")

# ATTRIBUTION
# A term counts towards a net's error with the error's sign, so the shares of the absolute error add up to one
# and a term that offsets the error shows as negative. The main cause is the largest term in the error's
# direction. The relative share weighs every net alike, as the check does.
relative = error / checked
outside = numpy.abs(relative) > TOLERANCE
if not outside.any():
    fail("no net is outside the tolerance, so there is nothing to break down")
sign = numpy.sign(error)
aligned = terms * sign[:, None]
main = numpy.argmax(aligned, axis=1)
absolute = numpy.abs(error[outside]).sum()
absolute_relative = numpy.abs(relative[outside]).sum()
variance = numpy.sum((error - error.mean()) ** 2)

# REPORT
os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "nets.txt"), "w") as handle:
    handle.write("relative_error error_fF estimate_um routed_um coupling_fF beside_strap_um across_strap_um pin_vias "
                 + " ".join(f"{key}_fF" for key, _ in CAUSES) + " main name\n")
    for index, name in enumerate(names):
        handle.write(f"{relative[index]:+.4f} {error[index] * 1e15:+.3f} {estimate_length[index]:.1f} "
                     f"{route_length[index]:.1f} {signal_coupling[index] * 1e15:.3f} {beside[index]:.1f} "
                     f"{across[index]:.1f} {int(vias[index])} "
                     + " ".join(f"{value * 1e15:+.3f}" for value in terms[index])
                     + f" {CAUSES[main[index]][0]} {name}\n")

lines = [f"RC error of {arguments.level}: {outside.sum()} of {count} nets over 100 um outside {TOLERANCE:.0%}, "
         f"{absolute * 1e12:.3f} pF of absolute error",
         "",
         f"{'cause':<40} {'main':>6} {'of nets':>8} {'of error':>9} {'relative':>9} {'variance':>9}"]
for index, (key, label) in enumerate(CAUSES):
    nets = int(numpy.sum(outside & (main == index)))
    share = aligned[outside, index].sum() / absolute
    share_relative = (aligned[outside, index] / checked[outside]).sum() / absolute_relative
    explained = numpy.sum(terms[:, index] * (error - error.mean())) / variance
    lines.append(f"{label:<40} {nets:>6} {nets / outside.sum():>8.1%} {share:>9.1%} {share_relative:>9.1%} "
                 f"{explained:>9.1%}")
    print(f"FIGURE rc_breakdown_{key}_main_nets {nets}")
    print(f"FIGURE rc_breakdown_{key}_error_share {share:.3f}")

# Lengths and strap runs of the nets outside the tolerance
lines += ["",
          f"{'layer':<10} {'estimate':>9} {'extracted':>9} {'coupling':>9} {'guide':>9} {'routed':>9} "
          f"{'guide-route':>11} {'beside':>7} {'across':>7}",
          f"{'':<10} {'fF/um':>9} {'fF/um':>9} {'fF/um':>9} {'um':>9} {'um':>9} {'fF':>11} {'um':>7} {'um':>7}"]
for index, layer in enumerate(layers):
    rows = numpy.flatnonzero(outside)
    lines.append(f"{layer:<10} {layer_values[index] * 1e15:>9.4f} {wire_per_layer[index] * 1e15:>9.4f} "
                 f"{coupling_per_layer[index] * 1e15:>9.4f} {guides[rows, index].sum():>9.0f} "
                 f"{routes[rows, index].sum():>9.0f} "
                 f"{((guides[rows, index] - routes[rows, index]) * layer_values[index]).sum() * 1e15:>+11.1f} "
                 f"{sum(beside_strap[names[row]][layer] for row in rows):>7.0f} "
                 f"{sum(across_strap[names[row]][layer] for row in rows):>7.0f}")
lines += ["",
          f"estimate on guide lengths and pin stubs: {estimate_spread:.1%} rms apart, "
          f"pin stub {estimate_values[-1] * 1e15:.4f} fF/um",
          f"extraction on routed lengths: {layers_spread:.1%} rms apart, with the features {wire_spread:.1%}",
          f"extraction slopes: per fF of coupling {coupling_slope:+.3f} fF, beside a strap {beside_slope * 1e15:+.4f} "
          f"fF/um, across a strap {across_slope * 1e15:+.4f} fF/um, per pin-access via {via_slope * 1e15:+.3f} fF",
          f"SPEF read at a scale of {corner_scale:.4f}, {len(far)} nets differ from the check by more than 1%, "
          f"{int(numpy.sum(outside & (numpy.abs(error / wire) <= TOLERANCE)))} of them outside only for that",
          "",
          f"{'error':>7} {'routed':>7} {'main':<11} name"]
for index in sorted(numpy.flatnonzero(outside), key=lambda row: -abs(relative[row]))[:15]:
    lines.append(f"{relative[index]:>+7.1%} {route_length[index]:>7.0f} {CAUSES[main[index]][0]:<11} {names[index]}")
with open(os.path.join(arguments.out, "breakdown.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"FIGURE rc_breakdown_nets {count}")
print(f"FIGURE rc_breakdown_nets_outside {int(outside.sum())}")
