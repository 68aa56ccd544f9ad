# ============================================================================
# test_estimator_checks.py : bench self-checks and planted faults
# ============================================================================

import shutil

import pytest

from conftest import require_tool
from model import formats
from model.nr import sequences

import estimator_accept_bench as bench
import test_estimator_reset
from test_estimator_accept import RANGE_ROWS, STALLS, cfg


@pytest.fixture(scope="session")
def binary():
    return bench.default_build(require_tool("verilator"))


def small_case(tables, name="checks", algorithm="v1"):
    users = [
        bench.User(cfg(n_prb=2, start_prb=3, second_hop_prb=9, first_slot=70, hop_id=3),
                   entry=2, units=[4, 5], frequency=300.0),
        bench.User(cfg(format4=1, occ_len4=1, occ_index=1, n_symb=10, start_prb=12,
                       second_hop_prb=13, first_slot=70, hop_id=4), entry=6, units=[9],
                   frequency=-100.0),
        bench.User(cfg(n_prb=1, n_symb=4, add_dmrs=0, start_prb=14, second_hop_prb=15,
                       first_slot=70, hop_id=5), entry=7, units=[10], frequency=150.0),
    ]
    case = bench.transmitted_case(name, users, 70, 4, tables, seed=70)
    bench.run_model(case, tables, algorithm=algorithm)
    return case


# ============================================================================
# The bench fails on a wrong expectation
# ============================================================================

def test_range_table_matches_dmrs_positions(tables):
    """The spacing column of the range table follows the DMRS table."""
    for n_symb, add, spacing in RANGE_ROWS:
        positions = sequences.dmrs_positions(formats.UserConfig(n_symb=n_symb, add_dmrs=add), tables)
        pairs = [(0, 1)] if len(positions) == 2 else [(0, 1), (2, 3)]
        total = sum(positions[b] - positions[a] for a, b in pairs)
        assert total / len(pairs) == spacing, (n_symb, add, positions)


def test_corrupted_estimate_is_caught(tables, binary):
    case = small_case(tables, "checks_estimate")
    folder = bench.case_folder(case.name)
    bench.write_case(case, tables, folder)
    clean = bench.run(binary, folder, seed=5, **STALLS)
    assert clean.passed, clean.text[-2000:]
    spoiled = bench.run(binary, folder, seed=5, corrupt_item=5, **STALLS)
    assert not spoiled.passed
    assert "item 5: est_out" in spoiled.text


def test_corrupted_store_word_is_caught(tables, binary):
    case = small_case(tables, "checks_store")
    folder = bench.case_folder(case.name)
    bench.write_case(case, tables, folder)
    lines = (folder / "items.txt").read_text().splitlines()
    target = next(index for index, line in enumerate(lines) if len(line.split()) == 4)
    unit, hop, carrier, data = lines[target].split()
    lines[target] = f"{unit} {hop} {carrier} {int(data, 16) ^ (1 << 100):036x}"
    (folder / "items.txt").write_text("\n".join(lines) + "\n")
    spoiled = bench.run(binary, folder, seed=5, **STALLS)
    assert not spoiled.passed
    assert f"store read unit {unit} hop {hop} subcarrier {carrier}" in spoiled.text


# ============================================================================
# Planted faults in copies of the RTL
# ============================================================================

# (estimator, file, text, replacement, case, message of the check expected to catch it)
FAULTS = {
    "link_reciprocal": ("v1", "est_pkg.sv", "LINK_RECIPROCAL   = 2341", "LINK_RECIPROCAL   = 2342",
                        "traffic", "est_out"),
    "store_select": ("v1", "est_store.sv", "rd_word = cmb_gnt ? cmb_word : est_word",
                     "rd_word = est_req ? est_word : cmb_word", "traffic", "store read unit"),
    "store_bank": ("v1", "est_store.sv", "wr_offset[a] = {1'b0, wr_word} + 12'(128 * a)",
                   "wr_offset[a] = {1'b0, wr_word} + 12'(64 * a)", "traffic", "store read unit"),
    "state_clear": ("v1", "pucch_estimator.sv", "assign state_wr_en   = context_wr_en || clearing;",
                    "assign state_wr_en   = context_wr_en;", "reset", "est_out"),
    "link_loss": ("v1", "est_core.sv", "if (!layout.item.link_ok) begin", "if (1'b0) begin",
                  "loss", "outside the items in flight"),
    "smooth_state_clear": ("v2", "pucch_estimator_smooth.sv",
                           ".clear           (clearing && clear_word < 11'd256)",
                           ".clear           (1'b0)", "reset", "est_scale"),
    "smooth_loss_scale": ("v2", "est_smooth_core.sv",
                          "est_scale.gain        <= current.item.link_ok ? scale_llr_gain : '0;",
                          "est_scale.gain        <= scale_llr_gain;", "loss", "est_scale"),
    "smooth_fine_step": ("v2", "est_smooth_core.sv", "scalar_c <= 18'sd2341;",
                         "scalar_c <= 18'sd2342;", "traffic", "est_out"),
}


