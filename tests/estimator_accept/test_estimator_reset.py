# ============================================================================
# test_estimator_reset.py : core reset and link loss of both estimators
# ============================================================================

import copy

import numpy as np
import pytest

from conftest import require_tool
from model import formats

import estimator_accept_bench as bench

STALLS = dict(item_idle=20, ready_pct=60, grant_pct=75, store_pct=70)
POISON_CONFIG = dict(n_symb=11, add_dmrs=1)
PROBE_UNIT = 40
STALE_ENTRY = 4
STALE_UNIT = 13
ALGORITHMS = ["v1", "v2"]


@pytest.fixture(scope="session")
def binaries():
    verilator = require_tool("verilator")
    return {algorithm: bench.default_build(verilator, algorithm) for algorithm in ALGORITHMS}


def cfg(**fields):
    base = dict(n_symb=14, add_dmrs=1, reps_log2=3, payload_bits=8)
    base.update(fields)
    return formats.UserConfig(**base)


# ============================================================================
# Core reset in mid-traffic
# ============================================================================

def reset_case(name, tables):
    """Traffic before the reset, then users that reuse the entries and units.

    The user on STALE_ENTRY starts after the reset at repetition 2, on an entry
    and a unit that the 8-PRB user wrote before it, so its estimate holds only
    if the reset cleared both.
    """
    before = [
        bench.User(cfg(n_prb=3, start_prb=0, second_hop_prb=10, first_slot=60, hop_id=12),
                   entry=1, units=[0, 1, 2], frequency=500.0),
        bench.User(cfg(n_prb=1, n_symb=4, start_symbol=3, add_dmrs=0, start_prb=5,
                       second_hop_prb=15, reps_log2=1, first_slot=60, hop_id=13),
                   entry=9, units=[PROBE_UNIT], frequency=-200.0),
        bench.User(cfg(format4=1, occ_len4=1, occ_index=2, n_symb=9, start_prb=6, second_hop_prb=16,
                       first_slot=60, hop_id=14), entry=3, units=[5], frequency=100.0),
        bench.User(cfg(n_prb=8, n_symb=12, add_dmrs=0, start_prb=20, second_hop_prb=30,
                       first_slot=60, hop_id=15, group_hopping=2), entry=STALE_ENTRY,
                   units=list(range(6, 14)), frequency=-900.0),
    ]
    after = [
        bench.User(cfg(n_prb=3, start_prb=1, second_hop_prb=11, first_slot=81, hop_id=22,
                       reps_log2=2, **POISON_CONFIG), entry=1, units=[2, 0, 1], frequency=-300.0),
        bench.User(cfg(format4=1, occ_len4=0, occ_index=1, n_symb=14, start_prb=7, second_hop_prb=17,
                       first_slot=81, hop_id=24, reps_log2=2), entry=3, units=[5], frequency=250.0),
        bench.User(cfg(n_prb=4, n_symb=10, add_dmrs=1, start_prb=40, second_hop_prb=44,
                       first_slot=81, hop_id=25, reps_log2=2), entry=5, units=[6, 7, 8, 9],
                   frequency=700.0),
        bench.User(cfg(n_prb=1, n_symb=12, add_dmrs=0, start_prb=30, second_hop_prb=31,
                       first_slot=79, hop_id=26, reps_log2=2), entry=STALE_ENTRY,
                   units=[STALE_UNIT], frequency=-900.0),
    ]
    first = bench.transmitted_case(name, before, 60, 6, tables, seed=31)
    second = bench.transmitted_case(name, after, 81, 4, tables, seed=32)
    for phase in second.phases:
        phase.group = 1
    assert any(item.context == STALE_ENTRY and item.repetition == 2
               for item in second.phases[0].items)
    case = bench.Case(name, first.phases + second.phases, before + after)
    return case, len(first.phases[0].items) + len(first.phases[1].items)


def first_cycle(folder):
    lines = [line for line in (folder / "run.log").read_text().splitlines()
             if line.startswith("first_cycle")]
    assert len(lines) == 1
    return lines[0]


def phase_items(case):
    return [(phase, item) for phase in case.phases for item in phase.items]


def first_after_reset(case):
    return next(index for index, (phase, _) in enumerate(phase_items(case)) if phase.group == 1)


