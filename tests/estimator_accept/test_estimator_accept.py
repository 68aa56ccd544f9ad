# ============================================================================
# test_estimator_accept.py : estimator RTL against the model and the channel
# ============================================================================

import numpy as np
import pytest

from conftest import require_tool
from model import formats
from model.nr import sequences

import estimator_accept_bench as bench

STALLS = dict(item_idle=30, ready_pct=60, grant_pct=75, store_pct=70)
TURN = 65536


# ============================================================================
# Fixtures and helpers
# ============================================================================

ALGORITHMS = ["v1", "v2"]


@pytest.fixture(scope="session")
def binaries():
    verilator = require_tool("verilator")
    return {algorithm: bench.default_build(verilator, algorithm) for algorithm in ALGORITHMS}


@pytest.fixture(params=ALGORITHMS)
def algorithm(request):
    return request.param


@pytest.fixture
def binary(binaries, algorithm):
    return binaries[algorithm]


def cfg(**fields):
    base = dict(n_symb=14, add_dmrs=1, reps_log2=2, payload_bits=8, pi2bpsk=0)
    base.update(fields)
    return formats.UserConfig(**base)


def item_list(case):
    return [item for phase in case.phases for item in phase.items]


def run_case(case, tables, binary, seed=1, algorithm="v1", **knobs):
    """Model the case, play it through the bench and demand a clean, complete run."""
    case.name = f"{case.name}_{algorithm}"
    bench.run_model(case, tables, algorithm=algorithm)
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    window = [phase.slot for phase in case.phases]
    for user in case.users:
        count = sum(item.context == user.entry for item in item_list(case))
        assert count == sum(bench.active(user, slot) for slot in window) > 0, user.entry
    result = bench.run(binary, folder, seed=seed, **knobs)
    assert result.passed, result.text[-3000:]
    assert (result.estimates, result.reads) == (items, reads)
    return result


def slope_units(frequency):
    """Phase step per symbol in 1/65,536 turn for an offset in Hz."""
    return frequency * TURN / bench.SYMBOL_RATE


