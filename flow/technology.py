#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_VIEWS = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

# CORNERS
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C"},
    "typ": {"cells": "typ_1p20V_25C", "macros": "typ_1p20V_25C"},
    "fast": {"cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C"},
}

MACROS = {
    "lane": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "master": "RM_IHPSG13_1P_256x48_c2_bm_bist",
}

# CELL ROLES
# Each role is a list of patterns over the kit's cell names. A cell that no role lists is kept out of
# synthesis and repair.
ROLES = {
    "data": [
        r"sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai)_\d+",
        r"sg13g2_(and|nand|or|nor)\d_\d+",
        r"sg13g2_(nand|nor)\db_\d+",
        r"sg13g2_(xor2|xnor2|mux2|mux4)_\d+",
        r"sg13g2_(buf|inv)_(1|2|4|8|16)",
        r"sg13g2_dfrbpq?_1",
        r"sg13g2_dfrbpq_2",
        r"sg13g2_sdfrbpq?_(1|2)",
    ],
    "clock": [
        r"sg13g2_buf_(2|4|8|16)",
        r"sg13g2_inv_(2|4|8|16)",
        r"sg13g2_s?lgcp_1",
    ],
    "hold": [
        r"sg13g2_dlygate4sd[123]_1",
        r"sg13g2_buf_(1|2)",
    ],
    "tie": [r"sg13g2_tiehi", r"sg13g2_tielo"],
    "fill": [r"sg13g2_fill_\d+"],
    "decap": [r"sg13g2_decap_\d+"],
    "antenna": [r"sg13g2_antennanp"],
    # The kinds in the spare groups, which a metal-only fix takes in place of data cells
    "spare": [
        r"sg13g2_inv_2", r"sg13g2_nand2_2", r"sg13g2_nor2_2", r"sg13g2_and2_2", r"sg13g2_or2_2", r"sg13g2_a21oi_2",
        r"sg13g2_o21ai_1", r"sg13g2_mux2_2", r"sg13g2_xor2_1", r"sg13g2_buf_4", r"sg13g2_sdfrbpq_1",
    ],
}

# Cells that the kit offers and this design never wants, whatever a role says.
EXCLUDED = [r"sg13g2_sighold", r"sg13g2_dfrbp_2", r"sg13g2_e(buf|inv)n_\d+", r"sg13g2_dl[hl]\w*", r"sg13g2_sdfbbp_1"]

# ROUTING LAYERS BY LEVEL
LEVELS = {
    "carrier_equalizer": {
        "signal": ("Metal2", "Metal5"),
        "supply": ("Metal5", "TopMetal1"),
        "adjustment": {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15},
    },
    "equalizer": {
        "signal": ("Metal2", "TopMetal1"),
        "supply": ("TopMetal2",),
        "adjustment": {"Metal2": 0.3, "Metal3": 0.3, "Metal4": 0.3, "Metal5": 0.15, "TopMetal1": 0.15},
    },
}

# Metal1 to Metal5 on the cell grid: 0.48 um across and 0.42 um up; the platform's tracks miss it.
TRACKS = {"Metal1": (0.48, 0.42), "Metal2": (0.48, 0.42), "Metal3": (0.48, 0.42),
          "Metal4": (0.48, 0.42), "Metal5": (0.48, 0.42)}