@pytest.mark.parametrize("algorithm", ALGORITHMS)
@pytest.mark.parametrize("delay", [0, 60, 140, 333])
def test_reset_table_write_first_cycle(delay, algorithm, tables, binaries):
    """A table write in the first clock after the reset is ignored.

    The first load carries a wrong DMRS mask for the configuration that only
    the users after the reset use. The reload writes the right mask first, in
    the first clock after the reset, so the users after the reset must still
    see the wrong one.
    """
    case, finished = reset_case(f"reset_reload_{algorithm}_{delay}", tables)
    address = (POISON_CONFIG["n_symb"] - 4) * 2 + POISON_CONFIG["add_dmrs"]
    case.reload_first = (5, address, int(tables.dmrs_symbols[address]))
    poison = (5, address, int(tables.dmrs_symbols[16]))
    stale = copy.deepcopy(tables)
    stale.dmrs_symbols[address] = poison[2]
    bench.run_model(case, tables, group_tables={1: stale}, algorithm=algorithm)
    folder = bench.case_folder(case.name)
    items, _ = bench.write_case(case, tables, folder, poison=poison)
    result = bench.run(binaries[algorithm], folder, seed=delay + 1, reset_after=finished,
                       reset_delay=delay, reload=1, **STALLS)
    assert "tbl_we 1" in first_cycle(folder)
    assert result.passed, result.text[-3000:]
    assert result.estimates == items
    assert [kind for kind, _ in result.resets] == ["reset", "released"]


@pytest.mark.parametrize("algorithm", ALGORITHMS)
@pytest.mark.parametrize("delay", [0, 60, 140, 333, 700, 1500])
def test_reset_access_first_cycle(delay, algorithm, tables, binaries):
    """Item and store read offered through the reset and in the first clock after it.

    Both are refused until the clear ends and taken 1,152 clocks after the
    first clock. The items in flight are dropped, the probe of a unit written
    before the reset reads zero, and the users after the reset see a cleared
    store and cleared entry state.
    """
    case, finished = reset_case(f"reset_access_{algorithm}_{delay}", tables)
    bench.run_model(case, tables, algorithm=algorithm)
    case.probe = (PROBE_UNIT, 1, 5, np.zeros((formats.ANTENNAS, 2), dtype=np.int64))
    folder = bench.case_folder(case.name)
    items, _ = bench.write_case(case, tables, folder)
    result = bench.run(binaries[algorithm], folder, seed=delay + 2, reset_after=finished,
                       reset_delay=delay, early_offer=1, **STALLS)
    assert result.passed, result.text[-3000:]
    assert result.estimates == items
    assert "item_valid 1 store_req 1" in first_cycle(folder)
    assert "probe" in (folder / "run.log").read_text()

    # Both ports open exactly when the clear ends
    start = result.clears[-1]
    assert int(first_cycle(folder).split()[1]) == start
    assert result.opens["item"][-1] - start == bench.CLEAR_CLOCKS, result.opens
    assert result.opens["store"][-1] - start == bench.CLEAR_CLOCKS, result.opens
    assert result.takes[first_after_reset(case)] - start == bench.CLEAR_CLOCKS


@pytest.mark.parametrize("algorithm", ALGORITHMS)
def test_reset_during_clear(algorithm, tables, binaries):
    """A reset 100 clocks into the clear of the power-on reset starts the clear again."""
    case, _ = reset_case(f"reset_in_clear_{algorithm}", tables)
    bench.run_model(case, tables, algorithm=algorithm)
    case.probe = (PROBE_UNIT, 1, 5, np.zeros((formats.ANTENNAS, 2), dtype=np.int64))

    # The reset cuts the first load short, so every table is written again. The
    # reload's first entry falls in the first clock and is ignored, but the first
    # load wrote it before the reset.
    case.reload_first = (0, 0, int(tables.polar_reliability[0]))
    folder = bench.case_folder(case.name)
    items, _ = bench.write_case(case, tables, folder)
    result = bench.run(binaries[algorithm], folder, seed=9, reset_after=0, reset_delay=100,
                       reload=1, **STALLS)
    assert result.passed, result.text[-3000:]
    assert result.estimates == items
    first, second = result.clears
    assert second - first < bench.CLEAR_CLOCKS
    assert result.opens["item"] == [second + bench.CLEAR_CLOCKS], result.opens
    assert result.opens["store"] == [second + bench.CLEAR_CLOCKS], result.opens


@pytest.mark.parametrize("algorithm", ALGORITHMS)
def test_reset_clear_is_checked(algorithm, tables, binaries):
    """The bench refuses a port that opens before the stated clear ends."""
    case, finished = reset_case(f"reset_clear_check_{algorithm}", tables)
    bench.run_model(case, tables, algorithm=algorithm)
    folder = bench.case_folder(case.name)
    bench.write_case(case, tables, folder)
    result = bench.run(binaries[algorithm], folder, seed=3, reset_after=finished, early_offer=1,
                       clear_clocks=bench.CLEAR_CLOCKS + 1, **STALLS)
    assert not result.passed
    assert "item_ready high 1152 clocks into the clear" in result.text


