# ============================================================================
# test_estimator_smooth.py : second-algorithm estimator RTL against the model
# ============================================================================

import dataclasses

import numpy as np
import pytest

from conftest import require_tool

import estimator_bench as bench
from test_estimator import (ALIAS_USER, FORMAT3_USERS, FORMAT4_USERS, FULL_LOAD_USERS,
                            LATER_PHASES, LOST_LATER, LOST_LATER_OFFSETS, LOST_SLOT_NOISE,
                            MIXED_USERS, SLOPE_ERROR_HZ, WIDE_USERS, lost_later_id, slot_spans)

SLOT_CLOCKS     = 23040
BACK_END_CLOCKS = 4608

SCENARIOS = {
    "format3": (FORMAT3_USERS, 6, 20476, 3),
    "format4": (FORMAT4_USERS, 4, 137, 4),
    "wide":    (WIDE_USERS, 4, 4095, 7),
    "mixed":   (MIXED_USERS, 8, 17, 8),
    "alias":   ([ALIAS_USER], 8, 700, 11),
}


def scenario(name, tables):
    users, slots, first_slot, seed = SCENARIOS[name]
    return bench.build_scenario(users, slot_count=slots, first_slot=first_slot, seed=seed,
                                tables=tables)


def run_case(name, case, tables, grid_latency=2, **options):
    verilator = require_tool("verilator")
    start = options.get("restart_from", 0)
    estimator, outputs = bench.run_model(case, tables, start=start, smooth=True)
    case_dir = bench.BUILD / "cases" / f"smooth_{name}"
    width = bench.write_case(case_dir, case, tables)
    log = bench.run_bench(bench.build_bench(verilator, grid_latency, smooth=True), case_dir,
                          **options)
    assert log["bits"] == width
    assert log["errors"] == []
    return estimator, outputs, log


# ============================================================================
# Bit for bit
# ============================================================================

@pytest.mark.parametrize("name, grid_latency", [
    ("format3", 2),
    ("format4", 2),
    ("wide", 1),
    ("mixed", 4),
    ("alias", 2),
])
def test_smooth_matches_model(name, grid_latency, tables):
    """Every estimate with its scale, and every store word, equal the model's."""
    case = scenario(name, tables)
    estimator, outputs, log = run_case(name, case, tables, grid_latency)
    assert log["done"] == len(outputs)
    problems = bench.compare(log, outputs, estimator, range(48))
    assert problems == [], "\n".join(problems[:20])


def test_smooth_compare_reports_mismatch(tables):
    case = scenario("format4", tables)
    estimator, outputs = bench.run_model(case, tables, smooth=True)
    log = {"outputs": [(0, *row) for row in outputs], "store": {}}
    for unit in range(12, 18):
        for hop in range(2):
            for antenna in range(4):
                for carrier in range(12):
                    log["store"][(unit, hop, antenna, carrier)] = tuple(
                        int(v) for v in estimator.store[unit, hop, antenna, carrier])
    assert bench.compare(log, outputs, estimator, range(12, 18)) == []
    log["outputs"][5] = (*log["outputs"][5][:-2], log["outputs"][5][-2] + 1, log["outputs"][5][-1])
    assert len(bench.compare(log, outputs, estimator, range(12, 18))) == 1


def test_smooth_noisy_second_slot(tables):
    """Repetition 1 with an in-slot slope 800 Hz off, as in the first algorithm's case."""
    case = scenario("alias", tables)
    user = case.users[0]
    skewed = bench.User(**{**user.__dict__, "frequency": user.frequency + SLOPE_ERROR_HZ})
    skewed.channel = user.channel.copy()
    skewed.channel[1] *= np.exp(-2j * np.pi * SLOPE_ERROR_HZ * 20.5 / bench.SYMBOL_RATE)
    rng = np.random.default_rng(12)
    case.grids[1] = bench.slot_grid([skewed], tables, case.slots[1], 1, rng, 30.0)
    estimator, outputs, log = run_case("alias_skewed", case, tables)
    assert bench.compare(log, outputs, estimator, range(48)) == []


