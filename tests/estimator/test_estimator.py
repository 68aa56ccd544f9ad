# ============================================================================
# test_estimator.py : estimator model checks and RTL smoke test
# ============================================================================

import dataclasses

import numpy as np
import pytest

from conftest import require_tool
from model import estimator as est
from model import formats
from model.nr import sequences

import estimator_bench as bench


# ============================================================================
# Scenarios
# ============================================================================

def cfg(**fields):
    base = dict(n_symb=14, add_dmrs=1, reps_log2=3, payload_bits=20)
    base.update(fields)
    return formats.UserConfig(**base)


FORMAT3_USERS = [
    dict(cfg=cfg(n_prb=1, hop_id=17, group_hopping=1), context=0, column=0, units=[0],
         frequency=300.0),
    dict(cfg=cfg(n_prb=6, n_symb=10, start_symbol=2, add_dmrs=0, hop_id=500, group_hopping=2),
         context=1, column=1, units=[1, 2, 3, 4, 5, 6], frequency=-700.0),
    dict(cfg=cfg(n_prb=2, n_symb=4, start_symbol=5, add_dmrs=0, hop_id=5), context=2, column=7,
         units=[7, 8], frequency=200.0),
    dict(cfg=cfg(n_prb=3, n_symb=11, start_symbol=1, hop_id=900), context=3, column=9,
         units=[9, 10, 11], frequency=1500.0),
]

FORMAT4_USERS = [
    dict(cfg=cfg(format4=1, n_symb=12, occ_len4=0, occ_index=0, hop_id=33), context=4, column=12,
         units=[12], frequency=250.0),
    dict(cfg=cfg(format4=1, n_symb=12, occ_len4=0, occ_index=1, hop_id=33), context=5, column=12,
         units=[13], frequency=-900.0),
] + [
    dict(cfg=cfg(format4=1, n_symb=9, add_dmrs=0, occ_len4=1, occ_index=index, hop_id=71,
                 group_hopping=1),
         context=6 + index, column=13, units=[14 + index], frequency=offset)
    for index, offset in enumerate((100.0, -300.0, 800.0, 0.0))
]


@pytest.fixture(scope="module")
def format3(tables):
    return bench.build_scenario(FORMAT3_USERS, slot_count=6, first_slot=20476, seed=3,
                                tables=tables)


WIDE_USERS = [
    dict(cfg=cfg(n_prb=16, hop_id=222, group_hopping=2), context=20, column=0,
         units=[47 - p for p in range(16)], frequency=-1200.0),
]

MIXED_USERS = [
    dict(cfg=cfg(n_prb=9, n_symb=13, hop_id=310, group_hopping=1), context=0, column=0,
         units=list(range(0, 9)), frequency=900.0),
    dict(cfg=cfg(n_prb=5, n_symb=8, start_symbol=6, hop_id=1023), context=31, column=9,
         units=list(range(20, 25)), frequency=-350.0),
    dict(cfg=cfg(format4=1, n_symb=4, start_symbol=10, occ_len4=1, occ_index=2, hop_id=64),
         context=17, column=14, units=[40], frequency=-450.0),
    dict(cfg=cfg(format4=1, n_symb=4, start_symbol=10, occ_len4=1, occ_index=3, hop_id=64),
         context=18, column=14, units=[41], frequency=300.0),
    dict(cfg=cfg(n_prb=1, n_symb=5, start_symbol=0, hop_id=90), context=9, column=15,
         units=[30], frequency=3000.0),
]


@pytest.fixture(scope="module")
def wide(tables):
    return bench.build_scenario(WIDE_USERS, slot_count=4, first_slot=4095, seed=7, tables=tables)


@pytest.fixture(scope="module")
def mixed(tables):
    return bench.build_scenario(MIXED_USERS, slot_count=8, first_slot=17, seed=8, tables=tables)


@pytest.fixture(scope="module")
def format4(tables):
    return bench.build_scenario(FORMAT4_USERS, slot_count=4, first_slot=137, seed=4,
                                tables=tables)


# ============================================================================
# Floating-point reference of the same algorithm
# ============================================================================

