# ============================================================================
# test_reed_muller_fht.py : Reed-Muller transform decoder, model and RTL
# ============================================================================

import fcntl
import shutil
import subprocess
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from model import tables as table_file
from model.decoder import cycles, reed_muller
from model.decoder.recovery import RM_SUM_MAX
from model.nr import reed_muller as rm_code

ROOT      = Path(__file__).resolve().parents[2]
BUILD     = ROOT / "build" / "decoder-rm"
RTL       = ROOT / "rtl" / "subsystem" / "decoder" / "decoder_rm.sv"
WRAPPER   = ROOT / "rtl" / "wrappers" / "asic" / "sram_sdp.sv"
BENCH     = Path(__file__).resolve().parent / "tb_decoder_rm.sv"
PAYLOADS  = range(3, 12)

# decoder budget a record at full load, loader and output included
RECORD_BUDGET = 1400


@pytest.fixture(scope="module")
def basis():
    return np.asarray(table_file.load().rm_basis, dtype=np.int64)


# ============================================================================
# Reference and inputs
# ============================================================================

def exhaustive(sums, basis, payload_bits):
    """Every message scored by its correlation, the smallest m winning a tie."""
    messages = np.arange(1 << payload_bits, dtype=np.int64)
    rows = basis & ((1 << payload_bits) - 1)
    parity = np.zeros((messages.size, 32), dtype=np.int64)
    for n in range(payload_bits):
        parity ^= ((messages[:, None] >> n) & 1) & ((rows[None, :] >> n) & 1)
    scores = (1 - 2 * parity) @ np.asarray(sums, dtype=np.int64)
    return int(np.argmax(scores))


def message_of(bits):
    return sum(int(bit) << n for n, bit in enumerate(bits))


def shuffled_basis(basis, rng):
    """Rows in another order and columns swapped inside their groups.

    The structure that the transform needs is kept, so the code is another
    (32, A) code that the decoder must follow from the table alone.
    """
    columns = np.concatenate([[0], 1 + rng.permutation(5), 6 + rng.permutation(5)])
    rows = basis[rng.permutation(32)]
    return np.array([sum(((int(row) >> int(columns[n])) & 1) << n for n in range(11))
                     for row in rows], dtype=np.int64)


def input_sets(rng, basis, payload_bits, count):
    """Sums of several kinds, ties included, each within the loader's range."""
    sets = [np.zeros(32, dtype=np.int64),
            np.full(32, RM_SUM_MAX, dtype=np.int64),
            np.full(32, -RM_SUM_MAX, dtype=np.int64)]
    for index in range(count):
        kind = index % 5
        if kind == 0:
            sums = rng.integers(-RM_SUM_MAX, RM_SUM_MAX + 1, 32)
        elif kind == 1:
            sums = rng.integers(-1, 2, 32)
        elif kind == 2:
            sums = rng.choice([-RM_SUM_MAX, 0, RM_SUM_MAX], 32)
        elif kind == 3:
            # two codewords at equal distance tie exactly
            table = SimpleNamespace(rm_basis=basis)
            first = rng.integers(0, 2, payload_bits)
            second = rng.integers(0, 2, payload_bits)
            signs = [1 - 2 * rm_code.encode(bits, table).astype(np.int64)
                     for bits in (first, second)]
            sums = 300 * (signs[0] + signs[1])
        else:
            payload = rng.integers(0, 2, payload_bits)
            code = rm_code.encode(payload, SimpleNamespace(rm_basis=basis))
            noise = rng.normal(0.0, 900.0, 32)
            sums = np.clip(np.round(600 * (1 - 2 * code.astype(float)) + noise),
                           -RM_SUM_MAX, RM_SUM_MAX).astype(np.int64)
        sets.append(np.asarray(sums, dtype=np.int64))
    return sets


# ============================================================================
# Model
# ============================================================================

@pytest.mark.parametrize("payload_bits", range(0, 12))
def test_model_matches_exhaustive_search(basis, payload_bits):
    rng = np.random.default_rng(100 + payload_bits)
    for table in (basis, shuffled_basis(basis, rng)):
        for sums in input_sets(rng, table, max(payload_bits, 3), 400):
            bits, _ = reed_muller.decode(sums, table, payload_bits)
            assert message_of(bits) == exhaustive(sums, table, payload_bits)


@pytest.mark.parametrize("payload_bits", PAYLOADS)
def test_model_decodes_clean_codewords(basis, payload_bits):
    rng = np.random.default_rng(payload_bits)
    table = SimpleNamespace(rm_basis=basis)
    for _ in range(50):
        payload = rng.integers(0, 2, payload_bits)
        sums = 40 * (1 - 2 * rm_code.encode(payload, table).astype(np.int64))
        bits, score = reed_muller.decode(sums, basis, payload_bits)
        assert bits == payload.tolist()
        assert score == 40 * 32


def test_model_refuses_basis_without_structure(basis):
    swapped = np.array([((row >> 1) & 1) | ((row & 1) << 1) | (row & ~3) for row in basis])
    with pytest.raises(ValueError, match="column 0"):
        reed_muller.decode(np.zeros(32), swapped, 5)
    repeated = basis.copy()
    repeated[1] = repeated[0]
    with pytest.raises(ValueError, match="every bin"):
        reed_muller.decode(np.zeros(32), repeated, 5)


