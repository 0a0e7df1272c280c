#!/usr/bin/env python3
"""Compare the figures of two sign-off reports.

    compare_reports.py REFERENCE.json NEW.json [--all] [--names REFERENCE NEW]

Prints the main figures of both runs side by side with their difference, as
a reStructuredText table, and then every other figure that differs (--all:
every figure). Exits 1 if a report can't be read or has no figures.
"""
import argparse
import json
import sys

MAIN = [
    ("setup_slack_func_SS_ns", "setup SS, ps", 1000),
    ("setup_slack_func_TT_ns", "setup TT, ps", 1000),
    ("setup_slack_func_FF_ns", "setup FF, ps", 1000),
    ("hold_slack_func_SS_ns", "hold SS, ps", 1000),
    ("hold_slack_func_TT_ns", "hold TT, ps", 1000),
    ("hold_slack_func_FF_ns", "hold FF, ps", 1000),
    ("setup_slack_shift_SS_ns", "shift setup SS, ps", 1000),
    ("hold_slack_shift_FF_ns", "shift hold FF, ps", 1000),
    ("placed_cells", "cells", 1),
    ("cell_area_um2", "cell area, um2", 1),
    ("utilisation_pct", "utilization, %", 1),
    ("power_mw", "power, mW", 1),
    ("clock_power_mw", "clock power, mW", 1),
    ("ir_drop_pct", "IR drop, %", 1),
    ("clock_latency_ns", "clock latency, ps", 1000),
    ("clock_skew_ns", "clock skew, ps", 1000),
    ("port_skew_ns", "port registers from the mean, ps", 1000),
    ("clock_slew_ps", "clock slew, ps", 1),
    ("wire_length_um", "wire length, um", 1),
    ("vias", "vias", 1),
    ("drc_violations", "DRC markers", 1),
    ("cells_added", "ECO cells added", 1),
    ("cells_moved", "ECO cells moved", 1),
    ("bench_cycles", "bench cycles", 1),
    ("lines_percent", "line coverage, %", 1),
    ("mutants_percent", "mutants caught, %", 1),
    ("control_mutants_percent", "control mutants caught, %", 1),
]


def figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_reports: {path}: {error}")
    found = report.get("figures")
    if not isinstance(found, dict) or not found:
        sys.exit(f"compare_reports: {path}: no figures")
    return report.get("verdict"), found


def show(value, signed=False):
    sign = "+" if signed else ""
    if float(value).is_integer() and abs(value) >= 1000:
        return f"{value:{sign},.0f}"
    return f"{value:{sign}.1f}" if abs(value) >= 10 else f"{value:{sign}.3g}"


def number(value, scale):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return value * scale


parser = argparse.ArgumentParser(description="Compare the figures of two sign-off reports.")
parser.add_argument("reference")
parser.add_argument("new")
parser.add_argument("--all", action="store_true", help="list every figure, not only those that differ")
parser.add_argument("--names", nargs=2, default=["reference", "new"], help="column titles of the two runs")
options = parser.parse_args()
every = options.all
verdict_a, a = figures(options.reference)
verdict_b, b = figures(options.new)

rows = [("figure", *options.names, "difference")]
rows.append(("verdict", str(verdict_a), str(verdict_b), "equal" if verdict_a == verdict_b else "differs"))
shown = set()
for key, label, scale in MAIN:
    shown.add(key)
    if key not in a and key not in b:
        continue
    x = number(a.get(key), scale)
    y = number(b.get(key), scale)
    if x is None or y is None:
        rows.append((label, str(a.get(key, "-")), str(b.get(key, "-")), "equal" if a.get(key) == b.get(key) else "differs"))
        continue
    difference = "equal" if abs(y - x) < 1e-9 * max(1.0, abs(x)) else show(y - x, True)
    rows.append((label, show(x), show(y), difference))
for key in sorted(set(a) | set(b)):
    if key in shown:
        continue
    if every or a.get(key) != b.get(key):
        rows.append((key, str(a.get(key, "-")), str(b.get(key, "-")), "equal" if a.get(key) == b.get(key) else "differs"))

widths = [max(len(row[column]) for row in rows) for column in range(4)]
bar = "  ".join("=" * width for width in widths)
print(bar)
print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
print(bar)
for row in rows[1:]:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(bar)
