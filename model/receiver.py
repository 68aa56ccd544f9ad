# ============================================================================
# receiver.py : bit-exact receiver from bridge output to results
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import formats
from model.scheduler import Scheduler

# The estimator and combiner RTL follow "v1", and the vector writer and the RTL
# comparisons use this default. Set it to "v2" once the RTL implements the new estimator.
DEFAULT_ALGORITHM = "v1"
ALGORITHMS        = ("v1", "v2")

# A symbol event reaches the scheduler about this many samples after the end
# of its FFT window. A loss event with an earlier loss point goes ahead of it,
# so a user that the loss cuts gets no item from that symbol.
SYMBOL_EVENT_DELAY = 1120


@dataclass
class SoftTrace:
    context: int
    slot: int
    repetition: int
    llr: np.ndarray
    acc: np.ndarray


@dataclass
class RunOutput:
    results: list
    trace: list
    records: list = field(default_factory=list)
    maps: list = field(default_factory=list)
    items: list = field(default_factory=list)


def window_ok(link_ok, symbol):
    start = formats.fft_window_start(symbol)
    window = link_ok[start:start + formats.FFT_SIZE]
    return window.size == formats.FFT_SIZE and bool(window.all())


def event_kind(event):
    if hasattr(event, "domain"):
        return "reset"
    return "check" if hasattr(event, "passed") else "loss"


class Receiver:
    """Bridge slot blocks and events in, result records out, in event order.

    The units after the scheduler are taken from their own modules, so a run
    needs model.fft, model.estimator, model.combiner and model.decoder.
    """

    def __init__(self, tables, n_rb=51, units=None, algorithm=None):
        self.tables = tables
        self.n_rb = n_rb
        self.algorithm = DEFAULT_ALGORITHM if algorithm is None else algorithm
        if self.algorithm not in ALGORITHMS:
            raise ValueError(f"algorithm '{self.algorithm}' is not one of {ALGORITHMS}")
        self.sched = Scheduler(tables, n_rb)
        if units is None:
            from model import combiner, decoder, estimator, fft
            units = {
                "fft": fft,
                "estimator": estimator.Estimator(tables) if self.algorithm == "v1"
                else estimator.EstimatorV2(tables),
                "combiner": combiner.Combiner(tables),
                "decode": lambda words: decoder.decode_record(words, tables),
            }
        self.fft = units["fft"]
        self.estimator = units["estimator"]
        self.combiner = units["combiner"]
        self.decode = units["decode"]
        self.grids = [None, None]
        self.trace = []
        self.records = []
        self.dropped = 0
        self.issued = 0
        self.earlier_results = []
        self.writes = {}

    # ------------------------------------------------------------------------
    # Back end
    # ------------------------------------------------------------------------

    def _work(self):
        while self.issued < len(self.sched.items):
            item = self.sched.items[self.issued]
            self.issued += 1
            grid = self.grids[item.buffer]
            estimate = self.estimator.process(item, grid)
            soft = self.combiner.process(item, grid, estimate, self.estimator.store)
            self.trace.append(SoftTrace(item.context, item.slot, item.repetition,
                                        np.asarray(soft.llr), np.asarray(soft.acc)))
            record = getattr(soft, "record", None)
            if record is not None:
                self.records.append(list(record))
                self.sched.decoder_result(self.decode(record).words)
            if item.final:
                self.estimator.release(item.context)
            self.sched.item_done(item.context, item.final)
        while self.dropped < len(self.sched.drops):
            context = self.sched.drops[self.dropped]
            self.dropped += 1
            self.estimator.release(context)
            self.combiner.release(context)

    def _symbol(self, buffer, slot, symbol, link_ok):
        self.sched.sym_done(buffer, slot, symbol, link_ok)
        self._work()

    def _losses(self, events, position, slot, index):
        """Loss and reset events of a slot with a point below index, in order."""
        while position < len(events) and event_kind(events[position]) != "check" \
                and events[position].slot == slot and events[position].index < index:
            self._event(events[position])
            position += 1
            self._work()
        return position

    def _event(self, event):
        kind = event_kind(event)
        if kind == "check":
            self.sched.check(event.slot, event.passed)
        elif kind == "loss":
            self.sched.loss(event.slot, event.index, event.cause)
        else:
            self._domain_reset(event.domain)

    def _domain_reset(self, domain):
        """A core or pin reset clears the scheduler and the release, and entries
        given for "reset" are written again after each one. A decoder reset
        flushes every pending user. Other domains leave the receiver alone."""
        if domain in ("core", "pin"):
            self.earlier_results += self.sched.results
            self.sched = Scheduler(self.tables, self.n_rb)
            self.issued = 0
            self.dropped = 0
            for entry, cfg in self.writes.get("reset", []):
                self.sched.write_entry(entry, cfg)
        elif domain == "dec":
            self.sched.decoder_reset()

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, slot_blocks, events, users):
        """users: (entry, UserConfig) written before the run, or (entry, cfg, slot) written
        just before that slot starts, or (entry, cfg, "reset") written after a core reset."""
        writes = self.writes
        for user in users:
            entry, cfg = user[0], user[1]
            at = user[2] if len(user) > 2 else None
            writes.setdefault(at, []).append((entry, cfg))
        for entry, cfg in writes.pop(None, []):
            self.sched.write_entry(entry, cfg)

        events = list(events)
        position = 0
        late_symbol = None
        previous = None
        for block in slot_blocks:
            slot = block.slot
            link_ok = np.asarray(block.link_ok, dtype=bool)

            # The boundary check of the slot just ended comes before the new slot
            # start. A failed one brings a loss event dated to sample 0 of that slot,
            # which arrives with it and not at its loss point.
            while position < len(events) and events[position].slot == previous \
                    and (event_kind(events[position]) == "check"
                         or getattr(events[position], "cause", None) == formats.LossCause.BOUNDARY_CHECK):
                self._event(events[position])
                position += 1
            previous = slot

            for entry, cfg in writes.pop(slot, []):
                self.sched.write_entry(entry, cfg)
            self.sched.slot_start(slot, bool(link_ok[0]))
            buffer = slot & 1

            # the last symbol of a slot leaves the FFT after the next slot start
            if late_symbol is not None:
                position = self._losses(events, position, slot, late_symbol[-1])
                self._symbol(*late_symbol[:-1])
                late_symbol = None

            busy = any(entry.admitted for entry in self.sched.entries)
            if busy:
                full = self.fft.demod_slot(block.samples, self.n_rb)
                self.grids[buffer] = self.fft.extract(full, self.sched.maps[-1].prbs, self.n_rb)

            count = getattr(block, "count", formats.SAMPLES_PER_SLOT)
            for symbol in range(formats.SYMBOLS_PER_SLOT):
                end = formats.fft_window_start(symbol) + formats.FFT_SIZE
                if end > count:
                    break
                ok = window_ok(link_ok, symbol)
                arrival = end + SYMBOL_EVENT_DELAY
                if symbol == formats.SYMBOLS_PER_SLOT - 1:
                    late_symbol = (buffer, slot, symbol, ok, arrival - formats.SAMPLES_PER_SLOT)
                else:
                    position = self._losses(events, position, slot, arrival)
                    self._symbol(buffer, slot, symbol, ok)

            # loss events dated to this slot after its last window
            position = self._losses(events, position, slot, float("inf"))

        if late_symbol is not None:
            self._symbol(*late_symbol[:-1])
        for event in events[position:]:
            self._event(event)
        self._work()

        return RunOutput(results=self.earlier_results + list(self.sched.results), trace=self.trace,
                         records=self.records,
                         maps=list(self.sched.maps), items=list(self.sched.items))
