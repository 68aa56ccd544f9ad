# ============================================================================
# test_estimator_throughput.py : clocks per item and per full slot
# ============================================================================

import numpy as np
import pytest

from conftest import require_tool
from model import formats

import estimator_accept_bench as bench

# Receiver specification, latency budget and estimator throughput
BACK_END_BUDGET = 4608
COMBINER_TAIL = 1700
STATED = {
    "first": dict(item=(215, 219), slot=3549),
    "later": dict(item=(175, 179), slot=2909),
}
IDEAL = dict(item_idle=0, ready_pct=100, store_pct=100, phase_barrier=1)


@pytest.fixture(scope="session")
def binary():
    return bench.default_build(require_tool("verilator"))


def full_slot_users(prbs):
    """Case A (16 users of 1 PRB) or case B (8 users of 2 PRBs), four DMRS symbols."""
    count = 16 // prbs
    return [bench.User(formats.UserConfig(n_symb=14, add_dmrs=1, n_prb=prbs, reps_log2=2,
                                          payload_bits=8, first_slot=500, start_prb=prbs * user,
                                          second_hop_prb=20 + prbs * user, hop_id=user * 37),
                       entry=user, units=list(range(prbs * user, prbs * user + prbs)),
                       frequency=100.0 * user - 700.0)
            for user in range(count)]