def read_liberty(path):
    """Cells of a Liberty file: area, pins with direction and clock flag, and the kind of storage."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)\s*"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"area": 0.0, "pins": {}, "storage": None, "clock_gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = {"direction": None, "clock": False, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", text) and pin is None:
                    cell["storage"] = text.split("(")[0].strip()
                elif text.startswith("area") and pin is None:
                    cell["area"] = float(text.split(":")[1].strip(" ;"))
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
                elif text.startswith(("clocked_on", "enable")) and pin is None:
                    clock = text.split(":")[1].strip(' ;"').lstrip("!")
                    cell["clocked_on"] = clock
                elif pin is not None and depth == pin_depth + 1:
                    key, _, value = text.partition(":")
                    key, value = key.strip(), value.strip(' ;"')
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "function":
                        pin["function"] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for value in cells.values():
        value["pins"] = {name: pin for name, pin in value["pins"].items() if pin["direction"] in ("input", "output", "inout")}
    return cells


def read_lef_layers(path):
    """Routing layers of the technology LEF in order, with direction and pitch."""
    layers = []
    text = Path(path).read_text()
    for match in re.finditer(r"LAYER (\S+)\s*\n(.*?)END \1", text, re.S):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pitch = re.search(r"PITCH\s+([\d.]+)", body)
        layers.append({"name": match.group(1), "direction": direction.group(1) if direction else None,
                       "pitch": float(pitch.group(1)) if pitch else None})
    return layers


def read_lef_classes(path):
    classes = {}
    for match in re.finditer(r"MACRO (\S+)\s*\n\s*CLASS ([^;]+);", Path(path).read_text()):
        classes[match.group(1)] = match.group(2).strip()
    return classes


def read_lef_widths(path):
    return {match.group(1): float(match.group(2)) for match in
            re.finditer(r"MACRO (\S+)\s*\n(?:[^\n]*\n)*?\s*SIZE ([\d.]+) BY", Path(path).read_text())}


def matches(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def require(path):
    if not Path(path).is_file():
        sys.exit(f"technology: missing kit file {path}")
    return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # KIT FILES
    tech_lef = require(PLATFORM / "lef" / "sg13g2_tech.lef")
    cell_lef = require(PLATFORM / "lef" / "sg13g2_stdcell.lef")
    cell_gds = require(PLATFORM / "gds" / "sg13g2_stdcell.gds")
    cell_libs = {corner: require(PLATFORM / "lib" / f"sg13g2_stdcell_{names['cells']}.lib")
                 for corner, names in CORNERS.items()}
    macro_views = {}
    for role, name in MACROS.items():
        macro_views[role] = {
            "name": name,
            "lef": require(SRAM_VIEWS / "lef" / f"{name}.lef"),
            "gds": require(SRAM_VIEWS / "gds" / f"{name}.gds"),
            "lib": {corner: require(SRAM_VIEWS / "lib" / f"{name}_{names['macros']}.lib")
                    for corner, names in CORNERS.items()},
        }

    # CELL LISTS
    cells = read_liberty(cell_libs["slow"])
    classes = read_lef_classes(cell_lef)
    widths = read_lef_widths(cell_lef)
    for corner in ("typ", "fast"):
        missing = set(cells) ^ set(read_liberty(cell_libs[corner]))
        if missing:
            sys.exit(f"technology: corners disagree on cells {sorted(missing)}")
    roles = {}
    for role, patterns in ROLES.items():
        names = sorted(name for name in set(cells) | set(classes)
                       if matches(name, patterns) and not matches(name, EXCLUDED))
        if not names:
            sys.exit(f"technology: role {role} matches no cell of the kit")
        roles[role] = names
    for name in roles["fill"] + roles["decap"]:
        if not classes.get(name, "").startswith("CORE"):
            sys.exit(f"technology: {name} is no core cell in the LEF")
    if set(roles["fill"]) & set(roles["decap"]):
        sys.exit("technology: a cell is listed both as fill and as decap")
    for name in roles["clock"]:
        kind = cells[name]
        if not kind["clock_gate"] and len([p for p in kind["pins"].values() if p["direction"] == "input"]) != 1:
            sys.exit(f"technology: clock cell {name} is neither a buffer, an inverter nor a clock gate")
    for pattern in ROLES["spare"]:
        if not any(re.fullmatch(pattern, name) for name in roles["spare"]):
            sys.exit(f"technology: spare cell {pattern} is not in the kit")
    for name in roles["spare"]:
        if name not in roles["data"]:
            sys.exit(f"technology: spare cell {name} is not in the data role")
    logic = set(roles["data"]) | set(roles["clock"]) | set(roles["hold"]) | set(roles["tie"])
    dont_use = sorted(name for name in cells if name not in logic)

    pins = {}
    for name, cell in cells.items():
        pins[name] = {
            "inputs": sorted(p for p, v in cell["pins"].items() if v["direction"] == "input"),
            "outputs": sorted(p for p, v in cell["pins"].items() if v["direction"] == "output"),
            "clocks": sorted(p for p, v in cell["pins"].items() if v["clock"] or p == cell.get("clocked_on")),
            "storage": cell["storage"],
            "clock_gate": cell["clock_gate"],
            "area": cell["area"],
        }
    for name in classes:
        pins.setdefault(name, {"inputs": [], "outputs": [], "clocks": [], "storage": None,
                               "clock_gate": False, "area": 0.0})
    (out / "cells.json").write_text(json.dumps({
        "roles": roles,
        "macros": {view["name"]: role for role, view in macro_views.items()},
        "cells": pins,
    }, indent=1, sort_keys=True) + "\n")

    # ROUTING TRACKS
    # Layers above Metal5 keep the platform's own tracks.
    layers = read_lef_layers(tech_lef)
    names = [layer["name"] for layer in layers]
    stock = {}
    for line in Path(require(PLATFORM / "make_tracks.tcl")).read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks":
            stock[words[1]] = line.strip()
    lines = []
    for name in names:
        if name in TRACKS:
            x_pitch, y_pitch = TRACKS[name]
            lines.append(f"make_tracks {name} -x_offset 0.0 -x_pitch {x_pitch} -y_offset 0.0 -y_pitch {y_pitch}")
        elif name in stock:
            lines.append(stock[name])
        else:
            sys.exit(f"technology: no tracks for {name}")
    (out / "tracks.tcl").write_text("\n".join(lines) + "\n")

    # ROUTING LAYERS BY LEVEL
    for level, setting in LEVELS.items():
        low, high = setting["signal"]
        for name in (low, high, *setting["supply"], *setting["adjustment"]):
            if name not in names:
                sys.exit(f"technology: layer {name} is not in the kit")
        if names.index(high) > names.index("TopMetal1"):
            sys.exit(f"technology: {level} would route signals on {high}")
        text = [f"set_routing_layers -signal {low}-{high} -clock {low}-{high}"]
        for name, value in setting["adjustment"].items():
            text.append(f"set_global_routing_layer_adjustment {name} {value}")
        (out / f"layers_{level}.tcl").write_text("\n".join(text) + "\n")

    # PLATFORM WITH THE PROJECT'S LAYER RC
    # The flow sources its platform's setRC.tcl at every stage. A run-time platform links every other file of
    # the kit's and replaces that one with the layer RC fitted to extraction on the level being built.
    platform = out / "platform"
    if platform.exists():
        shutil.rmtree(platform)
    platform.mkdir(parents=True)
    for entry in PLATFORM.iterdir():
        if entry.name != "setRC.tcl":
            (platform / entry.name).symlink_to(entry)
    for level in LEVELS:
        layer_rc = Path(__file__).resolve().parent / f"layer_rc_{level}.tcl"
        if not layer_rc.is_file():
            sys.exit(f"technology: missing {layer_rc}")
    flow = Path(__file__).resolve().parent
    (platform / "setRC.tcl").write_text(f"source {flow}/layer_rc_$::env(DESIGN_NAME).tcl\n")

    # MAKE FRAGMENT
    # Decap in every gap that takes one, plain fill only in gaps narrower than the smallest decap
    decaps = sorted(roles["decap"], key=lambda name: -widths[name])
    fillers = decaps + sorted((name for name in roles["fill"] if widths[name] < widths[decaps[-1]]),
                              key=lambda name: -widths[name])

    def listed(values):
        return " \\\n  ".join(values)

    make = [
        f"export TECHNOLOGY_DIR = {out.resolve()}",
        f"export KIT_PLATFORM_DIR = {platform.resolve()}",
        f"export KIT_TECH_LEF = {tech_lef}",
        f"export KIT_CELL_LEF = {cell_lef}",
        f"export KIT_CELL_GDS = {cell_gds}",
    ]
    for corner, path in cell_libs.items():
        make.append(f"export KIT_{corner.upper()}_LIBS = {path}")
    for role, view in macro_views.items():
        upper = role.upper()
        make.append(f"export {upper}_SRAM = {view['name']}")
        make.append(f"export {upper}_SRAM_LEF = {view['lef']}")
        make.append(f"export {upper}_SRAM_GDS = {view['gds']}")
        for corner, path in view["lib"].items():
            make.append(f"export {upper}_SRAM_{corner.upper()}_LIB = {path}")
    make += [
        f"export KIT_DONT_USE = \\\n  {listed(dont_use)}",
        f"export KIT_FILL_CELLS = {' '.join(roles['fill'])}",
        f"export KIT_DECAP_CELLS = {' '.join(roles['decap'])}",
        f"export KIT_FILLER_CELLS = {' '.join(fillers)}",
        f"export KIT_CLOCK_BUFFERS = {' '.join(n for n in roles['clock'] if n.startswith('sg13g2_buf'))}",
        f"export KIT_HOLD_CELLS = {' '.join(roles['hold'])}",
        f"export KIT_ANTENNA_CELL = {roles['antenna'][0]}",
        f"export KIT_SPARE_CELLS = {' '.join(roles['spare'])}",
        "export KIT_TIEHI = sg13g2_tiehi L_HI",
        "export KIT_TIELO = sg13g2_tielo L_LO",
        f"export KIT_TRACKS = {(out / 'tracks.tcl').resolve()}",
        f"export KIT_CELL_ROLES = {(out / 'cells.json').resolve()}",
    ]
    for level in LEVELS:
        make.append(f"export KIT_LAYERS_{level.upper()} = {(out / f'layers_{level}.tcl').resolve()}")
    (out / "technology.mk").write_text("\n".join(make) + "\n")
    print(f"technology: {len(cells)} cells, {len(dont_use)} kept out, roles " +
          ", ".join(f"{role} {len(names)}" for role, names in roles.items()))


if __name__ == "__main__":
    main()