@pytest.mark.parametrize("payload_bits", PAYLOADS)
def test_record_cycles_fit_the_budget(payload_bits):
    search = 58 + 16 * (1 << max(0, payload_bits - 6))
    assert reed_muller.decode_cycles(payload_bits) == search
    for coded_bits in (3, 20, 32, 33, 288, 1000, 4608):
        stream = max(coded_bits + 1 + (-coded_bits) % 32, 33)
        assert cycles.reed_muller_cycles(payload_bits, coded_bits) == 10 + stream + 9 + search

    # a 1-PRB user carries 288 coded bits, the most that a full slot of 16 holds each
    assert cycles.reed_muller_cycles(payload_bits, 288) < RECORD_BUDGET
    assert 16 * cycles.reed_muller_cycles(11, 288) == 14048


# ============================================================================
# RTL against the model
# ============================================================================

def build_bench(name, rtl=RTL):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    build = BUILD / name
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "obj_dir" / "tb"
    sources = [WRAPPER, Path(rtl), BENCH]
    command = ["verilator", "--binary", "--timing", "-j", "0", "-O2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_decoder_rm", "--Mdir", str(build / "obj_dir"), "-o", "tb"]

    # parallel workers share one build
    with open(build / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        newest = max(source.stat().st_mtime for source in sources)
        if not binary.exists() or binary.stat().st_mtime < newest:
            run = subprocess.run(command + [str(source) for source in sources],
                                 capture_output=True, text=True)
            if run.returncode != 0:
                pytest.fail(f"testbench build failed:\n{run.stdout[-3000:]}\n{run.stderr[-3000:]}")
    return binary


def run_bench(binary, work, vectors):
    """(message, cycles) of every vector (A, gap, sums, basis)."""
    work.mkdir(parents=True, exist_ok=True)
    vector_path = work / "vectors.txt"
    result_path = work / "results.txt"
    with open(vector_path, "w") as handle:
        for payload_bits, gap, sums, table in vectors:
            handle.write(f"{payload_bits} {gap} " + " ".join(str(int(v) & 0xFFF) for v in sums)
                         + " " + " ".join(str(int(v)) for v in table) + "\n")
    run = subprocess.run([str(binary), f"+vectors={vector_path}", f"+results={result_path}",
                          "+verilator+seed+7", "+verilator+rand+reset+2"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0:
        pytest.fail(f"testbench failed:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
    lines = result_path.read_text().split("\n")
    results = [tuple(int(field) for field in line.split()) for line in lines if line.strip()]
    if len(results) != len(vectors):
        pytest.fail(f"testbench gave {len(results)} results for {len(vectors)} vectors")
    return results


def mismatches(vectors, results):
    """Vectors whose RTL message bits or cycle count differ from the model."""
    wrong = []
    for (payload_bits, _, sums, table), (message, count) in zip(vectors, results):
        bits, _ = reed_muller.decode(sums, table, payload_bits)
        mask = (1 << payload_bits) - 1
        if (message & mask) != message_of(bits) or count != reed_muller.decode_cycles(payload_bits):
            wrong.append((payload_bits, message & mask, message_of(bits), count))
    return wrong


def vector_set(basis, seed, count):
    rng = np.random.default_rng(seed)
    tables = [basis, shuffled_basis(basis, rng)]
    vectors = []
    for payload_bits in list(PAYLOADS) + [0, 1, 2]:
        for table in tables:
            for sums in input_sets(rng, table, max(payload_bits, 3), count):
                # a negative gap restarts the decoder that many cycles after a first start
                gap = int(rng.choice([0, 1, 3, 17, -5, -40, -70]))
                vectors.append((payload_bits, gap, sums, table))
    return vectors


@pytest.fixture(scope="module")
def bench():
    return build_bench("sim")


def test_rtl_matches_model(bench, basis, tmp_path):
    vectors = vector_set(basis, 11, 40)
    results = run_bench(bench, tmp_path, vectors)
    assert mismatches(vectors, results) == []


@pytest.mark.slow
def test_rtl_matches_model_long(bench, basis, tmp_path):
    vectors = vector_set(basis, 12, 600)
    results = run_bench(bench, tmp_path, vectors)
    assert mismatches(vectors, results) == []


def test_planted_fault_is_caught(basis, tmp_path):
    # the tie rule turned round: the largest message now wins a tie
    text = RTL.read_text()
    original = "assign pick_key = {pick_mag, ~pick_message};"
    assert text.count(original) == 1, "planted-fault anchor not found once in decoder_rm.sv"
    planted = BUILD / "planted" / "decoder_rm.sv"
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(text.replace(original, "assign pick_key = {pick_mag, pick_message};"))

    binary = build_bench("planted", rtl=planted)
    vectors = vector_set(basis, 13, 10)
    results = run_bench(binary, tmp_path, vectors)
    assert mismatches(vectors, results) != []
