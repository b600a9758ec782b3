import argparse
import os
import re
import subprocess
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LEAST_LENGTH = 100.0
TOLERANCE = 0.10
CONGESTION_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hooks", "rc_congestion.tcl")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# EXTRACTION SESSION
# Each net's routed length by layer and vias by cut, then OpenRCX on the routed database as the correlation
# check runs it
def extract_session(arguments):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    decoder_type = odb.dbWireDecoder
    starts = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    with open(os.path.join(arguments.work, "routed.txt"), "w") as handle:
        for net in block.getNets():
            wire = net.getWire()
            if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or not wire:
                continue
            lengths = dict.fromkeys(LAYERS, 0)
            vias = dict.fromkeys(CUTS, 0)
            decoder = decoder_type()
            decoder.begin(wire)
            layer, last = None, None
            while True:
                opcode = decoder.next()
                if opcode == decoder_type.END_DECODE:
                    break
                if opcode in starts:
                    layer, last = decoder.getLayer().getName(), None
                elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                    point = decoder.getPoint()
                    if last is not None and layer in lengths:
                        lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point[:2]
                elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
                    via = decoder.getVia() if opcode == decoder_type.VIA else decoder.getTechVia()
                    cuts = {box.getTechLayer().getName() for box in via.getBoxes()
                            if box.getTechLayer() and box.getTechLayer().getType() == "CUT"}
                    for cut in cuts & set(CUTS):
                        vias[cut] += 1
                    bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                    layer = top if layer == bottom else bottom
            handle.write(" ".join([net.getSigType(), f"{wire.getLength() / dbu:.2f}"]
                                  + [f"{lengths[name] / dbu:.3f}" for name in LAYERS]
                                  + [str(vias[name]) for name in CUTS] + [net.getName()]) + "\n")

    # Extraction drops the router's patches from the wires, so it follows the lengths
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {{{arguments.rules}}}")
    design.evalTclString(f"write_spef {{{os.path.join(arguments.work, 'extracted.spef')}}}")


# ESTIMATE SESSION
# The global-route estimate seen one layer at a time. A run gives its layer 1 pF/um and no resistance, and
# the via above it 1 kOhm with every other layer and via at zero, so a net's capacitance in that run is its
# length on the layer and its resistance the number of those vias, exactly as estimate_parasitics counts them.
def estimate_session(arguments):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    for library in arguments.libs:
        design.evalTclString(f"read_liberty {{{library}}}")
    if str(design.evalTclString("grt::have_routes")).strip() != "1":
        fail(f"{arguments.odb} holds no global route")
    design.evalTclString("set_wire_rc -signal -resistance 0 -capacitance 0")
    design.evalTclString("set_wire_rc -clock -resistance 0 -capacitance 0")
    for layer, cut in zip(LAYERS, CUTS):
        for other in LAYERS:
            design.evalTclString(f"set_layer_rc -layer {other} -resistance 0 -capacitance {int(other == layer)}")
        for other in CUTS:
            design.evalTclString(f"set_layer_rc -via {other} -resistance {int(other == cut)}")
        spef = os.path.join(arguments.work, f"guides_{layer}.spef")
        design.evalTclString(f"estimate_parasitics -global_routing -spef_file {{{spef}}}")

    with open(os.path.join(arguments.work, "nets.txt"), "w") as handle:
        for net in design.getBlock().getNets():
            if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK"):
                handle.write(f"{net.getSigType()} {net.getName()}\n")

    # Guide length and track usage of each net by layer, as the congestion estimate sees them
    design.evalTclString(f"source {{{CONGESTION_TCL}}}")
    design.evalTclString(f"::congestion_dump {{{os.path.join(arguments.work, 'congestion.txt')}}}")