def float_estimator(scenario, tables):
    """Same steps in floating point with exact DMRS; returns outputs and stores."""
    slope, centre, store = {}, {}, {}
    outputs = []
    for grid, items in zip(scenario.grids, scenario.items):
        y_all = grid[..., 0] + 1j * grid[..., 1]
        for item in items:
            c = item.cfg
            layout = est.Layout(c, item.slot, tables)
            positions = layout.positions
            count = layout.count
            length = 12 * c.prbs
            k = np.arange(length)
            columns = item.column * 12 + k
            advance = np.exp(2j * np.pi * 36 * k / 1024) if c.format4 else np.ones(length)
            reference = [sequences.dmrs_sequence(c, item.slot, l - c.start_symbol, tables)
                         for l in positions]
            previous = 0.0 if item.repetition == 0 else slope[item.context]
            centroid = sum(positions) / count
            rotation = [np.exp(-2j * np.pi * previous * (l - centroid)) for l in positions]
            h = [y_all[:, l, columns].T * np.conj(reference[d])[:, None] * rotation[d]
                 for d, l in enumerate(positions)]
            key = (item.context, item.hop)
            if item.repetition < 2:
                current = previous
                if count >= 2:
                    spread = layout.spread
                    blocks = [(h[d] * advance[:, None]).reshape(-1, spread, 4).mean(axis=1)
                              for d in range(count)]
                    z = sum(np.sum(blocks[b] * np.conj(blocks[a])) for a, b in layout.pairs)
                    spacing = sum(positions[b] - positions[a] for a, b in layout.pairs)
                    step = np.angle(z) / (2 * np.pi) * len(layout.pairs) / spacing
                    if item.repetition == 1 and previous != 0:
                        step /= 2
                    current = previous + step
                theta0 = 0.0
                centre[key] = current * centroid
            else:
                stored = np.concatenate([store[(unit, item.hop)] for unit in item.units[:c.prbs]])
                y = np.sum(np.mean(h, axis=0) * np.conj(stored))
                measured = np.angle(y) / (2 * np.pi)
                residual = (measured - centre[key] - 28 * previous + 0.5) % 1.0 - 0.5
                current = previous + residual / 28
                centre[key] = measured
                theta0 = measured - current * centroid
            slope[item.context] = current

            corrected = [y_all[:, l, columns].T * np.conj(reference[d])[:, None]
                         * np.exp(-2j * np.pi * (theta0 + current * l)) * advance[:, None]
                         for d, l in enumerate(positions)]
            spread = layout.spread
            blocks = np.mean(corrected, axis=0).reshape(-1, spread, 4).mean(axis=1)
            update = np.repeat(blocks, spread, axis=0) * np.conj(advance)[:, None]
            weight = 1.0 / ((item.repetition >> 1) + 1)
            for p, unit in enumerate(item.units[:c.prbs]):
                old = store.get((unit, item.hop), np.zeros((12, 4), complex))
                if item.repetition < 2:
                    old = np.zeros((12, 4), complex)
                store[(unit, item.hop)] = (1 - weight) * old + weight * update[12 * p:12 * (p + 1)]
            outputs.append((item.context, theta0 % 1.0, current))
    return outputs, store


def turn_error(a, b):
    return abs((a - b + 0.5) % 1.0 - 0.5)


@pytest.mark.parametrize("name", ["format3", "format4"])
def test_fixed_point_close_to_float(name, tables, request):
    scenario = request.getfixturevalue(name)
    estimator, fixed = bench.run_model(scenario, tables)
    floating, store = float_estimator(scenario, tables)
    assert len(fixed) == len(floating)
    for (context, theta0, dtheta, _), (_, theta_f, slope_f) in zip(fixed, floating):
        assert turn_error(theta0 / 65536, theta_f) < 2e-3, (context, theta0, theta_f)
        assert abs(dtheta / 65536 - slope_f) < 2e-4, (context, dtheta, slope_f)
    for (unit, hop), values in store.items():
        got = estimator.store[unit, hop, ..., 0] + 1j * estimator.store[unit, hop, ..., 1]
        error = np.linalg.norm(got.T - values) / np.linalg.norm(values)
        assert error < 5e-3, (unit, hop, error)


# ============================================================================
# Model behaviour
# ============================================================================

def test_frequency_tracked(tables, format3):
    _, outputs = bench.run_model(format3, tables)
    final = {context: dtheta for context, _, dtheta, _ in outputs}
    for spec in FORMAT3_USERS:
        expected = spec["frequency"] / bench.SYMBOL_RATE * 65536
        assert abs(final[spec["context"]] - expected) < 6, spec


def test_one_dmrs_slope_from_earlier_slots(tables, format3):
    _, outputs = bench.run_model(format3, tables)
    one_dmrs = [dtheta for context, _, dtheta, _ in outputs if context == 2]
    assert one_dmrs[0] == 0 and one_dmrs[1] == 0
    assert all(abs(value - 200 / bench.SYMBOL_RATE * 65536) < 6 for value in one_dmrs[2:])


