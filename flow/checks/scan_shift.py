import argparse
import json
import os
import random
import re
import subprocess
import sys

CHAINS = 18
PARTITION_CHAINS = 4
PERIOD_NS = 40
SETTLE_CYCLES = 200
SEED = 17

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--cells", required=True, help="the kit's cell models")
parser.add_argument("--primitives", required=True, help="the kit's user-defined primitives")
parser.add_argument("--memories", nargs="+", required=True, help="the kit's memory models")
parser.add_argument("--work", required=True)
parser.add_argument("--case", help="edits that break the run-time copy of a netlist")
arguments = parser.parse_args()

for path in [arguments.top_netlist, arguments.partition_netlist, arguments.cells, arguments.primitives,
             *arguments.memories]:
    if not os.path.isfile(path):
        print(f"FAIL  {path} is missing")
        sys.exit(1)
os.makedirs(arguments.work, exist_ok=True)


def work(name):
    return os.path.join(arguments.work, name)


# CELL MODELS
# A flip-flop's or latch's output gets 0.1 ns in a run-time copy of the models, because with zero delay Icarus
# can let a flop behind a clock buffer take the new value of the flop that feeds it.
cells = open(arguments.cells).read()
models = []
for module in re.split(r"(?<=endmodule)", cells):
    if re.search(r"\bihp_(dff|latch)", module):
        module = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N|GCLK)\s*,", r"\1\2 #0.1 (\3,", module, flags=re.M)
    models.append(module)
open(work("cells.v"), "w").write("".join(models))
if "#0.1" not in "".join(models):
    print("FAIL  the cell models were not prepared for Icarus")
    sys.exit(1)

# Flip-flops and latches without a scan input, clock gates aside
plain_cells = []
for module in models:
    name = re.search(r"^\s*module\s+(sg13g2_\w+)", module, re.M)
    if name and re.search(r"\bihp_(dff|latch)", module) and not re.search(r"\binput\b[^;]*\bSCD\b", module) \
            and "lgcp" not in name.group(1):
        plain_cells.append(name.group(1))
if not plain_cells:
    print("FAIL  the cell models list no flip-flop without a scan input")
    sys.exit(1)

# NETLISTS
# The spare flip-flops have every pin tied and join no chain, so they are counted apart. They are told by
# name, as the scan stitch tells them.
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\(.*?\);", re.M | re.S)
SPARE = re.compile(r"\\?spare_")


def kit_instances(text, functional=True):
    return [match for match in INSTANCE.finditer(text) if functional != bool(SPARE.match(match.group(2)))]


netlists = {"top": open(arguments.top_netlist).read(), "partition": open(arguments.partition_netlist).read()}
scan_flops = {}
for level, text in netlists.items():
    scan_flops[level] = sum(1 for match in kit_instances(text) if re.search(r"\.SCD\s*\(", match.group(0)))
    spares = sum(1 for match in kit_instances(text, functional=False) if re.search(r"\.SCD\s*\(", match.group(0)))
    print(f"FIGURE scan_flops_{level} {scan_flops[level]}")
    print(f"FIGURE spare_scan_flops_{level} {spares}")
    if scan_flops[level] == 0:
        print(f"FAIL  the {level} netlist has no scan flip-flop")
        sys.exit(1)

# The case's edits take functional cells only, since a spare's pins are tied already
if arguments.case:
    case = json.load(open(arguments.case))
    for edit in case["edits"]:
        text = netlists[edit["netlist"]]
        if "cell" in edit:
            instances = [match for match in kit_instances(text) if match.group(1) == edit["cell"]]
            if len(instances) <= edit["index"]:
                print(f"FAIL  the case's edit {edit} matches no cell")
                sys.exit(1)
            instance = instances[edit["index"]]
            body = instance.group(0).replace(edit["cell"], edit["replacement"], 1)
            for pin in edit["drop"]:
                body = re.sub(r",?\s*\.%s\s*\([^()]*\)" % pin, "", body)
            netlists[edit["netlist"]] = text[:instance.start()] + body + text[instance.end():]
            print(f"case: {edit['netlist']} cell {edit['cell']} number {edit['index']} ({instance.group(2)}) "
                  f"made {edit['replacement']}")
            continue
        pins = [(match, pin) for match in kit_instances(text)
                for pin in re.finditer(r"\.%s\s*\(([^()]*)\)" % edit["pin"], match.group(0))]
        if len(pins) <= edit["index"]:
            print(f"FAIL  the case's edit {edit} matches no pin")
            sys.exit(1)
        instance, pin = pins[edit["index"]]
        start = instance.start() + pin.start()
        end = instance.start() + pin.end()
        text = text[:start] + f".{edit['pin']}({edit['net']})" + text[end:]
        netlists[edit["netlist"]] = text
        print(f"case: {edit['netlist']} pin {edit['pin']} number {edit['index']} ({instance.group(2)}) "
              f"tied to {edit['net']}")
for level, text in netlists.items():
    open(work(f"{level}.v"), "w").write(text)

# STORAGE OUTSIDE THE CHAINS
# A flip-flop without a scan input, as an ECO might add, changes no chain's length, so it is counted here.
# Spares count too, although the spare mix holds only scan flip-flops.
plain = {level: sum(1 for match in INSTANCE.finditer(text) if match.group(1) in plain_cells)
         for level, text in netlists.items()}
