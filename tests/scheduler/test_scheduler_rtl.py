# ============================================================================
# test_scheduler_rtl.py : RTL scheduler and release against the model
# ============================================================================

import os
import subprocess
from pathlib import Path

import pytest

from model import formats
from model.formats import Status
from tests.conftest import require_tool
from tests.scheduler.rtl_events import (Recorder, accumulator_sequence, expected_outputs,
                                        parse_log, random_sequence)
from tests.scheduler.scheduler_support import user

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "scheduler" / "rtl_test" / os.environ.get("PYTEST_XDIST_WORKER", "main")
SOURCES = [
    "rtl/subsystem/pucch_pkg.sv",
    "rtl/subsystem/scheduler/sched_pkg.sv",
    "rtl/wrappers/asic/sram_tdp.sv",
    "rtl/wrappers/asic/sram_sdp.sv",
    "rtl/wrappers/asic/sram_sdp_2c.sv",
    "rtl/subsystem/scheduler/slot_scheduler.sv",
    "rtl/subsystem/release/result_release.sv",
    "tests/scheduler/tb/scheduler_tb.sv",
]
# the grid first reads the map 44 clocks after sample 1,075, one sample a clock at the fastest
MAP_DEADLINE = 1118


def build(sources=SOURCES, folder=BUILD / "obj"):
    require_tool("verilator")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "8", "--top-module", "scheduler_tb", "-Mdir", str(folder),
               "-o", "scheduler_tb"] + [str(ROOT / source) for source in sources]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    return folder / "scheduler_tb"


def simulate(binary, rec, name):
    events = BUILD / f"{name}.events"
    log = BUILD / f"{name}.log"
    events.write_text(rec.text())
    log.unlink(missing_ok=True)
    run = subprocess.run([str(binary), f"+events={events}", f"+log={log}"],
                         capture_output=True, text=True, timeout=300)
    assert run.returncode == 0 and "%Error" not in run.stdout + run.stderr, \
        run.stdout[-3000:] + run.stderr[-3000:]
    return parse_log(log.read_text())


def compare(expected, actual):
    problems = []
    for key in ("maps", "items", "drops", "refused", "overrun"):
        if expected[key] != actual[key]:
            problems.append(key)
    for entry in sorted(set(expected["results"]) | set(actual["results"])):
        if expected["results"].get(entry, []) != actual["results"].get(entry, []):
            problems.append(f"results of entry {entry}")
    return problems


@pytest.fixture(scope="module")
def binary():
    return build()


CI_SEEDS = [1, 2, 3, 4, 10]


@pytest.mark.parametrize("seed", CI_SEEDS)
def test_rtl_matches_model(binary, tables, seed):
    rec = random_sequence(tables, seed, slots=40)
    expected = expected_outputs(rec)
    actual = simulate(binary, rec, f"seed{seed}")
    assert compare(expected, actual) == []
    assert not actual["event_lost"]
    assert actual["map_cycles"] <= MAP_DEADLINE
    assert len(expected["items"]) > 20 and len(expected["results"]) > 5


def test_rtl_accumulator_account(binary, tables):
    rec = accumulator_sequence(tables, 7)
    expected = expected_outputs(rec)
    rejected = [words for records in expected["results"].values() for words in records
                if (words[0] >> 20) & 7 == 3]
    assert rejected and len(expected["items"]) > 40
    assert compare(expected, simulate(binary, rec, "accumulator")) == []


def test_seeds_cover_resets(tables):
    lines = [line for seed in CI_SEEDS for line in random_sequence(tables, seed, slots=40).lines]
    kinds = {line.split()[0] for line in lines}
    assert {"corereset", "decreset", "decreset_dec", "loss", "dec"} <= kinds
    assert any(line.startswith("check") and line.endswith(" 0") for line in lines)


@pytest.mark.slow
@pytest.mark.parametrize("seed", range(100, 120))
def test_rtl_matches_model_long(binary, tables, seed):
    rec = random_sequence(tables, seed, slots=400)
    assert compare(expected_outputs(rec), simulate(binary, rec, f"long{seed}")) == []


def test_check_sees_planted_fault(tables):
    """The comparison must fail on an RTL copy with the deadline test removed."""
    source = (ROOT / "rtl/subsystem/scheduler/slot_scheduler.sv").read_text()
    planted = source.replace("(entry_out[scan_buffer] || ", "(1'b0 || ", 1)
    assert planted != source
    folder = BUILD / "planted"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "slot_scheduler.sv").write_text(planted)
    sources = [str(folder / "slot_scheduler.sv") if s.endswith("slot_scheduler.sv") else s
               for s in SOURCES]
    faulty = build(sources, folder / "obj")
    found = []
    for seed in CI_SEEDS:
        rec = random_sequence(tables, seed, slots=40)
        try:
            found += compare(expected_outputs(rec), simulate(faulty, rec, f"planted{seed}"))
        except AssertionError as error:
            # an assertion in the RTL counts as found too
            found.append(str(error).splitlines()[0])
        if found:
            break
    assert found