# READING
def read_spef(path):
    units = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    names, nets = {}, {}
    capacitance_unit = resistance_unit = None
    section, current = None, None
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                capacitance_unit = float(fields[1]) * units[fields[2]]
            elif keyword == "*R_UNIT":
                resistance_unit = float(fields[1]) * units[fields[2]]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if capacitance_unit is None or resistance_unit is None:
                    fail(f"{path} has a net before its units")
                name = plain(names.get(fields[1], fields[1]))
                current = [float(fields[2]) * capacitance_unit, 0.0]
                nets[name] = current
                section = None
            elif keyword in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = keyword
            elif keyword == "*RES":
                section = "res"
            elif section == "map" and re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number} can't be read: {line.strip()}")
                current[1] += float(fields[3]) * resistance_unit
            elif section in ("map", "*CONN", "*CAP", "*PORTS") or keyword.startswith("*"):
                continue
            else:
                fail(f"{path}:{number} can't be read: {line.strip()}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_routed(path):
    nets = {}
    for line in open(path):
        fields = line.rstrip("\n").split(" ", 2 + len(LAYERS) + len(CUTS))
        values = [float(value) for value in fields[1:-1]]
        nets[plain(fields[-1])] = (fields[0], values[0], values[1:1 + len(LAYERS)], values[1 + len(LAYERS):])
    return nets


# Resistance (Ohm/um or Ohm a cut) and capacitance (F/um) from the technology LEF's sheet and edge values. The
# database's own layer values can't serve, because set_layer_rc in the flow overwrites them.
def read_technology(path):
    values, layer, fields = {}, None, {}
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"LAYER (\S+)", line)
        if match:
            layer, fields = match.group(1), {}
            continue
        if layer is None:
            continue
        if line == f"END {layer}":
            if fields.get("TYPE") == "ROUTING" and layer in LAYERS:
                width = fields["WIDTH"]
                values[layer] = (fields["RPERSQ"] / width,
                                 (fields["CPERSQDIST"] * width + 2 * fields["EDGECAPACITANCE"]) * 1e-12)
            elif fields.get("TYPE") == "CUT" and layer in CUTS:
                values[layer] = (fields["RESISTANCE"], 0.0)
            layer = None
            continue
        for pattern, key in ((r"TYPE (\w+) ;", "TYPE"), (r"WIDTH ([\d.Ee+-]+) ;", "WIDTH"),
                             (r"RESISTANCE RPERSQ ([\d.Ee+-]+) ;", "RPERSQ"),
                             (r"RESISTANCE ([\d.Ee+-]+) ;", "RESISTANCE"),
                             (r"CAPACITANCE CPERSQDIST ([\d.Ee+-]+) ;", "CPERSQDIST"),
                             (r"EDGECAPACITANCE ([\d.Ee+-]+) ;", "EDGECAPACITANCE")):
            match = re.fullmatch(pattern, re.sub(r"\s+", " ", line))
            if match:
                fields[key] = match.group(1) if key == "TYPE" else float(match.group(1))
    missing = [name for name in LAYERS + CUTS if name not in values]
    if missing:
        fail(f"{path} has no resistance or capacitance for {' '.join(missing)}")
    return values


# LEVEL DATA
# For every net: its routed length, its extracted wire capacitance (F) and resistance (Ohm), its guide
# length by layer (um) and guide vias by cut, and its routed length by layer and vias by cut
class Level:
    def __init__(self, name, grt, routed, work):
        self.name = name
        extracted = read_spef(os.path.join(work, "extracted.spef"))
        routed_nets = read_routed(os.path.join(work, "routed.txt"))
        guides = {layer: read_spef(os.path.join(work, f"guides_{layer}.spef")) for layer in LAYERS}
        kinds = {}
        for line in open(os.path.join(work, "nets.txt")):
            kind, name_in_db = line.rstrip("\n").split(" ", 1)
            if plain(name_in_db) in kinds:
                fail(f"{name}: two nets are named {plain(name_in_db)} once their escapes are removed")
            kinds[plain(name_in_db)] = kind

        self.long, self.all_nets = [], []
        for net, kind in kinds.items():
            is_long = kind == "SIGNAL" and net in routed_nets and routed_nets[net][1] > LEAST_LENGTH
            if any(net not in guides[layer] for layer in LAYERS):
                if is_long:
                    fail(f"{name}: long net {net} has no global-route estimate")
                continue
            guide_lengths = [guides[layer][net][0] * 1e12 for layer in LAYERS]
            guide_vias = [round(guides[layer][net][1] / 1e3) for layer in LAYERS]
            self.all_nets.append((kind, guide_lengths))
            if not is_long:
                continue
            if net not in extracted:
                fail(f"{name}: long net {net} has no extracted parasitics")
            _, length, routed_lengths, routed_vias = routed_nets[net]
            capacitance, resistance = extracted[net]
            if capacitance <= 0 or resistance <= 0:
                fail(f"{name}: long net {net} has no extracted wire")
            self.long.append((net, length, capacitance, resistance, guide_lengths, guide_vias,
                              routed_lengths, routed_vias))
        missing = [net for net, (kind, length, _, _) in routed_nets.items()
                   if kind == "SIGNAL" and length > LEAST_LENGTH and net not in kinds]
        if missing:
            fail(f"{name}: {len(missing)} long routed nets are not in {grt}, such as {missing[0]}")
        if not self.long:
            fail(f"{name}: no routed signal net over {LEAST_LENGTH:.0f} um in {routed}")

        self.congestion = {}
        for line in open(os.path.join(work, "congestion.txt")):
            fields = line.rstrip("\n").split(" ", 5)
            self.congestion.setdefault(plain(fields[5]), {})[fields[0]] = [float(value) for value in fields[1:5]]
        missing = [row[0] for row in self.long if row[0] not in self.congestion]
        if missing:
            fail(f"{name}: long net {missing[0]} and {len(missing) - 1} more have no guides in the congestion dump")


