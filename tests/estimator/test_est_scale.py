# ============================================================================
# test_est_scale.py : soft-bit scale unit against the model
# ============================================================================

import subprocess
from types import SimpleNamespace

import numpy as np
import pytest

from conftest import require_tool
from model import estimator as est
from model import formats
from model.formats import round_shift

import estimator_bench as bench

SCALE_RTL = [bench.RTL_DIR / "est_scale.sv"]
SCALE_BENCH = bench.Path(__file__).resolve().parent / "tb_est_scale.sv"
SUM_LIMIT = 1 << 54


# ============================================================================
# Vectors
# ============================================================================

def expected(case):
    first, energy, power, count_log2, prbs, format4, reps_log2, slot, kept = case
    layout = SimpleNamespace(count=1 << count_log2, prbs=prbs)
    width = 3 if format4 else 1
    per_slot = layout.count * (12 // width)
    if first:
        last_slot = ((1 << reps_log2) - 1) >> 1
        scale = est.user_scale(layout, energy, power, width, reps_log2, (last_slot + 1) * per_slot)
    else:
        scale = est.UserScale(*kept)
    gain = scale.slot_gain((slot + 1) * per_slot)
    return (scale.shift, scale.gain, scale.gain_shift, scale.rho, scale.last_weight, gain)


def random_cases(rng, count):
    """Sums from a noise power and an SNR, with log-uniform levels, plus edge values."""
    cases = []
    for index in range(count):
        format4 = bool(rng.integers(0, 2))
        prbs = 1 if format4 else int(rng.choice(formats.FORMAT3_PRB_COUNTS))
        count_log2 = int(rng.choice([0, 1, 2]))
        width = 3 if format4 else 1
        elements = 4 * (1 << count_log2) * prbs
        noise = 2.0 ** rng.uniform(-4, 30)
        snr = 10 ** (rng.uniform(-15, 40) / 10)
        energy = int(12 * elements * (12 - width) * noise * rng.uniform(0.8, 1.2))
        power = int(144 * elements * noise * (snr + width / 12) * rng.uniform(0.8, 1.2))
        energy, power = min(energy, SUM_LIMIT - 1), min(power, SUM_LIMIT - 1)
        if index % 17 == 0:
            energy = int(rng.integers(-1000, 1))
        if index % 23 == 0:
            power = 0
        cases.append([True, energy, power, count_log2, prbs, format4, int(rng.integers(0, 4)),
                      int(rng.integers(0, 4)), None])
    return cases


def with_kept(cases, rng):
    """Every case once as a first slot and once with its scale kept from it."""
    out = []
    for case in cases:
        out.append(tuple(case))
        shift, gain, gain_shift, rho, last_weight, _ = expected(case)
        later = list(case)
        later[0] = False
        later[1] = int(rng.integers(0, SUM_LIMIT))
        later[7] = int(rng.integers(0, 4))
        later[8] = (shift, gain, gain_shift, rho, last_weight)
        out.append(tuple(later))
    return out


def write_vectors(path, cases):
    with open(path, "w") as out:
        for first, energy, power, count_log2, prbs, format4, reps_log2, slot, kept in cases:
            kept = kept or (0, 0, 0, 0, 0)
            out.write(f"{int(first)} {energy} {power} {count_log2} {prbs} {int(format4)} "
                      f"{reps_log2} {slot} {' '.join(str(value) for value in kept)}\n")


# ============================================================================
# Build and run
# ============================================================================

@pytest.fixture(scope="module")
def scale_binary(tmp_path_factory):
    verilator = require_tool("verilator")
    folder = tmp_path_factory.mktemp("est_scale")
    command = [verilator, "--binary", "-O2", "-Wno-fatal", "--top-module", "tb_est_scale",
               "-Mdir", str(folder), *map(str, SCALE_RTL), str(SCALE_BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    binary = folder / "Vtb_est_scale"
    if result.returncode != 0 or not binary.exists():
        pytest.fail("verilator build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
    return binary


def run_scale(binary, folder, cases):
    vectors, results = folder / "vectors.txt", folder / "results.txt"
    write_vectors(vectors, cases)
    subprocess.run([str(binary), f"+in={vectors}", f"+out={results}"], check=True,
                   capture_output=True, timeout=300)
    lines = results.read_text().splitlines()
    if not lines or not lines[-1].startswith("cycles "):
        raise RuntimeError("scale testbench ended early")
    rows = [tuple(int(value) for value in line.split()) for line in lines[:-1]]
    if len(rows) != len(cases):
        raise RuntimeError(f"{len(rows)} results for {len(cases)} vectors")
    return rows, int(lines[-1].split()[1])


def mismatches(rows, cases):
    problems = []
    for index, (got, case) in enumerate(zip(rows, cases)):
        want = expected(case)
        if tuple(got) != tuple(want):
            problems.append(f"vector {index} {case}: RTL {got}, model {want}")
    return problems


# ============================================================================
# Tests
# ============================================================================

def test_scale_matches_model(scale_binary, tmp_path):
    rng = np.random.default_rng(21)
    cases = with_kept(random_cases(rng, 1500), rng)
    rows, longest = run_scale(scale_binary, tmp_path, cases)
    problems = mismatches(rows, cases)
    assert problems == [], "\n".join(problems[:20])
    print(f"longest request {longest} clocks")
    assert longest <= 320


def test_scale_compare_reports_mismatch(scale_binary, tmp_path):
    rng = np.random.default_rng(22)
    cases = with_kept(random_cases(rng, 20), rng)
    rows, _ = run_scale(scale_binary, tmp_path, cases)
    rows[5] = (rows[5][0], rows[5][1] ^ 1, *rows[5][2:])
    assert len(mismatches(rows, cases)) == 1