def stored_channel(case, index, item):
    words = case.store_after[index]
    return np.array([[complex(*words[(item.units[k // 12], item.hop, k % 12)][a])
                      for k in range(12 * item.cfg.prbs)] for a in range(4)])


def prediction_error_db(case, index, user_index, position, tables):
    """Error of store x exp(j 2 pi (theta0 + dtheta l) / 65,536) at one DMRS symbol."""
    item = item_list(case)[index]
    out = case.expected[index]
    phase_index = next(p for p, phase in enumerate(case.phases) if item in phase.items)
    symbol = item.cfg.start_symbol + sequences.dmrs_positions(item.cfg, tables)[position]
    truth = bench.true_channel(case, user_index, phase_index, tables, position)
    turn = (out.theta0 + signed(out.dtheta) * symbol) / TURN
    predicted = stored_channel(case, index, item) * np.exp(2j * np.pi * turn)
    error = np.sum(np.abs(predicted - truth) ** 2) / np.sum(np.abs(truth) ** 2)
    return 10 * np.log10(error)


def signed(value):
    value = int(value) & (TURN - 1)
    return value - TURN if value >= TURN // 2 else value


# ============================================================================
# Format 3 sizes and DMRS counts
# ============================================================================

DMRS_SHAPES = {1: dict(n_symb=4, add_dmrs=0), 2: dict(n_symb=14, add_dmrs=0),
               4: dict(n_symb=14, add_dmrs=1)}


@pytest.mark.parametrize("dmrs", [1, 2, 4])
def test_format3_sizes(dmrs, tables, binary, algorithm):
    shape = DMRS_SHAPES[dmrs]
    small = [
        bench.User(cfg(n_prb=1, start_prb=2, second_hop_prb=30, hop_id=17, pi2bpsk=1, **shape),
                   entry=0, units=[47], frequency=150.0, delay_spread=300e-9),
        bench.User(cfg(n_prb=4, start_prb=5, second_hop_prb=40, hop_id=401, group_hopping=1,
                       **shape), entry=5, units=[0, 12, 24, 36], frequency=-250.0,
                   delay_spread=100e-9),
        bench.User(cfg(n_prb=4, start_prb=12, second_hop_prb=45, hop_id=1023, reps_log2=1,
                       first_slot=1, **shape), entry=31, units=[1, 2, 3, 4], frequency=80.0),
    ]
    case = bench.transmitted_case(f"sizes_{dmrs}", small, 0, 4, tables, seed=10 + dmrs)
    run_case(case, tables, binary, algorithm=algorithm, seed=dmrs, **STALLS)

    wide = [bench.User(cfg(n_prb=16, start_prb=0, second_hop_prb=35, hop_id=222, group_hopping=2,
                           **shape), entry=20, units=[47 - p for p in range(16)],
                       frequency=-300.0, delay_spread=300e-9)]
    case = bench.transmitted_case(f"wide_{dmrs}", wide, 0, 4, tables, seed=20 + dmrs)
    run_case(case, tables, binary, algorithm=algorithm, seed=dmrs + 7, **STALLS)


# ============================================================================
# Hopping, modulation and slot wrap
# ============================================================================

def test_hopping_and_wrap(tables, binary, algorithm):
    users = [
        bench.User(cfg(n_prb=6, start_prb=0, second_hop_prb=20, hop_id=500, group_hopping=2,
                       reps_log2=3, first_slot=20476), entry=1, units=list(range(6, 12)),
                   frequency=400.0),
        bench.User(cfg(n_prb=8, start_prb=8, second_hop_prb=30, hop_id=77, group_hopping=2,
                       n_symb=10, start_symbol=3, add_dmrs=0, reps_log2=3, first_slot=20476),
                   entry=2, units=list(range(16, 24)), frequency=-600.0),
        bench.User(cfg(n_prb=2, start_prb=6, second_hop_prb=28, hop_id=901, group_hopping=2,
                       n_symb=7, start_symbol=7, pi2bpsk=1, reps_log2=2, first_slot=20478),
                   entry=3, units=[30, 31], frequency=900.0),
    ]
    case = bench.transmitted_case("hopping_wrap", users, 20476, 8, tables, seed=5)
    assert [phase.slot for phase in case.phases][3:5] == [20479, 0]
    numbers = {sequences.group_and_sequence(user.cfg.hop_id, 2, phase.slot, 12 * user.cfg.prbs)[1]
               for user in users[:2] for phase in case.phases}
    assert numbers == {0, 1}
    run_case(case, tables, binary, algorithm=algorithm, seed=11, **STALLS)


# ============================================================================
# Format 4 users sharing one PRB
# ============================================================================

def flat_taps(rng):
    return (rng.standard_normal((4, 1)) + 1j * rng.standard_normal((4, 1))) / np.sqrt(2)


@pytest.mark.parametrize("spread", [2, 4])
def test_format4_shared_prb(spread, tables, binary, algorithm):
    rng = np.random.default_rng(40 + spread)
    users = [bench.User(cfg(format4=1, occ_len4=int(spread == 4), occ_index=index, n_symb=12,
                            start_prb=9, second_hop_prb=21, hop_id=33, reps_log2=2, first_slot=8),
                        entry=4 + index, units=[10 + index], taps=flat_taps(rng), snr_db=30.0)
             for index in range(spread)]
    case = bench.transmitted_case(f"format4_{spread}", users, 8, 4, tables, seed=spread, noise=1.0)
    run_case(case, tables, binary, algorithm=algorithm, seed=spread, **STALLS)

    # Store words against each user's own transmitted channel
    for index, item in enumerate(item_list(case)):
        for position in range(len(sequences.dmrs_positions(item.cfg, tables))):
            error = prediction_error_db(case, index, item.context - 4, position, tables)
            assert error < -20.0, (item.context, item.repetition, position, error)


# ============================================================================
# Frequency offset range of each DMRS configuration
# ============================================================================

# Receiver specification, Joint DMRS Estimation, Frequency offset range:
# (n_symb, additional DMRS, P / pairs in symbols), range 14,000 x pairs / P Hz
RANGE_ROWS = [
    (5, 0, 3), (6, 1, 3), (7, 0, 3), (8, 0, 4), (9, 1, 5), (10, 0, 5), (11, 0, 5), (12, 0, 6),
    (13, 0, 7), (14, 0, 7), (10, 1, 2.0), (11, 1, 2.5), (12, 1, 3.0), (13, 1, 3.5), (14, 1, 4.0),
]
ONE_DMRS_RANGE = 500.0


def range_users(fraction, sign=1.0, flip=False):
    """One user per row; flip takes the other additional-DMRS setting where both share a row."""
    users = []
    for index, (n_symb, add, spacing) in enumerate(RANGE_ROWS):
        limit = 14000.0 / spacing
        if flip and n_symb <= 9:
            add = 1 - add
        users.append(bench.User(
            cfg(n_symb=n_symb, add_dmrs=add, start_symbol=14 - n_symb, start_prb=3 * index,
                second_hop_prb=3 * index + 1, hop_id=7 * index, reps_log2=3, first_slot=40),
            entry=index, units=[index], frequency=sign * fraction * limit, snr_db=25.0))
    users.append(bench.User(
        cfg(n_symb=4, add_dmrs=int(not flip), start_symbol=10, start_prb=48, second_hop_prb=49,
            hop_id=99, reps_log2=3, first_slot=40),
        entry=20, units=[20], frequency=sign * fraction * ONE_DMRS_RANGE, snr_db=25.0))
    return users


def slope_outcome(case, binary, tables):
    run_case(case, tables, binary, seed=3, **STALLS)
    outcome = {}
    for item, out in zip(item_list(case), case.expected):
        outcome.setdefault(item.context, []).append((item.repetition, signed(out.dtheta),
                                                     out.theta0))
    return outcome


@pytest.mark.parametrize("fraction, flip", [(0.8, False), (-0.8, True)])
def test_offset_inside_range(fraction, flip, tables, binaries):
    users = range_users(abs(fraction), np.sign(fraction), flip)
    case = bench.transmitted_case(f"range_inside_{fraction}", users, 40, 8, tables, seed=8,
                                  noise=1.0)
    outcome = slope_outcome(case, binaries["v1"], tables)
    for user in users:
        truth = slope_units(user.frequency)
        one_dmrs = user.cfg.n_symb == 4
        for repetition, dtheta, theta0 in outcome[user.entry]:
            if one_dmrs and repetition < 2:
                assert dtheta == 0, (user.entry, repetition, dtheta)
                continue
            assert abs(dtheta - truth) <= 0.03 * abs(truth) + 60, (user.entry, repetition, dtheta)


@pytest.mark.parametrize("flip", [False, True])
def test_offset_beyond_edge(flip, tables, binaries):
    """Slightly past the edge every configuration reads the alias f - 2 F_max."""
    users = range_users(1.03, flip=flip)
    case = bench.transmitted_case(f"range_beyond_{int(flip)}", users, 40, 8, tables, seed=9,
                                  noise=1.0)
    outcome = slope_outcome(case, binaries["v1"], tables)
    for user in users:
        one_dmrs = user.cfg.n_symb == 4
        limit = user.frequency / 1.03
        alias = slope_units(user.frequency - 2 * limit)
        for repetition, dtheta, theta0 in outcome[user.entry]:
            if one_dmrs and repetition < 2:
                assert dtheta == 0, (user.entry, repetition, dtheta)
            elif repetition == (2 if one_dmrs else 0):
                assert abs(dtheta - alias) <= 0.03 * abs(alias) + 60, (user.entry, dtheta, alias)


def test_offset_at_edge(tables, binaries):
    """At exactly F_max the reading sits on the half-turn fold, so only its size is fixed."""
    users = range_users(1.0)
    case = bench.transmitted_case("range_edge", users, 40, 8, tables, seed=12, noise=1.0)
    outcome = slope_outcome(case, binaries["v1"], tables)
    for user in users:
        one_dmrs = user.cfg.n_symb == 4
        edge = slope_units(user.frequency)
        for repetition, dtheta, theta0 in outcome[user.entry]:
            if one_dmrs and repetition < 2:
                assert dtheta == 0
            elif repetition == (2 if one_dmrs else 0):
                assert abs(abs(dtheta) - edge) <= 0.03 * edge + 60, (user.entry, dtheta, edge)


# ============================================================================
# Phase linking over the repetitions
# ============================================================================

@pytest.mark.parametrize("reps_log2", [1, 2, 3])
def test_phase_linking(reps_log2, tables, binary, algorithm):
    users = [
        bench.User(cfg(n_prb=1, start_prb=4, second_hop_prb=33, reps_log2=reps_log2, hop_id=3,
                       first_slot=200), entry=7, units=[7], frequency=1200.0, snr_db=25.0),
        bench.User(cfg(n_prb=3, n_symb=9, add_dmrs=0, start_prb=10, second_hop_prb=40,
                       reps_log2=reps_log2, hop_id=300, group_hopping=1, first_slot=200),
                   entry=8, units=[8, 9, 44], frequency=-700.0, snr_db=25.0),
        bench.User(cfg(n_prb=1, n_symb=4, start_symbol=2, add_dmrs=0, start_prb=20,
                       second_hop_prb=21, reps_log2=reps_log2, hop_id=8, first_slot=200),
                   entry=9, units=[33], frequency=200.0, snr_db=25.0),
    ]
    count = 1 << reps_log2
    case = bench.transmitted_case(f"linking_{count}", users, 200, count, tables, seed=reps_log2)
    # The second estimator reads the store late in a long item, so only a slow
    # reader keeps combiner reads pending when it does.
    knobs = dict(STALLS, store_pct=5) if algorithm == "v2" else STALLS
    result = run_case(case, tables, binary, algorithm=algorithm, seed=reps_log2, **knobs)
    if count == 8:
        assert result.wait_max == 1, "no combiner read met an estimator read"

    # Channel predicted from the store and the phase terms against the transmitted one
    for index, (item, out) in enumerate(zip(item_list(case), case.expected)):
        user_index = next(u for u, user in enumerate(users) if user.entry == item.context)
        if item.repetition < 2:
            assert out.theta0 == 0
        for position in range(len(sequences.dmrs_positions(item.cfg, tables))):
            error = prediction_error_db(case, index, user_index, position, tables)
            assert error < -15.0, (item.context, item.repetition, position, error)


def test_same_entry_back_to_back(tables, binary, algorithm):
    """One user alone, so every item waits for the passes of the one before."""
    users = [bench.User(cfg(n_prb=2, start_prb=1, second_hop_prb=2, reps_log2=3, first_slot=400,
                            hop_id=44), entry=13, units=[18, 19], frequency=-1000.0)]
    case = bench.transmitted_case("back_to_back", users, 400, 8, tables, seed=13)
    run_case(case, tables, binary, algorithm=algorithm, seed=13, item_idle=0, ready_pct=100,
             grant_pct=100, store_pct=100)


# ============================================================================
# Store unit reuse and fixed-point corners
# ============================================================================

def random_grid(rng, limit):
    return rng.integers(-limit, limit + 1, size=(4, 14, 192, 2))


def test_store_unit_clearing(tables, binary, algorithm):
    """A new user's first slot of each hop group replaces what a finished user left."""
    rng = np.random.default_rng(77)
    old = bench.User(cfg(n_prb=3, start_prb=0, second_hop_prb=5, reps_log2=1, first_slot=0,
                         hop_id=5), entry=1, units=[7, 8, 9])
    new = bench.User(cfg(n_prb=3, start_prb=0, second_hop_prb=5, reps_log2=2, first_slot=2,
                         hop_id=6), entry=2, units=[9, 7, 8])
    grids = [random_grid(rng, 131071), random_grid(rng, 131071),
             random_grid(rng, 900), random_grid(rng, 900), random_grid(rng, 900),
             random_grid(rng, 900)]
    case = bench.grid_case("clearing", [old, new], 0, grids)
    run_case(case, tables, binary, algorithm=algorithm, seed=4, **STALLS)
    first_words = case.store_after[2]
    assert max(abs(int(v)) for w in first_words.values() for v in w.ravel()) < 131071


def test_fixed_point_corners(tables, binary, algorithm):
    """Full-scale, zero and one-hot grids through every format."""
    full = np.full((4, 14, 192, 2), 131071, dtype=np.int64)
    full[..., 1] = -131072
    zero = np.zeros((4, 14, 192, 2), dtype=np.int64)
    spike = np.zeros((4, 14, 192, 2), dtype=np.int64)
    spike[2, :, 191, 0] = -131072
    rng = np.random.default_rng(5)
    alternating = random_grid(rng, 131071)
    users = [
        bench.User(cfg(n_prb=5, start_prb=0, second_hop_prb=0, hop_id=640, reps_log2=3,
                       first_slot=9), entry=0, units=[0, 47, 23, 24, 46]),
        bench.User(cfg(format4=1, occ_len4=1, occ_index=3, n_symb=14, start_prb=5,
                       second_hop_prb=5, hop_id=1000, reps_log2=3, first_slot=9), entry=30,
                   units=[11]),
        bench.User(cfg(format4=1, occ_len4=0, occ_index=1, n_symb=10, add_dmrs=0, start_symbol=4,
                       start_prb=6, second_hop_prb=6, hop_id=1, reps_log2=3, first_slot=9),
                   entry=29, units=[12]),
        bench.User(cfg(n_prb=9, n_symb=4, start_symbol=10, start_prb=7, second_hop_prb=7,
                       hop_id=31, reps_log2=3, first_slot=9), entry=16, units=list(range(30, 39))),
    ]
    grids = [full, zero, spike, full, alternating, full, zero, full]
    case = bench.grid_case("corners", users, 9, grids)
    assert case.phases[0].items[-1].column == 15 or any(
        item.column + item.cfg.prbs == 16 for item in case.phases[0].items)
    run_case(case, tables, binary, algorithm=algorithm, seed=6, **STALLS)


# ============================================================================
# Random traffic
# ============================================================================

def random_users(rng, count):
    users, free_units, used = [], list(range(48)), [set(), set()]
    rng.shuffle(free_units)
    for entry in rng.choice(32, size=count, replace=False):
        for _ in range(50):
            format4 = rng.random() < 0.3
            prbs = 1 if format4 else int(rng.choice([1, 1, 2, 3, 4, 5, 6]))
            n_symb = int(rng.integers(4, 15))
            first = int(rng.integers(0, 3))
            starts = [int(rng.integers(0, 51 - prbs)) for _ in range(2)]
            hops = [set(range(s, s + prbs)) for s in starts]
            wanted = [hops[(parity - first) % 2] for parity in range(2)]
            if all(len(used[p] | wanted[p]) <= 16 for p in range(2)) and len(free_units) >= prbs:
                break
        else:
            continue
        for parity in range(2):
            used[parity] |= wanted[parity]
        n_sf = int(rng.choice([2, 4]))
        config = cfg(format4=int(format4), n_prb=prbs, n_symb=n_symb,
                     start_symbol=int(rng.integers(0, 15 - n_symb)), add_dmrs=int(rng.integers(0, 2)),
                     pi2bpsk=int(rng.integers(0, 2)), reps_log2=int(rng.integers(1, 4)),
                     first_slot=300 + first, start_prb=starts[0], second_hop_prb=starts[1],
                     occ_len4=int(n_sf == 4), occ_index=int(rng.integers(0, n_sf)),
                     hop_id=int(rng.integers(0, 1024)), group_hopping=int(rng.integers(0, 3)))
        units = [free_units.pop() for _ in range(prbs)]
        limit = 400.0 if n_symb == 4 else 1500.0
        users.append(bench.User(config, entry=int(entry), units=units,
                                frequency=float(rng.uniform(-limit, limit)),
                                delay_spread=float(rng.uniform(0, 300e-9)),
                                timing=int(rng.integers(-20, 21)),
                                snr_db=float(rng.uniform(0, 30))))
    return users


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic(seed, tables, binary, algorithm):
    rng = np.random.default_rng(1000 + seed)
    users = random_users(rng, 10)
    case = bench.transmitted_case(f"random_{seed}", users, 300, 10, tables, seed=seed)
    run_case(case, tables, binary, algorithm=algorithm, seed=seed, **STALLS)


@pytest.mark.slow
@pytest.mark.parametrize("seed", range(4, 16))
def test_random_traffic_long(seed, tables, binary, algorithm):
    rng = np.random.default_rng(1000 + seed)
    users = random_users(rng, 16)
    case = bench.transmitted_case(f"random_{seed}", users, 300, 10, tables, seed=seed)
    knobs = dict(item_idle=int(rng.integers(0, 60)), ready_pct=int(rng.integers(30, 101)),
                 grant_pct=int(rng.integers(40, 101)), store_pct=int(rng.integers(20, 101)))
    run_case(case, tables, binary, algorithm=algorithm, seed=seed, **knobs)
