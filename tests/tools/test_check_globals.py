# ============================================================================
# test_check_globals.py : the primary-network check passes a full assignment
# and fails a skipped buffer, a missing section and a missing log
# ============================================================================

import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "check_globals.py"

HEADER = "Info: Promoting globals...\n"
PROMOTE = "Info:     promoting clock net {} to global network\n"
ROUTE_HEADER = "Info: Routing globals...\n"
ROUTE = "Info:     routing clock net {} using global {}\n"


def run(log, *require):
    arguments = [sys.executable, str(SCRIPT), str(log)]
    for net in require:
        arguments += ["--require", net]
    return subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=60)


def write_log(path, promoted, routed, routing=True):
    text = HEADER + "".join(PROMOTE.format(net) for net in promoted)
    if routing:
        text += ROUTE_HEADER + "".join(ROUTE.format(net, n) for n, net in enumerate(routed))
    path.write_text(text)
    return path


def test_full_assignment_passes(tmp_path):
    log = write_log(tmp_path / "pnr.log", ["core_clk", "eth_clk"], ["$glbnet$core_clk", "eth_clk"])
    result = run(log, "core_clk")
    assert result.returncode == 0, result.stdout


def test_skipped_buffer_fails(tmp_path):
    # The tool skips a buffer once networks 0 to 7 are taken
    log = write_log(tmp_path / "pnr.log", ["core_clk", "eth_clk"], ["eth_clk"])
    result = run(log)
    assert result.returncode == 1
    assert "core_clk was promoted but not routed" in result.stdout


def test_required_net_absent_fails(tmp_path):
    log = write_log(tmp_path / "pnr.log", ["eth_clk"], ["eth_clk"])
    result = run(log, "u_rst_glb_core.rst_global")
    assert result.returncode == 1


def test_log_without_routing_fails(tmp_path):
    log = write_log(tmp_path / "pnr.log", ["core_clk"], [], routing=False)
    result = run(log)
    assert result.returncode == 1
    assert "did not reach routing" in result.stdout


def test_missing_log_fails(tmp_path):
    result = run(tmp_path / "absent.log")
    assert result.returncode == 1
