# ============================================================================
# test_decoder_smoke.py : decoder model and RTL against the model
# ============================================================================

import itertools

import numpy as np
import pytest

import decoder_reference as reference
from model import formats
from model.decoder import FLUSH, construction, cycles, decode_record, decode_soft, decode_stream
from model.decoder import polar
from model.decoder.construction import FROZEN, INFO
from model.nr import uci

SIM_DIR = reference.ROOT / "build" / "decoder" / "sim"
CYCLE_BUDGET = 23000
FULL_LOAD = [(219, 288, 16), (449, 576, 8)]

# payload A, coded bits E, SNR in dB
SMOKE_CASES = [
    (3, 32, 2.0), (7, 48, 0.0), (11, 100, -2.0),
    (12, 64, 1.0), (19, 300, -1.0), (15, 250, 0.0), (19, 48, 3.0),
    (20, 288, 0.0), (60, 200, 0.0), (219, 288, 1.0), (449, 576, 0.5),
    (100, 2000, -3.0), (361, 1100, 0.0), (1013, 4608, 1.0), (1705, 4608, 0.0),
    (1706, 4608, -1.0), (1013, 4605, 1.0), (25, 33, 0.0),
]


@pytest.fixture(scope="module")
def tables():
    return reference.load_tables()


@pytest.fixture(scope="module")
def testbench():
    return reference.build_testbench(SIM_DIR)


def make_records(cases, tables, seed):
    rng = np.random.default_rng(seed)
    records = []
    for index, (payload_bits, coded_bits, snr_db) in enumerate(cases):
        payload = rng.integers(0, 2, payload_bits).astype(np.uint8)
        try:
            coded = uci.encode(payload, coded_bits, tables)
        except ValueError:
            coded = rng.integers(0, 2, coded_bits)
        soft = reference.soft_bits(coded, snr_db, rng)
        records.append(reference.make_record(index % 32, 1000 + index, payload_bits, soft))
    return records


# ============================================================================
# Model
# ============================================================================

@pytest.mark.parametrize("payload_bits, coded_bits", [
    (3, 32), (11, 20), (12, 64), (19, 400), (40, 60), (219, 288), (449, 576),
    (100, 2000), (400, 2304), (1013, 4608), (1706, 4608),
])
@pytest.mark.parametrize("list_size", [None, 4, 8])
def test_model_decodes_clean_codewords(tables, payload_bits, coded_bits, list_size):
    rng = np.random.default_rng(payload_bits)
    payload = rng.integers(0, 2, payload_bits).astype(np.uint8)
    coded = np.asarray(uci.encode(payload, coded_bits, tables))
    decoded, passed = decode_soft(payload_bits, 48 * (1 - 2 * coded.astype(np.int64)), tables,
                                  list_size)
    assert passed
    assert list(decoded) == payload.tolist()


def brute_candidates(kind, llr):
    """Two best codewords of a rate-1, repetition or SPC node by exhaustive search."""
    types = {polar.R1: (INFO,) * 4, polar.REP: (FROZEN, FROZEN, FROZEN, INFO),
             polar.SPC: (FROZEN, INFO, INFO, INFO)}[kind]
    hard = (np.asarray(llr) < 0).astype(np.int64)
    scored = []
    for bits in itertools.product((0, 1), repeat=4):
        if any(b and t == FROZEN for b, t in zip(bits, types)):
            continue
        word = polar.node_encode(np.array(bits))
        scored.append(int(np.sum(np.abs(llr) * (word != hard))))
    return sorted(scored)[:2]


@pytest.mark.parametrize("kind", [polar.R1, polar.REP, polar.SPC])
def test_model_node_candidates_are_the_two_best(tables, kind):
    # the fork limit keeps the two cheapest codewords of the node, ties included,
    # and a repetition node gives its two codewords in the order 0000, 1111
    code = construction.build(219, 288, tables.polar_reliability)
    decoder = polar.NodeDecoder(code)
    decoder.parity = np.zeros((4, polar.PARITY_CELLS), dtype=np.int64)
    rng = np.random.default_rng(5)
    for _ in range(400):
        llr = rng.integers(-6, 7, 4)
        options = decoder._candidates(kind, None, llr, 0, 0)
        costs = [cost for _, cost in options]
        assert sorted(costs) == brute_candidates(kind, llr)
        if kind != polar.REP:
            assert costs == sorted(costs)


def test_model_skips_rate0_subtrees(tables):
    # a node is listed exactly when one of its leaves is not frozen
    code = construction.build(219, 288, tables.polar_reliability)
    listed = [node for node, _, _ in cycles.node_list(code)]
    types = code.bit_type.reshape(-1, 4)
    assert listed == [node for node in range(len(types)) if types[node].any()]
    assert len(listed) < code.n // 4


def test_model_reports_unfit_code(tables):
    with pytest.raises(construction.CodeError):
        construction.build(25, 33, tables.polar_reliability)
    record = reference.make_record(3, 77, 25, [5] * 33)
    result = formats.unpack_result(decode_record(record, tables).words)
    assert result["status"] == formats.Status.CRC_FAIL
    assert result["payload"] == [0] * 25


