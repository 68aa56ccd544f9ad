# ============================================================================
# test_trace_sdram.py : SDRAM controller against the SDRAM model
# ============================================================================

import pytest

from trace_support import CONTROLLER_SOURCES, REFRESH_AVERAGE_PS, build, check_clean, simulate

CLOCK_PS = 10000


@pytest.fixture(scope="module")
def controller_bench():
    return build("tb_sdram", CONTROLLER_SOURCES, "sdram")


@pytest.fixture(scope="module")
def controller_run(controller_bench):
    return simulate(controller_bench, "sdram", "+bursts=150", "+seed=3")


def test_data_across_pages_and_banks(controller_run):
    check_clean(controller_run)
    assert controller_run.mismatches == 0
    assert controller_run.summary["reads"] > 100_000
    assert controller_run.summary["writes"] > 100_000


def test_refresh_interval(controller_run):
    check_clean(controller_run)
    ready = controller_run.summary["ready_cycle"]
    times = controller_run.refreshes
    assert len(times) > 200

    # Every window from the end of initialization holds its share of refreshes, one owed at most
    for count, cycle in enumerate(times, start=1):
        owed = (cycle - ready) * CLOCK_PS // REFRESH_AVERAGE_PS
        assert count >= owed - 1
    span = (times[-1] - ready) * CLOCK_PS
    assert span / len(times) <= REFRESH_AVERAGE_PS
    assert controller_run.summary["longest_gap_ps"] <= 2 * REFRESH_AVERAGE_PS


def test_full_page_write_efficiency(controller_run):
    cycles, words = controller_run.timing
    efficiency = words / cycles
    assert efficiency >= 0.97
    assert efficiency * 400 >= 280


# The model must object to a controller built with figures that break it, and
# to a pin clock in phase with the pin registers, which puts the clock edge at
# the SDRAM 4.8 ns after the command changes
@pytest.mark.parametrize("parameter,value,message", [
    ("T_RCD_PS", 5000, "tRCD"),
    ("REFRESH_PS", 16_000_000, "refresh interval exceeded"),
    ("PIN_CLOCK_INVERTED", 0, "tIS: command or address too late"),
])
def test_model_flags_broken_controller(parameter, value, message):
    name = f"sdram_{parameter.lower()}"
    bench = build("tb_sdram", CONTROLLER_SOURCES, name, {parameter: value})
    log = simulate(bench, name, "+bursts=2")
    assert log.done
    assert any(message in line for line in log.model_errors)
