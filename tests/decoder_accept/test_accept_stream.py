# ============================================================================
# test_accept_stream.py : record order, back-pressure, marks and table loads
# ============================================================================

import dataclasses

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import Script, assert_clean, bench, run_script, work  # noqa: F401
from model import formats

# A, E, SNR in dB; None marks a record without the record mark
MIX = [(3, 32, 0.0), (219, 288, 2.0), None, (11, 4608, -12.0), (1013, 4608, 2.0),
       (19, 300, -1.0), (25, 33, 0.0), (7, 20, 2.0), (449, 576, 6.0), None, None,
       (12, 64, 4.0), (361, 1100, 1.0), (40, 96, -3.0), (5, 32, -1.0)]

BAD_MARKS = (0b00000, 0b10111, 0b00110, 0b11110)


def unmarked(words, variant):
    head = (words[0] & ((1 << 31) - 1)) | (BAD_MARKS[variant % len(BAD_MARKS)] << 31)
    return [head] + list(words[1:])


def mixed_records(tables, seed):
    rng = np.random.default_rng(seed)
    records = []
    for index, case in enumerate(MIX):
        if case is None:
            words, _ = stimulus.awgn_record(tables, rng, 100, int(rng.integers(2, 600)), 0.0,
                                            entry=index, slot=index)
            records.append((unmarked(words, index), None))
            continue
        payload_bits, coded_bits, snr_db = case
        words, _ = stimulus.awgn_record(tables, rng, payload_bits, coded_bits, snr_db,
                                        entry=index, slot=20000 + index)
        records.append((words, stimulus.expected(words, tables).words))
    return records


def mixed_script(records, seed, gaps=0, stall=0):
    script = Script(seed=seed)
    script.tables()
    script.gaps(gaps)
    script.stall(stall)
    for words, expected in records:
        script.record(words, expected)
    script.drain()
    return script


# ============================================================================
# Tests
# ============================================================================

def test_back_to_back_all_tables(bench, work, tables):
    script = mixed_script(mixed_records(tables, 1), seed=1)
    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)

    # records queue behind each other, so later cycle fields include the wait
    waits = [r.words[1] >> 16 for r in log.results]
    assert max(waits) > min(waits)


@pytest.mark.parametrize("x_seed", [1, pytest.param(2, marks=pytest.mark.slow),
                                    pytest.param(3, marks=pytest.mark.slow)])
def test_unknown_start_values(bench, work, tables, x_seed):
    # other random values for X in flops and RAMs give the same words
    script = mixed_script(mixed_records(tables, 1), seed=1)
    assert_clean(run_script(bench, script, work[0], name=work[1], x_seed=x_seed), script)


@pytest.mark.parametrize("gaps, stall", [(30, 0), (0, 50), (40, 60), (5, 95)])
def test_back_pressure(bench, work, tables, gaps, stall):
    script = mixed_script(mixed_records(tables, gaps + stall), seed=gaps * 100 + stall,
                          gaps=gaps, stall=stall)
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_unmarked_records(bench, work, tables):
    rng = np.random.default_rng(6)
    script = Script(seed=6)
    script.tables()

    # alone, two in a row, the shortest and a long one, and one behind a long decode
    good, _ = stimulus.awgn_record(tables, rng, 219, 288, 3.0, entry=1, slot=9)
    long_good, _ = stimulus.awgn_record(tables, rng, 1706, 4608, 6.0, entry=2, slot=10)
    script.record(unmarked(good, 0), None)
    script.drain()
    script.record(good, stimulus.expected(good, tables).words, mode="model")
    script.drain()
    script.record(unmarked(good, 1), None)
    script.record(unmarked(good[:2], 2), None)
    script.record(good, stimulus.expected(good, tables).words)
    script.record(long_good, stimulus.expected(long_good, tables).words)
    script.record(unmarked(long_good, 3), None)
    script.record(good, stimulus.expected(good, tables).words)
    script.drain()

    # an unmarked record leaves the decoder idle, so the next one follows the cycle model
    script.record(unmarked(long_good, 0), None)
    script.drain()
    script.record(good, stimulus.expected(good, tables).words, mode="model")
    script.drain()
    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)


def test_tables_come_from_the_port(bench, work, tables):
    """A reliability order by row weight gives other codes, so nothing is built in."""
    rng = np.random.default_rng(17)
    order = np.array(sorted(range(1024), key=lambda position: (bin(position).count("1"), position)))

    # rows shuffled, and columns only inside the groups that the transform decoder relies on
    columns = np.concatenate([[0], 1 + rng.permutation(5), 6 + rng.permutation(5)])
    rows = np.asarray(tables.rm_basis)[rng.permutation(32)]
    basis = [sum(((int(row) >> columns[n]) & 1) << n for n in range(11)) for row in rows]
    other = dataclasses.replace(tables, polar_reliability=order, rm_basis=np.asarray(basis))

    cases = [(6, 48, 0.0), (11, 32, 4.0), (20, 100, 6.0), (219, 288, 8.0), (1013, 4608, 6.0)]
    script = Script(seed=17)
    script.table_values(0, order)
    script.table_values(1, basis)
    differ = 0
    for payload_bits, coded_bits, snr_db in cases:
        words, payload = stimulus.awgn_record(other, rng, payload_bits, coded_bits, snr_db)
        result = stimulus.expected(words, other)
        assert result.status == formats.Status.OK and result.payload == payload
        differ += result.words != stimulus.expected(words, tables).words
        script.record(words, result.words, mode="model")
        script.drain()
    assert differ == len(cases)

    # the file's tables again, written while the decoder is idle
    script.tables()
    for payload_bits, coded_bits, snr_db in cases:
        words, _ = stimulus.awgn_record(tables, rng, payload_bits, coded_bits, snr_db)
        script.record(words, stimulus.expected(words, tables).words, mode="model")
        script.drain()
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_cycle_field_saturates(bench, work, tables):
    # the second result waits behind the first, which is held by res_ready
    rng = np.random.default_rng(8)
    script = Script(seed=8)
    script.tables()
    script.stall(100)
    expected = []
    for index in range(2):
        words, _ = stimulus.awgn_record(tables, rng, 219, 288, 4.0, entry=index, slot=index)
        expected.append(stimulus.expected(words, tables))
        script.record(words, expected[-1].words)
    script.wait(70000)
    script.stall(0)
    script.drain()
    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)

    # the first word 0 is valid while res_ready is low, as valid never waits for ready
    fields = [result.words[1] >> 16 for result in log.results]
    assert fields == [expected[0].cycles, 0xFFFF]
