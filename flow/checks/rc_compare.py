import argparse
import re
import sys

TOLERANCE = 0.10
SHARE = 0.90
WNS_LIMIT = 0.22

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--extracted", required=True, help="nets from rc_nets.tcl on the routed database")
parser.add_argument("--estimated", required=True, help="the same nets from global-route estimates")
parser.add_argument("--extract-log", required=True)
parser.add_argument("--estimate-log", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def nets(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    for line in lines:
        match = re.fullmatch(r"(\S+) (\S+) (\S+) (.+)", line)
        try:
            found[match.group(4)] = tuple(float(value) for value in match.groups()[:3])
        except (AttributeError, ValueError):
            fail(f"{path} has a line that can't be read: {line}")
    return found


def figure(path, name):
    try:
        text = open(path).read()
    except OSError:
        fail(f"{path} is missing")
    match = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
    if not match:
        fail(f"{path} has no figure {name}")
    return float(match.group(1))


extracted = nets(arguments.extracted)
estimated = nets(arguments.estimated)
if not extracted:
    fail("no long net was extracted")
if set(extracted) != set(estimated):
    fail(f"{len(set(extracted) ^ set(estimated))} nets are not in both lists")

# CAPACITANCE
# Judged on the wire capacitance, which the layer RC sets; the total with the pins is shown beside it
errors, totals, worst = [], [], []
for name, (length, wire, pins) in extracted.items():
    estimate_wire, estimate_pins = estimated[name][1], estimated[name][2]
    if wire <= 0:
        fail(f"{name} has no extracted wire capacitance")
    error = (estimate_wire - wire) / wire
    errors.append(error)
    totals.append((estimate_wire + estimate_pins - wire - pins) / (wire + pins))
    worst.append((abs(error), name, length, error))
within = sum(1 for error in errors if abs(error) <= TOLERANCE) / len(errors)
within_total = sum(1 for error in totals if abs(error) <= TOLERANCE) / len(totals)
mean = sum(errors) / len(errors)
for size, name, length, error in sorted(worst, reverse=True)[:5]:
    print(f"note  {name}: {length:.0f} um, estimate {error:+.1%} against extraction")
print(f"FIGURE rc_long_nets {len(errors)}")
print(f"FIGURE rc_wire_cap_within_10pct {within:.3f}")
print(f"FIGURE rc_total_cap_within_10pct {within_total:.3f}")
print(f"FIGURE rc_wire_cap_mean_error {mean:+.3f}")

# SLACK
estimated_wns = figure(arguments.estimate_log, "estimated_setup_wns_ns")
extracted_wns = figure(arguments.extract_log, "extracted_setup_wns_ns")
difference = estimated_wns - extracted_wns
print(f"FIGURE rc_estimated_setup_wns_ns {estimated_wns:.3f}")
print(f"FIGURE rc_extracted_setup_wns_ns {extracted_wns:.3f}")
print(f"FIGURE rc_setup_wns_difference_ns {difference:+.3f}")

failures = 0
for passed, message in [
        (within >= SHARE, f"{within:.1%} of {len(errors)} nets over 100 um have a wire capacitance within "
                          f"{TOLERANCE:.0%} of extraction, at least {SHARE:.0%}"),
        (abs(difference) <= WNS_LIMIT, f"setup WNS from global route {estimated_wns:.3f} ns against "
                                       f"{extracted_wns:.3f} ns extracted, at most {WNS_LIMIT} ns apart")]:
    print(f"{'pass' if passed else 'FAIL'}  {message}")
    failures += 0 if passed else 1
print(f"RC correlation of {arguments.level}: {failures} failed")
sys.exit(1 if failures else 0)
