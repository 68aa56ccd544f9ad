# ============================================================================
# test_scheduler_timing.py : event handling time of the RTL scheduler
# ============================================================================

from model import formats
from tests.scheduler.rtl_events import Recorder, expected_outputs
from tests.scheduler.scheduler_support import user
from tests.scheduler.test_scheduler_rtl import binary, simulate  # noqa: F401

# combiner clocks of a one-PRB item, check event after the slot start that
# ends the slot, and sym_done after window position 1,022 of the next symbol
SLOT_SAMPLES       = formats.SAMPLES_PER_SLOT
ITEM_CLOCKS        = 851
CHECK_DELAY        = 3
SYMBOL_EVENT_DELAY = 47


def map_deadline(rate):
    """Clocks after smp_slot_start by which map_load must come: symbol 0's first bin
    reaches the map lookup 44 clocks after the clock that carries sample 1,075."""
    return int(1074 * rate) + 44


def symbol_event_sample(symbol):
    if symbol == formats.SYMBOLS_PER_SLOT - 1:
        return SLOT_SAMPLES + formats.fft_window_start(0) + 1022
    return formats.fft_window_start(symbol + 1) + 1022


class Timeline:
    """Places the events of a run on core clocks, rate clocks per sample."""

    def __init__(self, rec, rate):
        self.rec = rec
        self.rate = rate
        self.events = []

    def slot(self, index, slot, check=True):
        start = index * SLOT_SAMPLES * self.rate
        self.events.append((start, 0, "slot", slot))
        if check and index > 0:
            self.events.append((start + CHECK_DELAY, 1, "check", (slot - 1) % 20480))
        for symbol in range(formats.SYMBOLS_PER_SLOT):
            clock = start + symbol_event_sample(symbol) * self.rate + SYMBOL_EVENT_DELAY
            self.events.append((clock, 2, "sym", (slot, symbol)))

    def play(self, until_slot_index):
        """The testbench's back end answers each item ITEM_CLOCKS after taking it, so
        the model is given the same done events at about the same clocks."""
        limit = until_slot_index * SLOT_SAMPLES * self.rate
        now = 0
        free_at = 0
        done_at = []
        for clock, _, kind, value in sorted(self.events):
            if clock > limit:
                break
            while done_at and done_at[0] <= clock:
                done_at.pop(0)
                self.rec.drive.finish_items(1)
            gap = int(round(clock - now)) - 1
            if gap > 0:
                self.rec.timed(f"wait {gap}")
            now = clock
            if kind == "slot":
                self.rec.slot(value)
            elif kind == "check":
                self.rec.check(value, True)
            else:
                self.rec.sym(*value)
            issued = len(self.rec.drive.in_flight) - len(done_at)
            for _ in range(issued):
                free_at = max(free_at, clock) + ITEM_CLOCKS
                done_at.append(free_at)


def burst_sequence(tables, rate, first=400):
    """Sixteen one-PRB users on symbols 0 to 12 finish in slot first + 1, and sixteen
    eight-slot users start in first + 2, behind a back end busy with every item."""
    rec = Recorder(tables)
    for entry in range(16):
        rec.cfg(entry, user(first, prb=entry, hop=entry + 20, n_symb=13, reps_log2=1))
    for entry in range(16, 32):
        rec.cfg(entry, user(first + 2, prb=entry - 16, hop=entry + 4, n_symb=14, reps_log2=3,
                            payload_bits=300))
    rec.timed("timed 1")
    rec.timed(f"backend {ITEM_CLOCKS}")
    line = Timeline(rec, rate)
    for index in range(4):
        line.slot(index, first + index)
    line.play(3.5)
    return rec


def finals_first(items):
    """Within a slot, every final item comes before the first non-final one."""
    seen_non_final = set()
    for item in items:
        slot, final = item[1], item[5]
        if final and slot in seen_non_final:
            return False
        if not final:
            seen_non_final.add(slot)
    return True


def run_burst(binary, tables, rate):
    rec = burst_sequence(tables, rate)
    expected = expected_outputs(rec)
    actual = simulate(binary, rec, f"burst_{rate}")
    assert len(actual["map_times"]) == 4
    assert max(actual["map_times"]) <= map_deadline(rate), actual["map_times"]
    assert not actual["event_lost"] and not actual["overrun"]
    assert actual["maps"] == expected["maps"]
    assert sorted(actual["items"]) == sorted(expected["items"])
    assert len(actual["items"]) == 48
    assert finals_first(actual["items"])
    return actual["map_times"]


def test_symbol_burst_does_not_hold_slot_start(binary, tables):  # noqa: F811
    """At the fastest rate the burst's symbol event comes 9 clocks after the slot
    start, at the nominal rate 10 clocks before it. The map must come equally fast."""
    fastest = run_burst(binary, tables, 1.0)
    nominal = run_burst(binary, tables, 1.5)
    assert nominal[2] <= fastest[2] + 16, (fastest, nominal)


def admission_sequence(tables, first=900):
    """Sixteen eight-slot users admitted in one slot start, 18 PRB-users and store
    units among them, and sixteen more entries for the same slot rejected on the
    user count."""
    rec = Recorder(tables)
    rec.cfg(0, user(first, prb=0, hop=0, n_prb=3, reps_log2=3))
    for entry in range(1, 16):
        prb = 3 + (entry - 1) // 4
        rec.cfg(entry, user(first, prb=prb, hop=prb, format4=1, occ_len4=1,
                            occ_index=(entry - 1) % 4, reps_log2=3, payload_bits=11))
    for entry in range(16, 32):
        rec.cfg(entry, user(first, prb=20 + entry, reps_log2=3))
    rec.timed("timed 1")
    line = Timeline(rec, 1.0)
    line.slot(0, first - 1)
    line.slot(1, first)
    line.play(1.1)
    return rec


def test_full_admission_meets_map_deadline(binary, tables):  # noqa: F811
    rec = admission_sequence(tables)
    expected = expected_outputs(rec)
    actual = simulate(binary, rec, "admission")
    assert actual["maps"] == expected["maps"]
    assert actual["results"] == expected["results"]
    assert len(actual["results"]) == 16
    assert actual["map_times"][1] <= map_deadline(1.0), actual["map_times"]
