# ============================================================================
# test_clocks.py : PLL settings against the device limits
# ============================================================================

import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# sysCLOCK PLL limits, ECP5 and ECP5-5G Family Data Sheet, in MHz
INPUT_RANGE  = (8.0, 400.0)
PFD_RANGE    = (3.125, 400.0)
VCO_RANGE    = (400.0, 800.0)
OUTPUT_RANGE = (3.125, 400.0)

PLLS = {
    "pll_core.sv": (30.72, {"CLKOP": 46.08, "CLKOS": 122.88}),
    "pll_sys.sv":  (25.0, {"CLKOP": 125.0, "CLKOS": 125.0, "CLKOS2": 100.0, "CLKOS3": 100.0}),
}


def parameters(name):
    text = (ROOT / "rtl" / "shell" / "io" / name).read_text()
    return {key: int(value) for key, value in re.findall(r"\.(\w+)\s*\((\d+)\)", text)}


def violations(reference, values, outputs):
    """Limits and targets that a PLL setting misses."""
    found = []
    pfd = reference / values["CLKI_DIV"]
    vco = pfd * values["CLKFB_DIV"] * values["CLKOP_DIV"]
    for label, value, (low, high) in (("input", reference, INPUT_RANGE), ("PFD", pfd, PFD_RANGE),
                                      ("VCO", vco, VCO_RANGE)):
        if not low <= value <= high:
            found.append(f"{label} {value:.3f} MHz")
    for output, frequency in outputs.items():
        achieved = vco / values[f"{output}_DIV"]
        if abs(achieved - frequency) > 1e-6 or not OUTPUT_RANGE[0] <= achieved <= OUTPUT_RANGE[1]:
            found.append(f"{output} {achieved:.3f} MHz")
        if values[f"{output}_CPHASE"] < values[f"{output}_DIV"] - 1:
            found.append(f"{output} phase")
    return found


@pytest.mark.parametrize("name", sorted(PLLS))
def test_pll_within_limits(name):
    reference, outputs = PLLS[name]
    assert violations(reference, parameters(name), outputs) == []


def test_wrong_feedback_divider_is_caught():
    reference, outputs = PLLS["pll_core.sv"]
    values = dict(parameters("pll_core.sv"), CLKFB_DIV=4)
    assert "VCO 983.040 MHz" in violations(reference, values, outputs)


def test_every_clock_input_has_a_frequency():
    text = (ROOT / "constraints" / "timing.lpf").read_text()
    constrained = dict(re.findall(r'FREQUENCY PORT "(\w+)"\s+([\d.]+)\s+MHZ;', text))
    assert {name: float(value) for name, value in constrained.items()} == {
        "ref_clk": 30.72, "board_clk": 25.0, "link_l_clk": 245.76, "link_r_clk": 245.76, "rgmii_rxc": 125.0}
