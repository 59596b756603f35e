#!/usr/bin/env python3
# ==============================================================================
# check_power.py  Release 1.2 power and area targets
# ==============================================================================
import argparse
import json
import sys

# Release 1.1 on its final database (runs/power_baseline.rst, runs/signoff.csv)
BASELINE = {
    "power_mw":       82.37900638868409,
    "clock_power_mw": 33.13280660435133,
    "bist_power_mw":  115.8153825242419,
    "cell_area_um2":  1119678.9408,
}

IR_LIMIT_PCT = 1.6


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL check_power: cannot read {path}: {error}")
    values = report.get("figures")
    if not isinstance(values, dict):
        sys.exit(f"FAIL check_power: {path} has no figures")
    return values


def figure(values, name, path):
    value = values.get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL check_power: {path} has no figure {name}")
    return float(value)


parser = argparse.ArgumentParser(description="power and area targets against release 1.1")
parser.add_argument("workload", help="report.json of the power check with test=workload in func")
parser.add_argument("release", help="report.json of the sign-off run (BIST workload, IR, placement)")
args = parser.parse_args()

workload = figures(args.workload)
release = figures(args.release)

power = figure(workload, "power_mw", args.workload)
clock = figure(workload, "clock_power_mw", args.workload)
bist = figure(release, "power_mw", args.release)
ir = figure(release, "ir_drop_pct", args.release)
area = figure(release, "cell_area_um2", args.release)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
rows = [
    ("Reconstruction power (mW)", power, 0.80 * BASELINE["power_mw"], "20% below 1.1"),
    ("Clock network power (mW)", clock, 0.70 * BASELINE["clock_power_mw"], "30% below 1.1"),
    ("BIST power (mW)", bist, BASELINE["bist_power_mw"], "not above 1.1"),
    ("Static IR drop (%)", ir, IR_LIMIT_PCT, "specification limit"),
    ("Cell area (um2)", area, BASELINE["cell_area_um2"], "not above 1.1"),
]

failed = 0
print(f"{'Target':<28} {'Measured':>12} {'Bound':>12}  {'Rule':<20} Result")
for name, value, bound, rule in rows:
    result = "pass" if value <= bound else "FAIL"
    failed += result == "FAIL"
    print(f"{name:<28} {value:>12.3f} {bound:>12.3f}  {rule:<20} {result}")

change = 100.0 * (power / BASELINE["power_mw"] - 1.0)
clock_change = 100.0 * (clock / BASELINE["clock_power_mw"] - 1.0)
print(f"reconstruction power {change:+.1f}%, clock network {clock_change:+.1f}% against release 1.1")
if failed:
    print(f"FAIL check_power: {failed} of {len(rows)} targets missed")
    sys.exit(1)
print(f"PASS check_power: {len(rows)} targets met")