# ============================================================================
# Link loss
# ============================================================================

def loss_case(name, tables, lost):
    """Users with chosen repetitions marked link lost, each on a column of its own.

    lost maps an entry to the repetitions whose item carries link_ok at 0.
    """
    users = [
        bench.User(cfg(n_prb=2, start_prb=0, second_hop_prb=20, first_slot=300, hop_id=41),
                   entry=0, units=[0, 1], frequency=600.0),
        bench.User(cfg(n_prb=1, n_symb=4, start_symbol=5, add_dmrs=0, start_prb=3,
                       second_hop_prb=23, first_slot=300, hop_id=42), entry=1, units=[2],
                   frequency=-300.0),
        bench.User(cfg(format4=1, occ_len4=0, occ_index=1, n_symb=10, start_prb=5,
                       second_hop_prb=25, first_slot=300, hop_id=43), entry=2, units=[3],
                   frequency=200.0),
        bench.User(cfg(n_prb=3, n_symb=9, add_dmrs=1, start_prb=7, second_hop_prb=27,
                       first_slot=301, reps_log2=2, hop_id=44), entry=3, units=[4, 5, 6],
                   frequency=-800.0),
    ]
    case = bench.transmitted_case(name, users, 300, 8, tables, seed=44)
    marked = 0
    for phase in case.phases:
        for item in phase.items:
            if item.repetition in lost.get(item.context, ()):
                item.link_ok = False
                marked += 1
    assert marked == sum(len(repetitions) for repetitions in lost.values())
    return case


LOSSES = {
    "later": {0: (2,), 1: (3,), 2: (4, 5), 3: (2,)},
    "first": {0: (0,), 1: (1,), 2: (0, 1), 3: (0,)},
    "last": {0: (7,), 1: (6, 7), 2: (1, 2, 3), 3: (3,)},
}


@pytest.mark.parametrize("algorithm", ALGORITHMS)
@pytest.mark.parametrize("losses", sorted(LOSSES))
def test_link_loss(losses, algorithm, tables, binaries):
    """A lost item leaves with zero phases and scale, reads no grid word and keeps the store.

    Its store words are read back after its estimate and must equal the words
    before it, and every later item of its user must match the model, which
    keeps the entry's state or clears it by the rules of a lost item.
    """
    case = loss_case(f"loss_{losses}_{algorithm}", tables, LOSSES[losses])
    bench.run_model(case, tables, algorithm=algorithm)
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    result = bench.run(binaries[algorithm], folder, seed=7, **STALLS)
    assert result.passed, result.text[-3000:]
    assert (result.estimates, result.reads) == (items, reads)
    for index, (_, item) in enumerate(phase_items(case)):
        if not item.link_ok:
            out = case.expected[index]
            assert (out.theta0, out.dtheta, result.scales[index]) == (0, 0, (0, 0, 0))


def reused_entry_case(name, tables):
    """A finished user's entry taken by a user whose first repetition is lost."""
    users = [
        bench.User(cfg(n_prb=1, start_prb=2, second_hop_prb=12, reps_log2=1, first_slot=500,
                       hop_id=51), entry=8, units=[30], frequency=700.0, snr_db=20.0),
        bench.User(cfg(n_prb=1, start_prb=4, second_hop_prb=14, reps_log2=2, first_slot=502,
                       hop_id=52), entry=8, units=[31], frequency=-400.0, snr_db=5.0),
    ]
    case = bench.transmitted_case(name, users, 500, 6, tables, seed=52)
    for phase in case.phases:
        for item in phase.items:
            if item.cfg.hop_id == 52 and item.repetition == 0:
                item.link_ok = False
    return case


@pytest.mark.parametrize("algorithm", ALGORITHMS)
def test_link_loss_first_repetition_reused_entry(algorithm, tables, binaries):
    """Repetition 1 after a lost repetition 0 on a reused entry.

    A lost repetition 0 leaves a zero state in both estimators, so the user
    starts afresh, as the model does for a released entry.
    """
    case = reused_entry_case(f"loss_reused_{algorithm}", tables)
    bench.run_model(case, tables, algorithm=algorithm, release=True)
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    result = bench.run(binaries[algorithm], folder, seed=11, **STALLS)
    assert result.passed, result.text[-3000:]
    assert (result.estimates, result.reads) == (items, reads)