# ============================================================================
# Link loss and reset
# ============================================================================

def test_smooth_link_lost_items(tables):
    """An item with link_ok low gives zero phases and scale and changes nothing."""
    case = scenario("format3", tables)
    lost = {(0, 2), (1, 1), (3, 5), (2, 0)}
    for items in case.items:
        for index, item in enumerate(items):
            if (item.context, item.repetition) in lost:
                items[index] = dataclasses.replace(item, link_ok=False)
    estimator, outputs, log = run_case("link_lost", case, tables)
    assert log["done"] == len(outputs)
    assert bench.compare(log, outputs, estimator, range(48)) == []


def test_smooth_reset_clears_store_and_state(tables):
    """After a reset, later repetitions find a zero store and a cleared user state."""
    case = scenario("format3", tables)
    restart_from = 2 * len(case.items[0])
    estimator, outputs, log = run_case("reset", case, tables, reset_at=3000,
                                       restart_from=restart_from)
    assert log["reset"] is not None
    assert log["item_open"] - log["released"] == 1152
    assert log["store_open"] - log["released"] >= 1152
    assert bench.compare(log, outputs, estimator, range(48)) == []
    kept, kept_outputs = bench.run_model(case, tables, smooth=True)
    assert bench.compare(log, kept_outputs[restart_from:], kept, range(12)) != []


# ============================================================================
# Throughput
# ============================================================================

@pytest.mark.parametrize("limit", [
    SLOT_CLOCKS,
    pytest.param(BACK_END_CLOCKS, marks=pytest.mark.xfail(
        strict=True, reason="one complex multiplier takes the four antennas in turn, so a full "
                            "slot takes 7,664 to 11,584 clocks against the back end's 4,608")),
])
def test_smooth_full_slot_clocks(limit, tables):
    """Full slot of 16 one-PRB users with four DMRS symbols, grid withheld on 20 %."""
    case = bench.build_scenario(FULL_LOAD_USERS, slot_count=4, first_slot=300, seed=5,
                                tables=tables)
    estimator, outputs, log = run_case(f"full_load_{limit}", case, tables, stall=20)
    assert bench.compare(log, outputs, estimator, range(16)) == []
    spans = slot_spans(log, 16)
    print(f"slot spans {spans} clocks")
    assert max(spans) <= limit


# ============================================================================
# Entry reused after a lost first slot of a hop group
# ============================================================================

def test_smooth_lost_first_repetition_on_reused_entry(tables):
    """Y's repetition 1 starts from a zero state and finds its scale from its own sums."""
    case = bench.reused_entry_case(tables)

    # Expected values from the model run on X alone and on Y alone
    earlier = bench.Scenario(case.users[:2], case.slots[:2], case.grids[:2], case.items[:2])
    later = bench.Scenario(case.users[2:], case.slots[2:], case.grids[2:], case.items[2:])
    earlier_model, earlier_outputs = bench.run_model(earlier, tables, smooth=True)
    later_model, later_outputs = bench.run_model(later, tables, smooth=True)
    assert [row[4::2] for row in earlier_outputs] == [(14, 10)] * 2
    assert [row[4::2] for row in later_outputs] == [(0, 0)] + [(8, 15)] * 3

    case_dir = bench.BUILD / "cases" / "smooth_reused_entry"
    width = bench.write_case(case_dir, case, tables)
    log = bench.run_bench(bench.build_bench(require_tool("verilator"), 2, smooth=True),
                          case_dir)
    assert log["bits"] == width and log["errors"] == []
    rows = [tuple(row[1:]) for row in log["outputs"]]
    assert len(rows) == 6

    # Scale of Y's repetition 1, as (t, q, g)
    shift, gain, gain_shift = rows[3][4:]
    want_shift, want_gain, want_gain_shift = later_outputs[1][4:]
    assert (shift, gain_shift, gain) == (want_shift, want_gain_shift, want_gain), \
        f"Y repetition 1 est_scale (t, q, g) = {(shift, gain_shift, gain)}, " \
        f"from Y's own sums {(want_shift, want_gain_shift, want_gain)}"

    # Every estimate, and the store units of both users
    assert rows == earlier_outputs + later_outputs
    problems = bench.compare({"outputs": log["outputs"][:2], "store": log["store"]},
                             earlier_outputs, earlier_model, [20])
    problems += bench.compare({"outputs": log["outputs"][2:], "store": log["store"]},
                              later_outputs, later_model, [21])
    assert problems == [], "\n".join(problems[:20])