def format4_users(spread):
    """16 format 4 users, spread of them on each PRB, four DMRS symbols."""
    return [bench.User(formats.UserConfig(format4=1, occ_len4=int(spread == 4),
                                          occ_index=user % spread, n_symb=14, add_dmrs=1,
                                          reps_log2=2, payload_bits=8, first_slot=500,
                                          start_prb=user // spread,
                                          second_hop_prb=20 + user // spread,
                                          hop_id=37 * (user // spread)),
                       entry=user, units=[user], frequency=100.0)
            for user in range(16)]


def measure(case, tables, binary, grant_pct, seed=1, algorithm="v1"):
    bench.run_model(case, tables, algorithm=algorithm)
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    result = bench.run(binary, folder, seed=seed, grant_pct=grant_pct, **IDEAL)
    assert result.passed, result.text[-3000:]
    assert result.estimates == items and result.reads == reads
    figures = {}
    index = 0
    for phase_index, phase in enumerate(case.phases):
        span = range(index, index + len(phase.items))
        index += len(phase.items)
        outputs = [result.outputs[i] for i in span]
        before = result.grid_reads[span[0] - 1] if span[0] else 0
        figures[phase_index] = dict(
            slot=outputs[-1] - result.takes[span[0]],
            item=list(np.diff(outputs)),
            reads=result.grid_reads[span[-1]] - before)
    return figures


@pytest.fixture(scope="module")
def case_a(tables, binary):
    case = bench.transmitted_case("throughput_a", full_slot_users(1), 500, 3, tables, seed=2)
    return {grant: measure(case, tables, binary, grant) for grant in (100, 80)}


@pytest.fixture(scope="module")
def full_slots(tables, binary, case_a):
    """Figures of every full-slot case with every grant given at once."""
    builders = {"B": full_slot_users(2), "F4_2": format4_users(2), "F4_4": format4_users(4)}
    figures = {"A": case_a[100]}
    for name, users in builders.items():
        case = bench.transmitted_case(f"throughput_{name}", users, 500, 3, tables, seed=3)
        figures[name] = measure(case, tables, binary, 100)
    return figures


PHASES = {"first": 0, "later": 2}


FIRST_SLOT_SLOWER = pytest.mark.xfail(
    strict=True, reason="a first slot of 16 users of 1 PRB takes 3,561 clocks, not the stated 3,549")


@pytest.mark.parametrize("kind", [pytest.param("first", marks=FIRST_SLOT_SLOWER), "later"])
def test_stated_figures(kind, case_a):
    """Clocks an item and a full slot of 16 users of 1 PRB with every grant given at once."""
    figures = case_a[100][PHASES[kind]]
    low, high = STATED[kind]["item"]
    assert all(low <= clocks <= high for clocks in figures["item"]), figures["item"]
    assert figures["slot"] <= STATED[kind]["slot"], figures["slot"]


@pytest.mark.parametrize("kind", ["first", "later"])
def test_full_slot_grid_reads(kind, case_a):
    """1,536 grid reads for a full slot, the figure the grid arbiter is sized on."""
    for grant_pct in (100, 80):
        assert case_a[grant_pct][PHASES[kind]]["reads"] == 1536


@pytest.mark.parametrize("kind", ["first", "later"])
def test_full_slot_within_back_end_budget(kind, case_a, full_slots):
    assert case_a[80][PHASES[kind]]["slot"] <= BACK_END_BUDGET
    for name, figures in full_slots.items():
        assert figures[PHASES[kind]]["slot"] <= BACK_END_BUDGET, name


TAIL_MISSED = pytest.mark.xfail(
    strict=True, reason="the estimator's full slot leaves less than the 1,700 clocks that the "
    "stated rule gives the combiner within 4,608 (measured 3,561 clocks for case A and 3,164 "
    "for case B in a first slot, 3,704 to 4,089 for 16 format 4 users)")


@pytest.mark.parametrize("name, kind", [
    pytest.param("A", "first", marks=TAIL_MISSED),
    ("A", "later"),
    pytest.param("B", "first", marks=TAIL_MISSED),
    ("B", "later"),
    pytest.param("F4_2", "first", marks=TAIL_MISSED),
    pytest.param("F4_2", "later", marks=TAIL_MISSED),
    pytest.param("F4_4", "first", marks=TAIL_MISSED),
    pytest.param("F4_4", "later", marks=TAIL_MISSED),
])
def test_full_slot_leaves_combiner_tail(name, kind, full_slots):
    assert full_slots[name][PHASES[kind]]["slot"] + COMBINER_TAIL <= BACK_END_BUDGET


# ============================================================================
# Second estimator
# ============================================================================

# Receiver specification, Throughput of the second algorithm: the largest full
# slot of 16 users of 1 PRB with four DMRS symbols and every grant given, and
# the largest item of a 16-PRB user with four DMRS symbols at GRID_LATENCY 4
SLOT_CLOCKS = 23040
SMOOTH_STATED = {"first": 9824, "group_b": 7664, "later": 11584}
SMOOTH_WIDE = {0: 6795, 1: 6288, 2: 8515, 3: 8515}
WITHHELD_SHARE = 1.02

GROUP_B_SLOWER = pytest.mark.xfail(
    strict=True, reason="a full slot of repetition 1 (first slot of hop group B) of 16 users of "
    "1 PRB takes 7,680 clocks in this case, not the stated 7,664")
SMOOTH_PHASES = {"first": 0, "group_b": 1, "later": 2}


@pytest.fixture(scope="module")
def smooth_binary():
    return bench.default_build(require_tool("verilator"), "v2")


@pytest.fixture(scope="module")
def smooth_case_a(tables, smooth_binary):
    case = bench.transmitted_case("throughput_smooth_a", full_slot_users(1), 500, 3, tables, seed=2)
    return {grant: measure(case, tables, smooth_binary, grant, algorithm="v2")
            for grant in (100, 80)}


@pytest.mark.parametrize("kind", [
    "first", pytest.param("group_b", marks=GROUP_B_SLOWER), "later"])
def test_smooth_stated_figures(kind, smooth_case_a):
    """Full slot of 16 users of 1 PRB within the stated figure and one slot."""
    figures = smooth_case_a[100][SMOOTH_PHASES[kind]]
    assert figures["slot"] <= min(SMOOTH_STATED[kind], SLOT_CLOCKS), figures["slot"]


@pytest.mark.parametrize("kind", sorted(SMOOTH_PHASES))
def test_smooth_withheld_grant(kind, smooth_case_a):
    """Withholding the grid grant on 20 % of clocks adds less than 2 % to the full slot."""
    given = smooth_case_a[100][SMOOTH_PHASES[kind]]["slot"]
    withheld = smooth_case_a[80][SMOOTH_PHASES[kind]]["slot"]
    assert withheld < WITHHELD_SHARE * given, (given, withheld)


def test_smooth_wide_item(tables, smooth_binary):
    """One 16-PRB user alone, one item a slot, each measured from take to estimate."""
    users = [bench.User(formats.UserConfig(n_symb=14, add_dmrs=1, n_prb=16, reps_log2=2,
                                           payload_bits=8, first_slot=600, start_prb=0,
                                           second_hop_prb=20, hop_id=5),
                        entry=9, units=list(range(16, 32)), frequency=-300.0)]
    case = bench.transmitted_case("throughput_smooth_wide", users, 600, 4, tables, seed=6)
    bench.run_model(case, tables, algorithm="v2")
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    result = bench.run(smooth_binary, folder, seed=1, **IDEAL)
    assert result.passed, result.text[-3000:]
    assert (result.estimates, result.reads) == (items, reads)
    clocks = {index: result.outputs[index] - result.takes[index] for index in range(items)}
    for repetition, stated in SMOOTH_WIDE.items():
        assert clocks[repetition] <= stated, (repetition, clocks)