# ============================================================================
# Directed cases
# ============================================================================

def play_slot(rec, slot, finish=True):
    rec.slot(slot)
    for symbol in range(14):
        rec.sym(slot, symbol)
        while finish and rec.drive.in_flight:
            rec.done()


def test_rtl_final_items_first(binary, tables):
    rec = Recorder(tables)
    for entry in range(5):
        rec.cfg(entry, user(300, prb=2 * entry, n_prb=2))
    for entry in range(5, 13):
        rec.cfg(entry, user(301, prb=10 + (entry - 5) // 4, format4=1, occ_len4=1,
                            occ_index=(entry - 5) % 4, n_symb=13, reps_log2=2, payload_bits=11))
    play_slot(rec, 300)
    play_slot(rec, 301, finish=False)
    while rec.drive.in_flight:
        rec.done()
    expected = expected_outputs(rec)
    actual = simulate(binary, rec, "final_first")
    assert compare(expected, actual) == []
    slot_items = [(item[0], item[5]) for item in actual["items"] if item[1] == 301]
    assert slot_items == [(entry, 1) for entry in range(5)] + [(entry, 0) for entry in range(5, 13)]


def test_rtl_prb_sharing_rule(binary, tables):
    rec = Recorder(tables)
    shared = dict(format4=1, occ_len4=1, hop_id=5, group_hopping=1, payload_bits=11)
    cases = [
        [user(500, prb=9, occ_index=2, **shared), user(500, prb=9, occ_index=2, **shared)],
        [user(502, prb=9, occ_index=index, **shared) for index in range(4)],
        [user(504, prb=9, occ_index=0, **shared), user(504, prb=9, occ_index=1, n_symb=12, **shared)],
        [user(506, prb=9, occ_index=0, **shared), user(506, prb=9, occ_index=1, **dict(shared, hop_id=6))],
        [user(508, prb=4, n_prb=3), user(508, prb=6, **shared)],
        [user(510, prb=6, **shared), user(510, prb=4, n_prb=3)],
        [user(512, prb=4, n_prb=3), user(512, prb=6)],
    ]
    entry = 0
    admitted = []
    for number, configs in enumerate(cases):
        first = configs[0].first_slot
        for cfg in configs:
            rec.cfg(entry % 32, cfg)
            entry += 1
        play_slot(rec, first)
        play_slot(rec, first + 1)
        rec.check(first + 1, True)
        admitted.append(sum(1 for item in rec.sched.items if item.slot == first))
        for item in rec.sched.items:
            if item.final and item.context in rec.sched.release.pending:
                rec.decoded(formats.pack_result(item.context, item.slot, Status.OK,
                                                item.cfg.payload_bits, [0] * item.cfg.payload_bits))
    assert admitted == [1, 4, 1, 1, 1, 1, 1]
    assert compare(expected_outputs(rec), simulate(binary, rec, "sharing")) == []


def test_rtl_prb_user_cap(binary, tables):
    """The 27-PRB-user slot is cut at its first user over the cap, entry 7, while
    the same mix of slot 700 is still in the back end at slot 702."""
    rec = Recorder(tables)
    mix = [user(700, prb=0, n_prb=12)]
    mix += [user(700, prb=12 + k // 4, format4=1, occ_len4=1, occ_index=k % 4, payload_bits=11)
            for k in range(15)]
    for entry, cfg in enumerate(mix):
        rec.cfg(entry, cfg)
    play_slot(rec, 700)
    play_slot(rec, 701, finish=False)
    for offset, cfg in enumerate(mix):
        rec.cfg(16 + offset, user(702, prb=cfg.start_prb + 30, hop=cfg.start_prb + 30,
                                  format4=cfg.format4, n_prb=cfg.n_prb, occ_len4=cfg.occ_len4,
                                  occ_index=cfg.occ_index, payload_bits=cfg.payload_bits))
    play_slot(rec, 702)
    expected = expected_outputs(rec)
    rejected = sorted(words[0] & 0x1F for records in expected["results"].values()
                      for words in records if (words[0] >> 20) & 7 == Status.REJECTED)
    assert rejected == list(range(7, 16)) + list(range(23, 32))
    assert compare(expected, simulate(binary, rec, "prb_user_cap")) == []
