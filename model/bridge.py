# ============================================================================
# bridge.py : link receive and speed bridge, sample-exact model
# ============================================================================

from collections import deque, namedtuple
from dataclasses import dataclass

import numpy as np

from model.formats import SAMPLES_PER_SLOT, SLOTS_PER_WRAP, LossCause
from model.link import BITS_PER_SAMPLE, stopped_before

SlotBlock  = namedtuple("SlotBlock", "slot samples link_ok cut_short count")
LossEvent  = namedtuple("LossEvent", "slot index cause")
CheckEvent = namedtuple("CheckEvent", "slot passed")
ResetEvent = namedtuple("ResetEvent", "slot index domain")

# Domains whose reset alone restarts a crossing of the bridge
CROSSING_RESETS = ("core", "link", "pin")

CORE_PERIOD_BITS = 32 / 3


@dataclass
class Entry:
    kind: str          # "data" or "marker"
    time: float        # bit time of the FIFO write
    words: tuple = ()  # frame, pair 0 .. pair 3
    cause: int = 0

    @property
    def slot_start(self):
        return self.kind == "data" and bool(self.words[0] >> 6 & 1)

    @property
    def number_mark(self):
        return bool(self.words[0] >> 5 & 1)

    @property
    def number_bit(self):
        return self.words[0] >> 4 & 1


def frame_valid(word):
    return (word >> 7) == 0x1FE and (word & 0xF) == 0


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# ============================================================================
# Write side of one group
# ============================================================================

class WriteSide:
    def __init__(self, bits, mask, params, gaps=(), holds=()):
        self.params = params
        clocked = np.flatnonzero(mask)
        self.rx_time = clocked + stopped_before(clocked, gaps)
        received = bits[clocked].astype(np.int64)
        self.lanes = [(received >> lane) & 1 for lane in (4, 0, 1, 2, 3)]
        self.segments, self.clock_lost = self.find_segments()
        for begin, end, monitor in holds:
            self.hold(begin, end, monitor)

    def hold(self, begin, end, monitor=True):
        """Crossing reset from begin to end: words in flight are lost and the group retrains.
        Only a core or pin reset restarts the clock monitor, which adds its 64 cycles."""
        p = self.params
        training = p.up_bits if monitor else p.up_bits - p.release_bits
        times = self.rx_time
        before = int(np.searchsorted(times, begin)) - 1
        after = int(np.searchsorted(times, end))
        segments = []
        for first, last, up_time in self.segments:
            if first <= before:
                segments.append((first, min(last, before), up_time))
            if last >= after:
                first = max(first, after)
                segments.append((first, last, max(up_time, times[first] + training)))
        self.segments = segments
        self.clock_lost.append((begin, end + p.release_bits))

    def find_segments(self):
        """Clocked stretches that the monitor does not split, and monitor-lost intervals."""
        p = self.params
        times = self.rx_time
        if len(times) == 0:
            return [], [(0.0, float("inf"))]
        breaks = np.flatnonzero(np.diff(times) - 1 > p.monitor_gap_bits)
        starts = np.concatenate(([0], breaks + 1))
        ends = np.concatenate((breaks, [len(times) - 1]))
        segments = [(first, last, times[first] + p.up_bits) for first, last in zip(starts, ends)]
        lost = [(times[last] + p.monitor_gap_bits, times[first] + p.release_bits)
                for last, first in zip(ends[:-1], starts[1:])]
        if times[0] > 0:
            lost.insert(0, (0.0, times[0] + p.release_bits))
        lost.append((times[-1] + p.monitor_gap_bits, float("inf")))
        return segments, lost

    def word(self, end):
        values = []
        for lane in self.lanes:
            chunk = lane[end - 15:end + 1]
            values.append(int((chunk << np.arange(15, -1, -1)).sum()))
        return tuple(values)

    def offers(self):
        """FIFO write attempts in time order: (time, kind, words, cause)."""
        p = self.params
        result = []
        for first, last, up_time in self.segments:
            start = int(np.searchsorted(self.rx_time, up_time))
            start = max(start, first)
            end = start + 15
            locked = False
            while end + p.pipe_bits - end % 4 <= last:
                time = float(self.rx_time[end + p.pipe_bits - end % 4])
                words = self.word(end)
                if frame_valid(words[0]):
                    locked = True
                    result.append((time, "data", words, 0))
                    end += BITS_PER_SAMPLE
                else:
                    result.append((time, "marker" if locked else "idle", (), int(LossCause.SYNC_ERROR)))
                    locked = False
                    end += BITS_PER_SAMPLE + 1
            result.append((float(self.rx_time[last]), "stop", (), 0))
        return result

    def lost_at(self, time):
        return any(begin <= time < finish for begin, finish in self.clock_lost)


