#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
BENCH = os.path.join(ROOT, "tb", "four_state", "four_state_tb.sv")

# Kit models of the memories and cells, read in place from the installed PDK
MEMORY_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


def fail(message):
    print("FOUR STATE FAIL: %s" % message)
    sys.exit(1)


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            fail("design.json names %s, which matches no file" % pattern)
        files.extend(matched)

    # Packages first, since Icarus reads the files in order
    files.sort(key=lambda path: not path.endswith("_pkg.sv"))

    for path in replacements:
        names = [name for name in files if os.path.basename(name) == os.path.basename(path)]
        if not names:
            fail("%s replaces no RTL file" % path)
        files[files.index(names[0])] = path
    return design, files


def kit_files(design):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    memories = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    files = [os.path.join(memories, name + ".v") for name in design["macros"] if name.startswith("RM_IHPSG13")]
    files += [os.path.join(memories, name) for name in MEMORY_CORES]
    files += [os.path.join(cells, name) for name in CELL_MODELS]
    for path in files:
        if not os.path.isfile(path):
            fail("kit model %s is missing" % path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top level with Icarus")
    parser.add_argument("--replace", action="append", default=[],
                        help="a module file that replaces the RTL file of the same name")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "four_state"))
    args = parser.parse_args()

    design, rtl = design_files([os.path.abspath(path) for path in args.replace])
    models = kit_files(design)
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "four_state.vvp")
    log = os.path.join(args.out, "four_state.log")

    # Concurrent assertions are skipped, because Icarus does not support them
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
                       "-o", image] + models + rtl + [BENCH]
    try:
        compiled = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
        if compiled.returncode != 0:
            print(compiled.stderr)
            fail("iverilog stopped with code %d" % compiled.returncode)
        simulated = subprocess.run(["vvp", "-n", image], cwd=ROOT, capture_output=True, text=True, timeout=600)
    except FileNotFoundError as error:
        fail("%s is not installed" % error.filename)
    except subprocess.TimeoutExpired:
        fail("the simulation did not finish within 600 s")

    with open(log, "w") as handle:
        handle.write(compiled.stderr + simulated.stdout + simulated.stderr)
    for line in simulated.stdout.splitlines():
        if line.startswith("FOUR STATE") or line.startswith("four-state"):
            print(line)
    lines = simulated.stdout.splitlines()
    if simulated.returncode != 0:
        fail("vvp stopped with code %d, see %s" % (simulated.returncode, log))
    if "FOUR STATE PASS" not in lines or any(line.startswith("FOUR STATE ERROR") for line in lines):
        fail("a control output is unknown after reset, see %s" % log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