@pytest.mark.parametrize("later_unit", [bench.EARLIER_UNIT, 21], ids=["shared_unit", "fresh_unit"])
@pytest.mark.parametrize("lost", [0, 1])
def test_smooth_lost_first_slot_of_hop_group(lost, later_unit, tables):
    """Y's first received slot of the hop group of the lost repetition starts it afresh.

    With repetition 0 lost, repetition 2 must overwrite hop group A, and with
    repetition 1 lost, repetition 3 hop group B, whatever X left in the unit.
    Every item, X's too, is checked after its own store update.
    """
    case = bench.reused_entry_case(tables, lost=lost, later_unit=later_unit,
                                   noise_sigma=LOST_SLOT_NOISE, later_amplitude=3000.0,
                                   later_phases=LATER_PHASES, later_hop_id=77)
    binary = bench.build_bench(require_tool("verilator"), 2, smooth=True)
    logs = bench.prefix_logs(case, tables, f"smooth_lost{lost}_unit{later_unit}", binary)
    model_problems, channel_problems = bench.reused_entry_problems(case, tables, logs,
                                                                   LOST_SLOT_NOISE, smooth=True)
    assert not model_problems and not channel_problems, \
        "\n".join(channel_problems + model_problems[:20])


# ============================================================================
# Later slot of a hop group lost
# ============================================================================

def test_smooth_lost_item_check_reports_nonzero(tables):
    case = bench.lost_slots_case(tables, (3, 5), -339.0)
    _, outputs = bench.run_model(case, tables, smooth=True)
    logs = [{"outputs": [(0, *row) for row in outputs[:count]]} for count in range(1, 9)]
    assert bench.lost_item_problems(case, logs, smooth=True) == []
    logs[5]["outputs"][-1] = (0, 3, 0, 0, 105, 0, 1, 0)
    assert len(bench.lost_item_problems(case, logs, smooth=True)) == 1


@pytest.mark.parametrize("frequency", LOST_LATER_OFFSETS, ids=lost_later_id)
@pytest.mark.parametrize("lost", LOST_LATER, ids=lost_later_id)
def test_smooth_lost_later_slot_of_hop_group(lost, frequency, tables):
    """A received slot after a lost one of its hop group takes its step over 28 k symbols.

    Checked as in the first algorithm's case, and lost items must also give a
    zero scale.
    """
    case = bench.lost_slots_case(tables, lost, frequency, noise_sigma=LOST_SLOT_NOISE,
                                 phases=LATER_PHASES)
    binary = bench.build_bench(require_tool("verilator"), 2, smooth=True)
    name = f"smooth_{lost_later_id(lost)}_{lost_later_id(frequency)}"
    logs = bench.prefix_logs(case, tables, name, binary)
    model_problems, channel_problems = bench.reused_entry_problems(case, tables, logs,
                                                                   LOST_SLOT_NOISE, smooth=True)
    lost_problems = bench.lost_item_problems(case, logs, smooth=True)
    assert not model_problems and not channel_problems and not lost_problems, \
        "\n".join(lost_problems + channel_problems + model_problems[:20])
