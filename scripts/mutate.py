#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted-fault draw and check of the design
# ============================================================================

import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "anchor", "original", "replacement", "check"]


# ============================================================================
# Fault operators
# ============================================================================

# Each operator is a pattern and its replacement, applied to the first match on the line.
OPERATORS = {
    "equality":    (r"==", "!="),
    "inequality":  (r"!=", "=="),
    "less":        (r"(?<![<=])<(?![<=])", "<="),
    "greater":     (r"(?<![>=-])>(?![>=])", ">="),
    "plus":        (r"(?<![+])\+(?![+:=])", "-"),
    "minus":       (r"(?<![-])-(?![-:=>])", "+"),
    "and":         (r"&&", "||"),
    "or":          (r"\|\|", "&&"),
    "bit_and":     (r"(?<![&])&(?![&])", "|"),
    "bit_or":      (r"(?<![|])\|(?![|])", "&"),
    "negation":    (r"!(?!=)", ""),
    "bit_one":     (r"1'b0", "1'b1"),
    "bit_zero":    (r"1'b1", "1'b0"),
    "io_type":     (r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "io_standard": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "frequency":   (r"FREQUENCY PORT (\"\S+\") (\d+(\.\d+)?) MHz", None),
}

RTL_OPERATORS = [name for name in OPERATORS if name not in ("io_type", "io_standard", "frequency")]
CONSTRAINT_OPERATORS = ["io_type", "io_standard", "frequency"]


def apply_operator(text, operator):
    pattern, replacement = OPERATORS[operator]
    match = re.search(pattern, text)
    if match is None:
        return None
    if operator == "frequency":
        value = float(match.group(2))
        changed = f"FREQUENCY PORT {match.group(1)} {value / 2:g} MHz"
        return text[:match.start()] + changed + text[match.end():]
    return text[:match.start()] + replacement + text[match.end():]


def is_code_line(text, suffix):
    stripped = text.strip()
    if not stripped:
        return False
    if suffix in (".sv", ".v", ".svh"):
        return not stripped.startswith("//")
    return not stripped.startswith("#")


# ============================================================================
# Table
# ============================================================================

def read_table(table=TABLE):
    if not table.exists():
        return []
    with table.open() as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    return rows


def read_equivalent(table=TABLE):
    """Reasons of the faults shown to be equivalent, by id. They stay listed and are not run."""
    path = table.with_name(table.stem + "_equivalent.tsv")
    if not path.exists():
        return {}
    with path.open() as handle:
        return {row["id"]: row["reason"] for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")}


def write_table(rows, table=TABLE):
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w") as handle:
        handle.write("# Planted faults drawn by scripts/mutate.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table(args.table)
    generator = random.Random(args.seed)
    files = sorted({path for pattern in args.files for path in ROOT.glob(pattern)})
    if not files:
        sys.exit("draw: no file matches")
    operators = CONSTRAINT_OPERATORS if args.constraints else RTL_OPERATORS
    candidates = []
    for path in files:
        lines = path.read_text().splitlines()
        for number, text in enumerate(lines, 1):
            if not is_code_line(text, path.suffix):
                continue
            for operator in operators:
                changed = apply_operator(text, operator)
                if changed is not None and changed != text:
                    candidates.append((path, number, operator, text, changed))
    if len(candidates) < args.count:
        sys.exit("draw: too few candidate lines")
    taken = {(row["file"], row["anchor"]) for row in rows}
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    for path, number, operator, text, changed in generator.sample(candidates, len(candidates)):
        if args.count == 0:
            break
        relative = str(path.relative_to(ROOT))
        if (relative, text.strip()) in taken:
            continue
        rows.append({
            "id": f"M{next_id:03d}", "file": relative, "line": number, "operator": operator,
            "anchor": text.strip(), "original": text.strip(), "replacement": changed.strip(),
            "check": args.check,
        })
        taken.add((relative, text.strip()))
        next_id += 1
        args.count -= 1
    write_table(rows, args.table)


# ============================================================================
# Run
# ============================================================================

def locate(lines, row):
    """Find the drawn line again by its text, nearest to where it was drawn."""
    anchor = row["anchor"]
    hits = [index for index, text in enumerate(lines) if text.strip() == anchor]
    if not hits:
        return None
    drawn = int(row["line"]) - 1
    return min(hits, key=lambda index: abs(index - drawn))


def make_copy(target):
    if target.exists():
        shutil.rmtree(target)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            check=True, capture_output=True, text=True).stdout.split("\n")
    for name in filter(None, listed):
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)
    (target / "build").mkdir(exist_ok=True)


def run(args):
    rows = read_table(args.table)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("run: the fault table is empty")
    missed = []
    equivalent = read_equivalent(args.table)
    for row in rows:
        if row["id"] in equivalent:
            if locate((ROOT / row["file"]).read_text().split("\n"), row) is None:
                print(f"{row['id']}: line lost in {row['file']}: {row['anchor']}")
                missed.append(row["id"])
            else:
                print(f"{row['id']}: {row['file']} {row['operator']}: equivalent, not run: "
                      f"{equivalent[row['id']]}")
            continue
        copy = ROOT / "build" / "mutants" / row["id"]
        make_copy(copy)
        path = copy / row["file"]
        lines = path.read_text().split("\n")
        index = locate(lines, row)
        if index is None:
            print(f"{row['id']}: line lost in {row['file']}: {row['anchor']}")
            missed.append(row["id"])
            continue
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["replacement"]
        path.write_text("\n".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=copy,
                                capture_output=True, text=True, timeout=args.timeout)
        caught = result.returncode != 0
        print(f"{row['id']}: {row['file']}:{index + 1} {row['operator']}: "
              f"{'caught' if caught else 'MISSED'} by '{row['check']}'")
        if not caught:
            missed.append(row["id"])
    print(f"{len(rows) - len(missed)} passed, {len(missed)} failed")
    if missed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--constraints", action="store_true")
    drawing.add_argument("--check", required=True)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=1200)
    for command in (drawing, running):
        command.add_argument("--table", type=Path, default=TABLE)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
