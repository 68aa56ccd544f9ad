# ============================================================================
# node_reference.py : node decoder from the specification, with event counts
# ============================================================================

from collections import Counter

import numpy as np

from model.decoder.construction import FROZEN, INFO, PARITY

PATHS      = 4
LLR_MAX    = 255
METRIC_MAX = 65535
CELLS      = 5
LEAVES     = 4

CRC_POLY = {6: 0b100001, 11: 0b11000100001}


def f_step(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) != (b < 0), -magnitude, magnitude)


def g_step(a, b, u):
    return np.clip(np.where(u != 0, b - a, b + a), -LLR_MAX, LLR_MAX)


# x = u G for four leaves, G the Kronecker square of [[1, 0], [1, 1]]
TRANSFORM = np.array([[1, 0, 0, 0], [1, 1, 0, 0], [1, 0, 1, 0], [1, 1, 1, 1]], dtype=np.int64)


def polar4(u):
    return (np.asarray(u, dtype=np.int64) @ TRANSFORM) & 1


def node_kind(types):
    info = [r for r in range(LEAVES) if types[r] == INFO]
    if not info:
        return "forced"
    if types == [INFO] * 4:
        return "rate-1"
    if types == [FROZEN, FROZEN, FROZEN, INFO]:
        return "repetition"
    if types == [FROZEN, INFO, INFO, INFO]:
        return "parity"
    return "general"


def least_lanes(magnitude):
    """Lanes by magnitude, the lower lane first on a tie."""
    return sorted(range(LEAVES), key=lambda r: (int(magnitude[r]), r))


# ============================================================================
# Decoder
# ============================================================================