ALIAS_USER = dict(cfg=cfg(n_prb=1, add_dmrs=0, hop_id=61), context=11, column=3, units=[20],
                  frequency=300.0)
SLOPE_ERROR_HZ = 800.0


@pytest.fixture(scope="module")
def noisy_second_slot(tables):
    """Eight clean slots, except that repetition 1 shows an in-slot slope 800 Hz off."""
    scenario = bench.build_scenario([ALIAS_USER], slot_count=8, first_slot=700, seed=11,
                                    tables=tables)
    user = scenario.users[0]
    skewed = bench.User(**{**user.__dict__, "frequency": user.frequency + SLOPE_ERROR_HZ})

    # Keep the DMRS centroid phase (symbol 6.5 of slot 1) on the true offset
    skewed.channel = user.channel.copy()
    skewed.channel[1] *= np.exp(-2j * np.pi * SLOPE_ERROR_HZ * 20.5 / bench.SYMBOL_RATE)
    rng = np.random.default_rng(12)
    scenario.grids[1] = bench.slot_grid([skewed], tables, scenario.slots[1], 1, rng, 30.0)
    return scenario


def test_noisy_second_slot_does_not_lock_alias(tables, noisy_second_slot):
    _, outputs = bench.run_model(noisy_second_slot, tables)
    slopes = [dtheta for _, _, dtheta, _ in outputs]
    unit_hz = 65536 / bench.SYMBOL_RATE
    true_slope = ALIAS_USER["frequency"] * unit_hz

    assert all(abs(value - true_slope) < 6 for value in slopes[2:]), slopes

    # Repetition 1 moves half way towards its own measurement
    assert abs(slopes[1] - true_slope - SLOPE_ERROR_HZ / 2 * unit_hz) < 30, slopes


def test_shared_format4_users_separated(tables, format4):
    """Each user's stored estimate matches its own channel, not the sum."""
    estimator, _ = bench.run_model(format4, tables)
    k = np.arange(12)
    window = np.exp(-2j * np.pi * 36 * k / 1024)
    for user in format4.users:
        for hop in range(2):
            first_symbol_phase = np.exp(2j * np.pi * user.frequency * hop * 14 / bench.SYMBOL_RATE)
            truth = bench.GRID_SCALE * user.channel[hop][:, None] * window[None, :] * first_symbol_phase
            store = estimator.store[user.units[0], hop]
            got = store[..., 0] + 1j * store[..., 1]
            error = np.linalg.norm(got - truth) / np.linalg.norm(truth)
            assert error < 0.05, (user.context, hop, error)


def test_rtl_tables_current():
    path = bench.RTL_DIR / "est_tables.svh"
    assert path.read_text() == est.render_rtl_tables()


def test_compare_reports_mismatch(tables, format4):
    estimator, outputs = bench.run_model(format4, tables)
    log = {"outputs": [(0, *row) for row in outputs], "store": {}}
    for unit in range(12, 18):
        for hop in range(2):
            for antenna in range(4):
                for carrier in range(12):
                    log["store"][(unit, hop, antenna, carrier)] = tuple(
                        int(v) for v in estimator.store[unit, hop, antenna, carrier])
    assert bench.compare(log, outputs, estimator, range(12, 18)) == []
    log["store"][(13, 1, 2, 5)] = (log["store"][(13, 1, 2, 5)][0] + 1, 0)
    log["outputs"][3] = (0, 5, 1, 2, 3)
    assert len(bench.compare(log, outputs, estimator, range(12, 18))) == 2


# ============================================================================
# RTL against the model
# ============================================================================

@pytest.mark.parametrize("name, units, grid_latency", [
    ("format3", range(0, 12), 2),
    ("format4", range(12, 18), 2),
    ("wide", range(0, 48), 1),
    ("mixed", range(0, 48), 4),
    ("noisy_second_slot", range(20, 21), 2),
])
def test_rtl_matches_model(name, units, grid_latency, tables, request):
    verilator = require_tool("verilator")
    scenario = request.getfixturevalue(name)
    estimator, outputs = bench.run_model(scenario, tables)
    case_dir = bench.BUILD / "cases" / name
    width = bench.write_case(case_dir, scenario, tables)
    binary = bench.build_bench(verilator, grid_latency)
    log = bench.run_bench(binary, case_dir)
    assert log["bits"] == width
    assert log["done"] == len(outputs)
    assert log["errors"] == []
    problems = bench.compare(log, outputs, estimator, units)
    assert problems == [], "\n".join(problems[:20])


# ============================================================================
# Throughput at full load
# ============================================================================

