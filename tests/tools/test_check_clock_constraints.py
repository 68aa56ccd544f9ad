# ============================================================================
# test_check_clock_constraints.py : routed clocks timed at their targets
# ============================================================================

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "check_clock_constraints.py"

LPF = 'FREQUENCY PORT "ref_clk" 30.72 MHZ;\nFREQUENCY NET "core_clk" 46.08 MHZ;\n' \
      'FREQUENCY NET "dec_clk" 61.44 MHZ;\nFREQUENCY NET "eth_clk_90" 125 MHZ;\n'
CONSTRAINT = "Info: constraining clock net '{}' to {} MHz\n"
DERIVED = "Info:     Derived frequency constraint of {} MHz for net {}\n"
FINAL = "Info: Max frequency for clock {:>12s}: {} MHz ({} at {} MHz)\n"


def run(tmp_path, text):
    (tmp_path / "timing.lpf").write_text(LPF)
    (tmp_path / "pnr.log").write_text(text)
    arguments = [sys.executable, str(SCRIPT), str(tmp_path / "pnr.log"), "--lpf", str(tmp_path / "timing.lpf"),
                 "--io-only", "eth_clk_90"]
    return subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=60)


def good_log(core="PASS", core_target="46.08", dec_line=True):
    text = CONSTRAINT.format("core_clk", "46.08") + CONSTRAINT.format("eth_clk_90", "125.00")
    if dec_line:
        text += DERIVED.format("61.4", "dec_clk")
    text += "Info: Routing globals...\nInfo: Routing..\n"
    text += FINAL.format("'core_clk'", "49.30", core, core_target)
    text += FINAL.format("'dec_clk'", "70.12", "PASS", "61.44")
    return text


def test_clocks_timed_at_target_pass(tmp_path):
    result = run(tmp_path, good_log())
    assert result.returncode == 0, result.stdout


def test_default_target_fails(tmp_path):
    result = run(tmp_path, good_log(core_target="12.00"))
    assert result.returncode == 1
    assert "core_clk: timed at 12.0 MHz" in result.stdout


def test_missed_clock_fails(tmp_path):
    result = run(tmp_path, good_log(core="FAIL"))
    assert result.returncode == 1


def test_constraint_only_after_routing_fails(tmp_path):
    text = good_log(dec_line=False).replace("Info: Routing..\n", "Info: Routing..\n" + DERIVED.format("61.4", "dec_clk"))
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "dec_clk: no constraint line before routing" in result.stdout


def test_hold_violation_fails(tmp_path):
    text = good_log() + "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "hold:" in result.stdout


def test_missing_final_line_fails(tmp_path):
    text = good_log().replace(FINAL.format("'dec_clk'", "70.12", "PASS", "61.44"), "")
    result = run(tmp_path, text)
    assert result.returncode == 1


def test_missing_log_fails(tmp_path):
    (tmp_path / "timing.lpf").write_text(LPF)
    arguments = [sys.executable, str(SCRIPT), str(tmp_path / "absent.log"), "--lpf", str(tmp_path / "timing.lpf")]
    result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
