import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pins import SIDES, expand  # noqa: E402

LAYERS = {
    "carrier_equalizer": {"signal": ("Metal2", "Metal5"), "supply": "TopMetal1"},
    "equalizer": {"signal": ("Metal2", "TopMetal1"), "supply": "TopMetal2"},
}
TOLERANCE = {"below": 0.10, "above": 0.04}
ROW_HEIGHT = 3.78

# Settings come from the flow's environment; a case file may replace some of them
settings = dict(os.environ)
if os.environ.get("FLOORPLAN_CASE"):
    with open(os.environ["FLOORPLAN_CASE"]) as handle:
        for line in handle:
            key, _, value = line.strip().partition("=")
            if key and not key.startswith("#"):
                settings[key.strip()] = value.strip()

level = settings["DESIGN_NAME"]
stage = settings.get("FLOORPLAN_CHECK_STAGE", "3_place")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(settings["RESULTS_DIR"], f"{stage}.odb"))
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
roles = json.load(open(settings["KIT_CELL_ROLES"]))["roles"]
failures = []
passes = []


def check(condition, message):
    (passes if condition else failures).append(message)


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
physical = set(roles["fill"]) | set(roles["decap"]) | set(roles["antenna"])

# UTILIZATION
# The partitions have a utilization target; the top's cells fill only what the partitions leave free
partitions = [inst for inst in macros if inst.getMaster().getName() == "carrier_equalizer"]
memories = [inst for inst in macros if inst not in partitions]
cells = sum(area(inst.getBBox()) for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getName() not in physical)
macro_area = sum(area(inst.getBBox()) for inst in macros)
utilization = cells / (area(core) - macro_area)
if "FLOORPLAN_UTILIZATION" in settings:
    target = float(settings["FLOORPLAN_UTILIZATION"])
    check(target - TOLERANCE["below"] <= utilization <= target + TOLERANCE["above"],
          f"utilization {utilization:.1%} of the core less macros, target {target:.0%} "
          f"(-{TOLERANCE['below']:.0%} / +{TOLERANCE['above']:.0%} before the tree)")
else:
    print(f"note  utilization {utilization:.1%} of the core less macros, no target at this level")

# KEEP-OUTS
halo = int(round(float(settings["MACRO_HALO"]) * dbu))
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in memories:
    box = inst.getBBox()
    covered = any(b.xMin() <= box.xMin() - halo and b.yMin() <= max(box.yMin() - halo, core.yMin())
                  and b.xMax() >= box.xMax() + halo and b.yMax() >= min(box.yMax() + halo, core.yMax())
                  for b in blockages)
    check(covered, f"{inst.getName()} has a placement blockage of {settings['MACRO_HALO']} um around it")
    intruders = [other.getName() for other in block.getInsts()
                 if not other.getMaster().isBlock() and other.isPlaced()
                 and other.getBBox().xMax() > box.xMin() - halo and other.getBBox().xMin() < box.xMax() + halo
                 and other.getBBox().yMax() > box.yMin() - halo and other.getBBox().yMin() < box.yMax() + halo]
    check(not intruders, f"no cell inside {inst.getName()}'s keep-out ({len(intruders)} found"
                         f"{': ' + ', '.join(intruders[:3]) if intruders else ''})")

# MACRO ORIENTATION
if level == "carrier_equalizer":
    lanes = sorted(macros, key=lambda inst: inst.getBBox().yMax(), reverse=True)
    check(len(lanes) in (2, 3) and all(inst.getMaster().getName() == settings["LANE_SRAM"] for inst in lanes),
          f"two or three lane memories of {settings['LANE_SRAM']} ({len(lanes)} macros)")
    for inst in lanes[:2]:
        near_top = core.yMax() - inst.getBBox().yMax() < int(ROW_HEIGHT * dbu)
        check(inst.getOrient() == "R0" and near_top,
              f"{inst.getName()} along the north edge, pins facing south ({inst.getOrient()})")
    for inst in lanes[2:]:
        check(inst.getOrient() == "MX" and inst.getBBox().yMin() - core.yMin() < int(ROW_HEIGHT * dbu),
              f"{inst.getName()} along the south edge, flipped ({inst.getOrient()})")

if level == "equalizer":
    stack = sorted(partitions, key=lambda inst: inst.getName())
    check(len(stack) == 4, f"four partitions ({len(stack)})")
    check(all(inst.getOrient() == "R0" for inst in stack),
          f"partitions in R0 ({', '.join(inst.getOrient() for inst in stack)})")
    check(all(a.getBBox().yMin() > b.getBBox().yMax() for a, b in zip(stack, stack[1:])),
          "partitions stacked north to south in carrier order")
    gaps = [(a.getBBox().yMin() - b.getBBox().yMax()) / dbu for a, b in zip(stack, stack[1:])]
    check(all(gap <= 20.0 for gap in gaps), f"channels at most 20 um ({', '.join(f'{gap:.2f}' for gap in gaps)})")
    for inst in memories:
        check(inst.getOrient() == "MX" and inst.getBBox().yMin() - core.yMin() < int(ROW_HEIGHT * dbu),
              f"{inst.getName()} along the south edge, pins facing north ({inst.getOrient()})")

