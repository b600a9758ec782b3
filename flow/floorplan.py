import filecmp
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pins import SIDES, expand, natural  # noqa: E402

SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

level = os.environ["DESIGN_NAME"]
results = os.environ["RESULTS_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/1_synth.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def tcl(command):
    design.evalTclString(command)


def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# CELL AREA
# Flip-flops count at their scan twin's area, and the buffers that ABC leaves are not counted.
def cell_area():
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_buf_"):
            continue
        name = SCAN_TWINS.get(master.getName())
        total += master_area(db.findMaster(name) if name else master)
    return total


macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: natural(inst.getName()))
measured = cell_area()


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


def halo_blockage(inst, halo):
    box = inst.getBBox()
    margin = to_dbu(halo)
    odb.dbBlockage_create(block, box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def place_pins(names, side, low, high, layer):
    """Spread pins evenly along one die edge between low and high um, in the order given."""
    if not names:
        return
    pitch = (high - low) / len(names)
    for index, name in enumerate(names):
        position = low + pitch * (index + 0.5)
        if side in ("west", "east"):
            x = 0 if side == "west" else die_width
            location = f"{x} {position:.3f}"
        else:
            y = 0 if side == "south" else die_height
            location = f"{position:.3f} {y}"
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} "
            f"-pin_size {{0.6 0.6}} -force_to_die_boundary")


def ports(*patterns):
    try:
        return expand(patterns, [bterm.getName() for bterm in block.getBTerms()])
    except KeyError as error:
        sys.exit(f"floorplan: no port matches {error}")


# ============================================================================
if level == "carrier_equalizer":
    given = os.environ.get("FLOORPLAN_CELL_AREA", "").strip()
    planned = float(given) if given else measured * float(os.environ["FLOORPLAN_GROWTH"])
    utilization = float(os.environ["FLOORPLAN_UTILIZATION"])
    print(f"floorplan: {measured:.0f} um2 of cells measured, {planned:.0f} um2 planned at {utilization:.0%}")
    lane_master = os.environ["LANE_SRAM"]
    lanes = [inst for inst in macros if inst.getMaster().getName() == lane_master]
    if len(lanes) not in (2, 3) or len(lanes) != len(macros):
        sys.exit(f"floorplan: expected two or three {lane_master}, found {len(lanes)} of {len(macros)} macros")
    halo = float(os.environ["MACRO_HALO"])
    margin = float(os.environ["DIE_MARGIN"])
    width = lanes[0].getMaster().getWidth() / dbu
    height = lanes[0].getMaster().getHeight() / dbu

    # OUTLINE
    # Two memories and three halos set the width; the height gives the cells their share of what is left.
    core_width = snap(2 * width + 3 * halo, SITE_WIDTH)
    macro_area = sum(master_area(inst.getMaster()) for inst in lanes)
    core_height = snap((planned / utilization + macro_area) / core_width, ROW_HEIGHT)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin} {margin} {margin + core_width:.3f} {margin + core_height:.3f}}} -site CoreSite")
    tcl(f"source $::env(MAKE_TRACKS)")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")

    # LANE MEMORIES
    # Lanes 0 and 1 sit side by side along the north edge with their pins facing south; a third lane's memory
    # lies along the south edge, flipped so its pins face north.
    top = margin + core_height - height
    for index, inst in enumerate(lanes[:2]):
        x = snap(margin + halo + index * (width + halo), SITE_WIDTH)
        place_macro(inst, x, math.floor((top - margin) / ROW_HEIGHT) * ROW_HEIGHT + margin, "R0")
    if len(lanes) == 3:
        place_macro(lanes[2], snap(margin + (core_width - width) / 2, SITE_WIDTH), margin, "MX")
    for inst in lanes:
        halo_blockage(inst, halo)

    # PINS
    # Samples, coefficient writes and accumulator reads enter in the west's northern half, the clock, reset
    # and test pins in its middle, error and configuration in its southern half. Outputs leave on the east.
    groups = {(side, part): ports(*patterns) for side, part, patterns in SIDES[level]}
    west_north = groups["west", "north"]
    west_middle = groups["west", "middle"]
    west_south = groups["west", "south"]
    east = groups["east", "all"]
    placed = set(west_north + west_middle + west_south + east)
    missing = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed)
    if missing:
        sys.exit(f"floorplan: ports with no side: {missing}")
    low, high = margin + 10, margin + core_height - 10
    middle = (low + high) / 2
    span = len(west_middle) * 6.0
    # Pins run south to north, so each group is reversed to keep the table's order from the north
    place_pins(list(reversed(west_south)), "west", low, middle - span / 2, "Metal3")
    place_pins(list(reversed(west_middle)), "west", middle - span / 2, middle + span / 2, "Metal3")
    place_pins(list(reversed(west_north)), "west", middle + span / 2, high, "Metal3")
    place_pins(list(reversed(east)), "east", low, high, "Metal3")

