# ============================================================================
# test_plan_globals.py : network prediction passes a good buffer order and
# fails one that leaves a fabric clock without a network
# ============================================================================

import json
import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "plan_globals.py"


def netlist(buffers):
    """One DCCA per (name, fabric) pair, in netlist order, each with 8 flip-flop clocks."""
    cells, netnames, bit = {}, {}, 10
    for name, fabric in buffers:
        bit += 1
        netnames[f"{name}_net"] = {"bits": [bit]}
        cells[f"{name}.u_dcca"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                                   "connections": {"CLKI": [2], "CLKO": [bit]}}
        for index in range(8):
            cells[f"{name}.ff{index}"] = {"type": "TRELLIS_FF",
                                          "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                                          "connections": {"CLK": [bit], "DI": [3], "Q": [4]}}
        if fabric:
            cells[f"{name}.ram"] = {"type": "DP16KD", "port_directions": {"CLKA": "input"},
                                    "connections": {"CLKA": [bit]}}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "netnames": netnames, "cells": cells}}}


def run(tmp_path, buffers):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist(buffers)))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_clock_only_buffers_taken_last_pass(tmp_path):
    # The tool takes the buffers in reverse order, so the clock-only ones come first here
    buffers = [(f"a{index}", False) for index in range(3)] + [(f"b{index}", True) for index in range(8)]
    result = run(tmp_path, buffers)
    assert result.returncode == 0, result.stdout


def test_clock_only_buffers_taken_first_fail(tmp_path):
    buffers = [(f"b{index}", True) for index in range(8)] + [(f"c{index}", False) for index in range(3)]
    result = run(tmp_path, buffers)
    assert result.returncode == 1
    assert "SKIPPED" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "netlist.json"
    path.write_text("{}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
