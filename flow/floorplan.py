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
given = os.environ.get("FLOORPLAN_CELL_AREA", "").strip()
planned = float(given) if given else measured * float(os.environ["FLOORPLAN_GROWTH"])
utilization = float(os.environ["FLOORPLAN_UTILIZATION"])
print(f"floorplan: {measured:.0f} um2 of cells measured, {planned:.0f} um2 planned at {utilization:.0%}")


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

else:
    sys.exit(f"floorplan: no floorplan for {level}")

# Tracks come again from the flow's own MAKE_TRACKS after the DEF is read
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid.destroy(grid)
design.writeDef(os.environ["FLOORPLAN_DEF"])
print(f"floorplan: wrote {os.environ['FLOORPLAN_DEF']}")
