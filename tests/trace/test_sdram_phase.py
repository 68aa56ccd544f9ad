# ============================================================================
# test_sdram_phase.py : SDRAM pin clock phase against the pin window
# ============================================================================

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

BOARD_MHZ = 25.0
PERIOD_NS = 10.0

# phi is aimed at the middle of the window, within one fine phase step
TARGET_NS = -0.2
STEP_NS   = 0.25


def pll_parameters(text=None):
    text = text or (ROOT / "rtl" / "shell" / "io" / "pll_sys.sv").read_text()
    return {key: int(value) for key, value in re.findall(r"\.(\w+)\s*\((\d+)\)", text)}


def model_figures():
    """Pin timing figures of the SDRAM model, in ns."""
    text = (ROOT / "tests" / "trace" / "sim" / "sdram_model.sv").read_text()
    return {key: int(value) / 1000 for key, value in re.findall(r"parameter int\s+(\w+)_PS\s*=\s*(\d+)", text)}


def pin_clock_phase_ns(values):
    """Delay of CLKOS3 after CLKOS2 from their coarse and fine phase settings."""
    vco_ns = 1000.0 / (BOARD_MHZ / values["CLKI_DIV"] * values["CLKFB_DIV"] * values["CLKOP_DIV"])
    steps = [values[f"{name}_CPHASE"] - (values[f"{name}_DIV"] - 1) + values[f"{name}_FPHASE"] / 8
             for name in ("CLKOS2", "CLKOS3")]
    return (steps[1] - steps[0]) * vco_ns


def window(f):
    """Limits on phi from command setup and hold, read setup and read hold."""
    low = max(f["OUTPUT_MAX"] + f["BOARD"] + f["T_IS"] - PERIOD_NS,
              -(f["T_OH"] + f["BOARD"] + f["INPUT_MIN"]))
    high = min(f["OUTPUT_MIN"] + f["BOARD"] - f["T_IH"],
               PERIOD_NS - (f["T_AC"] + f["BOARD"] + f["INPUT_SETUP"]))
    return low, high


def phi_ns(values, f):
    value = (pin_clock_phase_ns(values) + f["CLOCK_OUT"] + f["BOARD"]) % PERIOD_NS
    return value - PERIOD_NS if value > PERIOD_NS / 2 else value


def phase_problems(values):
    f = model_figures()
    low, high = window(f)
    phi = phi_ns(values, f)
    problems = []
    if not low <= phi <= high:
        problems.append(f"phi {phi:.2f} ns outside {low:.2f} to {high:.2f} ns")
    if abs(phi - TARGET_NS) > STEP_NS / 2:
        problems.append(f"phi {phi:.2f} ns is not {TARGET_NS} ns")
    return problems


def test_window_matches_the_specification():
    assert [round(limit, 3) for limit in window(model_figures())] == [-1.7, 1.3]


def test_pin_clock_phase_inside_the_window():
    values = pll_parameters()
    assert pin_clock_phase_ns(values) == 5.0
    assert phase_problems(values) == []


def test_in_phase_pin_clock_is_caught():
    values = dict(pll_parameters(), CLKOS3_CPHASE=4, CLKOS3_FPHASE=0)
    assert phase_problems(values) == ["phi 4.80 ns outside -1.70 to 1.30 ns", "phi 4.80 ns is not -0.2 ns"]
