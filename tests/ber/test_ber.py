# ============================================================================
# test_ber.py : error counting and scheduling of the BLER harness
# ============================================================================

from dataclasses import replace

import numpy as np
import pytest

from model import ber, formats
from model.formats import Status


def payload_words(status, bits):
    return formats.pack_result(3, 100, status, len(bits), bits)


# ============================================================================
# Error counting
# ============================================================================

def test_judge_counts_right_payload_as_success():
    bits = [1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 1]
    outcome = ber.judge(payload_words(Status.OK, bits), np.array(bits, dtype=np.uint8))
    assert outcome == {"error": False, "undetected": False, "crc_fail": False}


def test_judge_counts_crc_pass_with_wrong_payload_as_undetected():
    sent = [1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 1]
    decoded = list(sent)
    decoded[5] ^= 1
    outcome = ber.judge(payload_words(Status.OK, decoded), np.array(sent, dtype=np.uint8))
    assert outcome == {"error": True, "undetected": True, "crc_fail": False}


def test_judge_counts_crc_fail_with_right_payload_as_error():
    bits = [0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 0, 1]
    outcome = ber.judge(payload_words(Status.CRC_FAIL, bits), np.array(bits, dtype=np.uint8))
    assert outcome == {"error": True, "undetected": False, "crc_fail": True}


# ============================================================================
# Confidence interval
# ============================================================================

@pytest.mark.parametrize("errors, blocks, low, high", [
    (0, 100, 0.0, 0.0370),
    (50, 100, 0.4038, 0.5962),
    (100, 1000, 0.0829, 0.1202),
])
def test_wilson_interval(errors, blocks, low, high):
    result = ber.wilson(errors, blocks)
    assert result == pytest.approx((low, high), abs=5e-4)


# ============================================================================
# Point stop rule
# ============================================================================

def counts(errors, blocks=10):
    total = ber.empty_counts()
    total.update(blocks=blocks, errors=errors)
    return [total]


def test_point_counts_only_an_unbroken_prefix():
    point = ber.Point(0, 0, chunks=5, target=10)
    point.results[1] = counts(8)
    point.advance(1)
    assert point.used == 0 and not point.done

    point.results[0] = counts(4)
    point.advance(1)
    assert point.used == 2 and point.done
    assert point.totals(1)[0]["errors"] == 12


def test_point_ignores_chunks_after_its_target():
    point = ber.Point(0, 0, chunks=5, target=5)
    for chunk, errors in enumerate([6, 9, 9]):
        point.results[chunk] = counts(errors)
    point.advance(1)
    assert point.used == 1
    assert point.totals(1)[0]["blocks"] == 10


def test_point_stops_at_its_codeword_limit():
    point = ber.Point(0, 0, chunks=2, target=100)
    point.results[0] = counts(1)
    point.results[1] = counts(0)
    point.advance(1)
    assert point.done and point.used == 2


# ============================================================================
# Model chain
# ============================================================================

def small_run(*curves):
    return ber.Run("test", "test", tuple(curves), codewords=1, errors=1, chunk=1, seed=7)


def test_chain_decodes_format3_at_high_snr_in_both_modes():
    curve = ber.Curve("R=2", (ber.format3(reps_log2=1, llr_shift=14),), (20.0,),
                      modes=ber.BOTH)
    outcome = ber.run_chunk((small_run(curve), 0, 0, 0, 2))
    assert "failure" not in outcome, outcome.get("failure")
    for mode in outcome["counts"]:
        assert mode["blocks"] == 2 and mode["errors"] == 0


def test_chain_decodes_two_format4_users_on_one_prb():
    users = (ber.format4(0, 0, reps_log2=1, llr_shift=12),
             ber.format4(0, 1, reps_log2=1, llr_shift=12))
    outcome = ber.run_chunk((small_run(ber.Curve("x2", users, (20.0,))), 0, 0, 0, 1))
    assert "failure" not in outcome, outcome.get("failure")
    assert outcome["counts"][0]["blocks"] == 2
    assert outcome["counts"][0]["errors"] == 0


def test_chain_decodes_with_the_second_estimator_and_the_genie():
    curve = ber.Curve("R=4", (ber.format3(reps_log2=2, llr_shift=0),), (10.0,),
                      modes=ber.V2_ALL)
    outcome = ber.run_chunk((small_run(curve), 0, 0, 0, 2))
    assert "failure" not in outcome, outcome.get("failure")
    assert [mode["errors"] for mode in outcome["counts"]] == [0, 0, 0]
    assert all(mode["slope_off"] == 0 for mode in outcome["counts"])


def test_second_estimator_decodes_four_format4_users_on_one_prb():
    users = tuple(ber.format4(1, index, reps_log2=1, llr_shift=0) for index in range(4))
    curve = ber.Curve("x4", users, (10.0,), modes=(ber.V2_JOINT,), delay_spread=1e-6)
    outcome = ber.run_chunk((small_run(curve), 0, 0, 0, 1))
    assert "failure" not in outcome, outcome.get("failure")
    assert outcome["counts"][0]["blocks"] == 4
    assert outcome["counts"][0]["errors"] == 0


def test_curves_of_one_stream_draw_the_same_codewords():
    first = ber.Curve("a", (ber.format3(llr_shift=0),), (-2.0,), single_slot=True,
                      modes=(ber.V2_JOINT,), stream=0)
    second = replace(first, label="b")
    run = ber.Run("test", "test", (first, second), codewords=2, errors=1, chunk=2, seed=7)
    assert ber.run_chunk((run, 0, 0, 0, 2)) == ber.run_chunk((run, 1, 0, 0, 2))


def test_chain_counts_errors_when_the_signal_is_absent():
    curve = ber.Curve("R=1", (ber.format3(llr_shift=13),), (-40.0,), single_slot=True)
    outcome = ber.run_chunk((small_run(curve), 0, 0, 0, 2))
    assert outcome["counts"][0]["errors"] == 2


def test_chunk_is_reproducible_from_its_seed():
    curve = ber.Curve("R=1", (ber.format3(llr_shift=13),), (-2.0,), single_slot=True)
    run = small_run(curve)
    first = ber.run_chunk((run, 0, 0, 3, 2))
    second = ber.run_chunk((run, 0, 0, 3, 2))
    other = ber.run_chunk((replace(run, seed=8), 0, 0, 3, 2))
    assert first == second
    assert first != other


def test_chain_failure_is_returned_with_its_traceback():
    bad = replace(ber.format3(), payload_bits=2)
    outcome = ber.run_chunk((small_run(ber.Curve("bad", (bad,), (0.0,))), 0, 0, 0, 1))
    assert "failure" in outcome
    assert "Traceback" in outcome["failure"]


def test_every_run_fits_the_grid_and_the_store():
    tables = ber._load_tables()
    for run in ber.RUNS.values():
        for curve in run.curves:
            for cfg in curve.users:
                assert not cfg.validate(), (run.name, curve.label)
                assert cfg.coded_bits(tables) <= formats.ACCUMULATOR_VALUES
            for repetition in range(2):
                ber.prb_map(curve.users, repetition)
            assert sum(cfg.prbs for cfg in curve.users) <= formats.STORE_UNITS
