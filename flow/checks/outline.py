import argparse
import re
import sys

from openroad import Design, Tech

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT = 20.0
PARTITIONS = 4

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--case", help="a script that edits the block before the checks")
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if arguments.case:
    exec(open(arguments.case).read(), {"block": block, "design": design})

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = 0


def check(condition, message):
    global failures
    print(("pass  " if condition else "FAIL  ") + message)
    failures += 0 if condition else 1


def microns(value):
    return value / dbu


# OUTLINE
width = microns(die.xMax() - die.xMin())
height = microns(die.yMax() - die.yMin())
aspect = height / width
print(f"FIGURE die_width_um {width:.2f}")
print(f"FIGURE die_height_um {height:.2f}")
print(f"FIGURE aspect_ratio {aspect:.4f}")
check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
      f"height {aspect:.4f} times the width, wanted {ASPECT} within {ASPECT_TOLERANCE:.0%}")

# CHANNELS
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "carrier_equalizer"),
                    key=lambda inst: inst.getName())
check(len(partitions) == PARTITIONS, f"{PARTITIONS} partitions ({len(partitions)} found)")
check([inst.getName() for inst in partitions] == [f"u_carrier{n}" for n in range(PARTITIONS)],
      f"partitions u_carrier0 to u_carrier{PARTITIONS - 1} ({', '.join(inst.getName() for inst in partitions)})")
boxes = [inst.getBBox() for inst in partitions]
check(all(upper.yMin() >= lower.yMax() for upper, lower in zip(boxes, boxes[1:])),
      "partitions stacked north to south from carrier 0")
channels = [microns(upper.yMin() - lower.yMax()) for upper, lower in zip(boxes, boxes[1:])]
overlaps = [min(upper.xMax(), lower.xMax()) > max(upper.xMin(), lower.xMin())
            for upper, lower in zip(boxes, boxes[1:])]
check(all(overlaps), "each channel lies between partitions that face each other")
if channels:
    print(f"FIGURE channel_width_max_um {max(channels):.2f}")
for index, channel in enumerate(channels):
    check(0 <= channel <= CHANNEL_LIMIT,
          f"channel between carrier {index} and {index + 1} is {channel:.2f} um, at most {CHANNEL_LIMIT:.0f}")


# PINS
def place(name):
    bterm = block.findBTerm(name)
    pins = bterm.getBPins() if bterm else []
    if not pins:
        return None
    box = pins[0].getBBox()
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north"
    else:
        side = "inside"
    return side, microns((box.xMin() + box.xMax()) / 2), microns((box.yMin() + box.yMax()) / 2)


ports = [bterm.getName() for bterm in block.getBTerms() if not bterm.getSigType() in ("POWER", "GROUND")]
placed = {name: place(name) for name in ports}
check(all(placed.values()), f"every signal port has a pin ({sum(1 for p in placed.values() if not p)} without)")


def group(pattern):
    return [name for name in ports if re.fullmatch(pattern, name) and placed[name]]


def on_side(names, side, label):
    wrong = [name for name in names if placed[name][0] != side]
    check(names and not wrong, f"{label} on the {side} edge ({len(names) - len(wrong)} of {len(names)}"
                               f"{', not ' + ' '.join(wrong[:4]) if wrong else ''})")


def carrier_order(suffixes, side, label):
    """Every pin of carrier n lies north of every pin of carrier n + 1."""
    carriers = [group(rf"c{n}_({suffixes})(\[\d+\])?") for n in range(PARTITIONS)]
    on_side([name for names in carriers for name in names], side, label)
    ordered = all(names for names in carriers) and all(
        min(placed[name][2] for name in upper) > max(placed[name][2] for name in lower)
        for upper, lower in zip(carriers, carriers[1:]))
    check(ordered, f"{label} in carrier order with carrier 0 northmost")
    return [name for names in carriers for name in names]


samples = carrier_order("in_i|in_q|in_valid", "west", "samples")
outputs = carrier_order("out_i|out_q|out_dec_i|out_dec_q|out_valid", "east", "outputs")
register_port = group(r"reg_\w+(\[\d+\])?")
on_side(register_port, "north", "register port")
test = group(r"(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])")
on_side(test, "south", "clock, reset and scan pins")
third = width / 3
middle = [name for name in test if third <= placed[name][1] - microns(die.xMin()) <= 2 * third]
check(test and len(middle) == len(test),
      f"clock, reset and scan pins in the middle third of the south edge ({len(middle)} of {len(test)})")
expected = {"clk", "rst_n", "reg_clk", "reg_rst_n", "scan_en", "test_mode"}
check(expected <= set(ports), f"ports {' '.join(sorted(expected))} exist")
listed = set(samples) | set(outputs) | set(register_port) | set(test)
check(listed == set(ports), f"every port is in a group ({len(set(ports) - listed)} left out"
                            f"{': ' + ' '.join(sorted(set(ports) - listed)[:4]) if set(ports) - listed else ''})")

print(f"outline check: {failures} failed")
sys.exit(1 if failures else 0)
