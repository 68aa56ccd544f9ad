# ============================================================================
# test_estimator_smooth_accept.py : second estimator's offset range and scale
# ============================================================================

import numpy as np
import pytest

from conftest import require_tool
from model import formats
from model.nr import sequences

import estimator_accept_bench as bench
from test_estimator_accept import STALLS, cfg, item_list, run_case, signed, slope_units

# Receiver specification, Joint DMRS Estimation, Frequency offset range of the
# second algorithm: (n_symb, additional DMRS, P, pairs), F_max = 14,000 x pairs / P
# Hz and a stated range of three quarters of F_max
RANGE_ROWS = [
    (5, 0, 3, 1), (6, 1, 3, 1), (7, 0, 3, 1), (8, 0, 4, 1), (9, 1, 5, 1), (10, 0, 5, 1),
    (11, 0, 5, 1), (12, 0, 6, 1), (13, 0, 7, 1), (14, 0, 7, 1), (10, 1, 10, 2), (11, 1, 11, 2),
    (12, 1, 12, 2), (13, 1, 13, 2), (14, 1, 14, 2),
]
ONE_DMRS_LIMIT = 500.0
STATED_SHARE = 0.75
GAIN_LOW, GAIN_HIGH = 1 << 15, (1 << 16) - 1


@pytest.fixture(scope="session")
def binary():
    return bench.default_build(require_tool("verilator"), "v2")


def limit_of(row):
    n_symb, add, spacing, pairs = row
    return 14000.0 * pairs / spacing


def range_users(fraction, sign=1.0, flip=False):
    """One user per row at fraction x F_max; flip takes the other additional-DMRS setting
    where both share a row."""
    users = []
    for index, row in enumerate(RANGE_ROWS):
        n_symb, add = row[:2]
        if flip and n_symb <= 9:
            add = 1 - add
        users.append(bench.User(
            cfg(n_symb=n_symb, add_dmrs=add, start_symbol=14 - n_symb, start_prb=3 * index,
                second_hop_prb=3 * index + 1, hop_id=7 * index + 1, reps_log2=3, first_slot=40),
            entry=index, units=[index], frequency=sign * fraction * limit_of(row), snr_db=25.0))
    users.append(bench.User(
        cfg(n_symb=4, add_dmrs=int(not flip), start_symbol=10, start_prb=48, second_hop_prb=49,
            hop_id=99, reps_log2=3, first_slot=40),
        entry=20, units=[20], frequency=sign * fraction * ONE_DMRS_LIMIT, snr_db=25.0))
    return users


def outcome(case, binary, tables, seed):
    run_case(case, tables, binary, algorithm="v2", seed=seed, **STALLS)
    slopes = {}
    for item, out in zip(item_list(case), case.expected):
        slopes.setdefault(item.context, []).append((item.repetition, signed(out.dtheta)))
    return slopes


def test_range_table_matches_dmrs_positions(tables):
    """P and pairs of the range table follow the DMRS table and the coarse pairs."""
    for n_symb, add, spacing, pairs in RANGE_ROWS:
        config = formats.UserConfig(n_symb=n_symb, add_dmrs=add)
        positions = sequences.dmrs_positions(config, tables)
        chosen = [(0, 1)] if len(positions) == 2 else [(0, 2), (1, 3)]
        assert len(chosen) == pairs, (n_symb, add)
        assert sum(positions[b] - positions[a] for a, b in chosen) == spacing, (n_symb, add)


@pytest.mark.parametrize("sign, flip", [(1.0, False), (-1.0, True)])
def test_offset_at_stated_range(sign, flip, tables, binary):
    """At the edge of the stated range every slope follows the offset."""
    users = range_users(STATED_SHARE, sign, flip)
    case = bench.transmitted_case(f"smooth_range_{int(sign)}", users, 40, 8, tables, seed=18)
    slopes = outcome(case, binary, tables, seed=4)
    for user in users:
        truth = slope_units(user.frequency)
        for repetition, dtheta in slopes[user.entry]:
            if user.cfg.n_symb == 4 and repetition < 2:
                assert dtheta == 0, (user.entry, repetition, dtheta)
                continue
            assert abs(dtheta - truth) <= 0.03 * abs(truth) + 60, (user.entry, repetition, dtheta)


@pytest.mark.parametrize("flip", [False, True])
def test_offset_beyond_unambiguous_range(flip, tables, binary):
    """Slightly past F_max the slot that sets the slope reads the alias f - 2 F_max."""
    users = range_users(1.03, flip=flip)
    case = bench.transmitted_case(f"smooth_beyond_{int(flip)}", users, 40, 8, tables, seed=19)
    slopes = outcome(case, binary, tables, seed=5)
    for user in users:
        limit = user.frequency / 1.03
        alias = slope_units(user.frequency - 2 * limit)
        one_dmrs = user.cfg.n_symb == 4
        for repetition, dtheta in slopes[user.entry]:
            if one_dmrs and repetition < 2:
                assert dtheta == 0, (user.entry, repetition, dtheta)
            elif repetition == (2 if one_dmrs else 0):
                assert abs(dtheta - alias) <= 0.03 * abs(alias) + 60, (user.entry, dtheta, alias)


