# ============================================================================
# polar.py : fixed-point CRC-aided list decoders, plain and node-based
# ============================================================================

import numpy as np

from .construction import FROZEN, INFO, PARITY


# ============================================================================
# Fixed-point limits
# ============================================================================

LIST_SIZE     = 4
LLR_MAX       = 255
METRIC_MAX    = 65535
NODE_SIZE     = 4
PARITY_CELLS  = 5

CRC_POLY = {6: 0b100001, 11: 0b11000100001}


def f_node(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_node(a, b, bits):
    return np.clip(np.where(bits != 0, b - a, b + a), -LLR_MAX, LLR_MAX)


def crc_step(register, bit, length):
    feedback = ((register >> (length - 1)) & 1) ^ bit
    register = (register << 1) & ((1 << length) - 1)
    return register ^ np.where(feedback != 0, CRC_POLY[length], 0)


# ============================================================================
# List decoder
# ============================================================================

class ListDecoder:
    """One segment; state arrays are indexed by path and reordered at each sort."""

    def __init__(self, code, list_size=LIST_SIZE):
        self.code = code
        self.paths = list_size

    def decode(self, channel):
        code = self.code
        paths = self.paths
        n = code.n_log2
        self.alpha = [np.zeros((paths, 1 << s), dtype=np.int64) for s in range(n + 1)]
        self.alpha[n][:] = np.asarray(channel, dtype=np.int64)
        self.left = [np.zeros((paths, (1 << s) >> 1), dtype=np.int64) for s in range(n + 1)]
        self.metric = np.zeros(paths, dtype=np.int64)
        self.active = np.zeros(paths, dtype=bool)
        self.active[0] = True
        self.crc = np.zeros(paths, dtype=np.int64)
        self.parity = np.zeros((paths, 5), dtype=np.int64)
        self.history = []
        self.leaf_index = 0

        self._node(n)
        return self._select()

    # ------------------------------------------------------------------------
    def _node(self, s):
        if s == 0:
            return self._leaf()
        half = 1 << (s - 1)
        a = self.alpha[s]
        self.alpha[s - 1][:] = f_node(a[:, :half], a[:, half:])
        self.left[s][:] = self._node(s - 1)

        a = self.alpha[s]
        self.alpha[s - 1][:] = g_node(a[:, :half], a[:, half:], self.left[s])
        right = self._node(s - 1)
        return np.concatenate([self.left[s] ^ right, right], axis=1)

    def _leaf(self):
        code = self.code
        index = self.leaf_index
        self.leaf_index += 1
        llr = self.alpha[0][:, 0]
        hard = (llr < 0).astype(np.int64)
        magnitude = np.abs(llr)
        self.parity = np.roll(self.parity, -1, axis=1)
        kind = code.bit_type[index]

        if kind == FROZEN or kind == PARITY:
            bits = np.zeros(self.paths, dtype=np.int64) if kind == FROZEN else self.parity[:, 0].copy()
            self.metric = np.minimum(self.metric + np.where(bits != hard, magnitude, 0), METRIC_MAX)
            return bits[:, None]

        # candidates 2l + u, key (inactive, metric, index)
        keys = []
        for path in range(self.paths):
            for bit in (0, 1):
                metric = min(int(self.metric[path]) + (int(magnitude[path]) if bit != hard[path] else 0),
                             METRIC_MAX)
                keys.append((0 if self.active[path] else 1, metric, 2 * path + bit))
        survivors = sorted(keys)[:self.paths]
        parents = np.array([key[2] >> 1 for key in survivors])
        bits = np.array([key[2] & 1 for key in survivors], dtype=np.int64)

        self._reorder(parents)
        self.metric = np.array([key[1] for key in survivors], dtype=np.int64)
        self.active = np.array([key[0] == 0 for key in survivors])
        self.parity[:, 0] ^= bits
        self.crc = crc_step(self.crc, bits, code.crc_bits)
        self.history.append((parents, bits))
        return bits[:, None]

    def _reorder(self, parents):
        for s in range(len(self.alpha) - 1):
            self.alpha[s] = self.alpha[s][parents]
        for s in range(1, len(self.left)):
            self.left[s] = self.left[s][parents]
        self.crc = self.crc[parents]
        self.parity = self.parity[parents]

    # ------------------------------------------------------------------------
    def _select(self):
        order = sorted(range(self.paths),
                       key=lambda path: (0 if self.active[path] else 1, int(self.metric[path]), path))
        passed = [path for path in order if self.active[path] and self.crc[path] == 0]
        chosen = passed[0] if passed else order[0]

        bits = []
        path = chosen
        for parents, decided in reversed(self.history):
            bits.append(int(decided[path]))
            path = int(parents[path])
        bits.reverse()
        return bits, bool(passed)


# ============================================================================
# Node decoder
# ============================================================================

R1   = "rate-1"
REP  = "repetition"
SPC  = "parity"
GEN  = "general"


def node_kind(types):
    """Type of a four-leaf node that holds at least one non-frozen leaf."""
    pattern = tuple(int(t) for t in types)
    if pattern == (INFO, INFO, INFO, INFO):
        return R1
    if pattern == (FROZEN, FROZEN, FROZEN, INFO):
        return REP
    if pattern == (FROZEN, INFO, INFO, INFO):
        return SPC
    return GEN


def node_encode(bits):
    """Polar transform of four bits (its own inverse), last axis."""
    u0, u1, u2, u3 = (bits[..., r] for r in range(4))
    return np.stack([u0 ^ u1 ^ u2 ^ u3, u1 ^ u3, u2 ^ u3, u3], axis=-1)


def two_smallest(magnitude):
    """Indices of the smallest and second smallest of four, lower index first on a tie."""
    order = sorted(range(4), key=lambda r: (int(magnitude[r]), r))
    return order[0], order[1]


class NodeDecoder:
    """Node-based list decoder: four-leaf nodes, rate-0 subtrees skipped, one fork a path a node."""

    def __init__(self, code, list_size=LIST_SIZE):
        self.code = code
        self.paths = list_size

    def decode(self, channel):
        code = self.code
        paths = self.paths
        n = code.n_log2
        self.alpha = [np.zeros((paths, 1 << s), dtype=np.int64) for s in range(n + 1)]
        self.alpha[n][:] = np.asarray(channel, dtype=np.int64)
        self.left = [np.zeros((paths, (1 << s) >> 1), dtype=np.int64) for s in range(n + 1)]
        self.metric = np.zeros(paths, dtype=np.int64)
        self.active = np.zeros(paths, dtype=bool)
        self.active[0] = True
        self.crc = np.zeros(paths, dtype=np.int64)
        self.parity = np.zeros((paths, PARITY_CELLS), dtype=np.int64)
        self.history = []
        self.nodes = []

        self._subtree(n, 0)
        return self._select()

    # ------------------------------------------------------------------------
    def _zero(self, s, start):
        return not np.any(self.code.bit_type[start:start + (1 << s)] != FROZEN)

    def _subtree(self, s, start):
        if self._zero(s, start):
            return np.zeros((self.paths, 1 << s), dtype=np.int64)
        if s == 2:
            return self._node(start)
        half = 1 << (s - 1)

        if self._zero(s - 1, start):
            self.left[s][:] = 0
        else:
            a = self.alpha[s]
            self.alpha[s - 1][:] = f_node(a[:, :half], a[:, half:])
            self.left[s][:] = self._subtree(s - 1, start)

        if self._zero(s - 1, start + half):
            right = np.zeros((self.paths, half), dtype=np.int64)
        else:
            a = self.alpha[s]
            self.alpha[s - 1][:] = g_node(a[:, :half], a[:, half:], self.left[s])
            right = self._subtree(s - 1, start + half)
        return np.concatenate([self.left[s] ^ right, right], axis=1)

    # ------------------------------------------------------------------------
    def _candidates(self, kind, types, llr, path, start):
        """Up to two (codeword, cost) pairs of one path, best first."""
        hard = (llr < 0).astype(np.int64)
        magnitude = np.abs(llr)

        def cost(word):
            return int(np.sum(magnitude * (word != hard)))

        def flipped(*lanes):
            word = hard.copy()
            for lane in lanes:
                word[lane] ^= 1
            return word

        if kind == R1:
            first, _ = two_smallest(magnitude)
            words = [hard.copy(), flipped(first)]
        elif kind == SPC:
            first, second = two_smallest(magnitude)
            if np.sum(hard) % 2 == 0:
                words = [hard.copy(), flipped(first, second)]
            else:
                words = [flipped(first), flipped(second)]
        elif kind == REP:
            words = [np.zeros(4, dtype=np.int64), np.ones(4, dtype=np.int64)]
        else:
            info = [r for r in range(4) if types[r] == INFO]
            scored = []
            for value in range(1 << len(info)):
                bits = np.zeros(4, dtype=np.int64)
                for k, lane in enumerate(info):
                    bits[lane] = (value >> (len(info) - 1 - k)) & 1
                for r in range(4):
                    if types[r] == PARITY:
                        bits[r] = self.parity[path, (start + r + 1) % PARITY_CELLS]
                word = node_encode(bits)
                scored.append((cost(word), value, word))
            scored.sort(key=lambda item: (item[0], item[1]))
            words = [item[2] for item in scored[:2]]
        return [(word, cost(word)) for word in words]

    def _node(self, start):
        code = self.code
        paths = self.paths
        types = [int(t) for t in code.bit_type[start:start + NODE_SIZE]]
        kind = node_kind(types)
        info = [r for r in range(4) if types[r] == INFO]
        llr = self.alpha[2]
        self.nodes.append((start, kind))

        options = [self._candidates(kind, types, llr[path], path, start) for path in range(paths)]

        if not info:
            # forced node: parity-check and frozen leaves only, no fork
            words = np.array([options[path][0][0] for path in range(paths)])
            costs = np.array([options[path][0][1] for path in range(paths)])
            self.metric = np.minimum(self.metric + costs, METRIC_MAX)
            return words

        # candidates 2l + c, key (inactive, metric, index)
        keys = []
        for path in range(paths):
            for choice in (0, 1):
                metric = min(int(self.metric[path]) + options[path][choice][1], METRIC_MAX)
                keys.append((0 if self.active[path] else 1, metric, 2 * path + choice))
        survivors = sorted(keys)[:paths]
        parents = np.array([key[2] >> 1 for key in survivors])
        words = np.array([options[key[2] >> 1][key[2] & 1][0] for key in survivors])
        bits = node_encode(words)

        self._reorder(parents)
        self.metric = np.array([key[1] for key in survivors], dtype=np.int64)
        self.active = np.array([key[0] == 0 for key in survivors])
        for k, lane in enumerate(info):
            self.crc = crc_step(self.crc, bits[:, lane], code.crc_bits)
            self.parity[:, (start + lane + 1) % PARITY_CELLS] ^= bits[:, lane]
            step_parents = parents if k == 0 else np.arange(paths)
            self.history.append((step_parents, bits[:, lane].copy()))
        return words

    def _reorder(self, parents):
        for s in range(len(self.alpha) - 1):
            self.alpha[s] = self.alpha[s][parents]
        for s in range(1, len(self.left)):
            self.left[s] = self.left[s][parents]
        self.crc = self.crc[parents]
        self.parity = self.parity[parents]

    _select = ListDecoder._select
