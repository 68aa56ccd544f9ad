# ============================================================================
# test_accept_faults.py : the testbench catches bad expectations and planted faults
# ============================================================================

import shutil

import numpy as np
import pytest

import accept_stimulus as stimulus
from accept_bench import (BUILD, DECODER_RTL, Script, assert_clean, bench,  # noqa: F401
                          build_bench, run_script, work)

# file, text in the decoder RTL, planted replacement
PLANTED = {
    "soft_byte_clamp": ("decoder_loader.sv", "(soft_byte == 8'h80) ? -9'sd127",
                        "(soft_byte == 8'h80) ? -9'sd128"),
    "crc_length":      ("decoder_loader.sv", "(payload_bits >= 11'd20)",
                        "(payload_bits >= 11'd19)"),
    "rm_tie":          ("decoder_rm.sv", "{pick_mag, ~pick_message}",
                        "{pick_mag, pick_message}"),
    "flush_ignored":   ("pucch_decoder.sv", "{flush_sync[0], rec_flush}", "{flush_sync[0], 1'b0}"),
}


def catch_script(tables):
    """A short isolated run that touches the planted lines."""
    rng = np.random.default_rng(40)

    # The third record's -128 bytes change its payload if they reach the core
    # unclamped. Node decisions rarely turn on one unit of magnitude, so its seed
    # was picked with the model from those that do.
    clamp = np.random.default_rng(0).choice([-128, -127, 127, 0], 126)
    records = [stimulus.soft_record(5, np.zeros(32, dtype=np.int64)),
               stimulus.soft_record(30, rng.choice([-128, 127, -1, 0], 200)),
               stimulus.soft_record(46, clamp),
               stimulus.awgn_record(tables, rng, 19, 400, -1.0)[0],
               stimulus.awgn_record(tables, rng, 219, 288, 3.0)[0]]
    script = Script(seed=40)
    script.tables()
    for words in records:
        script.record(words, stimulus.expected(words, tables).words, mode="model")
        script.drain()

    # a record cut by a flush of the handoff crossing
    script.limit(200000)
    for words in records[3:]:
        script.record(words, stimulus.expected(words, tables).words)
    script.until("taken", 30)
    script.flush(4)
    script.record(records[0], stimulus.expected(records[0], tables).words)
    script.drain()
    return script


def flip(words, index, bit):
    changed = list(words)
    changed[index] ^= 1 << bit
    return changed


# ============================================================================
# Bad expectations
# ============================================================================

@pytest.mark.parametrize("kind", ["payload_bit", "cycle_count", "status", "extra_word"])
def test_bad_expectation_is_caught(bench, work, tables, kind):
    rng = np.random.default_rng(41)
    words, _ = stimulus.awgn_record(tables, rng, 219, 288, 4.0)
    good = stimulus.expected(words, tables).words
    bad = {"payload_bit": flip(good, 4, 17), "cycle_count": flip(good, 1, 16),
           "status": flip(good, 0, 20), "extra_word": good + [0]}[kind]
    script = Script(seed=41)
    script.tables()
    script.record(words, bad, mode="model")
    script.drain()
    log = run_script(bench, script, work[0])
    assert log.returncode == 1 and log.errors
    with pytest.raises(AssertionError):
        assert_clean(log, script)


def test_missing_result_is_caught(bench, work, tables):
    # an unmarked record expected to give a result stalls the bench until its limit
    rng = np.random.default_rng(42)
    words, _ = stimulus.awgn_record(tables, rng, 20, 100, 4.0)
    script = Script(seed=42)
    script.tables()
    script.limit(50000)
    script.record([words[0] & ((1 << 31) - 1)] + words[1:], stimulus.expected(words, tables).words)
    script.drain()
    log = run_script(bench, script, work[0])
    assert log.returncode == 1
    assert any("no progress" in line for line in log.errors)


# ============================================================================
# Planted RTL faults
# ============================================================================

@pytest.mark.slow
@pytest.mark.parametrize("name", sorted(PLANTED))
def test_planted_fault_is_caught(work, tables, name):
    file_name, original, planted = PLANTED[name]
    copy = BUILD / "planted" / name / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(DECODER_RTL, copy)
    text = (copy / file_name).read_text()
    assert text.count(original) == 1, f"planted-fault anchor not found once in {file_name}"
    (copy / file_name).write_text(text.replace(original, planted))

    binary = build_bench(f"planted_{name}", rtl_dir=copy)
    log = run_script(binary, catch_script(tables), work[0])
    assert log.returncode == 1 and log.errors


def test_unplanted_copy_passes(bench, work, tables):
    # the same script on the real RTL passes, so a failure above is the fault's
    script = catch_script(tables)
    assert_clean(run_script(bench, script, work[0]), script)
