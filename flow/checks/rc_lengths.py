import argparse
import sys

from openroad import Design, Tech

LEAST_LENGTH = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Signal nets over the length by their routed wire
count = 0
with open(arguments.out, "w") as handle:
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() != "SIGNAL" or net.isSpecial() or not wire:
            continue
        length = wire.getLength() / dbu
        if length > LEAST_LENGTH:
            handle.write(f"{length:.2f} {net.getName()}\n")
            count += 1
print(f"FIGURE routed_nets_over_{LEAST_LENGTH:.0f}um {count}")
if count == 0:
    print(f"FAIL  no routed net over {LEAST_LENGTH:.0f} um in {arguments.odb}")
    sys.exit(1)
