# ============================================================================
# test_accept_nodes.py : node types, fork limits, ties and the final choice
# ============================================================================

import dataclasses
from collections import Counter

import numpy as np
import pytest

import accept_stimulus as stimulus
import node_reference
from accept_bench import Script, assert_clean, bench, run_script, work  # noqa: F401
from accept_codes import full_cases
from model import formats
from model.decoder import construction, decode_record
from model.decoder.construction import FROZEN

# A, E, soft-bit kind, level, seed, and the events each record is there to reach.
# The seeds were found by a search over random records with the reference below.
NODE_CASES = {
    "flat_tree":       (300, 541, "flat", 3, 413680,
                        {"node rate-1", "node repetition", "node parity", "node general 1",
                         "node general 2", "zero 2", "zero 3", "zero 4", "zero 5", "zero 6",
                         "zero 7", "zero 8", "crc fail", "final tie without a pass"}),
    "short_forced":    (13, 28, "awgn", 5.78, 385534,
                        {"node forced with parity check", "node general 2 with parity check",
                         "node general 3", "fork limit binds rate-1"}),
    "random_crc6":     (12, 34, "random", 127, 36258,
                        {"node general 1 with parity check", "node general 3 with parity check",
                         "crc picks a worse path"}),
    "pair_short":      (13, 38, "pair", 5, 720801, {"final tie", "crc picks a worse path"}),
    "pair_strong":     (12, 161, "pair", 127, 211125, {"final tie", "fork limit binds general"}),
    "all_zero":        (20, 100, "zero", 0, 1, {"sort tie at the cut", "sort tie in the list",
                                                 "lane tie rate-1", "lane tie parity"}),
    "flat_unit":       (449, 576, "flat", 1, 2, {"fork limit binds parity", "lane tie general"}),
    "threshold":       (219, 288, "awgn", 4.0, 3, {"fork limit binds general", "crc fail"}),
    "two_blocks":      (1013, 2000, "random", 2, 4,
                        {"fork limit binds rate-1", "fork limit binds parity",
                         "fork limit binds general"}),
    "flat_crc6":       (19, 96, "flat", 2, 5, {"fork limit binds parity", "lane tie general"}),
    "largest":         (1706, 4608, "awgn", 4.0, 6, {"fork limit binds rate-1"}),
    "random_sparse":   (60, 1000, "random", 127, 7, {"zero 7", "zero 8", "crc fail"}),
}

# Reliability orders that the host may load instead of the file's. The natural
# order puts every information bit in the top positions, so the first decoded
# node lies in the right half and a whole half is skipped. The lane order puts
# them on the first leaf of each node, which makes every node general.
POSITIONS = np.arange(1024)
ORDERS = {
    "natural":    POSITIONS,
    "first_lane": np.concatenate([POSITIONS[POSITIONS % 4 != 0], POSITIONS[POSITIONS % 4 == 0]]),
}
ORDER_CASES = [(200, 1024, "awgn", 3.0, 1), (100, 600, "flat", 2, 4), (40, 300, "random", 127, 3)]

# Every rule of the node decoder that an input can steer. A rate-0 subtree of
# half of N = 1,024 needs 512 excluded or frozen leading positions, which no
# code of the sweep has with the file's table, so "zero 9" is reached only with
# the natural order above. A saturated metric was not reached by any input
# tried and is not listed.
REQUIRED_EVENTS = {
    "node rate-1", "node repetition", "node parity", "node general 1", "node general 2",
    "node general 3", "node general 1 with parity check", "node general 2 with parity check",
    "node general 3 with parity check", "node forced with parity check",
    "zero 2", "zero 3", "zero 4", "zero 5", "zero 6", "zero 7", "zero 8",
    "fork limit binds rate-1", "fork limit binds parity", "fork limit binds general",
    "path forks twice", "lane tie rate-1", "lane tie parity", "lane tie general",
    "sort tie at the cut", "sort tie in the list", "list filling",
    "final tie", "final tie without a pass", "crc picks a worse path", "crc fail",
}


@pytest.fixture(scope="module")
def node_records(tables):
    records = {}
    for index, (name, case) in enumerate(sorted(NODE_CASES.items())):
        payload_bits, coded_bits, kind, level, seed, _ = case
        soft, _ = stimulus.node_soft(kind, payload_bits, coded_bits, tables,
                                     np.random.default_rng(seed), level)
        words = stimulus.soft_record(payload_bits, soft, entry=index, slot=1000 + index)
        events = Counter()
        reference = node_reference.decode_payload(payload_bits, soft, tables, events)
        records[name] = (words, stimulus.expected(words, tables), reference, events)
    return records


# ============================================================================
# Reference and model
# ============================================================================

@pytest.mark.parametrize("name", sorted(NODE_CASES))
def test_case_reaches_its_events(node_records, name):
    _, _, _, events = node_records[name]
    assert NODE_CASES[name][5] <= set(events)


def test_every_rule_is_reached(node_records):
    reached = set()
    for _, _, _, events in node_records.values():
        reached |= set(events)
    assert REQUIRED_EVENTS <= reached
    assert "metric saturated" not in reached


@pytest.mark.slow
def test_largest_rate0_subtree(tables):
    largest = 2
    for payload_bits, coded_bits, key in full_cases(tables):
        if key is None:
            continue
        code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
        frozen = code.bit_type == FROZEN
        for stage in range(code.n_log2 - 1, largest, -1):
            if frozen.reshape(-1, 1 << stage).all(axis=1).any():
                largest = stage
                break
    assert largest == 8


def test_model_follows_node_rules(node_records):
    for words, result, (payload, passed), _ in node_records.values():
        assert result.payload == payload
        assert (result.status == formats.Status.OK) == passed


def test_cases_tell_node_from_bit_decoding(node_records, tables):
    # a decoder that fell back to bit-by-bit list decoding would fail here
    differ = [name for name, (words, result, _, _) in node_records.items()
              if decode_record(words, tables, list_size=4).words[2:] != result.words[2:]]
    assert len(differ) >= 3


# ============================================================================
# Testbench
# ============================================================================

def test_other_reliability_orders(bench, work, tables):
    script = Script(seed=73)
    reached = set()
    for index, (name, order) in enumerate(sorted(ORDERS.items())):
        other = dataclasses.replace(tables, polar_reliability=order)
        script.table_values(0, order)
        for payload_bits, coded_bits, kind, level, seed in ORDER_CASES:
            soft, _ = stimulus.node_soft(kind, payload_bits, coded_bits, other,
                                         np.random.default_rng(seed), level)
            words = stimulus.soft_record(payload_bits, soft, entry=index, slot=seed)
            result = stimulus.expected(words, other)
            events = Counter()
            payload, passed = node_reference.decode_payload(payload_bits, soft, other, events)
            assert result.payload == payload
            assert (result.status == formats.Status.OK) == passed
            reached |= set(events)
            script.record(words, result.words, mode="model")
            script.drain()
    assert {"zero 9", "node general 1", "lane tie general"} <= reached
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_node_cases_alone(bench, work, node_records):
    script = Script(seed=71)
    script.tables()
    for words, result, _, _ in node_records.values():
        script.record(words, result.words, mode="model")
        script.drain()
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


def test_node_cases_back_to_back(bench, work, node_records):
    script = Script(seed=72)
    script.tables()
    script.gaps(15)
    script.stall(35)
    for words, result, _, _ in node_records.values():
        script.record(words, result.words)
    for words, result, _, _ in reversed(list(node_records.values())):
        script.record(words, result.words)
    script.drain()
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)
