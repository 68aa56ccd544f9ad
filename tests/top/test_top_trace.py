# ============================================================================
# test_top_trace.py : trace capture and readout at the pins
# ============================================================================

import copy

import pytest

import topbench
import tracebench
from model import formats
from tracebench import Capture, MODE_PROBE, MODE_SLOT, MODE_SYMBOL

CASE = "f3_1prb_2reps"

# Drift opposite to the other CI case, which runs the board clock fast and RXC slow
BOARD_PPM = -100
RXC_PPM   = 100

FULL_MASK = 0xFFFFFFFF


def probe_sample(samples, first_slot, slot, antenna, after, before):
    """Window sample from before on whose probe word appears nowhere since after."""
    base = (slot - first_slot) * formats.SAMPLES_PER_SLOT
    seen = {tracebench.probe_word(samples, antenna, base + index) for index in range(after, before)}
    for index in range(before, before + 1000):
        value = tracebench.probe_word(samples, antenna, base + index)
        if value not in seen:
            return index, value
        seen.add(value)
    pytest.fail("no probe value is unique in the window")


def two_captures(samples, first_slot):
    """A probe-point trigger ended by its post-trigger count, then a slot-event trigger ended by STOP.

    The probe bus shows a sample one core clock after the bridge output, so a
    compare on sample k fires while sample k + 1 is in the compare stage, and
    k + 1 is the trigger sample.
    """
    slot = first_slot + 1
    index, value = probe_sample(samples, first_slot, slot, 0, 800, 1600)
    probe = Capture(antennas=(1, 2), trigger_mode=MODE_PROBE, post_length=256,
                    arm_at=(slot, 1000), read_at=(slot, 2600), read_words=2048,
                    probe_select=1, probe_value=value, probe_mask=FULL_MASK,
                    expected_trigger=(slot, index + 1))
    symbol = 10
    start = tracebench.symbol_start(symbol)
    event = Capture(antennas=(3, 0), trigger_mode=MODE_SLOT | MODE_SYMBOL, post_length=(1 << 23) - 1,
                    setup_at=(slot, 9000), arm_at=(slot, start - 600), stop_at=(slot, start + 200),
                    read_at=(slot, start + 800), read_words=2560,
                    slot_value=slot | (symbol << 16), expected_trigger=(slot, start))
    return [probe, event]


@pytest.fixture(scope="module")
def trace_run():
    return tracebench.run(CASE, two_captures, BOARD_PPM, RXC_PPM, folder_name="two_triggers")


# ============================================================================
# CI case
# ============================================================================

def test_probe_trigger_capture(trace_run):
    capture = trace_run.captures[0]
    assert not tracebench.capture_problems(trace_run, capture, capture.expected_trigger)


def test_slot_event_capture_stopped(trace_run):
    capture = trace_run.captures[1]
    assert not tracebench.capture_problems(trace_run, capture, capture.expected_trigger)


def test_capture_check_catches_errors(trace_run):
    capture = copy.deepcopy(trace_run.captures[0])
    capture.words[5] ^= 1
    problems = tracebench.capture_problems(trace_run, capture, capture.expected_trigger)
    assert len(problems) == 1 and problems[0].startswith("1 of ")
    slot, index = capture.expected_trigger
    problems = tracebench.capture_problems(trace_run, trace_run.captures[0], (slot, index - 1))
    assert len(problems) == 1 and problems[0].startswith("trigger sample")


def test_sdram_model_and_capture_fifo(trace_run):
    problems = tracebench.sdram_problems(trace_run)
    assert not problems, "\n".join(problems)
    print(f"capture FIFO high-water mark {trace_run.fifo_high} of 512, SDRAM {trace_run.sdram}")
    assert 0 < trace_run.fifo_high < 512


def test_receiver_alongside_trace(trace_run):
    """Trace traffic and the drifting clocks leave the case's results as in the model."""
    problems = (topbench.register_problems(trace_run) + topbench.result_problems(trace_run)
                + topbench.record_problems(trace_run) + topbench.soft_problems(trace_run)
                + topbench.latency_problems(trace_run))
    if trace_run.fault != 0:
        problems.append(f"sticky faults {trace_run.fault:04b}")
    assert not problems, "\n".join(problems)


# ============================================================================
# SDRAM start-up checks
# ============================================================================

# A controller built with a 2 ms refresh interval and a 100 us power-up wait
# must fail the run through the SDRAM model's checks
BROKEN_CONTROLLER = {"REFRESH_PS": 2_000_000_000, "POWER_UP_PS": 100_000_000}


def test_broken_controller_fails_the_run():
    folder = topbench.BUILD / "tb-broken-sdram"
    binary = topbench.build(folder, replace=tracebench.controller_copy(folder, BROKEN_CONTROLLER))
    result = tracebench.run_idle(binary, topbench.BUILD / "trace" / "broken_sdram", tail_ns=300000)
    assert result.returncode != 0
    assert "FATAL SDRAM model reports" in result.stdout
    assert "command before the power-up wait ended" in result.stdout
    assert "refresh interval exceeded" in result.stdout


# ============================================================================
# Long capture
# ============================================================================

def long_capture(samples, first_slot):
    """Two slots after a symbol trigger, about 130 refresh intervals at the full capture rate."""
    slot = first_slot + 1
    start = tracebench.symbol_start(1)
    post = 2 * formats.SAMPLES_PER_SLOT
    return [Capture(antennas=(0, 3), trigger_mode=MODE_SLOT | MODE_SYMBOL, post_length=post,
                    arm_at=(slot, start - 600), read_at=(slot + 2, start + 1000),
                    read_words=2 * (post + 1024), slot_value=slot | (1 << 16),
                    expected_trigger=(slot, start))]


@pytest.mark.slow
def test_long_capture_across_refreshes():
    run = tracebench.run(CASE, long_capture, topbench.BOARD_PPM, topbench.RXC_PPM, folder_name="long_capture",
                         timeout=7200)
    capture = run.captures[0]
    problems = tracebench.capture_problems(run, capture, capture.expected_trigger)
    problems += tracebench.sdram_problems(run)
    print(f"{capture.results[tracebench.SAMPLE_COUNT]} samples, capture FIFO high-water mark "
          f"{run.fifo_high} of 512, SDRAM {run.sdram}")
    assert not problems, "\n".join(problems)
    assert run.fifo_high < 512
