#!/usr/bin/env python3
# ============================================================================
# congestion_by_unit.py : router2 overuse shared out over the placed units
# ============================================================================
#
# Reads a placed or routed nextpnr JSON and one congestion heat map written by
# --router2-heatmap, and shares the overuse of each tile among the units whose
# cells sit in it. Exits 1 when an input is missing or holds no placed cell.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = (
    "u_subsystem.u_fft", "u_subsystem.u_grid", "u_subsystem.u_estimator",
    "u_subsystem.u_combiner", "u_subsystem.u_decoder", "u_subsystem.u_scheduler",
    "u_subsystem.u_release", "u_subsystem.u_handoff", "u_subsystem", "u_link", "u_eth",
    "u_trace", "u_sdram",
)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top level"


def main():
    parser = argparse.ArgumentParser(description="Share router2 overuse among the placed units.")
    parser.add_argument("placed", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("heatmap", type=Path, help="heat_congestion_by_coordinate_N.csv")
    args = parser.parse_args()

    for path in (args.placed, args.heatmap):
        if not path.is_file():
            print(f"congestion_by_unit: {path} not found")
            return 1

    design = json.loads(args.placed.read_text())
    top = next((module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        print("congestion_by_unit: FAIL: no top module")
        return 1

    tiles = defaultdict(Counter)
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][unit_of(name)] += 1
    if not tiles:
        print("congestion_by_unit: FAIL: no placed cell")
        return 1

    heat = {}
    for x, line in enumerate(args.heatmap.read_text().splitlines()):
        for y, value in enumerate(field for field in line.split(",") if field.strip()):
            heat[(x, y)] = int(value)

    shares, cells = Counter(), Counter()
    for tile, units in tiles.items():
        total = sum(units.values())
        for unit, count in units.items():
            shares[unit] += heat.get(tile, 0) * count / total
            cells[unit] += count

    print(f"{'Unit':28s} {'Overuse':>8s} {'Cells':>7s} {'Per 1,000 cells':>16s}")
    for unit, share in shares.most_common():
        print(f"{unit:28s} {share:8.0f} {cells[unit]:7d} {1000 * share / cells[unit]:16.1f}")
    print(f"{'all':28s} {sum(heat.values()):8d} {sum(cells.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
