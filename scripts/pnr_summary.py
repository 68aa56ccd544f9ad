#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : utilization and clocks from a nextpnr report
# ============================================================================
#
# Prints the cell counts against the device and the clock frequencies against
# their targets from the JSON report that nextpnr writes with --report, and the
# worst path of each clock. Exits 1 when the report is missing, lacks a section
# or names no clock.

import argparse
import json
import sys
from pathlib import Path

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL")


def path_summary(path):
    """Start, end, logic and routing delay of one critical path."""
    steps = path.get("path", [])
    if not steps:
        return None
    logic = sum(step["delay"] for step in steps if step.get("type") != "routing")
    routing = sum(step["delay"] for step in steps if step.get("type") == "routing")
    start = steps[0].get("from", {}).get("cell", "?")
    end = steps[-1].get("to", {}).get("cell", "?")
    return start, end, logic, routing


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr JSON report.")
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"pnr_summary: {args.report} not found")
        return 1
    report = json.loads(args.report.read_text())
    for section in ("utilization", "fmax"):
        if section not in report:
            print(f"pnr_summary: FAIL: report has no '{section}' section")
            return 1
    if not report["fmax"]:
        print("pnr_summary: FAIL: report names no clock")
        return 1

    for cell in CELLS:
        entry = report["utilization"].get(cell)
        if entry is None:
            print(f"pnr_summary: FAIL: no utilization of {cell}")
            return 1
        print(f"{cell:14s} {entry['used']:7d} / {entry['available']:7d}"
              f"  {100.0 * entry['used'] / entry['available']:5.1f}%")

    failed = 0
    for clock, entry in sorted(report["fmax"].items()):
        verdict = "met" if entry["achieved"] >= entry["constraint"] else "MISSED"
        failed += verdict != "met"
        print(f"{clock:40s} {entry['achieved']:8.2f} MHz against {entry['constraint']:8.2f}  {verdict}")

    for path in report.get("critical_paths", []):
        summary = path_summary(path)
        if summary:
            start, end, logic, routing = summary
            print(f"worst {path.get('from', '?')} -> {path.get('to', '?')}: {logic + routing:.2f} ns "
                  f"({logic:.2f} logic, {routing:.2f} routing) from {start} to {end}")
    print(f"pnr_summary: {failed} clock(s) below target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
