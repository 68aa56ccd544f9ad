# ============================================================================
# ooc_report.py : combiner out-of-context budget and timing check
# ============================================================================

import json
import re
import sys
from pathlib import Path

BUDGET = {"LUT": 8000, "EBR": 14, "MULT18": 20}
TARGET_MHZ = {"clk": 61.0, "dec_clk": 82.0}


def utilization(report):
    used = {name: value["used"] for name, value in report["utilization"].items()}
    return {"LUT": used.get("TRELLIS_COMB", 0), "EBR": used.get("DP16KD", 0),
            "MULT18": used.get("MULT18X18D", 0), "FF": used.get("TRELLIS_FF", 0),
            "RAM": used.get("TRELLIS_RAMW", 0)}


def fmax(report):
    found = {}
    for name, value in report.get("fmax", {}).items():
        found[re.sub(r"\$.*", "", name)] = (value["achieved"], value["constraint"])
    return found


def lut4_before_packing(log):
    """LUT4s counted by nextpnr before packing (logic, carry and distributed RAM)."""
    found = re.findall(r"Total LUT4s:\s+(\d+)/", log)
    return int(found[-1]) if found else None


def check(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    used = utilization(report)
    clocks = fmax(report)
    failures = []

    lut4 = lut4_before_packing((folder / "nextpnr.log").read_text(errors="replace"))
    if lut4 is None:
        failures.append("no LUT4 count in nextpnr.log")
    else:
        used["LUT4"] = lut4

    print(f"{'resource':10} {'used':>8} {'budget':>8}")
    for name in ("LUT", "LUT4", "EBR", "MULT18", "FF", "RAM"):
        if name not in used:
            continue
        limit = BUDGET.get(name)
        print(f"{name:10} {used[name]:8d} {limit if limit else '':>8}")
        if limit is not None and used[name] > limit:
            failures.append(f"{name} {used[name]} over {limit}")

    print(f"{'clock':10} {'Fmax MHz':>8} {'target':>8}")
    for clock, target in TARGET_MHZ.items():
        if clock not in clocks:
            failures.append(f"no timing result for {clock}")
            continue
        achieved = clocks[clock][0]
        print(f"{clock:10} {achieved:8.2f} {target:8.2f}")
        if achieved < target:
            failures.append(f"{clock} {achieved:.2f} MHz below {target} MHz")

    for failure in failures:
        print("FAIL", failure)
    return not failures


if __name__ == "__main__":
    sys.exit(0 if check(sys.argv[1]) else 1)
