# ============================================================================
# test_accept_sweep.py : every code of the specification against the model
# ============================================================================

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import Script, assert_clean, bench, run_script, work  # noqa: F401
from accept_codes import (DENSE, EDGE_PAYLOADS, UNFIT_KEYS, all_classes, class_keys, full_cases,
                          every_node_decoded, representative_cases, split_full)
from model.decoder import construction

SWEEP_CHUNKS = 48


def run_cases(bench, work, tables, cases, seed):
    """Every case alone on an idle decoder, so the cycle field must follow the cycle model."""
    rng = np.random.default_rng(seed)
    script = Script(seed=seed)
    script.tables()
    for index, (payload_bits, coded_bits, key) in enumerate(cases):
        if key is not None:
            code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
            assert (code.segments, code.n_log2, code.mode, code.crc_bits, code.pc_wm) == key
        words, _ = stimulus.awgn_record(tables, rng, payload_bits, coded_bits,
                                        stimulus.sweep_snr(payload_bits, coded_bits, rng),
                                        entry=index % 32, slot=index)
        script.record(words, stimulus.expected(words, tables).words, mode="model")
        script.drain()
    log = run_script(bench, script, work[0], name=work[1], timeout=1800)
    assert_clean(log, script)
    return log


# ============================================================================
# Tests
# ============================================================================

def test_every_length_is_reached(tables):
    keys = class_keys()
    assert {key[1] for key in keys} == set(range(5, 11))
    for log_n in range(5, 11):
        modes = {key[2] for key in keys if key[1] == log_n}
        assert modes == (set(stimulus.MODES) - {"puncture"} if log_n == 5 else set(stimulus.MODES))
    assert {(key[0], key[3]) for key in keys} == {(1, 6), (1, 11), (2, 11)}
    assert {key[4] for key in keys if key[3] == 6} == {0, 1}

    # the representative set holds every key that can be built and every payload edge
    chosen = representative_cases(tables)
    missing = set(keys) - {key for _, _, key in chosen if key is not None}
    assert missing == UNFIT_KEYS
    for a, classes in all_classes().items():
        for key in missing & set(classes):
            assert not any(stimulus.fits(a, e, tables) for e in classes[key])
    assert {a for a, _, key in chosen if key is None} == set(stimulus.RM_PAYLOADS)
    assert set(EDGE_PAYLOADS) <= {a for a, _, _ in chosen}


def test_sweep_representative(bench, work, tables):
    sparse, _ = split_full(representative_cases(tables), tables)
    run_cases(bench, work, tables, sparse, seed=63)


def test_every_node_decoded(bench, work, tables):
    _, full = split_full(representative_cases(tables), tables)
    cases = [(a, e, None) for a, e in DENSE] + full
    assert all(every_node_decoded(a, e, tables) for a, e, _ in cases)
    run_cases(bench, work, tables, cases, seed=64)


@pytest.mark.slow
def test_full_sweep_size(tables):
    cases = full_cases(tables)
    assert {a for a, _, key in cases if key is not None} == set(stimulus.POLAR_PAYLOADS)
    assert {key for _, _, key in cases if key is not None} == set(class_keys()) - UNFIT_KEYS


@pytest.mark.slow
@pytest.mark.parametrize("chunk", range(SWEEP_CHUNKS))
def test_full_sweep(bench, work, tables, chunk):
    sparse, _ = split_full(full_cases(tables)[chunk::SWEEP_CHUNKS], tables)
    run_cases(bench, work, tables, sparse, seed=700 + chunk)


@pytest.mark.slow
def test_full_sweep_every_node_decoded(bench, work, tables):
    _, full = split_full(full_cases(tables), tables)
    assert len(full) >= 10
    run_cases(bench, work, tables, full, seed=699)