elif level == "equalizer":
    partitions = [inst for inst in macros if inst.getMaster().getName() == "carrier_equalizer"]
    masters = [inst for inst in macros if inst.getMaster().getName() == os.environ["MASTER_SRAM"]]
    if len(partitions) != 4 or len(masters) != 1 or len(macros) != 5:
        sys.exit(f"floorplan: expected four carrier_equalizer and one {os.environ['MASTER_SRAM']}, "
                 f"found {len(partitions)} and {len(masters)} of {len(macros)} macros")
    master = masters[0]
    halo = float(os.environ["MACRO_HALO"])
    margin = float(os.environ["DIE_MARGIN"])
    channel = float(os.environ["CHANNEL_WIDTH"])
    east_strip = float(os.environ["EAST_STRIP_WIDTH"])
    partition_width = partitions[0].getMaster().getWidth() / dbu
    partition_height = partitions[0].getMaster().getHeight() / dbu

    # SPINE
    # Every net between the top's logic and a partition runs up the spine, except the samples and outputs,
    # which cross straight from the west and east pins, and the clock, which has a trunk of its own.
    clock_net = block.findBTerm("clk").getNet()
    edge_port = re.compile(r"c\d_(in|out)_\w+(\[\d+\])?")
    spine_nets = set()
    for inst in partitions:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or net == clock_net:
                continue
            if any(edge_port.fullmatch(bterm.getName()) for bterm in net.getBTerms()):
                continue
            spine_nets.add(net.getName())
    adjustment = dict(re.findall(r"set_global_routing_layer_adjustment (\S+) ([\d.]+)",
                                 open(os.environ["FASTROUTE_TCL"]).read()))
    tracks_per_um = 0.0
    for name in ("Metal2", "Metal4"):
        pitch = db.getTech().findLayer(name).getPitch() / dbu
        tracks_per_um += (1 - float(adjustment.get(name, 0))) / pitch
    fill = float(os.environ["SPINE_FILL"])
    signal_width = len(spine_nets) / (fill * tracks_per_um)
    spine_width = snap(signal_width + float(os.environ["SPINE_RESERVE"]), SITE_WIDTH)
    print(f"floorplan: {len(spine_nets)} nets between the top's logic and the partitions; "
          f"Metal2 and Metal4 give {tracks_per_um:.2f} tracks per um after adjustment, so {signal_width:.1f} um "
          f"at {fill:.0%}; spine {spine_width:.2f} um with {os.environ['SPINE_RESERVE']} um for the clock trunk, "
          f"repeaters and straps ({spine_width * tracks_per_um:.0f} tracks)")

    # OUTLINE
    # The height is 1.6 times the width; what the stacked partitions leave at the south is the band. A strip
    # east of the partitions holds the output pins' buffers and the repeaters that repair legalizes there.
    core_width = snap(spine_width + partition_width + east_strip, SITE_WIDTH)
    die_width = core_width + 2 * margin
    core_height = snap(float(os.environ["DIE_ASPECT"]) * die_width - 2 * margin, ROW_HEIGHT)
    die_height = core_height + 2 * margin
    tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin} {margin} {margin + core_width:.3f} {margin + core_height:.3f}}} -site CoreSite")
    tcl(f"source $::env(MAKE_TRACKS)")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um "
          f"({die_height / die_width:.3f})")

    # PARTITIONS
    # Carrier 0 is northmost; every partition keeps R0, so its pins keep their sides. Each stands on the row
    # grid, and the plain channels between them are kept free of cells.
    partitions.sort(key=lambda inst: natural(inst.getName()))
    partition_x = snap(margin + spine_width, SITE_WIDTH)
    spans = []
    top = margin + core_height
    for inst in partitions:
        y = margin + math.floor((top - partition_height - margin) / ROW_HEIGHT) * ROW_HEIGHT
        place_macro(inst, partition_x, y, "R0")
        spans.append((y, y + partition_height))
        top = y - channel
    channels = [low - high for (low, _), (_, high) in zip(spans, spans[1:])]
    if max(channels) > 20.0:
        sys.exit(f"floorplan: channel of {max(channels):.2f} um between partitions, over 20 um")
    for (low, _), (_, high) in zip(spans, spans[1:]):
        odb.dbBlockage_create(block, to_dbu(partition_x), to_dbu(high), to_dbu(partition_x + partition_width),
                              to_dbu(low))

    # CHANNEL ROWS
    # A row that lies wholly inside a channel is cut back to its parts west and east of the partitions, 2 um
    # clear of them as the flow's row cutting leaves the rows beside a partition. The blockage above keeps such
    # a row empty, and the grid generator would otherwise join its rails to the grid by straps of its own on
    # TopMetal2 across the channel: two 6 um straps 2 um apart in a 10 um channel, where the kit's rule TM2.bR
    # wants 5 um beside a line over 5 um wide.
    cut = 0
    for row in list(block.getRows()):
        box = row.getBBox()
        inside = any(to_dbu(high) <= box.yMin() and box.yMax() <= to_dbu(low)
                     for (low, _), (_, high) in zip(spans, spans[1:]))
        if not inside or box.xMax() <= to_dbu(partition_x) or box.xMin() >= to_dbu(partition_x + partition_width):
            continue
        site = row.getSite()
        step = site.getWidth()
        origin_x, origin_y = row.getOrigin()
        west_sites = (to_dbu(partition_x - 2.0) - origin_x) // step
        east_x = origin_x + -(-(to_dbu(partition_x + partition_width + 2.0) - origin_x) // step) * step
        east_sites = (box.xMax() - east_x) // step
        name, orient = row.getName(), row.getOrient()
        odb.dbRow.destroy(row)
        if west_sites > 0:
            odb.dbRow_create(block, f"{name}_1", site, origin_x, origin_y, orient, "HORIZONTAL", west_sites, step)
        if east_sites > 0:
            odb.dbRow_create(block, f"{name}_2", site, east_x, origin_y, orient, "HORIZONTAL", east_sites, step)
        cut += 1
    print(f"floorplan: {cut} rows inside the channels cut back to the spine and the east strip")
    free = core_width * core_height - 4 * partition_width * partition_height - master_area(master.getMaster())
    print(f"floorplan: partitions at x {partition_x:.2f}, channels {', '.join(f'{c:.2f}' for c in channels)} um, "
          f"south band {spans[-1][0] - margin:.2f} um high; {measured:.0f} um2 of cells in {free:.0f} um2")

    # MASTER MEMORY
    # The memory lies in the band's south-west corner, flipped so that its pins face north to the engine,
    # which sits between it, the spine's south end and partition 3. The middle of the south edge stays free
    # for the clock root under the clk pin.
    place_macro(master, snap(margin + halo, SITE_WIDTH), margin, "MX")
    halo_blockage(master, halo)

    # SPINE KEEP-OUT
    # A soft blockage keeps global placement from filling the spine with the engine, monitors and register
    # file, which belong in the south band, and leaves it to the repeaters that repair adds later. The
    # spine's north end stays open for the register port.
    front_end = float(os.environ["FRONT_END_HEIGHT"])
    spine_blockage = odb.dbBlockage_create(block, to_dbu(margin), to_dbu(spans[-1][0]), to_dbu(partition_x),
                                           to_dbu(margin + core_height - front_end))
    spine_blockage.setSoft()

    # EAST STRIP KEEP-OUT
    # The strip east of the partitions is kept from global placement in the same way, for the output pins'
    # buffers and later repeaters. Open, it drew the MSE monitors' logic towards the partitions' east pins.
    strip_blockage = odb.dbBlockage_create(block, to_dbu(partition_x + partition_width), to_dbu(spans[-1][0]),
                                           to_dbu(margin + core_width), to_dbu(margin + core_height))
    strip_blockage.setSoft()

    # PINS
    # Samples and outputs face their own partition, the register port the spine's north end, and the clock,
    # reset and test pins the middle of the south edge.
    groups = {(side, part): ports(*patterns) for side, part, patterns in SIDES[level]}
    placed = set(name for group in groups.values() for name in group)
    missing = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed)
    if missing:
        sys.exit(f"floorplan: ports with no side: {missing}")
    for index, (low, high) in enumerate(spans):
        carrier = re.compile(rf"c{index}_")
        west = [name for name in groups["west", "samples"] if carrier.match(name)]
        east = [name for name in groups["east", "outputs"] if carrier.match(name)]
        place_pins(list(reversed(west)), "west", low + 10, high - 10, "Metal3")
        place_pins(list(reversed(east)), "east", low + 10, high - 10, "Metal3")
    place_pins(groups["north", "register port"], "north", margin + 5, margin + spine_width - 5, "Metal2")
    south = groups["south", "middle"]
    span = len(south) * 6.0
    place_pins(south, "south", die_width / 2 - span / 2, die_width / 2 + span / 2, "Metal2")

else:
    sys.exit(f"floorplan: no floorplan for {level}")

# Tracks come again from the flow's own MAKE_TRACKS after the DEF is read
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid.destroy(grid)
# The flow's floorplan step does not follow the DEF, so a changed DEF removes that step's result
target = os.environ["FLOORPLAN_DEF"]
fresh = target + ".new"
design.writeDef(fresh)
if os.path.exists(target) and filecmp.cmp(fresh, target, shallow=False):
    os.remove(fresh)
    print(f"floorplan: {target} unchanged")
else:
    os.replace(fresh, target)
    stale = os.path.join(results, "2_1_floorplan.odb")
    if os.path.exists(stale):
        os.remove(stale)
    print(f"floorplan: wrote {target}")