# PIN SIDES AND ORDER
names = [bterm.getName() for bterm in block.getBTerms() if not bterm.getNet().isSpecial()]
seen = set()
for side, part, patterns in SIDES.get(level, []):
    try:
        group = expand(patterns, names)
    except KeyError as error:
        check(False, f"port pattern {error} matches a port")
        continue
    seen.update(group)
    wrong, places = [], []
    for name in group:
        bterm = block.findBTerm(name)
        pins = bterm.getBPins()
        if not pins:
            wrong.append(name)
            continue
        box = pins[0].getBBox()
        where = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if not where[side]:
            wrong.append(name)
        places.append((box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2)
    ordered = all(a > b for a, b in zip(places, places[1:])) if side in ("west", "east") else \
        all(a < b for a, b in zip(places, places[1:]))
    check(not wrong, f"{side} {part} pins on the {side} edge ({len(group) - len(wrong)} of {len(group)})")
    check(ordered, f"{side} {part} pins in order from {'north' if side in ('west', 'east') else 'west'}")
check(seen == set(names) or not SIDES.get(level), f"every port has a side ({len(set(names) - seen)} without)")

# SCAN CHAINS
chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
offset = int(settings["SCAN_PORT_OFFSET"])


def clock_root(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(32):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        driver = next((b for b in net.getBTerms() if b.getIoType() == "INPUT"), None)
        if driver:
            return driver.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        iterm = source.findITerm("CLK") or source.findITerm("A")
    return None


def scan_loads(net):
    """Scan inputs that a net reaches, through the buffers and delay cells that repair added."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif re.match(r"sg13g2_(buf|dlygate)", iterm.getInst().getMaster().getName()) \
                    and not iterm.getInst().getName().startswith("scan_out_buffer"):
                pending.append(iterm.getInst().findITerm("X").getNet())
    return found


# Spare flip-flops have their pins tied and join no chain
scan_flops = {inst.getName() for inst in block.getInsts()
              if inst.findITerm("SCD") and not inst.getName().startswith("spare_")}
chained = set()
for index, clock in enumerate(chain_clocks):
    port = offset + index
    start = block.findBTerm(f"scan_in[{port}]")
    end = block.findBTerm(f"scan_out[{port}]")
    if start is None or end is None or start.getNet() is None:
        check(False, f"chain {port} has its scan_in and scan_out ports")
        continue
    net, length, clocks, last = start.getNet(), 0, set(), None
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        if inst.getName() in chained:
            break
        chained.add(inst.getName())
        clocks.add(clock_root(inst))
        length += 1
        last = inst
        net = inst.findITerm("Q").getNet()
        if net is None:
            break
    reaches_port = net is not None and (end.getNet() == net or any(
        i.getInst().getMaster().getName().startswith("sg13g2_buf") and
        i.getInst().findITerm("X").getNet() == end.getNet() for i in net.getITerms() if i.isInputSignal()))
    check(length > 0 and reaches_port, f"chain {port} runs from scan_in to scan_out ({length} flip-flops)")
    check(clocks == {clock}, f"chain {port} stays on {clock} ({', '.join(sorted(map(str, clocks)))})")
    if last is not None:
        # A synchronizer's first stage feeds only the next stage's D; ending a chain on one adds a load
        q_net = last.findITerm("Q").getNet()
        functional = [i for i in q_net.getITerms() if i.isInputSignal() and i.getMTerm().getName() != "SCD"
                      and not i.getInst().getName().startswith("scan_out_buffer")]
        first_stage = len(functional) == 1 and functional[0].getMTerm().getName() == "D" \
            and functional[0].getInst().findITerm("SCD") is not None
        check(not first_stage, f"chain {port} does not end on a synchronizer's first stage ({last.getName()})")
check(chained == scan_flops, f"every scan flip-flop in a chain ({len(scan_flops - chained)} left out)")
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in
         ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1")]
check(not plain, f"no flip-flop without scan ({len(plain)} found)")

# ROUTING LAYERS
low, high = LAYERS[level]["signal"]
check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
      f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
      f"wanted {low} to {high}")
fastroute = open(settings["FASTROUTE_TCL"]).read() if os.path.exists(settings.get("FASTROUTE_TCL", "")) else ""
check(f"-signal {low}-{high}" in fastroute, f"global router limited to {low}-{high}")
layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if not bterm.getNet().isSpecial()
              for pin in bterm.getBPins() for box in pin.getBoxes()}
check(all(layer_order.index(low) <= layer_order.index(name) <= layer_order.index(high) for name in pin_layers),
      f"signal pins on {', '.join(sorted(pin_layers))}")
supply = LAYERS[level]["supply"]
supply_pins = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
               for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pins == {supply}, f"supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}, wanted {supply}")

# FILL CELLS
# Decap takes every gap that it fits, plain fill the narrower rest
fill = settings.get("FILL_CELLS", "").split()
check(fill and all(name in roles["decap"] + roles["fill"] for name in fill)
      and any(name in roles["decap"] for name in fill) and fill[0] in roles["decap"],
      f"FILL_CELLS are decap first, then fill cells ({' '.join(fill)})")

# CELL ROLES IN THE FINAL DATABASE
if stage == "6_final":
    listed = {name for names in roles.values() for name in names}
    counts = {}
    unlisted = set()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            continue
        if name not in listed:
            unlisted.add(name)
        role = next((role for role in ("decap", "fill", "antenna") if name in roles[role]), "logic")
        counts[role] = counts.get(role, 0) + 1
    check(not unlisted, f"every placed cell is in a role of the technology set-up"
          f"{' (not: ' + ', '.join(sorted(unlisted)) + ')' if unlisted else ''}")
    check(counts.get("decap", 0) > 0 and all(
        inst.getMaster().getName() in fill for inst in block.getInsts()
        if inst.getMaster().getName() in roles["fill"] + roles["decap"]),
        f"decap and fill from FILL_CELLS only: {counts.get('decap', 0)} decap, {counts.get('fill', 0)} fill cells")

for message in passes:
    print(f"pass  {message}")
for message in failures:
    print(f"FAIL  {message}")
print(f"floorplan check: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