# FITTING
# Relative least squares with a Huber weight at the tolerance, so that a net already within 10% counts fully
# and an outlier counts in proportion; a column that goes negative is dropped and the rest fitted again
def fit(columns, target):
    active = [index for index in range(columns.shape[1]) if columns[:, index].sum() > 0]
    values = numpy.zeros(columns.shape[1])
    weights = numpy.ones(len(target))
    for _ in range(60):
        scaled = columns[:, active] / target[:, None] * numpy.sqrt(weights)[:, None]
        solution = numpy.linalg.lstsq(scaled, numpy.sqrt(weights), rcond=None)[0]
        if (solution <= 0).any():
            active = [index for index, value in zip(active, solution) if value > 0]
            weights = numpy.ones(len(target))
            continue
        values = numpy.zeros(columns.shape[1])
        values[active] = solution
        error = numpy.abs(columns @ values / target - 1)
        weights = numpy.where(error <= TOLERANCE, 1.0, TOLERANCE / numpy.maximum(error, TOLERANCE))
    return values


# CONGESTION MODEL
# The capacitance that extraction finds beyond the layer RC's estimate, per um of guide on each layer, as
# base + own * usage + below * usage below + above * usage above. Fitted like the layers, with slopes of
# either sign, on top of the layer values.
CONGESTION_LAYERS = LAYERS[1:]


def congestion_columns(level, layers):
    rows = []
    for row in level.long:
        features = level.congestion[row[0]]
        columns = []
        for layer in layers:
            length, own, below, above = features.get(layer, (0.0, 0.0, 0.0, 0.0))
            columns += [length, length * own, length * below, length * above]
        rows.append(columns)
    return numpy.array(rows)


def congestion_estimate(level, values):
    guide_lengths = numpy.array([row[4] for row in level.long])
    return guide_lengths @ numpy.array([values[name][1] for name in LAYERS])


def congestion_fit(level, values):
    layers = [layer for layer in CONGESTION_LAYERS
              if sum(level.congestion[row[0]].get(layer, (0.0,))[0] for row in level.long) > 0]
    columns = congestion_columns(level, layers)
    target = numpy.array([row[2] for row in level.long])
    estimate = congestion_estimate(level, values)
    weights = numpy.ones(len(target))
    for _ in range(60):
        scaled = columns / target[:, None] * numpy.sqrt(weights)[:, None]
        solution = numpy.linalg.lstsq(scaled, (1 - estimate / target) * numpy.sqrt(weights), rcond=None)[0]
        error = numpy.abs((estimate + columns @ solution) / target - 1)
        weights = numpy.where(error <= TOLERANCE, 1.0, TOLERANCE / numpy.maximum(error, TOLERANCE))
    return layers, solution


def congestion_summary(level, values, layers, solution):
    estimate = congestion_estimate(level, values) + congestion_columns(level, layers) @ solution
    error = estimate / numpy.array([row[2] for row in level.long]) - 1
    return (f"{level.name} capacitance with track usage: {numpy.mean(numpy.abs(error) <= TOLERANCE):.1%} of "
            f"{len(error)} nets within {TOLERANCE:.0%}, mean error {error.mean():+.1%}, 90th percentile of the error "
            f"size {numpy.percentile(numpy.abs(error), 90):.1%}")


