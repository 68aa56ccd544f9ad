# ============================================================================
# test_accept_reset.py : dec_rst_n and rec_flush in mid-traffic
# ============================================================================

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import Script, assert_clean, bench, run_script, work  # noqa: F401
from model.decoder import construction, cycles

# Each scenario: records queued before the reset, the traffic point of the reset
# (record words taken or result words sent, then a wait in dec_clk cycles, where
# "core" waits from word 0 to the middle of the last block's core time), the reset
# length in dec_clk cycles, and the tags that the reset must cut or lose.
SCENARIOS = {
    "mid_record":      dict(queued=[(1013, 4608)], until=("taken", 300), stall=0, length=5,
                            lost=[0], cut=[0]),
    "record_behind":   dict(queued=[(219, 288), (449, 576)], until=("taken", 74 + 40), stall=0,
                            length=1, lost=[0, 1], cut=[1]),
    "in_list_core":    dict(queued=[(449, 576)], until=("taken", 1), wait="core", stall=0,
                            length=3, lost=[0], cut=[]),
    "second_block":    dict(queued=[(1013, 4608)], until=("taken", 1), wait="core", stall=0,
                            length=8, lost=[0], cut=[]),
    "result_out":      dict(queued=[(1706, 4608), (219, 288)], until=("sent", 10), stall=60,
                            length=2, lost=[0, 1], cut=[], partial=10),
    "reed_muller":     dict(queued=[(11, 4608)], until=("taken", 1), wait=5000, stall=0,
                            length=4, lost=[0], cut=[]),
}


def record_words(tables, rng, payload_bits, coded_bits, tag):
    words, _ = stimulus.awgn_record(tables, rng, payload_bits, coded_bits, 3.0, entry=tag,
                                    slot=300 + tag)
    return words, stimulus.expected(words, tables)


def core_middle(payload_bits, coded_bits, tables):
    """Cycles from word 0 to the middle of the last block in the core, decoder idle."""
    code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
    core, _ = cycles.core_schedule(code)
    result = cycles.record_cycles(payload_bits, coded_bits, tables)
    core_end = result - cycles.TRACE_TAIL - code.info_bits - cycles.CORE_TO_TRACE
    return core_end - core // 2


@pytest.mark.parametrize("name", sorted(SCENARIOS))
def test_reset_in_traffic(bench, work, tables, name):
    scenario = SCENARIOS[name]
    rng = np.random.default_rng(len(name))
    script = Script(seed=len(name))
    script.tables()

    # traffic up to the reset point
    script.stall(scenario["stall"])
    for payload_bits, coded_bits in scenario["queued"]:
        words, result = record_words(tables, rng, payload_bits, coded_bits, script.tags)
        script.record(words, result.words)
    script.until(*scenario["until"])
    if scenario.get("wait") == "core":
        script.wait(core_middle(*scenario["queued"][-1], tables))
    elif "wait" in scenario:
        script.wait(scenario["wait"])

    # This record is offered through the reset and in the first cycle after it. It is
    # taken on an idle decoder, so its cycle field must follow the cycle model.
    script.stall(0)
    after = script.tags
    words, result = record_words(tables, rng, 219, 288, after)
    script.record(words, result.words, mode="model")
    script.reset(scenario["length"])
    script.drain()

    # tables kept, and a later record of each code decodes normally
    for payload_bits, coded_bits in ((7, 64), (1013, 4608)):
        words, result = record_words(tables, rng, payload_bits, coded_bits, script.tags)
        script.record(words, result.words, mode="model")
        script.drain()

    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)
    assert sorted(log.lost) == scenario["lost"]
    assert sorted(log.cut) == scenario["cut"]
    assert log.partial == ([scenario["partial"]] if "partial" in scenario else [])
    assert after in log.by_tag()


def test_reset_back_to_back(bench, work, tables):
    """A second reset in the first cycle after the first one ends."""
    rng = np.random.default_rng(3)
    script = Script(seed=3)
    script.tables()
    words, result = record_words(tables, rng, 219, 288, 0)
    script.record(words, result.words)
    script.until("taken", 20)
    script.reset(2)
    script.reset(1)
    words, result = record_words(tables, rng, 20, 100, 1)
    script.record(words, result.words, mode="model")
    script.drain()
    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)
    assert log.cut == [0]


def test_tables_written_through_reset(bench, work, tables):
    """The table port is on core_clk, so writes made while dec_clk is in reset are kept."""
    rng = np.random.default_rng(4)
    script = Script(seed=4)
    script.tables(drain=False)
    script.wait(1000)
    script.reset(3000)
    script.drain()
    for payload_bits, coded_bits in ((9, 96), (19, 300), (219, 288), (1013, 4608)):
        words, result = record_words(tables, rng, payload_bits, coded_bits, script.tags)
        script.record(words, result.words, mode="model")
        script.drain()
    assert_clean(run_script(bench, script, work[0], name=work[1]), script)


# ============================================================================
# Flush of the handoff crossing
# ============================================================================

# Records queued, traffic point of the flush, records cut, whether the record offered
# after the flush finds the decoder idle, and whether the loader is free to take it
# two cycles after the flush falls. With the last word just taken, the loader still
# has that word's soft bits to write.
FLUSHES = {
    "idle":             dict(queued=[], until=None, cut=[], idle=True, free=True),
    "last_word_taken":  dict(queued=[(219, 288)], until=("taken", 74), cut=[], idle=False,
                             free=False),
    "partial_record":   dict(queued=[(219, 288), (449, 576)], until=("taken", 74 + 30),
                             cut=[1], idle=False, free=True),
    "first_block_core": dict(queued=[(1013, 4608)], until=("taken", 700), cut=[0], idle=False,
                             free=True),
    "reed_muller":      dict(queued=[(11, 4608)], until=("taken", 500), cut=[0], idle=True,
                             free=True),
}


@pytest.mark.parametrize("name", sorted(FLUSHES))
def test_flush_in_traffic(bench, work, tables, name):
    scenario = FLUSHES[name]
    rng = np.random.default_rng(len(name) + 50)
    script = Script(seed=len(name) + 50)
    script.tables()
    for payload_bits, coded_bits in scenario["queued"]:
        words, result = record_words(tables, rng, payload_bits, coded_bits, script.tags)
        script.record(words, result.words)
    if scenario["until"]:
        script.until(*scenario["until"])

    # offered in the first cycle after rec_flush falls
    after = script.tags
    words, result = record_words(tables, rng, 20, 100, after)
    script.record(words, result.words, mode="model" if scenario["idle"] else "measured")
    script.flush(4)
    script.drain()
    words, result = record_words(tables, rng, 1013, 4608, script.tags)
    script.record(words, result.words, mode="model")
    script.drain()

    log = run_script(bench, script, work[0], name=work[1])
    assert_clean(log, script)
    assert sorted(log.cut) == scenario["cut"]
    if scenario["free"]:
        assert log.accepted[after] == log.unflush[0] + 2
    else:
        assert log.accepted[after] > log.unflush[0] + 2
