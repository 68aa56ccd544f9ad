#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : decoder RTL line coverage of the acceptance runs
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT     = Path(__file__).resolve().parents[2]
COVERAGE = ROOT / "build" / "verif-decoder" / "coverage"
RTL      = ROOT / "rtl" / "subsystem" / "decoder"


def merge(data_files, info_path):
    subprocess.run(["verilator_coverage", "--write-info", str(info_path)]
                   + [str(f) for f in data_files], check=True, capture_output=True, text=True)


def line_counts(info_path):
    """Lines hit and lines instrumented per source file of the decoder."""
    counts = {}
    source = None
    for line in Path(info_path).read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:]).resolve()
            source = path.name if path.parent == RTL.resolve() else None
            if source is not None:
                counts.setdefault(source, {})
        elif line.startswith("DA:") and source is not None:
            number, hits = line[3:].split(",")[:2]
            lines = counts[source]
            lines[int(number)] = lines.get(int(number), 0) + int(hits)
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="merge the testbench coverage files")
    parser.add_argument("--minimum", type=float, default=0.0, help="fail below this percent")
    parser.add_argument("--missed", action="store_true", help="list the lines never run")
    args = parser.parse_args(argv)

    data_files = sorted(COVERAGE.glob("*.dat"))
    if not data_files:
        print(f"no coverage files in {COVERAGE}; run the acceptance tests first", file=sys.stderr)
        return 1
    info_path = COVERAGE.parent / "coverage.info"
    merge(data_files, info_path)
    counts = line_counts(info_path)
    if not counts:
        print("no decoder source lines in the coverage data", file=sys.stderr)
        return 1

    print(f"{'file':<22} {'hit':>6} {'lines':>6} {'percent':>8}")
    total_hit = total_lines = 0
    for name in sorted(counts):
        lines = counts[name]
        hit = sum(1 for hits in lines.values() if hits)
        total_hit += hit
        total_lines += len(lines)
        print(f"{name:<22} {hit:>6} {len(lines):>6} {100.0 * hit / len(lines):>8.1f}")
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':<22} {total_hit:>6} {total_lines:>6} {percent:>8.1f}")
    print(f"from {len(data_files)} runs")

    if args.missed:
        for name in sorted(counts):
            missed = sorted(number for number, hits in counts[name].items() if not hits)
            if missed:
                print(f"{name}: " + " ".join(str(number) for number in missed))
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