def level_fits(level):
    table = level.long
    capacitance = numpy.array([row[2] for row in table])
    resistance = numpy.array([row[3] for row in table])
    guide_lengths = numpy.array([row[4] for row in table])
    guide_vias = numpy.array([row[5] for row in table], dtype=float)
    routed_lengths = numpy.array([row[6] for row in table])
    routed_vias = numpy.array([row[7] for row in table])
    return {"guides": (fit(guide_lengths, capacitance),
                       fit(numpy.hstack([guide_lengths, guide_vias]), resistance)),
            "routed": (fit(routed_lengths, capacitance),
                       fit(numpy.hstack([routed_lengths, routed_vias]), resistance))}


def summary(level, values):
    guide_lengths = numpy.array([row[4] for row in level.long])
    guide_vias = numpy.array([row[5] for row in level.long])
    figures = []
    for part, modelled in (("capacitance", guide_lengths @ numpy.array([values[name][1] for name in LAYERS])),
                           ("resistance", guide_lengths @ numpy.array([values[name][0] for name in LAYERS])
                            + guide_vias @ numpy.array([values[name][0] for name in CUTS]))):
        error = modelled / numpy.array([row[2 if part == "capacitance" else 3] for row in level.long]) - 1
        size = numpy.abs(error)
        figures.append(f"{level.name} {part}: {numpy.mean(size <= TOLERANCE):.1%} of {len(error)} nets within "
                       f"{TOLERANCE:.0%}, mean error {error.mean():+.1%}, 90th percentile of the error size "
                       f"{numpy.percentile(size, 90):.1%}")
    return "\n".join(figures)


