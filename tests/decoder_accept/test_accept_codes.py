# ============================================================================
# test_accept_codes.py : decoder code selection and rate recovery
# ============================================================================

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import Script, assert_clean, bench, run_script, work  # noqa: F401
from model import formats
from model.decoder import construction

# ============================================================================
# Directed cases
# ============================================================================

# Reed-Muller, A = 3 .. 11, with E below, at and well above 32
REED_MULLER = [(3, 20, 2.0), (4, 32, 0.0), (5, 48, -2.0), (6, 100, -4.0), (7, 33, 0.0),
               (8, 64, -1.0), (9, 96, -3.0), (10, 1000, -10.0), (11, 4608, -14.0)]

# polar with CRC6 and parity-check bits, A = 12 .. 19
CRC6 = [(12, 64, 3.0), (13, 300, 0.0), (14, 110, 1.0), (15, 250, 0.0), (16, 40, 6.0),
        (17, 4608, -8.0), (18, 96, 2.0), (19, 400, -1.0), (12, 1000, -4.0), (19, 48, 8.0)]

# polar with CRC11 in every rate-matching mode, and the two full-load codes
CRC11 = [(20, 100, 2.0), (60, 100, 4.0), (20, 288, 0.0), (219, 288, 3.0), (449, 576, 7.0),
         (100, 2000, -2.0), (300, 1024, 1.0), (500, 600, 8.0), (40, 60, 8.0), (30, 200, 0.0)]

# two blocks: odd A takes a filler bit, and odd E leaves its last soft bit unused
TWO_BLOCKS = [(360, 1088, 1.0), (361, 1100, 1.0), (400, 2000, 0.0), (401, 2000, 3.0),
              (1013, 1500, 5.0), (1706, 2000, 6.0), (1013, 4608, 2.0), (1014, 3000, 4.0),
              (1705, 4608, 5.0), (1706, 4608, 5.0), (400, 2001, 1.0), (1013, 4607, 3.0)]

SNR_MARGIN_DB = 3.0


def regime(payload_bits, coded_bits, tables):
    """Code parameters that the specification selects for A and E."""
    if payload_bits <= 11:
        return ("reed_muller",)
    code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
    return (code.mode, code.crc_bits, code.pc_bits, code.pc_wm, code.segments, code.filler)


def isolated_script(records):
    """Every record alone on an idle decoder, so the cycle field follows the cycle model."""
    script = Script(seed=5)
    script.tables()
    for words, result in records:
        script.record(words, result.words, mode="model")
        script.drain()
    return script


def run_isolated(bench, work, tables, cases, seed):
    rng = np.random.default_rng(seed)
    records, sent = [], []
    for payload_bits, coded_bits, snr_db in cases:
        words, payload = stimulus.awgn_record(tables, rng, payload_bits, coded_bits, snr_db,
                                              entry=len(records) % 32, slot=20470 + len(records))
        records.append((words, stimulus.expected(words, tables)))
        sent.append(payload)
    script = isolated_script(records)
    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)
    return records, sent


# ============================================================================
# Tests
# ============================================================================

def test_regimes_are_covered(tables):
    found = {regime(a, e, tables) for a, e, _ in CRC6 + CRC11 + TWO_BLOCKS}
    modes = {r[0] for r in found}
    assert modes == {"repeat", "puncture", "shorten"}
    assert {(r[1], r[2], r[3]) for r in found if r[1] == 6} == {(6, 3, 0), (6, 3, 1)}
    assert {r[0] for r in found if r[1] == 11 and r[4] == 1} == {"repeat", "puncture", "shorten"}
    assert {(r[0], r[5]) for r in found if r[4] == 2} >= {("repeat", 0), ("repeat", 1),
                                                          ("puncture", 0), ("puncture", 1)}
    assert {r[0] for r in found if r[4] == 2} == {"repeat", "puncture", "shorten"}
    assert {a for a, _, _ in REED_MULLER} == set(range(3, 12))
    assert {a for a, _, _ in CRC6} == set(range(12, 20))


