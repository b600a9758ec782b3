import argparse
import json
import os
import re
import sys

OPTIMISM_LIMIT = 0.15
STAGES = ["synthesis", "placement", "cts", "global_route"]
MARGINS = {"synthesis": "SYNTH_SETUP_MARGIN", "placement": "PLACE_SETUP_MARGIN", "cts": "CTS_SETUP_MARGIN",
           "global_route": "GRT_SETUP_MARGIN"}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--config", required=True, help="the level's config.mk")
parser.add_argument("--logs", required=True, help="the flow's log folder for the level")
parser.add_argument("--synthesis", required=True, help="output of synthesis_slack.tcl")
parser.add_argument("--signoff", required=True, help="signoff's report.json for the level")
parser.add_argument("--extracted", required=True, help="figures of this project's own extracted timing")
arguments = parser.parse_args()
failures = 0


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def figure(path, name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    for line in open(path):
        match = re.match(rf"FIGURE {name} (\S+)$", line.strip())
        if match:
            return float(match.group(1))
    fail(f"{path} has no figure {name}")


def metric(path, key):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    metrics = json.load(open(path))
    if key not in metrics:
        fail(f"{path} has no {key}")
    return float(metrics[key])


# MARGINS
settings = {}
for line in open(arguments.config):
    match = re.match(r"\s*export\s+(\w+)\s*=\s*(\S+)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
margins = {}
for stage, name in MARGINS.items():
    if name not in settings:
        fail(f"{arguments.config} sets no {name}")
    margins[stage] = float(settings[name])

# STAGE SLACK
# Synthesis: the netlist timed with ideal clocks and no wires. Placement and global route: the flow's metrics at
# the end of the stage. Clock tree: the line that the hook after the tree prints, because the flow's own
# report of that stage is written before the hook.
slack = {"synthesis": figure(arguments.synthesis, "synthesis_setup_slack_ns"),
         "placement": metric(os.path.join(arguments.logs, "3_5_place_dp.json"), "detailedplace__timing__setup__ws"),
         "global_route": metric(os.path.join(arguments.logs, "5_1_grt.json"), "globalroute__timing__setup__ws")}
cts_log = os.path.join(arguments.logs, "4_1_cts.log")
if not os.path.isfile(cts_log):
    fail(f"{cts_log} is missing")
lines = re.findall(r"^stage slack: cts setup (\S+) ns$", open(cts_log).read(), re.M)
if not lines:
    fail(f"{cts_log} has no line 'stage slack: cts setup'")
try:
    slack["cts"] = float(lines[-1])
except ValueError:
    fail(f"{cts_log}: the stage slack can't be read ({lines[-1]})")

# SIGN-OFF SLACK
source = None
if os.path.isfile(arguments.signoff):
    report = json.load(open(arguments.signoff))
    if report.get("verdict") != "PARTIAL" and "setup_slack_ns" in report.get("figures", {}):
        signoff_slack = float(report["figures"]["setup_slack_ns"])
        source = f"signoff's setup_slack_ns in {arguments.signoff}"
if source is None:
    if not os.path.isfile(arguments.extracted):
        fail(f"no full signoff run ({arguments.signoff}) and no extracted timing of our own ({arguments.extracted})")
    signoff_slack = figure(arguments.extracted, "extracted_setup_wns_ns")
    source = f"our own extracted timing in {arguments.extracted}, as no full signoff run exists"
print(f"note  sign-off slack {signoff_slack:.3f} ns from {source}")
print(f"FIGURE signoff_setup_slack_ns {signoff_slack:.3f}")

# OPTIMISM
for stage in STAGES:
    optimism = slack[stage] - margins[stage] - signoff_slack
    print(f"FIGURE {stage}_setup_slack_ns {slack[stage]:.3f}")
    print(f"FIGURE {stage}_margin_ns {margins[stage]:.3f}")
    print(f"FIGURE {stage}_optimism_ns {optimism:.3f}")
    passed = optimism <= OPTIMISM_LIMIT
    failures += 0 if passed else 1
    print(f"{'pass' if passed else 'FAIL'}  {stage}: slack {slack[stage]:.3f} less margin {margins[stage]:.3f} is "
          f"{optimism:+.3f} ns against sign-off, at most +{OPTIMISM_LIMIT}")
print(f"stage margins of {arguments.level}: {failures} failed")
sys.exit(1 if failures else 0)
