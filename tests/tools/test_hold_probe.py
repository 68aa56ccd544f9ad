# ============================================================================
# test_hold_probe.py : nextpnr reports a hold violation that exists
# ============================================================================

# A routed log without a hold message counts as hold-clean only if the tool
# prints the message when a violation exists. The probe is a 4,096-flop shift
# register. On a clock left to general routing the clock skew between
# neighbouring flops exceeds their short data paths, and nextpnr must print
# its hold violation lines and fail. On a primary clock network nextpnr reads
# the insertion delay as zero, so the same design shows no violation, which
# is what the whole-device check relies on and also what it cannot see.

import shutil
import subprocess

import pytest

from conftest import ROOT

CASE = ROOT / "tests" / "cases" / "hold_probe"
HOLD_LINE = "Hold/min time violations"


def tools_present():
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found")


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    tools_present()
    folder = tmp_path_factory.mktemp("hold_probe")
    json = folder / "hold_chain.json"
    subprocess.run(["yosys", "-q", "-p", f"read_slang {CASE / 'hold_chain.sv'} --top hold_chain; "
                    f"synth_ecp5 -top hold_chain -json {json}"], check=True, timeout=300)
    return folder, json


def place_and_route(folder, json, name, *options):
    log = folder / f"{name}.log"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                             "--lpf", str(CASE / "hold_chain.lpf"), "--json", str(json), "--log", str(log),
                             *options], capture_output=True, text=True, timeout=600)
    text = log.read_text(errors="replace")
    assert "Routing complete" in text, text[-2000:]
    return result.returncode, text


def test_fabric_clock_hold_violation_is_reported(netlist):
    folder, json = netlist
    status, text = place_and_route(folder, json, "fabric", "--no-promote-globals")
    assert HOLD_LINE in text
    assert "ERROR: Hold/min time violation for clock" in text
    assert status != 0


def test_primary_clock_shows_no_violation(netlist):
    folder, json = netlist
    status, text = place_and_route(folder, json, "global")
    assert "promoting clock net" in text
    assert HOLD_LINE not in text
    assert status == 0