@pytest.mark.parametrize("group", ["reed_muller", "crc6", "crc11", "two_blocks"])
def test_code_groups(bench, work, tables, group):
    cases = {"reed_muller": REED_MULLER, "crc6": CRC6, "crc11": CRC11,
             "two_blocks": TWO_BLOCKS}[group]
    records, sent = run_isolated(bench, work, tables, cases, seed=len(group))

    # payloads sent well above the decoding threshold come back as sent
    for (words, result), payload, (_, _, snr_db) in zip(records, sent, cases):
        if snr_db >= SNR_MARGIN_DB:
            assert result.status == formats.Status.OK
            assert result.payload == payload


def test_unfit_code(bench, work, tables):
    # the table runs out before K + n_PC positions are found
    with pytest.raises(construction.CodeError):
        construction.build(25, 33, tables.polar_reliability)
    rng = np.random.default_rng(4)
    cases = [(25, 33), (40, 34), (12, 18)]
    records = []
    for payload_bits, coded_bits in cases:
        words = stimulus.soft_record(payload_bits, rng.integers(-127, 128, coded_bits))
        records.append((words, stimulus.expected(words, tables)))
    unfit = [r for _, r in records if r.status == formats.Status.CRC_FAIL and not any(r.payload)]
    assert unfit
    script = isolated_script(records)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_soft_bit_corners(bench, work, tables):
    rng = np.random.default_rng(9)
    soft = []

    # -128 is read as -127
    soft.append((11, rng.choice([-128, -127, 127, 5, -5], 300)))
    soft.append((30, rng.choice([-128, 127, -1, 0], 200)))
    soft.append((12, np.full(64, -128)))

    # saturating sums in polar repetition and in the Reed-Muller combiner
    soft.append((12, rng.choice([-127, 127], 4608)))
    soft.append((20, rng.choice([-127, 127], 4608)))
    runs = np.concatenate([np.full(32 * 17, 127), np.full(32 * 17, -127)])
    runs[rng.choice(runs.size, 200, replace=False)] *= -1
    soft.append((11, runs))
    soft.append((6, np.tile(np.repeat([127, -127], 32 * 20), 2)))

    # ties: every message scores the same, every path metric is equal
    soft.append((5, np.zeros(32, dtype=np.int64)))
    soft.append((20, np.zeros(100, dtype=np.int64)))
    soft.append((13, np.ones(4608, dtype=np.int64)))

    records = []
    for index, (payload_bits, values) in enumerate(soft):
        words = stimulus.soft_record(payload_bits, values, entry=31 - index, slot=0x7FFF - index)
        records.append((words, stimulus.expected(words, tables)))
    script = isolated_script(records)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_crc_failure_reports_bits(bench, work, tables):
    rng = np.random.default_rng(12)
    cases = [(40, 96, -3.0), (19, 60, -4.0), (219, 288, -1.0), (1013, 4608, -5.0)]
    records = []
    for payload_bits, coded_bits, snr_db in cases:
        words, _ = stimulus.awgn_record(tables, rng, payload_bits, coded_bits, snr_db)
        result = stimulus.expected(words, tables)
        assert result.status == formats.Status.CRC_FAIL
        assert any(result.payload) and len(result.words) == 2 + (payload_bits + 31) // 32
        records.append((words, result))
    script = isolated_script(records)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_coded_bits_range(bench, work, tables):
    # E from 9 (format 4, N_SF = 4, three data symbols, pi/2-BPSK) to 4,608 (16 PRBs, QPSK),
    # and E_r up to its stated limit of 8,128
    rng = np.random.default_rng(13)
    cases = [(3, 9), (11, 9), (12, 9), (19, 9), (20, 9), (3, 4608), (12, 4608), (20, 4608),
             (359, 4608), (1706, 4608), (20, 8000), (20, 8128), (11, 8128)]
    records = []
    for payload_bits, coded_bits in cases:
        words = stimulus.soft_record(payload_bits, rng.integers(-127, 128, coded_bits))
        records.append((words, stimulus.expected(words, tables)))
    script = isolated_script(records)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_coded_bits_field_limit(bench, work, tables):
    """E_r up to the 13-bit field's 8,191, beyond the specification's limit of 8,128.

    The specification leaves such records undefined, and the decoder is seen to
    match the model on them.
    """
    rng = np.random.default_rng(14)
    records = []
    for payload_bits in (12, 20, 200):
        words = stimulus.soft_record(payload_bits, rng.integers(-127, 128, 8191))
        records.append((words, stimulus.expected(words, tables)))
    script = isolated_script(records)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)