# ============================================================================
# Soft-bit scale
# ============================================================================

def scale_users(reps_log2):
    return [
        bench.User(cfg(n_prb=1, start_prb=0, second_hop_prb=30, reps_log2=reps_log2, hop_id=61,
                       first_slot=900), entry=3, units=[3], frequency=300.0, snr_db=5.0,
                   delay_spread=300e-9),
        bench.User(cfg(n_prb=6, n_symb=10, add_dmrs=0, start_prb=2, second_hop_prb=40,
                       reps_log2=reps_log2, hop_id=62, first_slot=900), entry=4,
                   units=list(range(10, 16)), frequency=-500.0, snr_db=15.0),
        bench.User(cfg(format4=1, occ_len4=1, occ_index=3, n_symb=14, start_prb=9,
                       second_hop_prb=20, reps_log2=reps_log2, hop_id=63, first_slot=900),
                   entry=5, units=[20], frequency=100.0, snr_db=0.0),
        bench.User(cfg(n_prb=1, n_symb=4, add_dmrs=0, start_symbol=6, start_prb=10,
                       second_hop_prb=21, reps_log2=reps_log2, hop_id=64, first_slot=900),
                   entry=6, units=[21], frequency=-200.0, snr_db=25.0),
    ]


@pytest.mark.parametrize("reps_log2", [1, 2, 3])
def test_scale_fields(reps_log2, tables, binary):
    """est_scale of every item: shift t and gain shift q fixed for the user, gain g rising
    with the group slot, and g = K, a 16-bit mantissa, in the user's last group slot."""
    users = scale_users(reps_log2)
    count = 1 << reps_log2
    case = bench.transmitted_case(f"smooth_scale_{count}", users, 900, count, tables, seed=60)
    result = run_case(case, tables, binary, algorithm="v2", seed=reps_log2, **STALLS)
    last_group_slot = (count - 1) >> 1
    for user in users:
        rows = [(item.repetition, result.scales[index])
                for index, item in enumerate(item_list(case)) if item.context == user.entry]
        assert [repetition for repetition, _ in rows] == list(range(count))
        assert len({(shift, gain_shift) for _, (shift, _, gain_shift) in rows}) == 1, rows
        gains = [gain for _, (_, gain, _) in rows]
        by_group_slot = [gains[2 * n:2 * n + 2] for n in range(last_group_slot + 1)]
        for earlier, later in zip(by_group_slot, by_group_slot[1:]):
            assert max(earlier) <= min(later), (user.entry, gains)
        for gain in by_group_slot[-1]:
            assert GAIN_LOW <= gain <= GAIN_HIGH, (user.entry, gains)


def test_corrupted_scale_is_caught(tables, binary):
    users = scale_users(1)
    case = bench.transmitted_case("smooth_scale_check", users, 900, 2, tables, seed=61)
    bench.run_model(case, tables, algorithm="v2")
    folder = bench.case_folder(case.name)
    bench.write_case(case, tables, folder)
    clean = bench.run(binary, folder, seed=2, **STALLS)
    assert clean.passed, clean.text[-2000:]
    spoiled = bench.run(binary, folder, seed=2, corrupt_scale=3, **STALLS)
    assert not spoiled.passed
    assert "item 3: est_scale" in spoiled.text


def test_scale_of_empty_first_slot(tables, binary):
    """A first slot with no signal: E is taken as 1, B is 0 and rho falls to its floor."""
    zero = np.zeros((4, 14, 192, 2), dtype=np.int64)
    rng = np.random.default_rng(66)
    noise = rng.integers(-2000, 2001, size=(4, 14, 192, 2))
    users = [
        bench.User(cfg(n_prb=1, start_prb=0, second_hop_prb=0, reps_log2=2, hop_id=71,
                       first_slot=40), entry=0, units=[0]),
        bench.User(cfg(format4=1, occ_len4=0, occ_index=1, n_symb=10, start_prb=1,
                       second_hop_prb=1, reps_log2=2, hop_id=72, first_slot=40), entry=1,
                   units=[1]),
        bench.User(cfg(n_prb=12, n_symb=8, add_dmrs=0, start_prb=2, second_hop_prb=2,
                       reps_log2=2, hop_id=73, first_slot=40), entry=2, units=list(range(2, 14))),
    ]
    case = bench.grid_case("smooth_empty", users, 40, [zero, noise, noise, zero])
    result = run_case(case, tables, binary, algorithm="v2", seed=8, **STALLS)
    for index, item in enumerate(item_list(case)):
        if item.repetition == 0:
            assert case.expected[index].scale_shift == 0
            assert result.scales[index] == (case.expected[index].scale_shift,
                                            case.expected[index].llr_gain,
                                            case.expected[index].gain_shift)