def fault_case(kind, name, tables, algorithm):
    """Case and bench knobs that expose a fault of the given kind."""
    if kind == "reset":
        case, finished = test_estimator_reset.reset_case(name, tables)
        bench.run_model(case, tables, algorithm=algorithm)
        return case, dict(reset_after=finished, early_offer=1, **STALLS)
    if kind == "loss":
        case = test_estimator_reset.loss_case(name, tables, test_estimator_reset.LOSSES["first"])
        bench.run_model(case, tables, algorithm=algorithm)
        return case, dict(STALLS)

    # Later slots with the reader at full rate, so every check is exercised
    users = [
        bench.User(cfg(n_prb=4, start_prb=0, second_hop_prb=8, first_slot=90, reps_log2=3,
                       hop_id=9), entry=1, units=[20, 21, 22, 23], frequency=600.0),
        bench.User(cfg(n_prb=1, start_prb=5, second_hop_prb=12, first_slot=90, reps_log2=3,
                       hop_id=10), entry=2, units=[30], frequency=-400.0),
        bench.User(cfg(n_prb=1, n_symb=4, add_dmrs=0, start_prb=6, second_hop_prb=13,
                       first_slot=90, reps_log2=3, hop_id=11), entry=3, units=[31],
                   frequency=420.0),
    ]
    case = bench.transmitted_case(name, users, 90, 8, tables, seed=90)
    bench.run_model(case, tables, algorithm=algorithm)
    return case, dict(item_idle=0, ready_pct=100, grant_pct=100, store_pct=100)


@pytest.mark.slow
@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(fault, tables):
    algorithm, source, text, replacement, kind, message = FAULTS[fault]
    copy = bench.BUILD / "faults" / fault / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(bench.RTL_DIR, copy)
    original = (copy / source).read_text()
    assert original.count(text) == 1, f"fault site of {fault} not found once in {source}"
    (copy / source).write_text(original.replace(text, replacement))
    files = [copy / path.name if path.parent == bench.RTL_DIR else path
             for path in bench.rtl_files(algorithm)]
    binary = bench.build(require_tool("verilator"), files=files, tag=f"faults/{fault}/bench",
                         include=copy, algorithm=algorithm)

    case, knobs = fault_case(kind, f"fault_{fault}", tables, algorithm)
    folder = bench.case_folder(case.name)
    bench.write_case(case, tables, folder)
    result = bench.run(binary, folder, seed=1, **knobs)
    assert not result.passed
    assert message in result.text, result.text[-2000:]


# ============================================================================
# Other grid read latencies
# ============================================================================

@pytest.mark.slow
@pytest.mark.parametrize("algorithm", ["v1", "v2"])
@pytest.mark.parametrize("latency", [1, 2, 3])
def test_grid_latency(latency, algorithm, tables):
    binary = bench.build(require_tool("verilator"), tag=f"latency{latency}_{algorithm}",
                         latency=latency, algorithm=algorithm)
    case = small_case(tables, f"latency_{latency}_{algorithm}", algorithm)
    folder = bench.case_folder(case.name)
    items, reads = bench.write_case(case, tables, folder)
    result = bench.run(binary, folder, seed=latency, **STALLS)
    assert result.passed, result.text[-3000:]
    assert (result.estimates, result.reads) == (items, reads)
