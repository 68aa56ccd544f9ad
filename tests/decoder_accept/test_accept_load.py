# ============================================================================
# test_accept_load.py : full-load decode cycles against the latency budget
# ============================================================================

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import Script, assert_clean, bench, run_folder, run_script  # noqa: F401
from model.decoder import construction, cycles
from model.formats import UserConfig

# Every full-load case must be decoded back to back in 23,000 dec_clk cycles
# (374.3 us at 61.44 MHz), the decoder's line of the latency budget.
DECODE_BUDGET = 23000

# The figures that the specification states for each case: decoded nodes, core
# cycles of a block, decode cycle field alone, result interval and span.
FULL_LOAD = {
    "16x1prb": dict(payload_bits=219, coded_bits=288, count=16, nodes=66, core=1106,
                    alone=2293, interval=1108, span=18928),
    "8x2prb":  dict(payload_bits=449, coded_bits=576, count=8, nodes=127, core=2280,
                    alone=4138, interval=2282, span=20143),
}


@pytest.fixture(scope="module", params=sorted(FULL_LOAD))
def full_load(request, bench, tables):
    """One back-to-back run of a full-load case, used by the checks below."""
    name = request.param
    case = FULL_LOAD[name]
    rng = np.random.default_rng(case["count"])
    script = Script(seed=case["count"])
    script.tables()
    results = []
    for index in range(case["count"]):
        words, _ = stimulus.awgn_record(tables, rng, case["payload_bits"], case["coded_bits"],
                                        6.0, entry=index, slot=511)
        results.append(stimulus.expected(words, tables))
        script.record(words, results[-1].words, mode="measured")
    script.drain()
    log = run_script(bench, script, run_folder(f"full_load_{name}"), name=f"full_load_{name}")
    return case, script, log, results


def span_of(log):
    """First record word taken to last result word sent."""
    return log.results[-1].last - min(log.accepted.values())


def test_full_load_within_budget(full_load):
    case, script, log, _ = full_load
    assert_clean(log, script)
    assert len(log.results) == case["count"]
    assert span_of(log) <= DECODE_BUDGET

    # results keep pace with the budget, so no later record can push the span over
    intervals = np.diff([result.first for result in log.results])
    assert intervals.max() <= DECODE_BUDGET // case["count"]


def test_full_load_stated_figures(full_load, tables):
    case, _, log, results = full_load
    code = construction.build(case["payload_bits"], case["coded_bits"], tables.polar_reliability)
    decoded = sum(1 for node in range(code.n // 4) if any(code.bit_type[4 * node:4 * node + 4]))
    core, _ = cycles.core_schedule(code)
    intervals = np.diff([result.first for result in log.results])
    assert decoded == case["nodes"]
    assert core == case["core"]
    assert results[0].cycles == case["alone"]
    assert log.results[0].words[1] >> 16 == case["alone"]
    assert set(intervals.tolist()) == {case["interval"]}
    assert span_of(log) == case["span"]


def test_full_load_span_formula(full_load):
    # alone + (count - 1) x interval + 2 W + 1, a payload word every second cycle
    case, _, log, _ = full_load
    payload_words = (case["payload_bits"] + 31) // 32
    intervals = np.diff([result.first for result in log.results])
    stated = (log.results[0].words[1] >> 16) + (case["count"] - 1) * int(intervals[0]) \
        + 2 * payload_words + 1
    assert span_of(log) == stated

    # the interval is the larger of the core count plus one and the loader's time
    assert intervals.min() >= case["core"] + 1


@pytest.mark.slow
@pytest.mark.parametrize("name", sorted(FULL_LOAD))
def test_full_load_from_channel(bench, tables, name):
    """The same load with records made by the transmitter, channel and receiver model."""
    case = FULL_LOAD[name]
    prbs = 16 // case["count"]
    users = []
    for index in range(case["count"]):
        cfg = UserConfig(n_prb=prbs, payload_bits=case["payload_bits"], reps_log2=1,
                         start_prb=2 * prbs * index, second_hop_prb=2 * prbs * index + prbs,
                         rnti=3000 + index, data_id=7, hop_id=3, first_slot=102)
        users.append((index, cfg, 2, dict(snr_db=10.0, delay_spread=100e-9)))
    records, _ = stimulus.chain_records(tables, users, seed=case["count"])
    assert len(records) == case["count"]
    assert all(len(words) == 2 + case["coded_bits"] // 4 for words in records)

    script = Script(seed=3)
    script.tables()
    for words in records:
        script.record(words, stimulus.expected(words, tables).words)
    script.drain()
    log = run_script(bench, script, run_folder(f"channel_load_{name}"),
                     name=f"channel_load_{name}")
    assert_clean(log, script)
    assert span_of(log) <= DECODE_BUDGET


@pytest.mark.parametrize("name", sorted(FULL_LOAD))
def test_full_load_with_result_stalls(bench, tables, name):
    """Results held back by res_ready on one cycle in four still leave the span in budget."""
    case = FULL_LOAD[name]
    rng = np.random.default_rng(case["count"] + 1)
    script = Script(seed=case["count"] + 1)
    script.tables()
    script.stall(25)
    for index in range(case["count"]):
        words, _ = stimulus.awgn_record(tables, rng, case["payload_bits"], case["coded_bits"],
                                        3.0, entry=index, slot=512)
        script.record(words, stimulus.expected(words, tables).words)
    script.drain()
    log = run_script(bench, script, run_folder(f"stalled_load_{name}"),
                     name=f"stalled_load_{name}")
    assert_clean(log, script)
    assert span_of(log) <= DECODE_BUDGET


def test_reed_muller_load(bench, tables):
    """Sixteen 1-PRB records of A = 11 back to back, 878 cycles each as stated."""
    rng = np.random.default_rng(11)
    script = Script(seed=11)
    script.tables()
    expected = []
    for index in range(16):
        words, _ = stimulus.awgn_record(tables, rng, 11, 288, -2.0, entry=index, slot=513)
        expected.append(stimulus.expected(words, tables))
        script.record(words, expected[-1].words)
    script.drain()
    log = run_script(bench, script, run_folder("reed_muller_load"), name="reed_muller_load")
    assert_clean(log, script)
    assert expected[0].cycles == 878
    assert log.results[0].words[1] >> 16 == 878
    assert span_of(log) <= 16 * 878
