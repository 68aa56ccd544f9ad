# ============================================================================
# estimator.py : joint DMRS estimation, phase linking, estimate store
# ============================================================================

import argparse
import math
import sys
import warnings
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import formats
from model.formats import EstimateOut, round_shift
from model.nr import sequences


# ============================================================================
# Fixed-point constants
# ============================================================================

TURN             = 1 << 16
WORD_MAX         = (1 << 17) - 1
WORD_MIN         = -(1 << 17)
PHASOR_SCALE     = 32767
PHASOR_SHIFT     = 15
PHASE_TABLE_BITS = 10
QUARTER          = 1 << (PHASE_TABLE_BITS - 2)
ADVANCE_STEP     = formats.FFT_WINDOW_ADVANCE * TURN // formats.FFT_SIZE
LINK_SYMBOLS     = 2 * formats.SYMBOLS_PER_SLOT
LINK_RECIPROCAL  = 2341
# round(65,536 / (28 k)) for a later slot k group slots after the group's last
# received slot; k = 1 unless a slot of the group was lost
GAP_RECIPROCAL   = {1: 2341, 2: 1170, 3: 780}
CORDIC_LIMIT     = 1 << 19
CORDIC_STEPS     = 16
BLEND_WEIGHT     = (32768, 16384, 10923, 8192)
SLOTS_PER_FRAME  = 20

SINE_QUARTER = [int(math.floor(PHASOR_SCALE * math.sin(math.pi / 2 * i / QUARTER) + 0.5))
                for i in range(QUARTER + 1)]
CYCLIC_STEP  = [(TURN * m + 6) // 12 for m in range(12)]
CORDIC_ANGLE = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5))
                for i in range(CORDIC_STEPS)]


# ============================================================================
# Fixed-point helpers
# ============================================================================

def saturate_word(value):
    return np.clip(value, WORD_MIN, WORD_MAX)


def wrap_phase(value):
    """Phase in 1/65,536 turn, 0 .. 65,535."""
    return int(value) & (TURN - 1)


def wrap_signed(value):
    """Phase or phase step in 1/65,536 turn, -32,768 .. 32,767."""
    value = int(value) & (TURN - 1)
    return value - TURN if value >= TURN // 2 else value


def phasor(phase):
    """cos and sin of a 16-bit phase from the 1,024-point table, scale 32,767."""
    phase = np.asarray(phase, dtype=np.int64)
    index = ((phase + 32) >> 6) & (4 * QUARTER - 1)

    def sine(point):
        quadrant = point >> (PHASE_TABLE_BITS - 2)
        offset = point & (QUARTER - 1)
        table = np.array(SINE_QUARTER, dtype=np.int64)
        rising = table[offset]
        falling = table[QUARTER - offset]
        value = np.where(quadrant & 1, falling, rising)
        return np.where(quadrant & 2, -value, value)

    return sine((index + QUARTER) & (4 * QUARTER - 1)), sine(index)


def rotate(x, phase, saturate=True):
    """x times exp(j 2 pi phase / 65,536), rounded, and saturated to 18 bits if asked."""
    cos, sin = phasor(phase)
    re = round_shift(x[..., 0] * cos - x[..., 1] * sin, PHASOR_SHIFT)
    im = round_shift(x[..., 0] * sin + x[..., 1] * cos, PHASOR_SHIFT)
    if saturate:
        re, im = saturate_word(re), saturate_word(im)
    return np.stack([re, im], axis=-1)


def correlate(x, y):
    """Sum of x times conj(y) over every leading axis, as exact integers."""
    re = int(np.sum(x[..., 0] * y[..., 0] + x[..., 1] * y[..., 1]))
    im = int(np.sum(x[..., 1] * y[..., 0] - x[..., 0] * y[..., 1]))
    return re, im


def angle(re, im):
    """Phase of a complex sum in 1/65,536 turn, signed, by a 16-step CORDIC."""
    re, im = int(re), int(im)
    if re == 0 and im == 0:
        return 0

    # Coarse scaling
    while not (-CORDIC_LIMIT <= re < CORDIC_LIMIT and -CORDIC_LIMIT <= im < CORDIC_LIMIT):
        re >>= 4
        im >>= 4

    # Half-plane fold
    z = 0
    if re < 0:
        re, im, z = -re, -im, TURN // 2

    # Vectoring
    for step in range(CORDIC_STEPS):
        if im < 0:
            re, im, z = re - (im >> step), im + (re >> step), z - CORDIC_ANGLE[step]
        else:
            re, im, z = re + (im >> step), im - (re >> step), z + CORDIC_ANGLE[step]
    return wrap_signed(z)