def framed(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


@pytest.mark.parametrize("cut", [1, 2, 30])
def test_model_flush_drops_cut_record(tables, cut):
    # the tail of the cut record comes after the flush too, as stray words
    # that the loader must skip on its way to the next record mark
    cut_record, whole = make_records([(219, 288, 2.0), (60, 200, 1.0)], tables, seed=cut)
    stream = framed(cut_record)[:cut] + [FLUSH] + framed(cut_record)[cut:] + framed(whole)
    results = decode_stream(stream, tables)
    assert [r.words for r in results] == [decode_record(whole, tables).words]


@pytest.mark.parametrize("payload_bits, coded_bits, count", FULL_LOAD)
def test_model_cycle_count_meets_budget(tables, payload_bits, coded_bits, count):
    assert cycles.back_to_back_cycles(payload_bits, coded_bits, count, tables) <= CYCLE_BUDGET


# ============================================================================
# RTL
# ============================================================================

def test_rtl_matches_model(tables, testbench, tmp_path):
    records = make_records(SMOKE_CASES, tables, seed=21)
    results, _ = reference.run_testbench(testbench, tmp_path, tables, records)
    assert len(results) == len(records)
    for record, words in zip(records, results):
        assert words == decode_record(record, tables).words


def test_rtl_matches_model_dense(tables, testbench, tmp_path):
    # codes with no rate-0 node, so that both node lists are full (256 nodes at N = 1,024)
    cases = [(245, 256, 3.0), (1012, 1024, 5.0), (1007, 1023, 5.0)]
    records = make_records(cases, tables, seed=7)
    for payload_bits, coded_bits, _ in cases:
        code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
        assert len(cycles.node_list(code)) == code.n // 4
    results, _ = reference.run_testbench(testbench, tmp_path, tables, records)
    assert len(results) == len(records)
    for record, words in zip(records, results):
        assert words == decode_record(record, tables).words


@pytest.mark.parametrize("payload_bits, coded_bits, count", FULL_LOAD + [(60, 200, 12), (20, 1000, 6)])
def test_rtl_full_load_budget(tables, testbench, tmp_path, payload_bits, coded_bits, count):
    cases = [(payload_bits, coded_bits, 1.0)] * count
    records = make_records(cases, tables, seed=count)
    results, span = reference.run_testbench(testbench, tmp_path, tables, records, back_to_back=True)
    assert span == cycles.back_to_back_cycles(payload_bits, coded_bits, count, tables)
    assert span <= CYCLE_BUDGET
    for record, words in zip(records, results):
        expected = decode_record(record, tables).words
        assert words[0] == expected[0]
        assert words[1] & 0xFFFF == expected[1] & 0xFFFF
        assert words[2:] == expected[2:]


@pytest.mark.parametrize("reset_at", [40, 400, 1500])
def test_rtl_reset_in_mid_record(tables, testbench, tmp_path, reset_at):
    # cut off while loading (40, 400) and while decoding (1500); the cut
    # record gives no result and the next one is taken right after the reset
    cases = [(219, 288, 2.0), (60, 200, 1.0), (7, 48, 0.0)]
    records = make_records(cases, tables, seed=reset_at)
    results, _ = reference.run_testbench(testbench, tmp_path, tables, records, reset_at=reset_at)
    assert len(results) == len(records) - 1
    for record, words in zip(records[1:], results):
        assert words == decode_record(record, tables).words


@pytest.mark.parametrize("cases, flush_at, keep_tail", [
    ([(219, 288, 2.0), (60, 200, 1.0)], 2, False),
    ([(219, 288, 2.0), (60, 200, 1.0)], 400, False),
    ([(219, 288, 2.0), (60, 200, 1.0)], 400, True),
    ([(11, 100, 0.0), (219, 288, 2.0)], 20, False),
    ([(1013, 4608, 1.0), (20, 288, 0.0)], 5000, False),
])
def test_rtl_flush_in_mid_record(tables, testbench, tmp_path, cases, flush_at, keep_tail):
    # A handoff flush cuts the first record, which gives no result, and the
    # second one starts in the first cycle after the flush, or after the
    # stray tail of the cut record. The cycle field is left out because the
    # core may still hold the first block of a cut two-block record.
    records = make_records(cases, tables, seed=flush_at)
    results, _ = reference.run_testbench(testbench, tmp_path, tables, records, flush_at=flush_at,
                                         keep_tail=keep_tail)
    expected = decode_record(records[1], tables).words
    assert len(results) == 1
    assert results[0][0] == expected[0]
    assert results[0][1] & 0xFFFF == expected[1] & 0xFFFF
    assert results[0][2:] == expected[2:]


@pytest.mark.slow
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_rtl_matches_model_random(tables, testbench, tmp_path, seed):
    # random codes over the whole polar range, with many parity-check and general nodes
    rng = np.random.default_rng(seed)
    cases = []
    while len(cases) < 40:
        payload_bits = int(rng.choice([rng.integers(12, 20), rng.integers(20, 120),
                                       rng.integers(120, 1707)]))
        coded_bits = int(rng.integers(max(payload_bits + 20, 32), 4609))
        cases.append((payload_bits, coded_bits, float(rng.uniform(-3.0, 3.0))))
    records = make_records(cases, tables, seed=100 + seed)
    results, _ = reference.run_testbench(testbench, tmp_path, tables, records)
    assert len(results) == len(records)
    for record, words in zip(records, results):
        assert words == decode_record(record, tables).words