for level, count in plain.items():
    print(f"FIGURE plain_flops_{level} {count}")
print(("FAIL  " if any(plain.values()) else "pass  ") + f"{sum(plain.values())} flip-flops and latches without a scan "
      f"input (top {plain['top']}, partition {plain['partition']})")

# PORTS OF THE TOP
header = re.search(r"module\s+equalizer\s*\((.*?)\);(.*?)(?=\n\s*(wire|sg13g2|RM_|carrier_equalizer|assign)\b)",
                   netlists["top"], re.S)
if not header:
    print("FAIL  the top netlist has no module equalizer")
    sys.exit(1)
ports = {}
for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2)):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)
for name in ("clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
    if name not in ports:
        print(f"FAIL  the top has no port {name}")
        sys.exit(1)
if ports["scan_in"][1] != f"[{CHAINS - 1}:0]" or ports["scan_out"][1] != f"[{CHAINS - 1}:0]":
    print(f"FAIL  scan_in and scan_out are not {CHAINS} bits wide")
    sys.exit(1)

# PATTERN
# Every chain shifts its own random sequence for longer than a level has flip-flops, so the delay at which the
# sequence reappears is the chain's length, and nothing but an intact chain can reproduce it.
cycles = max(scan_flops.values()) + SETTLE_CYCLES
generator = random.Random(SEED)
pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
with open(work("pattern.mem"), "w") as handle:
    for bits in pattern:
        handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

# BENCH
held = {"rst_n": 1, "reg_rst_n": 1, "scan_en": 1, "test_mode": 1}
lines = ["`timescale 1ns/10ps", "module scan_bench;"]
for name, (direction, width) in ports.items():
    kind = "reg" if direction == "input" else "wire"
    lines.append(f"  {kind} {width or ''} {name};")
lines.append(f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
lines.append("  integer cycle, trace;")
lines.append("  equalizer dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
lines.append("  initial begin")
lines.append('    $readmemb("pattern.mem", pattern);')
lines.append('    trace = $fopen("scan_out.txt", "w");')
for name, (direction, width) in ports.items():
    if direction == "input":
        lines.append(f"    {name} = {held.get(name, 0)};")
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
lines.append("      scan_in = pattern[cycle];")
lines.append(f"      #{PERIOD_NS // 2 - 1};")
lines.append('      $fwrite(trace, "%b\\n", scan_out);')
lines.append("      #1 clk = 1; reg_clk = 1;")
lines.append(f"      #{PERIOD_NS // 2} clk = 0; reg_clk = 0;")
lines.append("    end")
lines.append("    $fclose(trace);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
open(work("scan_bench.v"), "w").write("\n".join(lines) + "\n")

# SIMULATION
compile_command = ["iverilog", "-g2012", "-o", work("scan_bench.vvp"), "-s", "scan_bench", work("scan_bench.v"),
                   work("top.v"), work("partition.v"), work("cells.v"), arguments.primitives, *arguments.memories]
result = subprocess.run(compile_command, capture_output=True, text=True)
open(work("compile.log"), "w").write(result.stdout + result.stderr)
if result.returncode != 0:
    print(f"FAIL  iverilog stopped ({work('compile.log')})")
    print(result.stderr[-2000:])
    sys.exit(1)
result = subprocess.run(["vvp", "-n", "scan_bench.vvp"], cwd=arguments.work, capture_output=True, text=True)
open(work("simulation.log"), "w").write(result.stdout + result.stderr)
if result.returncode != 0 or not os.path.isfile(work("scan_out.txt")):
    print(f"FAIL  the simulation stopped ({work('simulation.log')})")
    sys.exit(1)
trace = [line.strip() for line in open(work("scan_out.txt")) if line.strip()]
if len(trace) != cycles or any(len(line) != CHAINS for line in trace):
    print(f"FAIL  the trace has {len(trace)} of {cycles} lines of {CHAINS} bits")
    sys.exit(1)

# CHAINS
failures = 1 if any(plain.values()) else 0
lengths = {}
for chain in range(CHAINS):
    seen = [line[CHAINS - 1 - chain] for line in trace]
    sent = [str(bits[chain]) for bits in pattern]
    found = None
    for delay in range(1, cycles - SETTLE_CYCLES // 2):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
            found = delay
            break
    if found is None:
        unknown = sum(1 for bit in seen[-SETTLE_CYCLES:] if bit not in "01")
        print(f"FAIL  chain {chain} does not return its pattern ({unknown} unknown bits in the last {SETTLE_CYCLES})")
        failures += 1
    else:
        lengths[chain] = found
        print(f"pass  chain {chain} returns its pattern intact after {found} cycles")
        print(f"FIGURE scan_chain_{chain}_length {found}")

partition_total = sum(lengths.get(chain, 0) for chain in range(CHAINS - 2))
top_total = sum(lengths.get(chain, 0) for chain in range(CHAINS - 2, CHAINS))
if len(lengths) == CHAINS:
    check = partition_total == 4 * scan_flops["partition"] and top_total == scan_flops["top"]
    print(("pass  " if check else "FAIL  ") + f"the chains hold every scan flip-flop once (partitions "
          f"{partition_total} of {4 * scan_flops['partition']}, top {top_total} of {scan_flops['top']})")
    failures += 0 if check else 1
print(f"scan shift: {len(lengths)} of {CHAINS} chains intact, {failures} failed")
sys.exit(1 if failures else 0)