def scale_small(value, factor):
    """value times a small integer, kept exact."""
    return int(value) * int(factor)


# ============================================================================
# DMRS layout and reference
# ============================================================================

class Layout:
    """Per-item constants that depend only on the configuration and slot."""

    def __init__(self, cfg, slot, tables):
        self.prbs = cfg.prbs
        self.positions = [cfg.start_symbol + l for l in sequences.dmrs_positions(cfg, tables)]
        self.count = len(self.positions)
        self.count_log2 = self.count.bit_length() - 1
        self.symbol_sum = sum(self.positions)
        self.offsets = [self.count * l - self.symbol_sum for l in self.positions]
        self.pairs = [(0, 1)] if self.count == 2 else [(0, 1), (2, 3)] if self.count == 4 else []
        spacing = sum(self.positions[b] - self.positions[a] for a, b in self.pairs)
        self.slope_factor = (TURN * len(self.pairs) + spacing) // (2 * spacing) if spacing else 0
        self.spread = cfg.n_sf if cfg.format4 else 1
        self.format4 = bool(cfg.format4)

        length = 12 * self.prbs
        u, v = sequences.group_and_sequence(cfg.hop_id, cfg.group_hopping, slot, length)
        self.base = base_phase(u, v, self.prbs, tables)
        self.shifts = [sequences.dmrs_cyclic_shift(cfg, slot, l - cfg.start_symbol, tables)
                       for l in self.positions]

    def reference(self, d):
        """DMRS phase of DMRS symbol d on every subcarrier of the allocation."""
        k = np.arange(12 * self.prbs, dtype=np.int64)
        step = np.array(CYCLIC_STEP, dtype=np.int64)[(self.shifts[d] * (k % 12)) % 12]
        return (self.base + step) & (TURN - 1)

    def advance(self):
        """FFT window phase removed before cyclic-shift separation (format 4 only)."""
        k = np.arange(12 * self.prbs, dtype=np.int64)
        return (ADVANCE_STEP * k) & (TURN - 1) if self.format4 else np.zeros_like(k)