FULL_LOAD_USERS = [
    dict(cfg=cfg(n_prb=1, hop_id=40 + index, group_hopping=1), context=index, column=index,
         units=[index], frequency=50.0 * index - 400.0)
    for index in range(16)
]


def slot_spans(log, items_per_slot):
    """Core clocks from the first item accepted to the last estimate, per slot."""
    accepts = [cycle for cycle, _ in log["accepts"]]
    outputs = [row[0] for row in log["outputs"]]
    spans = []
    for base in range(0, len(outputs), items_per_slot):
        spans.append(outputs[base + items_per_slot - 1] - accepts[base])
    return spans


@pytest.mark.parametrize("stall", [
    0, 10, 20,
    pytest.param(45, marks=pytest.mark.xfail(
        strict=True, reason="with the grid port withheld on 45 % of clocks a full slot takes "
                            "up to 4,830 clocks; the estimator needs grid priority")),
])
def test_full_slot_throughput(stall, tables):
    verilator = require_tool("verilator")
    scenario = bench.build_scenario(FULL_LOAD_USERS, slot_count=4, first_slot=300, seed=5,
                                    tables=tables)
    estimator, outputs = bench.run_model(scenario, tables)
    case_dir = bench.BUILD / "cases" / f"full_load_{stall}"
    bench.write_case(case_dir, scenario, tables)
    log = bench.run_bench(bench.build_bench(verilator), case_dir, stall=stall)
    assert bench.compare(log, outputs, estimator, range(16)) == []
    spans = slot_spans(log, 16)
    print(f"grid stall {stall} %: slot spans {spans} clocks")
    assert max(spans) <= 4000


# ============================================================================
# Frequency range edges
# ============================================================================

@pytest.mark.parametrize("n_symb, add_dmrs, limit", [(4, 0, 500.0), (14, 0, 2000.0),
                                                      (10, 1, 7000.0)])
@pytest.mark.parametrize("side", [0.95, 1.05])
def test_frequency_range_edges(n_symb, add_dmrs, limit, side, tables):
    offset = side * limit
    spec = dict(cfg=cfg(n_prb=1, n_symb=n_symb, add_dmrs=add_dmrs, hop_id=11), context=0,
                column=0, units=[0], frequency=offset)
    scenario = bench.build_scenario([spec], slot_count=8, first_slot=40, seed=6, snr_db=40.0,
                                    tables=tables)
    _, outputs = bench.run_model(scenario, tables)

    # Inside the range the last slot holds the offset; beyond it, the slot that
    # sets the slope (the first one, or the first linked one with one DMRS)
    # reads the alias
    if side < 1:
        read = outputs[-1][2]
        expected = offset
    else:
        read = outputs[2 if n_symb == 4 else 0][2]
        expected = offset - 2 * limit
    read = read / 65536 * bench.SYMBOL_RATE
    assert abs(read - expected) < 0.01 * limit, (offset, read)


# ============================================================================
# Reset in mid-traffic
# ============================================================================

STORE_WORDS = 1152


def test_reset_mid_traffic(tables, format3):
    """Ports stay shut in reset and through the clear; the items then run as new."""
    verilator = require_tool("verilator")
    estimator, outputs = bench.run_model(format3, tables)
    case_dir = bench.BUILD / "cases" / "reset"
    bench.write_case(case_dir, format3, tables)
    log = bench.run_bench(bench.build_bench(verilator), case_dir, reset_at=2600)
    assert log["reset"] is not None
    assert log["errors"] == []
    assert log["item_open"] - log["released"] == STORE_WORDS
    assert log["store_open"] - log["released"] >= STORE_WORDS
    assert bench.compare(log, outputs, estimator, range(48)) == []


def test_reset_clears_store_and_state(tables, format3):
    """After a reset the later repetitions find a zero store and zero phase state.

    The items restart at repetition 2, which blends into the store and starts
    from the stored slope, so any word or slope kept through the reset shows.
    """
    verilator = require_tool("verilator")
    restart_from = 2 * len(format3.items[0])
    estimator, outputs = bench.run_model(format3, tables, start=restart_from)
    kept, _ = bench.run_model(format3, tables)
    case_dir = bench.BUILD / "cases" / "reset_restart"
    bench.write_case(case_dir, format3, tables)
    log = bench.run_bench(bench.build_bench(verilator), case_dir, reset_at=2600,
                          restart_from=restart_from)
    assert log["reset"] is not None
    assert log["errors"] == []
    assert bench.compare(log, outputs, estimator, range(48)) == []
    assert bench.compare(log, outputs, kept, range(12)) != []


