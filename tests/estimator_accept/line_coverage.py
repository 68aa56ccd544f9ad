#!/usr/bin/env python3
# ============================================================================
# line_coverage.py : estimator RTL line coverage of the acceptance runs
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parents[1]), str(HERE)]

import estimator_accept_bench as bench  # noqa: E402

COVERAGE = bench.BUILD / "coverage"


def merge(data_files, info_path):
    subprocess.run(["verilator_coverage", "--write-info", str(info_path)]
                   + [str(f) for f in data_files], check=True, capture_output=True, text=True)


def line_counts(info_path, names):
    """Lines hit and lines instrumented per estimator source file."""
    counts = {}
    source = None
    for line in Path(info_path).read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:]).resolve()
            in_rtl = path.parent == bench.RTL_DIR.resolve() and path.name in names
            source = path.name if in_rtl else None
            if source is not None:
                counts.setdefault(source, {})
        elif line.startswith("DA:") and source is not None:
            number, hits = line[3:].split(",")[:2]
            lines = counts[source]
            lines[int(number)] = lines.get(int(number), 0) + int(hits)
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="merge the testbench coverage files")
    parser.add_argument("--estimator", choices=sorted(bench.ALGORITHMS), required=True)
    parser.add_argument("--minimum", type=float, default=0.0, help="fail below this percent")
    parser.add_argument("--missed", action="store_true", help="list the lines never run")
    args = parser.parse_args(argv)

    settings = bench.ALGORITHMS[args.estimator]
    folder = COVERAGE / f"coverage_{settings['tag']}"
    data_files = sorted(folder.glob("*.dat"))
    if not data_files:
        print(f"no coverage files in {folder}; run the acceptance tests with "
              f"{bench.COVERAGE_VARIABLE} set first", file=sys.stderr)
        return 1
    info_path = COVERAGE / f"{args.estimator}.info"
    merge(data_files, info_path)
    names = {path.name for path in bench.rtl_files(args.estimator) if path.parent == bench.RTL_DIR}
    counts = line_counts(info_path, names)
    if set(counts) != names:
        print(f"no coverage data for {', '.join(sorted(names - set(counts)))}", file=sys.stderr)
        return 1

    print(f"{settings['top']}")
    print(f"{'file':<28} {'hit':>6} {'lines':>6} {'percent':>8}")
    total_hit = total_lines = 0
    for name in sorted(counts):
        lines = counts[name]
        hit = sum(1 for hits in lines.values() if hits)
        total_hit += hit
        total_lines += len(lines)
        percent = 100.0 * hit / len(lines) if lines else 100.0
        print(f"{name:<28} {hit:>6} {len(lines):>6} {percent:>8.1f}")
    if total_lines == 0:
        print("no instrumented lines", file=sys.stderr)
        return 1
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':<28} {total_hit:>6} {total_lines:>6} {percent:>8.1f}")
    print(f"from {len(data_files)} runs")

    if args.missed:
        for name in sorted(counts):
            missed = sorted(number for number, hits in counts[name].items() if not hits)
            if missed:
                print(f"{name}: " + " ".join(str(number) for number in missed))
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