# MAIN
def run_session(arguments, session, odb_path, work, extra):
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", str(arguments.threads),
               os.path.abspath(__file__), "--session", session, "--odb", odb_path, "--work", work] + extra
    log = os.path.join(work, f"{session}.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or "FAIL" in text or "[ERROR" in text:
        print(text[-2000:])
        fail(f"the {session} session on {odb_path} failed (see {log})")


def main(arguments):
    levels = []
    for name, grt, routed in arguments.level:
        for path in (grt, routed):
            if not os.path.isfile(path):
                fail(f"{name}: {path} is missing")
        work = os.path.join(arguments.work, name)
        os.makedirs(work, exist_ok=True)
        run_session(arguments, "extract", routed, work, ["--rules", arguments.rules])
        run_session(arguments, "estimate", grt, work, ["--libs"] + arguments.libs)
        levels.append(Level(name, grt, routed, work))
        print(f"{name}: {len(levels[-1].long)} signal nets over {LEAST_LENGTH:.0f} um")

    # Each value comes from the first source that determines it: the guides of the first level, the
    # guides of a later level, the routed wires, and last the technology LEF.
    technology = read_technology(arguments.tech_lef)
    fits = [level_fits(level) for level in levels]
    values, sources = {}, {}
    for index, name in enumerate(LAYERS + CUTS):
        found = {}
        for kind in ("guides", "routed"):
            for level, level_fit in zip(levels, fits):
                capacitance, resistance = level_fit[kind]
                source = f"{level.name} {'global-route guides' if kind == 'guides' else 'routed wires'}"
                if resistance[index] > 0:
                    found.setdefault("resistance", (resistance[index], source))
                if name in LAYERS and capacitance[index] > 0:
                    found.setdefault("capacitance", (capacitance[index], source))
        found.setdefault("resistance", (technology[name][0], "technology LEF"))
        if name in LAYERS:
            found.setdefault("capacitance", (technology[name][1], "technology LEF"))
        values[name] = (found["resistance"][0], found.get("capacitance", (0.0,))[0])
        origins = {found[part][1] for part in found}
        sources[name] = origins.pop() if len(origins) == 1 else \
            f"resistance from {found['resistance'][1]}, capacitance from {found['capacitance'][1]}"

    # Wire RC of each net type: the layer values weighted by the first level's guide lengths
    wire = {}
    for kind in ("SIGNAL", "CLOCK"):
        lengths = numpy.array([row[1] for row in levels[0].all_nets if row[0] == kind]).sum(axis=0)
        if lengths.sum() <= 0:
            fail(f"{levels[0].name} has no {kind.lower()} net with guides")
        wire[kind] = tuple(sum(values[name][part] * length for name, length in zip(LAYERS, lengths))
                           / lengths.sum() for part in (0, 1))

    for level in levels:
        print(summary(level, values))
    congestion_layers, congestion = congestion_fit(levels[0], values)
    for level in levels:
        print(congestion_summary(level, values, congestion_layers, congestion))
    for name in LAYERS + CUTS:
        ohms, farads = values[name]
        print(f"{name}: {ohms:.4g} Ohm{'/um' if name in LAYERS else ''}"
              + (f", {farads * 1e15:.4f} fF/um" if name in LAYERS else "") + f" from the {sources[name]}")

    # Set in kOhm and pF per um, the units that the flow's Liberty sets
    names = " and ".join(level.name for level in levels)
    runs = f" (runs {arguments.runs})" if arguments.runs else ""
    lines = [f"# Generated by flow/layer_rc.py (make layer-rc) from the databases of {names}{runs}", ""]
    lines += ["# LAYERS",
              f"# OpenRCX wire capacitance and resistance of each signal net over {LEAST_LENGTH:.0f} um, fitted by",
              "# relative least squares to the net's global-route guide length on each layer and its guide vias"]
    for name in LAYERS:
        ohms, farads = values[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {ohms * 1e-3:.5E} -capacitance {farads * 1e12:.5E}"
                     f" ;# {sources[name]}")
    lines += ["", "# VIAS"]
    for name in CUTS:
        lines.append(f"set_layer_rc -via {name} -resistance {values[name][0] * 1e-3:.5E} ;# {sources[name]}")
    lines += ["", "# WIRES",
              f"# Layer values weighted by the guide lengths of {levels[0].name}'s signal and clock nets"]
    for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        ohms, farads = wire[kind]
        lines.append(f"set_wire_rc {flag} -resistance {ohms * 1e-3:.5E} -capacitance {farads * 1e12:.5E}")

    lines += ["", "# TRACK USAGE",
              f"# Capacitance beyond the layer values against the usage of {levels[0].name}'s global-route cells,",
              "# for flow/hooks/rc_congestion.tcl: base, own, below and above in pF/um"]
    lines.append("set ::layer_rc_congestion [dict create \\")
    for index, name in enumerate(congestion_layers):
        lines.append(f"    {name} {{{' '.join(f'{value * 1e12:.5E}' for value in congestion[4 * index:4 * index + 4])}}} \\")
    lines.append("]")

    if arguments.corner:
        scales = ", ".join(f"{scale} at {corner}" for corner, scale in arguments.corner)
        lines += ["", "# CORNERS",
                  f"# Sign-off scales the extracted capacitance by {scales} and keeps the resistance. The flow's",
                  "# corners take the same scale so that its slack predicts sign-off's. A session without these",
                  "# corners, such as the correlation check, keeps the nominal values."]
        for corner, scale in arguments.corner:
            lines.append(f"if {{[sta::find_scene {corner}] ne \"NULL\"}} {{")
            for name in LAYERS:
                ohms, farads = values[name]
                lines.append(f"    set_layer_rc -corner {corner} -layer {name} -resistance {ohms * 1e-3:.5E}"
                             f" -capacitance {farads * float(scale) * 1e12:.5E}")
            for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
                ohms, farads = wire[kind]
                lines.append(f"    set_wire_rc -corner {corner} {flag} -resistance {ohms * 1e-3:.5E}"
                             f" -capacitance {farads * float(scale) * 1e12:.5E}")
            lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}")


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "GRT_ODB", "ROUTED_ODB"),
                    help="the first level is fitted; a later one supplies only layers that the first doesn't route")
parser.add_argument("--libs", nargs="+", default=[])
parser.add_argument("--rules", help="OpenRCX rules")
parser.add_argument("--tech-lef", help="technology LEF, for layers that no net uses")
parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "SCALE"),
                    help="capacitance scale of a flow corner")
parser.add_argument("--runs", help="the runs that made the databases, for the file's first line")
parser.add_argument("--work")
parser.add_argument("--out")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--session", choices=["extract", "estimate"])
parser.add_argument("--odb")
arguments = parser.parse_args(sys.argv[1:])

if arguments.session == "extract":
    extract_session(arguments)
elif arguments.session == "estimate":
    estimate_session(arguments)
else:
    for option in ("level", "libs", "rules", "tech_lef", "work", "out"):
        if not getattr(arguments, option):
            fail(f"--{option.replace('_', '-')} is required")
    main(arguments)