# ============================================================================
# Items from a slot with lost samples
# ============================================================================

def test_link_lost_items(tables):
    """An item with link_ok low gives zero phases and changes nothing."""
    verilator = require_tool("verilator")
    scenario = bench.build_scenario(FORMAT3_USERS, slot_count=6, first_slot=20476, seed=3,
                                    tables=tables)
    lost = {(0, 2), (1, 1), (3, 5), (2, 0)}
    for items in scenario.items:
        for index, item in enumerate(items):
            if (item.context, item.repetition) in lost:
                items[index] = dataclasses.replace(item, link_ok=False)
    estimator, outputs = bench.run_model(scenario, tables)
    case_dir = bench.BUILD / "cases" / "link_lost"
    bench.write_case(case_dir, scenario, tables)
    log = bench.run_bench(bench.build_bench(verilator), case_dir)
    assert log["errors"] == []
    assert log["done"] == len(outputs)
    assert bench.compare(log, outputs, estimator, range(48)) == []


# ============================================================================
# Entry reused after a lost first slot of a hop group
# ============================================================================

LOST_SLOT_NOISE = 10.0
LATER_PHASES    = (0.1, 0.35, 0.6, 0.85)


@pytest.mark.parametrize("later_unit", [bench.EARLIER_UNIT, 21], ids=["shared_unit", "fresh_unit"])
@pytest.mark.parametrize("lost", [0, 1])
def test_lost_first_slot_of_hop_group(lost, later_unit, tables):
    """Y's first received slot of the hop group of the lost repetition starts it afresh.

    With repetition 0 lost, repetition 2 must overwrite hop group A, and with
    repetition 1 lost, repetition 3 hop group B, whatever X left in the unit.
    Every item, X's too, is checked after its own store update.
    """
    case = bench.reused_entry_case(tables, lost=lost, later_unit=later_unit,
                                   noise_sigma=LOST_SLOT_NOISE, later_amplitude=3000.0,
                                   later_phases=LATER_PHASES, later_hop_id=77)
    binary = bench.build_bench(require_tool("verilator"))
    logs = bench.prefix_logs(case, tables, f"lost{lost}_unit{later_unit}", binary)
    model_problems, channel_problems = bench.reused_entry_problems(case, tables, logs,
                                                                   LOST_SLOT_NOISE)
    assert not model_problems and not channel_problems, \
        "\n".join(channel_problems + model_problems[:20])


# ============================================================================
# Later slot of a hop group lost
# ============================================================================

LOST_LATER         = [(2,), (3,), (4,), (5,), (2, 4), (3, 5)]
LOST_LATER_OFFSETS = [438.0, -339.0]


def lost_later_id(value):
    if isinstance(value, tuple):
        return "lost" + "_".join(map(str, value))
    return ("minus" if value < 0 else "") + f"{abs(value):.0f}Hz"


def test_lost_item_check_reports_nonzero(tables):
    case = bench.lost_slots_case(tables, (2, 4), 438.0)
    _, outputs = bench.run_model(case, tables)
    logs = [{"outputs": [(0, *row) for row in outputs[:count]]} for count in range(1, 9)]
    assert bench.lost_item_problems(case, logs) == []
    logs[4]["outputs"][-1] = (0, 3, 0, 1, 104)
    assert len(bench.lost_item_problems(case, logs)) == 1


@pytest.mark.parametrize("frequency", LOST_LATER_OFFSETS, ids=lost_later_id)
@pytest.mark.parametrize("lost", LOST_LATER, ids=lost_later_id)
def test_lost_later_slot_of_hop_group(lost, frequency, tables):
    """A received slot after a lost one of its hop group links over 28 k symbols.

    Every item is checked bit for bit after its own store update, and every
    received one against the user's channel within 2 % of its amplitude (60),
    over three times the model's worst error of 18. Lost items must give zero
    theta0 and dtheta.
    """
    case = bench.lost_slots_case(tables, lost, frequency, noise_sigma=LOST_SLOT_NOISE,
                                 phases=LATER_PHASES)
    binary = bench.build_bench(require_tool("verilator"))
    name = f"{lost_later_id(lost)}_{lost_later_id(frequency)}"
    logs = bench.prefix_logs(case, tables, name, binary)
    model_problems, channel_problems = bench.reused_entry_problems(case, tables, logs,
                                                                   LOST_SLOT_NOISE)
    lost_problems = bench.lost_item_problems(case, logs)
    assert not model_problems and not channel_problems and not lost_problems, \
        "\n".join(lost_problems + channel_problems + model_problems[:20])
