#!/usr/bin/env python3
# ============================================================================
# plan_globals.py : predict primary network assignment from a netlist
# ============================================================================
#
# nextpnr-ecp5 gives each DCCA the lowest free primary network, taking the
# buffers in the reverse of the netlist's order, after any buffer it inserts
# itself. A buffer whose net reaches anything but flip-flop clocks, LUT RAM write
# clocks and I/O register clocks needs one of networks 0 to 7, and the tool
# skips it once those are gone, leaving the net to general routing. This script
# repeats that assignment on the synthesized netlist so that a renamed or added
# buffer is caught before place and route. The routed log is checked by
# check_globals.py. Exit status 1 when a buffer would be skipped or the netlist
# cannot be read.

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

IO_REGISTERS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "IDDR71B", "ODDR71B"}
NETWORKS = 16
FABRIC_NETWORKS = 8
MINIMUM_CLOCK_COUNT = 5


def is_clock_port(cell_type, port):
    return ((cell_type == "TRELLIS_FF" and port == "CLK")
            or (cell_type == "TRELLIS_DPR16X4" and port == "WCK")
            or (cell_type in IO_REGISTERS and port == "SCLK"))


def load(path):
    design = json.loads(path.read_text())
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return design["modules"][tops[0]]


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def plan(module):
    users = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append((cell["type"], port))

    buffers = []
    buffered = set()
    for name, cell in module["cells"].items():
        if cell["type"] == "DCCA":
            bit = cell["connections"]["CLKO"][0]
            buffers.append((name, bit))
            buffered.add(bit)

    # Nets the tool promotes by itself, highest clock count first
    counts = Counter()
    for bit, sinks in users.items():
        if bit in buffered:
            continue
        for cell_type, port in sinks:
            if is_clock_port(cell_type, port):
                counts[bit] += 11 if cell_type in IO_REGISTERS else 1
    automatic = [bit for bit, count in counts.most_common()
                 if count >= MINIMUM_CLOCK_COUNT][:max(0, NETWORKS - len(buffers))]

    # Inserted buffers come last in the netlist, so the tool takes them first
    order = [("inserted", bit) for bit in reversed(automatic)] + list(reversed(buffers))
    free = list(range(NETWORKS))
    assignment = []
    for name, bit in order:
        fabric = any(not is_clock_port(cell_type, port) for cell_type, port in users.get(bit, []))
        candidates = [n for n in free if n < FABRIC_NETWORKS] if fabric else free
        if not candidates:
            assignment.append((name, bit, fabric, None))
            continue
        network = candidates[0]
        free.remove(network)
        assignment.append((name, bit, fabric, network))
    return assignment


def main():
    parser = argparse.ArgumentParser(description="Predict the primary network of every buffer.")
    parser.add_argument("netlist", type=Path, help="JSON netlist written by yosys")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"plan_globals: {args.netlist} not found")
        return 1
    try:
        module = load(args.netlist)
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"plan_globals: FAIL: cannot read {args.netlist}: {error}")
        return 1
    names = net_names(module)
    assignment = plan(module)
    if not assignment:
        print("plan_globals: FAIL: no clock buffer in the netlist")
        return 1

    skipped = 0
    for name, bit, fabric, network in assignment:
        kind = "fabric" if fabric else "clock only"
        where = f"network {network:2d}" if network is not None else "SKIPPED"
        print(f"{where}  {kind:10s}  {names.get(bit, bit)}  ({name})")
        skipped += network is None
    if skipped:
        print(f"plan_globals: FAIL: {skipped} buffer(s) would be left to general routing")
        return 1
    print(f"plan_globals: {len(assignment)} buffers, each on a primary network")
    return 0


if __name__ == "__main__":
    sys.exit(main())
