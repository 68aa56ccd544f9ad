#!/usr/bin/env python3
# ============================================================================
# check_clock_constraints.py : routed clocks timed at their targets
# ============================================================================
#
# Reads the log of one nextpnr-ecp5 run and the frequency constraints that the
# run was given. Every constrained net must appear in a constraint line of the
# log before routing starts, so the router saw it, and in a final "Max
# frequency" line timed at its own target rather than the tool's 12 MHz
# default. A hold violation line fails the check as well.
#
# Exit status: 0 when every clock meets its target at its target, 1 otherwise,
# including a log that lacks a line the check reads.

import argparse
import re
import sys
from pathlib import Path

LPF_NET = re.compile(r'^\s*FREQUENCY\s+NET\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
ROUTING_START = re.compile(r"^Info: (Routing\.\.|Routing globals)")
MAX_FREQUENCY = re.compile(
    r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"Hold/min time violation")


def close(value, target):
    # The log rounds derived constraints to 0.1 MHz and timed targets to 0.01 MHz
    return abs(value - target) <= max(0.001 * target, 0.06)


def lpf_targets(paths):
    targets = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = LPF_NET.match(line)
            if match:
                targets[match.group(1)] = float(match.group(2))
    return targets


def read_log(path):
    seen, final, hold = {}, {}, []
    routing = False
    for line in path.read_text(errors="replace").splitlines():
        if ROUTING_START.match(line):
            routing = True
        match = CONSTRAINED.match(line)
        if match and not routing:
            seen[match.group(1)] = float(match.group(2))
        match = DERIVED.match(line)
        if match and not routing:
            seen.setdefault(match.group(2), float(match.group(1)))
        match = MAX_FREQUENCY.match(line)
        if match:
            final[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        if HOLD.search(line):
            hold.append(line.strip())
    return routing, seen, final, hold


def main():
    parser = argparse.ArgumentParser(description="Check that every clock was routed and timed at its target.")
    parser.add_argument("log", type=Path, help="nextpnr-ecp5 log of a run that routed")
    parser.add_argument("--lpf", type=Path, action="append", required=True,
                        help="constraint file whose FREQUENCY NET lines are the targets (repeatable)")
    parser.add_argument("--io-only", action="append", default=[],
                        help="constrained net that drives only I/O registers and has no timed path (repeatable)")
    args = parser.parse_args()

    for path in [args.log] + args.lpf:
        if not path.is_file():
            print(f"check_clock_constraints: {path} not found")
            return 1
    targets = lpf_targets(args.lpf)
    routing, seen, final, hold = read_log(args.log)
    failures = []
    if not targets:
        failures.append("no FREQUENCY NET line in the constraint files")
    if not routing:
        failures.append("the log has no routing section")
    if not final:
        failures.append("the log has no final 'Max frequency' lines")

    print(f"{'clock':34s} {'target':>8s} {'seen':>8s} {'timed at':>9s} {'achieved':>9s}")
    for net, target in sorted(targets.items()):
        constraint = seen.get(net)
        timed = final.get(net)
        print(f"{net:34s} {target:8.2f} {constraint if constraint else '-':>8} "
              f"{timed[2] if timed else '-':>9} {timed[0] if timed else '-':>9}")
        if constraint is None:
            failures.append(f"{net}: no constraint line before routing")
        elif not close(constraint, target):
            failures.append(f"{net}: constrained at {constraint} MHz, target {target} MHz")
        if timed is None:
            if net not in args.io_only:
                failures.append(f"{net}: no final 'Max frequency' line")
            continue
        if not close(timed[2], target):
            failures.append(f"{net}: timed at {timed[2]} MHz, target {target} MHz")
        if timed[1] != "PASS":
            failures.append(f"{net}: {timed[0]} MHz against {target} MHz")
    for line in hold:
        failures.append(f"hold: {line}")

    for failure in failures:
        print(f"check_clock_constraints: FAIL: {failure}")
    if failures:
        return 1
    print(f"check_clock_constraints: {len(targets)} clocks constrained before routing, every timed clock met, "
          "no hold violation line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
