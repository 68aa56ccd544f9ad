#!/usr/bin/env python3
# ============================================================================
# check_globals.py : every buffered clock and reset got a primary network
# ============================================================================
#
# Reads the nextpnr-ecp5 logs of one run (the placement and the routing log
# when the two steps ran apart) and checks that each net the tool promoted to
# a primary clock network was routed on one, and that the nets named on the
# command line are among them. A network left out by the tool (it skips a
# buffer that drives block RAM clocks or flip-flop resets once networks 0 to 7
# are taken) is then routed through general routing, which the log only shows
# by its absence from the "routing clock net" lines.
#
# Exit status: 0 when every check passes, 1 when one fails or the log lacks
# the lines the check reads.

import argparse
import re
import sys
from pathlib import Path

PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network\s*$")
ROUTED = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)\s*$")
GLOBAL_NAME = re.compile(r"^\$glbnet\$")


def read_logs(paths):
    promoted, routed = [], {}
    saw_promotion = saw_routing = False
    lines = []
    for path in paths:
        lines += path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("Info: Promoting globals..."):
            saw_promotion = True
        elif line.startswith("Info: Routing globals..."):
            saw_routing = True
        match = PROMOTED.match(line)
        if match:
            promoted.append(match.group(1))
        match = ROUTED.match(line)
        if match:
            routed[GLOBAL_NAME.sub("", match.group(1))] = int(match.group(2))
    return saw_promotion, saw_routing, promoted, routed


def main():
    parser = argparse.ArgumentParser(description="Check that buffered clocks and resets got primary networks.")
    parser.add_argument("logs", type=Path, nargs="+", help="nextpnr-ecp5 logs of one run, in order")
    parser.add_argument("--require", action="append", default=[],
                        help="net that must be routed on a primary network (repeatable)")
    args = parser.parse_args()

    for path in args.logs:
        if not path.is_file():
            print(f"check_globals: {path} not found")
            return 1
    saw_promotion, saw_routing, promoted, routed = read_logs(args.logs)
    failures = []
    if not saw_promotion:
        failures.append("no 'Promoting globals' section")
    if not saw_routing:
        failures.append("no 'Routing globals' section (the run did not reach routing)")
    if saw_promotion and not promoted:
        failures.append("no promoted net listed")
    for net in promoted:
        if net not in routed:
            failures.append(f"{net} was promoted but not routed on a primary network")
    for net in args.require:
        if net not in routed:
            failures.append(f"{net} is required on a primary network but is not on one")

    for net, network in sorted(routed.items(), key=lambda item: item[1]):
        print(f"network {network:2d}: {net}")
    for failure in failures:
        print(f"check_globals: FAIL: {failure}")
    if failures:
        return 1
    print(f"check_globals: {len(routed)} nets on primary networks, all promoted nets routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