class NodeReference:
    """Four-leaf nodes, rate-0 subtrees skipped, two candidates a path at a node.

    events counts what each decode reached: node kinds, skipped subtrees by
    stage, ties that an index decided, forks cut by the two-candidate limit,
    saturated metrics and the outcome of the final choice.
    """

    def __init__(self, code):
        self.code = code
        self.events = Counter()

    def decode(self, channel):
        n = self.code.n_log2
        self.llr = {n: np.tile(np.asarray(channel, dtype=np.int64), (PATHS, 1))}
        self.left = {}
        self.metric = np.zeros(PATHS, dtype=np.int64)
        self.active = np.array([True] + [False] * (PATHS - 1))
        self.crc = np.zeros(PATHS, dtype=np.int64)
        self.cells = np.zeros((PATHS, CELLS), dtype=np.int64)
        self.history = []
        self.subtree(n, 0)
        return self.select()

    # ------------------------------------------------------------------------
    def frozen(self, s, start):
        return not np.any(self.code.bit_type[start:start + (1 << s)] != FROZEN)

    def subtree(self, s, start):
        if s == 2:
            return self.node(start)
        half = 1 << (s - 1)
        a, b = self.llr[s][:, :half], self.llr[s][:, half:]

        if self.frozen(s - 1, start):
            self.events[f"zero {s - 1}"] += 1
            left = np.zeros((PATHS, half), dtype=np.int64)
        else:
            self.llr[s - 1] = f_step(a, b)
            left = self.subtree(s - 1, start)
        self.left[s] = left

        if self.frozen(s - 1, start + half):
            self.events[f"zero {s - 1}"] += 1
            right = np.zeros((PATHS, half), dtype=np.int64)
        else:
            self.llr[s - 1] = g_step(self.llr[s][:, :half], self.llr[s][:, half:], self.left[s])
            right = self.subtree(s - 1, start + half)
        return np.concatenate([self.left[s] ^ right, right], axis=1)

    # ------------------------------------------------------------------------
    def words_of(self, kind, types, start, path, llr):
        """Every codeword the node allows on a path, and the two it forks to."""
        hard = (llr < 0).astype(np.int64)
        magnitude = np.abs(llr)
        info = [r for r in range(LEAVES) if types[r] == INFO]

        values = np.arange(1 << len(info))
        u = np.zeros((values.size, LEAVES), dtype=np.int64)
        for k, lane in enumerate(info):
            u[:, lane] = (values >> (len(info) - 1 - k)) & 1
        for r in range(LEAVES):
            if types[r] == PARITY:
                u[:, r] = self.cells[path, (start + r + 1) % CELLS]
        every = (u @ TRANSFORM) & 1
        costs = (every != hard) @ magnitude

        def flip(*lanes):
            word = hard.copy()
            word[list(lanes)] ^= 1
            return word

        order = least_lanes(magnitude)
        tie = False
        if kind == "rate-1":
            forks = [hard.copy(), flip(order[0])]
            tie = magnitude[order[0]] == magnitude[order[1]]
        elif kind == "parity":
            if hard.sum() % 2 == 0:
                forks = [hard.copy(), flip(order[0], order[1])]
            else:
                forks = [flip(order[0]), flip(order[1])]
            tie = magnitude[order[1]] == magnitude[order[2]] or magnitude[order[0]] == magnitude[order[1]]
        elif kind == "repetition":
            forks = [np.zeros(LEAVES, dtype=np.int64), np.ones(LEAVES, dtype=np.int64)]
        else:
            ranked = sorted(values.tolist(), key=lambda v: (int(costs[v]), v))
            forks = [every[v] for v in ranked[:2]]
            ordered = sorted(costs.tolist())
            tie = len(ordered) > 1 and (ordered[0] == ordered[1]
                                        or (len(ordered) > 2 and ordered[1] == ordered[2]))
        cost = [int(np.sum(magnitude * (word != hard))) for word in forks]
        return costs.tolist(), forks, cost, tie

    def node(self, start):
        code = self.code
        types = [int(t) for t in code.bit_type[start:start + LEAVES]]
        kind = node_kind(types)
        info = [r for r in range(LEAVES) if types[r] == INFO]
        label = kind if kind != "general" else f"general {len(info)}"
        if PARITY in types:
            label += " with parity check"
        self.events[f"node {label}"] += 1

        options = [self.words_of(kind, types, start, path, self.llr[2][path])
                   for path in range(PATHS)]

        if not info:
            words = np.array([option[1][0] for option in options])
            cost = np.array([option[2][0] for option in options])
            self.add_metric(cost)
            return words

        keys = []
        for path in range(PATHS):
            for choice in range(2):
                metric = min(int(self.metric[path]) + options[path][2][choice], METRIC_MAX)
                keys.append((0 if self.active[path] else 1, metric, 2 * path + choice))
        keys.sort()
        survivors = keys[:PATHS]
        self.note_ties(keys, options, kind)
        self.note_limit(options, survivors, kind)

        parents = np.array([key[2] >> 1 for key in survivors])
        words = np.array([options[key[2] >> 1][1][key[2] & 1] for key in survivors])
        self.llr = {s: value[parents] for s, value in self.llr.items()}
        self.left = {s: value[parents] for s, value in self.left.items()}
        self.crc = self.crc[parents]
        self.cells = self.cells[parents]
        self.metric = np.array([key[1] for key in survivors], dtype=np.int64)
        self.active = np.array([key[0] == 0 for key in survivors])
        if METRIC_MAX in self.metric:
            self.events["metric saturated"] += 1

        bits = np.array([polar4(word) for word in words])
        for k, lane in enumerate(info):
            self.crc_step(bits[:, lane])
            self.cells[:, (start + lane + 1) % CELLS] ^= bits[:, lane]
            self.history.append((parents if k == 0 else np.arange(PATHS), bits[:, lane].copy()))
        return words

    def add_metric(self, cost):
        self.metric = np.minimum(self.metric + cost, METRIC_MAX)
        if METRIC_MAX in self.metric:
            self.events["metric saturated"] += 1

    def crc_step(self, bits):
        length = self.code.crc_bits
        feedback = ((self.crc >> (length - 1)) & 1) ^ bits
        self.crc = ((self.crc << 1) & ((1 << length) - 1)) ^ np.where(feedback != 0,
                                                                       CRC_POLY[length], 0)

    # ------------------------------------------------------------------------
    def note_ties(self, keys, options, kind):
        if keys[PATHS - 1][:2] == keys[PATHS][:2]:
            self.events["sort tie at the cut"] += 1
        if any(keys[i][:2] == keys[i + 1][:2] for i in range(PATHS - 1)):
            self.events["sort tie in the list"] += 1
        if any(self.active[path] and options[path][3] for path in range(PATHS)):
            self.events[f"lane tie {kind}"] += 1
        if not all(self.active):
            self.events["list filling"] += 1

    def note_limit(self, options, survivors, kind):
        """The fork limit binds when an unlisted word of some path beats a survivor."""
        every = []
        for path in range(PATHS):
            for cost in options[path][0]:
                every.append((0 if self.active[path] else 1,
                              min(int(self.metric[path]) + cost, METRIC_MAX)))
        best = sorted(every)[:PATHS]
        if best != [key[:2] for key in survivors]:
            self.events[f"fork limit binds {kind}"] += 1
        if len({key[2] >> 1 for key in survivors}) < PATHS:
            self.events["path forks twice"] += 1

    # ------------------------------------------------------------------------
    def select(self):
        order = sorted(range(PATHS), key=lambda p: (not self.active[p], int(self.metric[p]), p))
        passed = [p for p in order if self.active[p] and self.crc[p] == 0]
        if not passed:
            self.events["crc fail"] += 1
            chosen = order[0]
            if int(self.metric[order[0]]) == int(self.metric[order[1]]):
                self.events["final tie without a pass"] += 1
        else:
            chosen = passed[0]
            if chosen != order[0]:
                self.events["crc picks a worse path"] += 1
            if len(passed) > 1 and self.metric[passed[0]] == self.metric[passed[1]]:
                self.events["final tie"] += 1

        bits = []
        path = chosen
        for parents, decided in reversed(self.history):
            bits.append(int(decided[path]))
            path = int(parents[path])
        bits.reverse()
        return bits, bool(passed)


def decode_payload(payload_bits, soft, tables, events=None):
    """Payload and CRC result of a polar UCI, with its events added to events."""
    from model.decoder import construction, recovery

    soft = np.asarray(soft, dtype=np.int64)
    code = construction.build(payload_bits, len(soft), tables.polar_reliability)
    joined, passed = [], True
    for segment in range(code.segments):
        start = segment * code.segment_coded
        decoder = NodeReference(code)
        bits, ok = decoder.decode(recovery.polar_channel(soft[start:start + code.segment_coded],
                                                         code))
        joined.extend(bits[:code.segment_payload])
        passed = passed and ok
        if events is not None:
            events.update(decoder.events)
    return joined[code.filler:], passed