# ============================================================================
# Bridge
# ============================================================================

@dataclass
class BridgeParams:
    slot_samples: int = SAMPLES_PER_SLOT
    fifo_depth: int = 512
    relock_drop_level: int = 448
    skew_limit: int = 96
    core_period_bits: float = CORE_PERIOD_BITS
    monitor_gap_bits: float = 160.0
    release_bits: float = 64 * CORE_PERIOD_BITS
    up_bits: float = 64 * CORE_PERIOD_BITS + 4 * (2 + 128 * 128 + 4 * 128 + 8)
    pipe_bits: int = 17
    cdc_bits: float = 4 * CORE_PERIOD_BITS
    reset_bits: float = 18 * CORE_PERIOD_BITS


class Group:
    def __init__(self, side):
        self.side = side
        self.pending = deque(side.offers())
        self.fifo = deque()
        self.marker_cause = 0
        self.read_count = 0

    def write_until(self, time, depth):
        """Apply the write side's attempts up to time; overflow leaves a pending marker."""
        while self.pending and self.pending[0][0] <= time:
            when, kind, words, cause = self.pending.popleft()
            if kind == "stop":
                continue
            full = len(self.fifo) >= depth
            if self.marker_cause:
                if not full:
                    self.fifo.append(Entry("marker", when, cause=self.marker_cause))
                    self.marker_cause = 0
                continue
            if kind == "data":
                if full:
                    self.marker_cause = int(LossCause.FIFO_OVERFLOW)
                else:
                    self.fifo.append(Entry("data", when, words))
            elif kind == "marker":
                if full:
                    self.marker_cause = cause
                else:
                    self.fifo.append(Entry("marker", when, cause=cause))

    def head(self, time, cdc):
        if self.fifo and self.fifo[0].time + cdc <= time:
            return self.fifo[0]
        return None

    def level(self, time, cdc):
        return sum(1 for entry in self.fifo if entry.time + cdc <= time)

    def pop(self):
        self.read_count += 1
        return self.fifo.popleft()

    def restart(self):
        self.fifo.clear()
        self.marker_cause = 0