def base_phase(u, v, prbs, tables):
    """Phase of r_bar(n) in 1/65,536 turn for n < 12 M."""
    length = 12 * prbs
    if prbs == 1:
        return (np.asarray(tables.lowpapr12[u * 12:(u + 1) * 12], dtype=np.int64) * 8192) & (TURN - 1)
    if prbs == 2:
        return (np.asarray(tables.lowpapr24[u * 24:(u + 1) * 24], dtype=np.int64) * 8192) & (TURN - 1)

    # Zadoff-Chu phase by second-order recursion in 1/2^32 turn
    prime = int(tables.zc_prime[prbs])
    product = prime * (u + 1)
    q = (product + 15) // 31
    if v:
        q += -1 if (2 * product // 31) % 2 else 1
    step = (q << 32) // prime
    phase, delta = 0, step
    out = np.zeros(length, dtype=np.int64)
    for n in range(length):
        out[n] = ((phase + (1 << 15)) >> 16) & (TURN - 1)
        phase = (phase - delta) & 0xFFFFFFFF
        delta = (delta + step) & 0xFFFFFFFF
    return out


# ============================================================================
# Estimator
# ============================================================================

class Estimator:

    def __init__(self, tables):
        self.tables = tables
        self.store = np.zeros((formats.STORE_UNITS, 2, formats.ANTENNAS, 12, 2), dtype=np.int64)
        self.slope = np.zeros(formats.USER_ENTRIES, dtype=np.int64)
        self.centre = np.zeros((formats.USER_ENTRIES, 2), dtype=np.int64)
        self.received = np.zeros((formats.USER_ENTRIES, 2), dtype=np.int64)
        self.last = np.zeros((formats.USER_ENTRIES, 2), dtype=np.int64)

    def release(self, context):
        self.slope[context] = 0
        self.centre[context] = 0
        self.received[context] = 0
        self.last[context] = 0

    # ------------------------------------------------------------------------
    # DMRS least squares
    # ------------------------------------------------------------------------

    def _least_squares(self, item, grid, layout, align, advance, shift):
        """LS terms t[d, k, antenna, re/im], unsaturated.

        The phasor is scaled down by 2^shift before the product, so that the sum
        of 2^shift terms stays on the scale of one resource element.
        """
        columns = item.column * 12 + np.arange(12 * layout.prbs)
        out = np.zeros((layout.count, 12 * layout.prbs, formats.ANTENNAS, 2), dtype=np.int64)
        for d, symbol in enumerate(layout.positions):
            received = np.asarray(grid[:, symbol, columns, :], dtype=np.int64).transpose(1, 0, 2)
            phase = (advance - layout.reference(d) - align[d]) & (TURN - 1)
            cos, sin = phasor(phase[:, None])
            cos, sin = cos >> shift, sin >> shift
            re = received[..., 0] * cos - received[..., 1] * sin
            im = received[..., 0] * sin + received[..., 1] * cos
            out[d, ..., 0] = round_shift(re, PHASOR_SHIFT)
            out[d, ..., 1] = round_shift(im, PHASOR_SHIFT)
        return out

    @staticmethod
    def _accumulate(terms):
        """Saturating sum over the first axis, in issue order."""
        total = np.zeros(terms.shape[1:], dtype=np.int64)
        for term in terms:
            total = saturate_word(total + term)
        return total

    def _blocks(self, terms, spread, per_symbol):
        """Block sums of spread subcarriers; one per DMRS symbol or over every symbol."""
        count, length = terms.shape[:2]
        grouped = terms.reshape(count, length // spread, spread, formats.ANTENNAS, 2)
        if per_symbol:
            ordered = grouped.transpose(0, 2, 1, 3, 4)
            return np.stack([self._accumulate(ordered[d]) for d in range(count)])
        ordered = grouped.transpose(0, 2, 1, 3, 4).reshape(count * spread, length // spread,
                                                          formats.ANTENNAS, 2)
        return self._accumulate(ordered)

    def _units(self, item, layout):
        return [item.units[p] for p in range(layout.prbs)]

    def _stored(self, item, layout):
        units = self._units(item, layout)
        return np.concatenate([self.store[unit, item.hop].transpose(1, 0, 2) for unit in units])

    # ------------------------------------------------------------------------
    # One work item
    # ------------------------------------------------------------------------

    def process(self, item, grid):
        cfg = item.cfg
        context = item.context
        hop = item.hop

        # A lost slot leaves the store alone, and a lost first slot of a hop
        # group clears that group's state so that the user starts it afresh
        if not item.link_ok:
            if item.repetition == 0:
                self.slope[context] = 0
            if item.repetition < 2:
                self.centre[context, hop] = 0
                self.received[context, hop] = 0
                self.last[context, hop] = 0
            return EstimateOut(theta0=0, dtheta=0)

        layout = Layout(cfg, item.slot, self.tables)
        group_slot = 0 if item.repetition < 2 else int(self.received[context, hop])
        first_of_group = group_slot == 0
        previous = 0 if item.repetition == 0 else int(self.slope[context])
        advance = layout.advance()
        zero_advance = np.zeros_like(advance)

        # Measurement pass
        align = [wrap_phase(round_shift(scale_small(previous, e), layout.count_log2))
                 for e in layout.offsets]
        if first_of_group:
            slope = previous

            # A measured slope moves only half way to the new measurement, so the
            # slope of repetition 1 is the mean of two in-slot measurements. A single
            # noisy one would otherwise lock the linking loop, which cannot see an
            # error of one alias. A slope of exactly zero counts as not measured (one
            # DMRS symbol, or a released entry) and takes the full step.
            halve = previous != 0
            if layout.count >= 2:
                spread = layout.spread
                terms = self._least_squares(item, grid, layout, align,
                                            advance if spread > 1 else zero_advance,
                                            spread.bit_length() - 1)
                blocks = self._blocks(terms, spread, per_symbol=True)
                z = [0, 0]
                for a, b in layout.pairs:
                    re, im = correlate(blocks[b], blocks[a])
                    z[0] += re
                    z[1] += im
                measured = angle(*z)
                slope = wrap_signed(previous + round_shift(measured * layout.slope_factor,
                                                           15 + halve))
            theta0 = 0
            centre = wrap_phase(round_shift(scale_small(slope, layout.symbol_sum), layout.count_log2))
        else:
            terms = self._least_squares(item, grid, layout, align, zero_advance, layout.count_log2)
            combined = self._blocks(terms, 1, per_symbol=False)
            y = correlate(combined, self._stored(item, layout))
            measured = angle(*y)

            # The group's last received slot is gap group slots (28 x gap
            # symbols) back, more than one when a slot of the group was lost
            gap = item.repetition // 2 - int(self.last[context, hop])
            predicted = wrap_phase(int(self.centre[context, hop])
                                   + scale_small(previous, LINK_SYMBOLS * gap))
            residual = wrap_signed(measured - predicted)
            slope = wrap_signed(previous + round_shift(residual * GAP_RECIPROCAL[gap], 16))
            centre = wrap_phase(measured)
            theta0 = wrap_phase(measured - round_shift(scale_small(slope, layout.symbol_sum),
                                                       layout.count_log2))

        # Update pass
        align = [wrap_phase(theta0 + scale_small(slope, l)) for l in layout.positions]
        spread = layout.spread
        terms = self._least_squares(item, grid, layout, align, advance,
                                    (layout.count * spread).bit_length() - 1)
        blocks = self._blocks(terms, spread, per_symbol=False)
        update = np.repeat(blocks, spread, axis=0)
        if layout.format4:
            update = rotate(update, ((-advance) & (TURN - 1))[:, None])

        # Running mean of the hop group's slots, S + w (R - S) with w = 1 / n
        weight = BLEND_WEIGHT[group_slot]
        old = self._stored(item, layout) if group_slot else np.zeros_like(update)
        new = saturate_word(old + round_shift(saturate_word(update - old) * weight, 15))
        for p, unit in enumerate(self._units(item, layout)):
            self.store[unit, hop] = new[12 * p:12 * (p + 1)].transpose(1, 0, 2)

        self.slope[context] = slope
        self.centre[context, hop] = centre
        self.received[context, hop] = min(group_slot + 1, 3)
        self.last[context, hop] = item.repetition // 2
        return EstimateOut(theta0=theta0, dtheta=slope)


# ============================================================================
# Estimator, second algorithm
# ============================================================================

TWELFTH        = 2731
FINE_SYMBOLS   = 28
# round(65,536 / k) for a fine step over k group slots, k = 2 and 3
STEP_RECIPROCAL = {2: 32768, 3: 21845}
SYMBOL_RATE_HZ = 28000.0
FINE_RANGE_HZ  = SYMBOL_RATE_HZ / FINE_SYMBOLS / 2
ROUND_TURN     = TURN // 2
RHO_ONE        = 256
RHO_MAX        = (1 << 16) - 1
WEIGHT_ONE     = 1 << 16
SCALE_TARGET   = 14
INV_SQRT_6M    = {m: int(math.floor(65536 / math.sqrt(6 * m) + 0.5)) for m in formats.FORMAT3_PRB_COUNTS}
WINDOW_FORMAT3 = (0,)
WINDOW_FORMAT4 = (0, 1, -1)


def rotate_exact(x, phase):
    """x times exp(j 2 pi phase / 65,536), rounded but not saturated."""
    cos, sin = phasor(phase)
    re = round_shift(x[..., 0] * cos - x[..., 1] * sin, PHASOR_SHIFT)
    im = round_shift(x[..., 0] * sin + x[..., 1] * cos, PHASOR_SHIFT)
    return np.stack([re, im], axis=-1)


def power(x):
    return x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]


def normalize16(value):
    """Mantissa in [2^15, 2^16) and exponent with value ~ mantissa x 2^(exponent - 16)."""
    value = int(value)
    bits = value.bit_length()
    mantissa = value >> (bits - 16) if bits >= 16 else value << (16 - bits)
    return mantissa, bits


def resolve_slope(coarse, fine):
    """Per-symbol slope: the fine 28-symbol step unwrapped with the coarse slope."""
    if fine == (0, 0):
        return coarse
    step = angle(*fine)
    alias = (FINE_SYMBOLS * coarse - step + ROUND_TURN) >> 16
    return wrap_signed(round_shift((step + TURN * alias) * LINK_RECIPROCAL, 16))


def coarse_pairs(count):
    """DMRS pairs of the coarse correlation. With four DMRS symbols each pair spans
    two spacings, which halves the coarse noise against adjacent pairs."""
    return [(0, 1)] if count == 2 else [(0, 2), (1, 3)] if count == 4 else []


def coarse_factor(positions):
    """R = round(32,768 x pairs / P) of the coarse pairs, 0 without pairs."""
    pairs = coarse_pairs(len(positions))
    spacing = sum(positions[b] - positions[a] for a, b in pairs)
    return (TURN * len(pairs) + spacing) // (2 * spacing) if spacing else 0


def supported_offset(cfg, tables):
    """Stated frequency offset range in Hz.

    Half of the coarse slope's unambiguous range, because at three quarters the
    coarse sum of the first slots wrapped often enough at -12 dB to double the error
    rate. With one DMRS symbol three quarters of the fine step's range.
    """
    positions = sequences.dmrs_positions(cfg, tables)
    pairs = coarse_pairs(len(positions))
    if not pairs:
        return 0.75 * FINE_RANGE_HZ
    spacing = sum(positions[b] - positions[a] for a, b in pairs)
    return 0.5 * SYMBOL_RATE_HZ / 2 * len(pairs) / spacing


@dataclass
class UserScale:
    """Scale of one user's soft bits, fixed in its first slot."""
    shift: int
    gain: int
    gain_shift: int
    rho: int
    last_weight: int = WEIGHT_ONE

    def slot_gain(self, averaged):
        """Gain of a slot whose estimate averages the given number of elements, relative
        to the user's last slot, so that a poor SNR estimate never shrinks every slot."""
        relative = min(WEIGHT_ONE, (estimate_weight(self.rho, averaged) << 16) // self.last_weight)
        return round_shift(self.gain * relative, 16)


def user_scale(layout, energy, bins_power, width, reps_log2, last_averaged=None):
    """Pre-transform shift, LLR gain and per-antenna SNR from the first slot's sums.

    energy is 12 times the residual energy and bins_power the power of the kept
    bins, both summed over DMRS symbols, PRBs and antennas. last_averaged is the
    element count of the user's last slot, None for a known channel.
    """
    from model import combiner

    count, prbs = layout.count, layout.prbs
    freedom = 4 * count * prbs * (12 - width)
    energy = max(int(energy), 1)
    bins_power = int(bins_power)

    # Pre-transform shift
    channel = bins_power // (144 * count * prbs)
    noise = energy // (12 * freedom)
    level = (channel * (channel + noise)).bit_length()
    shift = max(0, (level + 1) // 2 - SCALE_TARGET)

    # LLR gain
    numerator = 48 * count * prbs * (12 - width) * INV_SQRT_6M[prbs]
    mantissa, bits = normalize16(energy)
    quotient = (numerator << 16) // mantissa
    gain, quotient_bits = normalize16(quotient)
    transform = combiner.transform_shift(prbs)
    gain_shift = bits + 28 - quotient_bits - reps_log2 - transform - shift

    # Per-antenna SNR, Q8.8
    signal = (12 - width) * bins_power - width * energy
    rho = min(RHO_MAX, max(1, (RHO_ONE * signal) // (12 * energy))) if signal > 0 else 1
    return UserScale(shift, gain, gain_shift, rho, estimate_weight(rho, last_averaged))


def estimate_weight(rho, averaged):
    """Q16 weight rho N / (rho (N + 1) + 1) of an estimate averaged over N elements."""
    if averaged is None:
        return WEIGHT_ONE
    denominator = rho * (averaged + 1) + RHO_ONE
    return (2 * WEIGHT_ONE * rho * averaged + denominator) // (2 * denominator)


class UserState:
    def __init__(self):
        self.coarse = (0, 0)
        self.fine = (0, 0)
        self.ramp = (0, 0)
        self.centroid = [0, 0]
        self.received = [0, 0]
        self.last = [0, 0]
        self.scale = None


class EstimatorV2:
    """Smoothed estimate, coarse and fine offset, own noise and LLR scale.

    joint=False estimates every slot alone (store overwritten, offset from the
    slot's own DMRS) and keeps the user's scale of its first slot.
    """

    def __init__(self, tables, joint=True, ramp=False):
        self.tables = tables
        self.joint = joint
        self.ramp = ramp
        self.store = np.zeros((formats.STORE_UNITS, 2, formats.ANTENNAS, 12, 2), dtype=np.int64)
        self.users = {}

    def release(self, context):
        self.users.pop(context, None)

    def _units(self, item, layout):
        return [item.units[p] for p in range(layout.prbs)]

    def _stored(self, item, layout):
        units = self._units(item, layout)
        return np.concatenate([self.store[unit, item.hop].transpose(1, 0, 2) for unit in units])

    # ------------------------------------------------------------------------
    # Steps
    # ------------------------------------------------------------------------

    def terms(self, item, grid, layout):
        """t[d, k, antenna, re/im]: reference and window advance removed, unsaturated."""
        columns = item.column * 12 + np.arange(12 * layout.prbs)
        advance = (ADVANCE_STEP * np.arange(12 * layout.prbs, dtype=np.int64)) & (TURN - 1)
        out = np.zeros((layout.count, 12 * layout.prbs, formats.ANTENNAS, 2), dtype=np.int64)
        for d, symbol in enumerate(layout.positions):
            received = np.asarray(grid[:, symbol, columns, :], dtype=np.int64).transpose(1, 0, 2)
            phase = (advance - layout.reference(d)) & (TURN - 1)
            out[d] = rotate_exact(received, phase[:, None])
        return out

    @staticmethod
    def window(layout):
        return WINDOW_FORMAT4 if layout.format4 else WINDOW_FORMAT3

    def bins(self, terms, layout):
        """G[d, prb, bin, antenna, re/im], exact sums of 12 subcarriers."""
        count, prbs = layout.count, layout.prbs
        blocks = terms.reshape(count, prbs, 12, formats.ANTENNAS, 2)
        out = []
        for n in self.window(layout):
            if n == 0:
                out.append(blocks.sum(axis=2))
            else:
                step = np.array([CYCLIC_STEP[(-n * k) % 12] for k in range(12)], dtype=np.int64)
                out.append(rotate_exact(blocks, step[None, None, :, None]).sum(axis=2))
        return np.stack(out, axis=2)

    def expand(self, bins, layout, ramp):
        """Per-subcarrier words (12 M, antenna, re/im) of bins with the ramp and advance put back."""
        k = np.arange(12 * layout.prbs, dtype=np.int64)
        advance = (ADVANCE_STEP * k) & (TURN - 1)
        total = np.zeros((12 * layout.prbs, formats.ANTENNAS, 2), dtype=np.int64)
        for index, n in enumerate(self.window(layout)):
            step = np.array(CYCLIC_STEP, dtype=np.int64)[(n * (k % 12)) % 12]
            phase = (step + ramp * k - advance) & (TURN - 1)
            values = np.repeat(bins[:, index], 12, axis=0)
            total += rotate_exact(values, phase[:, None])
        return saturate_word(total)

    @staticmethod
    def residual(terms, raw):
        """12 times the energy of the terms outside the kept bins, and the power of those bins."""
        bins_power = int(np.sum(power(raw)))
        return 12 * int(np.sum(power(terms))) - bins_power, bins_power

    def align(self, scaled, layout, phases):
        """Mean over DMRS symbols of the bins turned back by each symbol's phase."""
        total = np.zeros(scaled.shape[1:], dtype=np.int64)
        for d, phase in enumerate(phases):
            total += rotate(scaled[d], (-phase) & (TURN - 1))
        return saturate_word(round_shift(total, layout.count_log2))

    # ------------------------------------------------------------------------
    # One work item
    # ------------------------------------------------------------------------

    def process(self, item, grid):
        cfg = item.cfg
        if cfg.llr_shift:
            warnings.warn("llr_shift is ignored by the v2 estimator, which scales the soft bits "
                          "itself; the field is kept only for the v1 RTL", DeprecationWarning,
                          stacklevel=2)
        if item.repetition == 0 or item.context not in self.users:
            self.users[item.context] = UserState()
        user = self.users[item.context]
        hop = item.hop

        # A lost slot leaves the store and the user state alone. A lost
        # repetition 0 has just cleared the state, so the next slot finds the
        # user's scale and each hop group starts at its first received slot.
        if not item.link_ok:
            return EstimateOut(theta0=0, dtheta=0, scale_shift=0, llr_gain=0, gain_shift=0)

        layout = Layout(cfg, item.slot, self.tables)
        group_slot = user.received[hop] if self.joint else 0
        width = len(self.window(layout))

        terms = self.terms(item, grid, layout)

        # Delay ramp
        ramp = 0
        if self.ramp and not layout.format4 and layout.prbs > 1:
            re, im = correlate(terms[:, 1:], terms[:, :-1])
            user.ramp = (user.ramp[0] + re, user.ramp[1] + im)
            ramp = angle(*user.ramp)
            k = np.arange(12 * layout.prbs, dtype=np.int64)
            terms = rotate_exact(terms, ((-ramp * k) & (TURN - 1))[None, :, None])

        raw = self.bins(terms, layout)
        scaled = saturate_word(round_shift(raw * TWELFTH, 15))

        # Residual and first-slot scale
        energy, bins_power = self.residual(terms, raw)
        if user.scale is None:
            last_slot = ((1 << cfg.reps_log2) - 1) >> 1 if self.joint else 0
            user.scale = user_scale(layout, energy, bins_power, width, cfg.reps_log2,
                                    (last_slot + 1) * layout.count * (12 // width))

        # Coarse offset
        if not self.joint:
            user.coarse = (0, 0)
        z = [0, 0]
        for a, b in coarse_pairs(layout.count):
            re, im = correlate(scaled[b], scaled[a])
            z[0] += re
            z[1] += im
        user.coarse = (user.coarse[0] + z[0], user.coarse[1] + z[1])
        factor = coarse_factor(layout.positions)
        coarse = wrap_signed(round_shift(angle(*user.coarse) * factor, 15)) if factor else 0
        slope = resolve_slope(coarse, user.fine)

        # Fine offset and slot phase
        centre_offsets = [round_shift(scale_small(slope, layout.count * l - layout.symbol_sum),
                                      layout.count_log2) for l in layout.positions]
        if group_slot == 0:
            theta0 = 0
            user.centroid[hop] = wrap_phase(round_shift(scale_small(slope, layout.symbol_sum),
                                                        layout.count_log2))
        else:
            slot_bins = self.align(scaled, layout, [wrap_phase(p) for p in centre_offsets])
            current = self.expand(slot_bins, layout, ramp)
            measured = angle(*correlate(current, self._stored(item, layout)))
            step = wrap_phase(measured - user.centroid[hop])

            # After a lost slot of the group the step spans 28 x gap symbols. It
            # is taken back to one 28-symbol step about the current slope.
            gap = item.repetition // 2 - user.last[hop]
            if gap > 1:
                predicted = FINE_SYMBOLS * gap * slope
                residual = wrap_signed(step - predicted)
                step = wrap_phase(FINE_SYMBOLS * slope
                                  + round_shift(residual * STEP_RECIPROCAL[gap], 16))
            cos, sin = phasor(step)
            user.fine = (user.fine[0] + int(cos), user.fine[1] + int(sin))
            slope = resolve_slope(coarse, user.fine)
            user.centroid[hop] = wrap_phase(measured)
            theta0 = wrap_phase(measured - round_shift(scale_small(slope, layout.symbol_sum),
                                                       layout.count_log2))

        # Store update
        phases = [wrap_phase(theta0 + scale_small(slope, l)) for l in layout.positions]
        update = self.expand(self.align(scaled, layout, phases), layout, ramp)
        weight = BLEND_WEIGHT[min(group_slot, 3)]
        old = self._stored(item, layout) if group_slot else np.zeros_like(update)
        new = saturate_word(old + round_shift(saturate_word(update - old) * weight, 15))
        for p, unit in enumerate(self._units(item, layout)):
            self.store[unit, hop] = new[12 * p:12 * (p + 1)].transpose(1, 0, 2)

        user.received[hop] = min(group_slot + 1, 3)
        user.last[hop] = item.repetition // 2

        # Soft-bit gain of this slot
        scale = user.scale
        gain = scale.slot_gain((group_slot + 1) * layout.count * (12 // width))
        return EstimateOut(theta0=theta0, dtheta=slope, scale_shift=scale.shift,
                           llr_gain=gain, gain_shift=scale.gain_shift)


# ============================================================================
# Genie estimator
# ============================================================================

@dataclass
class Truth:
    """One user's noise-free grids per repetition, true slope and noise power."""
    grids: list
    slope: float
    noise: float


class GenieEstimator:
    """True channel, offset and noise power in the estimator's output format."""

    def __init__(self, tables):
        self.tables = tables
        self.store = np.zeros((formats.STORE_UNITS, 2, formats.ANTENNAS, 12, 2), dtype=np.int64)
        self.truth = {}
        self.scales = {}

    def release(self, context):
        self.scales.pop(context, None)

    def process(self, item, grid):
        cfg = item.cfg
        layout = Layout(cfg, item.slot, self.tables)
        truth = self.truth[item.context]
        clean = truth.grids[item.repetition]
        columns = item.column * 12 + np.arange(12 * layout.prbs)

        # True channel at symbol 0 of the slot
        channel = np.zeros((formats.ANTENNAS, 12 * layout.prbs), dtype=np.complex128)
        for d, symbol in enumerate(layout.positions):
            turn = layout.reference(d) + truth.slope * symbol
            channel += clean[:, symbol, columns] * np.exp(-2j * np.pi * turn / TURN)
        channel /= layout.count
        words = np.stack([channel.real, channel.imag], axis=-1).transpose(1, 0, 2)
        words = saturate_word(np.floor(words + 0.5).astype(np.int64))
        for p, unit in enumerate(item.units[:layout.prbs]):
            self.store[unit, item.hop] = words[12 * p:12 * (p + 1)].transpose(1, 0, 2)

        # Scale from the true powers
        if item.repetition == 0 or item.context not in self.scales:
            width = len(EstimatorV2.window(layout))
            freedom = 4 * layout.count * layout.prbs * (12 - width)
            energy = int(round(12 * freedom * truth.noise))
            power_sum = float(np.mean(np.sum(np.abs(channel) ** 2, axis=0)))
            bins_power = int(round(144 * layout.count * layout.prbs * power_sum))
            self.scales[item.context] = user_scale(layout, energy, bins_power, width,
                                                   cfg.reps_log2)
        scale = self.scales[item.context]
        return EstimateOut(theta0=0, dtheta=wrap_signed(int(round(truth.slope))),
                           scale_shift=scale.shift, llr_gain=scale.gain,
                           gain_shift=scale.gain_shift)


# ============================================================================
# RTL constant tables
# ============================================================================

def _lfsr_step(taps):
    """Matrix of one LFSR step: row i is the mask of old bits forming new bit i."""
    rows = [1 << (i + 1) for i in range(30)]
    rows.append(sum(1 << t for t in taps))
    return rows


def _matrix_multiply(a, b):
    """Rows of a times b, both as lists of row masks over GF(2)."""
    out = []
    for row in a:
        value = 0
        for j in range(31):
            if (row >> j) & 1:
                value ^= b[j]
        out.append(value)
    return out


def _matrix_power(rows, exponent):
    result = [1 << i for i in range(31)]
    base = rows
    while exponent:
        if exponent & 1:
            result = _matrix_multiply(base, result)
        base = _matrix_multiply(base, base)
        exponent >>= 1
    return result


def _x1_state(position):
    state = 1
    rows = _matrix_power(_lfsr_step((0, 3)), position)
    return sum(((bin(row & state).count("1") & 1) << i) for i, row in enumerate(rows))


def render_rtl_tables():
    x1 = _lfsr_step((0, 3))
    x2 = _lfsr_step((0, 1, 2, 3))
    lines = [
        "// " + "=" * 76,
        "// est_tables.svh : estimator constants, generated by model/estimator.py",
        "// " + "=" * 76,
        "",
    ]

    def array(name, width, values):
        lines.append(f"localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{")
        for index, value in enumerate(values):
            tail = "," if index + 1 < len(values) else ""
            lines.append(f"    {width}'h{value:0{(width + 3) // 4}x}{tail}")
        lines.append("};")
        lines.append("")

    array("SINE_OCTANT", 15, SINE_QUARTER[:QUARTER // 2])
    array("COSINE_OCTANT", 15, [SINE_QUARTER[QUARTER - u] for u in range(QUARTER // 2)])
    lines.append(f"localparam logic [14:0] SINE_EIGHTH = 15'h{SINE_QUARTER[QUARTER // 2]:04x};")
    lines.append("")
    array("CYCLIC_STEP", 16, CYCLIC_STEP)
    array("CORDIC_ANGLE", 16, CORDIC_ANGLE)
    lines.append(f"localparam logic [30:0] X1_AT_NC = 31'h{_x1_state(1600):08x};")
    lines.append("")
    for name, rows, power in (("X2_JUMP_NC", x2, 1600), ("X1_JUMP_SLOT", x1, 112),
                              ("X2_JUMP_SLOT", x2, 112), ("X1_JUMP_16", x1, 16),
                              ("X2_JUMP_16", x2, 16), ("X1_JUMP_8", x1, 8), ("X2_JUMP_8", x2, 8)):
        array(name, 31, _matrix_power(rows, power))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the estimator's RTL constant tables")
    parser.add_argument("path", nargs="?",
                        default=str(Path(__file__).resolve().parent.parent
                                    / "rtl" / "subsystem" / "estimator" / "est_tables.svh"))
    parser.add_argument("--check", action="store_true", help="fail if the file differs")
    args = parser.parse_args(argv)
    text = render_rtl_tables()
    path = Path(args.path)
    if args.check:
        if not path.exists() or path.read_text() != text:
            print(f"{path} differs from the generator output", file=sys.stderr)
            return 1
        return 0
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
