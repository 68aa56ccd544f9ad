#!/usr/bin/env python3
# ============================================================================
# check_memories.py : every memory cell comes from an SRAM or ROM wrapper
# ============================================================================
#
# The source lint finds primitives written by name. A memory that synthesis
# infers from an array in ordinary RTL has no name to find, so this check
# reads the synthesis results instead. The memory list is printed by the
# synthesis script before RAM mapping (printattrs of every $mem_v2 cell),
# while the array still carries the source line it was declared on. Every
# block RAM and distributed RAM cell of the final netlist is traced back to
# one of those memories by name, and that memory must be declared inside the
# FPGA wrappers. A block RAM that a wrapper instantiates by name has no array
# behind it and is judged by its own source line instead.
#
# A waiver file lists cell-name prefixes of memories that are known to be
# inferred above the wrappers, each with its reason. Waived cells are printed
# as listed misses, and a waiver that matches no cell fails the check, so the
# list shrinks as memories move behind wrappers.
#
# Exit status: 0 when every memory cell comes from a wrapper or is waived, 1
# otherwise, including a netlist with no memory cell, a cell with no known
# origin that is not waived, and a stale waiver.

import argparse
import json
import re
import sys
from pathlib import Path

MEMORY_CELLS = {"DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "DPR16X4C"}
ALLOWED = ("rtl/wrappers/fpga/",)
SOURCE_FILE = re.compile(r"([^|:\"]+\.s?vh?):")
ATTRIBUTE = re.compile(r'^\s+\(\*\s+src="([^"]*)"\s+\*\)')


def read_memories(path):
    """Memory names and their source files from the printattrs listing."""
    memories, name = {}, None
    for line in path.read_text().splitlines():
        if line and not line[0].isspace():
            name = line.strip().lstrip("\\")
            memories[name] = []
            continue
        match = ATTRIBUTE.match(line)
        if match and name is not None:
            memories[name] = SOURCE_FILE.findall(match.group(1))
    return memories


def origin(cell_name, memories):
    name = cell_name.lstrip("\\")
    found = [memory for memory in memories if name == memory or name.startswith(memory + ".")]
    return max(found, key=len) if found else None


def read_waivers(path):
    waivers = {}
    if path is None:
        return waivers
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        prefix, _, reason = line.partition("\t")
        if not reason.strip():
            raise ValueError(f"waiver without a reason: {line!r}")
        waivers[prefix.strip()] = reason.strip()
    return waivers


def memory_cells(netlist):
    for module_name, module in netlist.get("modules", {}).items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell.get("type") in MEMORY_CELLS:
                yield module_name, cell_name, cell


def main():
    parser = argparse.ArgumentParser(description="Check that every memory cell comes from a wrapper.")
    parser.add_argument("netlist", type=Path, help="yosys JSON netlist")
    parser.add_argument("memories", type=Path, help="printattrs listing of the $mem_v2 cells before RAM mapping")
    parser.add_argument("--waivers", type=Path, help="cell-name prefixes and reasons of known misses")
    args = parser.parse_args()

    for path in (args.netlist, args.memories) + ((args.waivers,) if args.waivers else ()):
        if not path.is_file():
            print(f"check_memories: {path} not found")
            return 1
    netlist = json.loads(args.netlist.read_text())
    memories = read_memories(args.memories)
    try:
        waivers = read_waivers(args.waivers)
    except ValueError as error:
        print(f"check_memories: {error}")
        return 1
    waived, used = {}, set()

    counts, failures = {}, []
    for module_name, cell_name, cell in memory_cells(netlist):
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        prefix = next((p for p in waivers if cell_name.lstrip("\\").startswith(p)), None)
        if prefix is not None:
            used.add(prefix)
            waived[prefix] = waived.get(prefix, 0) + 1
            continue
        memory = origin(cell_name, memories)
        files = memories.get(memory, [])
        if memory is None:
            # A primitive instantiated by name in RTL keeps its own source line
            files = SOURCE_FILE.findall(cell.get("attributes", {}).get("src", ""))
            memory = cell_name if files else None
        if memory is None:
            failures.append(f"{module_name}.{cell_name} ({cell['type']}) matches no memory of the listing")
        elif not files:
            failures.append(f"{module_name}.{cell_name} ({cell['type']}) from {memory}, which has no source")
        elif not all(path.startswith(ALLOWED) or "/rtl/wrappers/fpga/" in path for path in files):
            failures.append(f"{module_name}.{cell_name} ({cell['type']}) from {', '.join(sorted(set(files)))}")

    for cell_type, count in sorted(counts.items()):
        print(f"{cell_type:16s} {count:5d}")
    for prefix, count in sorted(waived.items()):
        print(f"check_memories: listed miss: {count} cells under {prefix}: {waivers[prefix]}")
    for prefix in sorted(set(waivers) - used):
        failures.append(f"waiver {prefix} matches no memory cell")
    if not counts:
        failures.append("no memory cell in the netlist")
    for failure in failures:
        print(f"check_memories: FAIL: {failure}")
    if failures:
        return 1
    print(f"check_memories: {sum(counts.values())} memory cells, {sum(waived.values())} of them waived, "
          "every other one inside the FPGA wrappers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
