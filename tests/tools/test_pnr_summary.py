# ============================================================================
# test_pnr_summary.py : report summary fails on an incomplete report
# ============================================================================

import json
import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "pnr_summary.py"
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL")


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def report(fmax=True):
    content = {"utilization": {cell: {"used": 1, "available": 10} for cell in CELLS}}
    if fmax:
        content["fmax"] = {"core_clk": {"achieved": 40.0, "constraint": 46.08}}
    return content


def test_complete_report_lists_missed_clock(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report()))
    result = run(path)
    assert result.returncode == 0
    assert "MISSED" in result.stdout


def test_report_without_clocks_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report(fmax=False)))
    assert run(path).returncode == 1


def test_missing_report_fails(tmp_path):
    assert run(tmp_path / "absent.json").returncode == 1
