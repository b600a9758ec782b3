import os
import re
import sys

import odb
from openroad import Design, Tech

design = os.environ["VIEWS_DESIGN"]
lef = os.path.join(os.environ["VIEWS_DIR"], f"{design}.lef")
database = os.environ["VIEWS_DB"]

tech = Tech()
loaded = Design(tech)
loaded.readDb(database)
block = loaded.getBlock()

# HARD BLOCK ABSTRACTS
# A hard block in the database may come from an abstract without antenna data, as the partition does at the
# top until the top is built on its new abstract, so its pins take their areas from the abstract given here
abstracts = odb.dbDatabase.create()
odb.read_lef(abstracts, os.environ["VIEWS_TECH_LEF"])
for path in os.environ.get("VIEWS_BLOCK_LEF", "").split():
    odb.read_lef(abstracts, path)
    print(f"views: hard block pins without antenna data take it from {os.path.basename(path)}")


def abstract_of(mterm):
    master = abstracts.findMaster(mterm.getMaster().getName()) if mterm.getMaster().isBlock() else None
    return master.findMTerm(mterm.getName()) if master else None


def areas(mterm):
    """The pin's gate and diffusion area, None where the pin has no such data."""
    entries = []
    for candidate in (mterm, abstract_of(mterm)):
        if candidate is None:
            continue
        if candidate.hasDefaultAntennaModel():
            entries = candidate.getDefaultAntennaModel().getGateArea()
        diffusion = candidate.getDiffArea()
        if entries or diffusion:
            break
    # A pin may give its area once for each layer, so the largest entry is taken and no gate counts twice
    gate = max((area for area, _ in entries), default=None)
    diff = max((area for area, _ in diffusion), default=None)
    return gate, diff


# AREAS BEHIND EACH PIN
# Every gate on the pin's net counts, and every diffusion, which takes in the drivers and any antenna diode
totals = {}
unknown = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate_total = 0.0
    diff_total = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        gate, diff = areas(mterm)
        if mterm.getIoType() in ("INPUT", "INOUT") and gate is None and diff is None:
            unknown.append(f"{bterm.getName()} at {iterm.getInst().getName()}/{mterm.getName()}")
        gate_total += gate or 0.0
        diff_total += diff or 0.0
    totals[bterm.getName()] = (gate_total, diff_total)

# A pin with no data is neither a gate nor a diode as far as the abstract knows, and leaving it out would
# understate the gate area that the modem top's check sees, so the step stops
if unknown:
    print(f"Error: {len(unknown)} pins reach an input without antenna data: {'; '.join(unknown[:8])}")
    sys.exit(1)


# ABSTRACT
# The areas are written without a layer, so that they hold for a wire on any layer above the pin
def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


with open(lef) as source:
    text = source.read()
if "ANTENNA" in text:
    print(f"Error: {design}.lef already has antenna data")
    sys.exit(1)

written = set()


def annotate(found):
    name = found.group(1)
    if name not in totals:
        return found.group(0)
    gate, diff = totals[name]
    lines = []
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {number(diff)} ;")
    if gate > 0:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {number(gate)} ;"]
    written.add(name)
    body = found.group(2)
    use = re.search(r"^\s*USE\s+\S+\s*;\n", body, re.M) or re.search(r"^\s*DIRECTION\s+\S+\s*;\n", body, re.M)
    at = use.end() if use else 0
    return f"  PIN {name}\n{body[:at]}" + "".join(line + "\n" for line in lines) + f"{body[at:]}  END {name}"


text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1$", annotate, text, flags=re.M | re.S)
missing = sorted(set(totals) - written)
if missing:
    print(f"Error: {design}.lef has no pin for {' '.join(missing[:8])}")
    sys.exit(1)
with open(lef, "w") as output:
    output.write(text)

# SUMMARY
gates = [gate for gate, _ in totals.values() if gate > 0]
diffs = [diff for _, diff in totals.values() if diff > 0]
bare = sorted(name for name, (gate, diff) in totals.items() if gate == 0 and diff == 0)
print(f"views: ANTENNAGATEAREA on {len(gates)} of {len(totals)} signal pins, "
      f"{min(gates, default=0):.4f} to {max(gates, default=0):.4f} um2")
print(f"views: ANTENNADIFFAREA on {len(diffs)} of {len(totals)} signal pins, "
      f"{min(diffs, default=0):.4f} to {max(diffs, default=0):.4f} um2")
print(f"views: no antenna area on {len(bare)} pins" + (f": {' '.join(bare[:8])}" if bare else ""))
print(f"views: written {design}.lef from write_abstract_lef's abstract and the antenna areas in "
      f"{os.path.basename(database)}")