class Bridge:
    def __init__(self, **overrides):
        self.params = BridgeParams(**overrides)

    def run(self, bits_L, bits_R, masks, gaps=(), resets=()):
        """gaps lists outages as (bit, n_bits) of stopped clock before a stream bit.

        resets lists domain resets as (bit time, domain, length in bits or None).
        Each gives a ResetEvent at the bridge's output position. A core, link or
        pin reset also holds both crossings, and a core or pin reset restarts
        the bridge lost at slot 0 without a loss event.
        """
        if isinstance(masks, dict):
            masks = (masks["L"], masks["R"])
        p = self.params
        resets = deque(sorted((time, domain, p.reset_bits if length is None else length)
                              for time, domain, length in resets))
        holds = [(time, time + length, domain != "link") for time, domain, length in resets
                 if domain in CROSSING_RESETS]
        groups = [Group(WriteSide(np.asarray(bits), np.asarray(mask, dtype=bool), p, gaps, holds))
                  for bits, mask in zip((bits_L, bits_R), masks)]
        n_bits = len(bits_L) + sum(count for _, count in gaps)
        slot_samples = p.slot_samples
        cdc = p.cdc_bits

        outputs = []
        events = []
        locked = False
        slot = 0
        index = 0
        cadence = 0
        number = 0
        number_count = 0
        number_known = False

        cycle = 0
        while True:
            time = cycle * p.core_period_bits
            if time > n_bits:
                break
            cycle += 1

            # Write sides and crossing restarts
            for g, group in enumerate(groups):
                group.write_until(time, p.fifo_depth)
                if not locked and group.side.lost_at(time):
                    group.restart()
                    if g == 0:
                        number_count = 0
                        number_known = False

            position = (slot, index) if index < slot_samples else ((slot + 1) % SLOTS_PER_WRAP, 0)

            # Domain resets
            while resets and resets[0][0] <= time:
                _, domain, _ = resets.popleft()
                events.append(ResetEvent(position[0], position[1], domain))
                if domain not in CROSSING_RESETS:
                    continue
                for group in groups:
                    group.restart()
                if domain == "link" and locked:
                    events.append(LossEvent(position[0], position[1], int(LossCause.CLOCK_LOST)))
                    if index == slot_samples:
                        slot, index = position
                elif domain != "link":
                    slot, index = 0, 0
                    number, number_count, number_known = 0, 0, False
                locked = False
                cadence = 0
                position = (slot, index) if index < slot_samples else ((slot + 1) % SLOTS_PER_WRAP, 0)

            heads = [group.head(time, cdc) for group in groups]

            # Locked
            if locked:
                loss = None
                levels = [group.level(time, cdc) for group in groups]
                if abs(levels[0] - levels[1]) >= p.skew_limit:
                    loss = int(LossCause.FIFO_UNDERFLOW)
                elif heads[0] is not None and heads[1] is not None:
                    markers = [head for head in heads if head.kind == "marker"]
                    starts = [head.slot_start for head in heads]
                    if markers:
                        loss = markers[0].cause
                    elif index == slot_samples:
                        if all(starts):
                            events.append(CheckEvent(slot, True))
                            slot = (slot + 1) % SLOTS_PER_WRAP
                            number, number_count, number_known = self.decode_number(
                                heads[0], number, number_count, number_known)
                            outputs.append((slot, 0, True, self.pop_sample(groups)))
                            index = 1
                        else:
                            events.append(CheckEvent(slot, False))
                            loss = int(LossCause.BOUNDARY_CHECK)
                            position = (slot, 0)
                    elif any(starts):
                        events.append(CheckEvent(slot, False))
                        loss = int(LossCause.BOUNDARY_CHECK)
                        position = (slot, 0)
                    else:
                        number, number_count, number_known = self.decode_number(
                            heads[0], number, number_count, number_known)
                        outputs.append((slot, index, True, self.pop_sample(groups)))
                        index += 1
                elif any(heads[g] is None and group.side.lost_at(time) for g, group in enumerate(groups)):
                    loss = int(LossCause.CLOCK_LOST)
                if loss is not None:
                    events.append(LossEvent(position[0], position[1], loss))
                    locked = False
                    cadence = 0
                    if index == slot_samples:
                        slot = (slot + 1) % SLOTS_PER_WRAP
                        index = 0
                continue

            # Relock at a slot start on both heads
            if (heads[0] is not None and heads[1] is not None
                    and heads[0].slot_start and heads[1].slot_start):
                if number_known:
                    slot = (number + 1) % SLOTS_PER_WRAP
                    number, number_count, number_known = self.decode_number(
                        heads[0], number, number_count, number_known)
                    outputs.append((slot, 0, True, self.pop_sample(groups)))
                    index = 1
                    locked = True
                    continue
                entry = groups[0].pop()
                groups[1].pop()
                number, number_count, number_known = self.decode_number(
                    entry, number, number_count, number_known)
                heads = [None, None]

            # Substitute samples
            if cadence != 2:
                outputs.append((slot, index, False, None))
                index += 1
                if index == slot_samples:
                    slot = (slot + 1) % SLOTS_PER_WRAP
                    index = 0
            cadence = (cadence + 1) % 3

            # Discard up to the next slot start
            for g, group in enumerate(groups):
                head = heads[g]
                if head is None:
                    continue
                if head.slot_start and group.level(time, cdc) < p.relock_drop_level:
                    continue
                entry = group.pop()
                if g == 0:
                    number, number_count, number_known = self.decode_number(
                        entry, number, number_count, number_known)

        return self.blocks(outputs), events

    @staticmethod
    def decode_number(entry, number, count, known):
        if entry.kind != "data":
            return number, 0, False
        if entry.slot_start:
            known = False
        if entry.number_mark:
            return entry.number_bit, 1, known
        if 0 < count < 15:
            number = (number << 1) | entry.number_bit
            count += 1
            if count == 15:
                return number, 0, True
        return number, count, known

    @staticmethod
    def pop_sample(groups):
        values = []
        for group in groups:
            words = group.pop().words
            values.append((signed16(words[1]), signed16(words[2])))
            values.append((signed16(words[3]), signed16(words[4])))
        return values

    def blocks(self, outputs):
        slot_samples = self.params.slot_samples
        result = []
        current = None
        for slot, index, good, values in outputs:
            if current is None or index == 0 or slot != current["slot"]:
                if current is not None:
                    result.append(self.finish(current, cut_short=index == 0 and good and current["count"] < slot_samples))
                current = {"slot": slot, "samples": np.zeros((4, slot_samples, 2), dtype=np.int64),
                           "link_ok": np.zeros(slot_samples, dtype=bool), "count": 0}
            if good:
                current["samples"][:, index, :] = values
                current["link_ok"][index] = True
            current["count"] = index + 1
        if current is not None:
            result.append(self.finish(current, cut_short=False))
        return result

    @staticmethod
    def finish(block, cut_short):
        return SlotBlock(block["slot"], block["samples"], block["link_ok"], cut_short, block["count"])
