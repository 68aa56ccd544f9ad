# ============================================================================
# combiner.py : combining, inverse DFT and soft-bit accumulation
# ============================================================================

import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import formats
from model.nr import gold


# ============================================================================
# Fixed-point parameters
# ============================================================================

DATA_LIMIT     = (1 << 17) - 1
MRC_SHIFT      = 4
ROTATOR_SHIFT  = 16
ROTATOR_ONE    = 1 << ROTATOR_SHIFT
CONSTANT_SHIFT = 14

RADIX3_SIN     = 14189
RADIX5_COS     = 9159
RADIX5_SIN1    = 15582
RADIX5_SIN_DIF = 5952
RADIX5_SIN_SUM = 25212

RADIX_SHIFT = {2: 1, 3: 2, 4: 2, 5: 3}

PHASE_BITS  = 12
SINE_POINTS = 1 << (PHASE_BITS - 2)
SINE_TABLE  = tuple(int(math.floor(ROTATOR_ONE * math.sin(math.pi * k / (2 * SINE_POINTS)) + 0.5))
                    for k in range(SINE_POINTS))

BLOCK_VALUES = 72
BLOCKS       = formats.ACCUMULATOR_VALUES // BLOCK_VALUES

# Radix order of the passes for each PRB count M (N = 12 M)
PLANS = {
    1:  (4, 3),
    2:  (4, 3, 2),
    3:  (4, 3, 3),
    4:  (4, 4, 3),
    5:  (5, 4, 3),
    6:  (4, 3, 3, 2),
    8:  (4, 4, 3, 2),
    9:  (4, 3, 3, 3),
    10: (5, 4, 3, 2),
    12: (4, 4, 3, 3),
    15: (5, 4, 3, 3),
    16: (4, 4, 4, 3),
}
PRB_COUNTS = tuple(sorted(PLANS))


# ============================================================================
# Fixed-point helpers
# ============================================================================

def saturate(value):
    return np.clip(value, -DATA_LIMIT, DATA_LIMIT)


def round_shift(value, shift):
    return formats.round_shift(np.asarray(value, dtype=np.int64), shift)


def times_j(x, power=1):
    """x (..., 2) times j^power, exact."""
    power %= 4
    re, im = x[..., 0], x[..., 1]
    if power == 0:
        return x.copy()
    if power == 1:
        return np.stack([-im, re], axis=-1)
    if power == 2:
        return np.stack([-re, -im], axis=-1)
    return np.stack([im, -re], axis=-1)


def scale_constant(x, constant):
    """x times a Q14 constant, rounded half up to an integer."""
    return round_shift(x * constant, CONSTANT_SHIFT)


def rotate(a, w):
    """a times w / 2^16, each part rounded half up and saturated to 18 bits."""
    re = a[..., 0] * w[..., 0] - a[..., 1] * w[..., 1]
    im = a[..., 0] * w[..., 1] + a[..., 1] * w[..., 0]
    return saturate(round_shift(np.stack([re, im], axis=-1), ROTATOR_SHIFT))


# ============================================================================
# Butterflies, inverse direction (W_r = exp(+j 2 pi / r))
# ============================================================================

def butterfly(a, radix):
    """a (..., r, 2) to r outputs, scaled by 2^-RADIX_SHIFT[r] and saturated."""
    x = [a[..., t, :] for t in range(radix)]
    if radix == 2:
        raw = [x[0] + x[1], x[0] - x[1]]
        shift = 1
    elif radix == 4:
        raw = [x[0] + x[1] + x[2] + x[3],
               x[0] + times_j(x[1]) - x[2] - times_j(x[3]),
               x[0] - x[1] + x[2] - x[3],
               x[0] - times_j(x[1]) - x[2] + times_j(x[3])]
        shift = 2
    elif radix == 3:
        total = x[1] + x[2]
        rotated = times_j(2 * scale_constant(x[1] - x[2], RADIX3_SIN))
        base = 2 * x[0] - total
        raw = [2 * (x[0] + total), base + rotated, base - rotated]
        shift = 3
    elif radix == 5:
        sum1, sum2 = x[1] + x[4], x[2] + x[3]
        dif1, dif2 = x[1] - x[4], x[2] - x[3]
        total = sum1 + sum2
        cosine = 4 * scale_constant(sum1 - sum2, RADIX5_COS)
        q1 = scale_constant(dif1 + dif2, RADIX5_SIN1)
        q2 = scale_constant(dif2, RADIX5_SIN_DIF)
        q3 = scale_constant(dif1, RADIX5_SIN_SUM)
        turn1 = times_j(4 * (q1 - q2))
        turn2 = times_j(4 * (q3 - q1))
        base = 4 * x[0] - total
        raw = [4 * (x[0] + total), base + cosine + turn1, base - cosine + turn2,
               base - cosine - turn2, base + cosine - turn1]
        shift = 5
    else:
        raise ValueError(f"radix {radix} not supported")
    return saturate(round_shift(np.stack(raw, axis=-2), shift))


# ============================================================================
# Transform plan, twiddles and input order
# ============================================================================

@dataclass(frozen=True)
class Pass:
    radix: int
    span: int
    length: int
    stride: int


def plan(prb_count):
    radices = PLANS[prb_count]
    points = 12 * prb_count
    passes = []
    span = 1
    for radix in radices:
        length = span * radix
        passes.append(Pass(radix, span, length, points // length))
        span = length
    return passes


def input_order(prb_count):
    """Subcarrier read for buffer position i (mixed-radix digit reversal)."""
    points = 12 * prb_count
    order = np.zeros(points, dtype=np.int64)
    for i in range(points):
        rest, n = i, 0
        for step in plan(prb_count):
            n += (rest % step.radix) * step.stride
            rest //= step.radix
        order[i] = n
    return order


def quarter_table(points):
    """(cos, sin) x 2^16 of 2 pi m / N for m = 0 .. N/4 - 1."""
    angle = 2 * np.pi * np.arange(points // 4) / points
    cos = np.floor(ROTATOR_ONE * np.cos(angle) + 0.5).astype(np.int64)
    sin = np.floor(ROTATOR_ONE * np.sin(angle) + 0.5).astype(np.int64)
    return np.stack([cos, sin], axis=-1)


def twiddle(exponent, points):
    """exp(+j 2 pi m / N) x 2^16 folded from the first quadrant."""
    exponent = np.asarray(exponent, dtype=np.int64) % points
    quarter = points // 4
    quadrant = exponent // quarter
    base = quarter_table(points)[exponent - quadrant * quarter]
    out = base.copy()
    for q in range(1, 4):
        out[quadrant == q] = times_j(base[quadrant == q], q)
    return out


def pass_schedule(step, points):
    """Buffer positions and twiddle exponents of a pass, in engine order."""
    blocks = points // step.length
    b = np.arange(blocks)[:, None, None]
    j = np.arange(step.span)[None, :, None]
    t = np.arange(step.radix)[None, None, :]
    position = b * step.length + t * step.span + j
    exponent = j * t * step.stride + 0 * b
    return position.reshape(-1, step.radix), exponent.reshape(-1, step.radix)


def inverse_dft(values, prb_count, phase):
    """Fixed-point 12M-point inverse DFT of (..., N, 2) combined values.

    The phase rotator is applied on the way into the first pass, where every
    twiddle is one. The output is IDFT(values) x phase / 2^S, S the sum of the
    pass shifts, in natural order.
    """
    points = 12 * prb_count
    passes = plan(prb_count)
    work = values[..., input_order(prb_count), :]
    for number, step in enumerate(passes):
        position, exponent = pass_schedule(step, points)
        inputs = work[..., position, :]
        if number == 0:
            rotated = rotate(inputs, np.broadcast_to(phase[..., None, None, :], inputs.shape))
        else:
            rotated = rotate(inputs, twiddle(exponent, points))
        outputs = butterfly(rotated, step.radix)
        work = work.copy()
        work[..., position, :] = outputs
    return work


def transform_shift(prb_count):
    return sum(RADIX_SHIFT[r] for r in PLANS[prb_count])


# ============================================================================
# Per-symbol phase rotator
# ============================================================================

def phase_rotator(angle):
    """exp(-j 2 pi angle / 65536) x 2^16, angle rounded to 1/4096 turn, from a quarter sine table."""
    coarse = ((angle + (1 << (15 - PHASE_BITS))) >> (16 - PHASE_BITS)) & ((1 << PHASE_BITS) - 1)
    target = (-coarse) & ((1 << PHASE_BITS) - 1)
    quadrant = target >> (PHASE_BITS - 2)
    offset = target & (SINE_POINTS - 1)
    cos = ROTATOR_ONE if offset == 0 else SINE_TABLE[SINE_POINTS - offset]
    point = np.array([cos, SINE_TABLE[offset]], dtype=np.int64)
    return times_j(point, quadrant)


def symbol_angle(estimate, symbol):
    return (estimate.theta0 + estimate.dtheta * symbol) & 0xFFFF


# ============================================================================
# Accumulator blocks
# ============================================================================

class BlockPool:
    """Accumulator space in blocks of 72 values, allocated per user."""

    def __init__(self):
        self.free = BLOCKS
        self.held = {}

    def allocate(self, context, values):
        need = -(-values // BLOCK_VALUES)
        if context in self.held:
            raise RuntimeError(f"context {context} already holds accumulator space")
        if need > self.free:
            raise RuntimeError(f"accumulator allocation failed: context {context} needs {need} "
                               f"blocks, {self.free} free")
        self.free -= need
        self.held[context] = need

    def release(self, context):
        self.free += self.held.pop(context, 0)


# ============================================================================
# Combiner
# ============================================================================

@dataclass
class SlotSoft:
    llr: np.ndarray
    acc: np.ndarray
    record: list = None


class Combiner:
    def __init__(self, tables):
        self.tables = tables
        self.pool = BlockPool()
        self.sums = {}

    def release(self, context):
        self.pool.release(context)
        self.sums.pop(context, None)

    def combine(self, item, grid, store):
        """MRC values of the data symbols, (N_data, 12 M, 2), before any shift.

        Both operands lose their LSB (arithmetic shift) so that the three-multiplier
        complex product fits 18-bit multiplier inputs.
        """
        cfg = item.cfg
        prbs = cfg.prbs
        symbols = [cfg.start_symbol + l for l in cfg.data_symbols(self.tables)]
        n = np.arange(12 * prbs)
        columns = item.column + n // 12
        received = grid[:, symbols][:, :, columns * 12 + n % 12] >> 1
        units = np.asarray(item.units[:prbs], dtype=np.int64)[n // 12]
        channel = np.stack([store[units, item.hop, a, n % 12] for a in range(formats.ANTENNAS)]) >> 1
        channel = channel[:, None]
        re = (channel[..., 0] * received[..., 0] + channel[..., 1] * received[..., 1]).sum(axis=0)
        im = (channel[..., 0] * received[..., 1] - channel[..., 1] * received[..., 0]).sum(axis=0)
        return np.stack([re, im], axis=-1), symbols

    def transform(self, item, grid, estimate, store):
        """Natural-order inverse DFT output per data symbol, (N_data, 12 M, 2)."""
        cfg = item.cfg
        combined, symbols = self.combine(item, grid, store)
        shift = MRC_SHIFT + cfg.llr_shift if estimate.scale_shift is None else estimate.scale_shift
        scaled = saturate(round_shift(combined, shift))
        phases = np.stack([phase_rotator(symbol_angle(estimate, s)) for s in symbols])
        return np.stack([inverse_dft(scaled[d], cfg.prbs, phases[d]) for d in range(len(symbols))])

    def soft_values(self, item, transformed):
        """Despread modulation symbols, (N_data x N', 2), in transmitted order."""
        cfg = item.cfg
        if not cfg.format4:
            return transformed.reshape(-1, 2)
        block = 12 // cfg.n_sf
        base = 24 if cfg.occ_len4 else 0
        start = base + cfg.occ_index * 12
        q = self.tables.occ[start:start + 12]
        despread = np.zeros((transformed.shape[0], block, 2), dtype=np.int64)
        for k in range(12):
            despread[:, k % block] += times_j(transformed[:, k], 4 - int(q[k]))
        return despread.reshape(-1, 2)

    def slot_llrs(self, item, symbols, estimate=None):
        cfg = item.cfg
        re, im = symbols[:, 0], symbols[:, 1]
        if cfg.pi2bpsk:
            odd = (np.arange(re.size) % 2) == 1
            raw = np.where(odd, im - re, re + im)
        else:
            raw = np.stack([re, im], axis=-1).reshape(-1)
        if estimate is not None and estimate.llr_gain is not None:
            raw = round_shift(raw * estimate.llr_gain, estimate.gain_shift)
        llr = formats.saturate(raw, formats.LLR_SLOT_MAX)
        c = gold.sequence(cfg.rnti * (1 << 15) + cfg.data_id, llr.size).astype(bool)
        return np.where(c, -llr, llr).astype(np.int64)

    def process(self, item, grid, est_out, store):
        cfg = item.cfg
        context = item.context
        grid = np.asarray(grid, dtype=np.int64)
        store = np.asarray(store, dtype=np.int64)

        coded = cfg.coded_bits(self.tables)
        transformed = self.transform(item, grid, est_out, store)
        llr = self.slot_llrs(item, self.soft_values(item, transformed), est_out)
        assert llr.size == coded

        if item.first:
            self.pool.allocate(context, coded)
            acc = llr.copy()
        elif context in self.sums:
            acc = formats.saturate(self.sums[context] + llr, formats.LLR_ACC_MAX)
        else:
            # released context: the item is consumed without touching the sums
            return SlotSoft(llr=llr, acc=np.zeros(0, dtype=np.int64))

        soft = SlotSoft(llr=llr, acc=acc)
        if item.final:
            decoder = formats.decoder_input(acc, cfg.reps_log2)
            if item.link_ok:
                soft.record = formats.pack_handoff(context, item.slot, cfg.payload_bits, decoder)
            self.release(context)
        else:
            self.sums[context] = acc
        return soft


# ============================================================================
# RTL constant tables
# ============================================================================

def _hex(value, bits):
    return f"{bits}'h{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def rom_source():
    """SystemVerilog text of the plan, twiddle, input-order, sine and Gold tables."""
    lines = [
        "// " + "=" * 76,
        "// combiner_tables_pkg.sv : constant tables, generated by model/combiner.py",
        "// " + "=" * 76,
        "",
        "package combiner_tables_pkg;",
        "",
        "  typedef struct packed {",
        "    logic [7:0]       points;",
        "    logic [2:0]       passes;",
        "    logic [3:0][2:0]  radix;",
        "    logic [3:0][7:0]  span;",
        "    logic [3:0][7:0]  stride;",
        "    logic [5:0]       quarter;",
        "    logic [8:0]       twiddle_base;",
        "    logic [10:0]      order_base;",
        "  } plan_t;",
        "",
    ]

    twiddle_rows, order_rows = [], []
    plan_rows = []
    for m in PRB_COUNTS:
        points = 12 * m
        passes = plan(m)
        radix = [p.radix for p in passes] + [0] * (4 - len(passes))
        span = [p.span for p in passes] + [0] * (4 - len(passes))
        stride = [p.stride for p in passes] + [0] * (4 - len(passes))
        fields = ", ".join([
            _hex(points, 8), _hex(len(passes), 3),
            "{" + ", ".join(_hex(r, 3) for r in reversed(radix)) + "}",
            "{" + ", ".join(_hex(s, 8) for s in reversed(span)) + "}",
            "{" + ", ".join(_hex(s, 8) for s in reversed(stride)) + "}",
            _hex(points // 4, 6), _hex(len(twiddle_rows), 9), _hex(len(order_rows), 11)])
        plan_rows.append((m, fields))
        for cos, sin in quarter_table(points):
            twiddle_rows.append(((int(sin) & 0x3FFFF) << 18) | (int(cos) & 0x3FFFF))
        for n in input_order(m):
            order_rows.append(((int(n) // 12) << 4) | (int(n) % 12))

    lines += [
        "  localparam int TWIDDLE_ENTRIES = " + str(len(twiddle_rows)) + ";",
        "  localparam int ORDER_ENTRIES   = " + str(len(order_rows)) + ";",
        "",
        "  function automatic plan_t plan_of(input logic [4:0] prb_count);",
        "    case (prb_count)",
    ]
    for m, fields in plan_rows:
        lines.append(f"      5'd{m:<2} : plan_of = '{{{fields}}};")
    lines += [
        "      default : plan_of = '0;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic logic [35:0] twiddle_of(input logic [8:0] address);",
        "    case (address)",
    ]
    for address, word in enumerate(twiddle_rows):
        lines.append(f"      9'd{address:<3} : twiddle_of = {_hex(word, 36)};")
    lines += [
        "      default : twiddle_of = '0;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic logic [7:0] order_of(input logic [10:0] address);",
        "    case (address)",
    ]
    for address, word in enumerate(order_rows):
        lines.append(f"      11'd{address:<4} : order_of = {_hex(word, 8)};")
    lines += [
        "      default : order_of = '0;",
        "    endcase",
        "  endfunction",
        "",
        "  function automatic logic [16:0] sine_of(input logic [9:0] address);",
        "    case (address)",
    ]
    for address, value in enumerate(SINE_TABLE):
        lines.append(f"      10'd{address:<4} : sine_of = {_hex(value, 17)};")
    lines += [
        "      default : sine_of = '0;",
        "    endcase",
        "  endfunction",
        "",
    ]

    jump = gold_jump_columns()
    lines.append("  localparam logic [960:0] GOLD_JUMP = {")
    cols = [_hex(v, 31) for v in reversed(jump)]
    for start in range(0, len(cols), 4):
        tail = "," if start + 4 < len(cols) else ""
        lines.append("    " + ", ".join(cols[start:start + 4]) + tail)
    lines += ["  };", f"  localparam logic [30:0] GOLD_FIRST = {_hex(gold_first_state(), 31)};", "",
              "endpackage", ""]
    return "\n".join(lines)


def _lfsr_run(state, taps, steps):
    for _ in range(steps):
        new = 0
        for tap in taps:
            new ^= (state >> tap) & 1
        state = (state >> 1) | (new << 30)
    return state


def gold_jump_columns():
    """x2 state after N_C steps for each unit start state (bit i holds x2(n + i))."""
    return [_lfsr_run(1 << b, (0, 1, 2, 3), gold.N_C) for b in range(31)]


def gold_first_state():
    return _lfsr_run(1, (0, 3), gold.N_C)


def write_rom(path=None):
    path = Path(path) if path else Path(__file__).resolve().parent.parent / \
        "rtl" / "subsystem" / "combiner" / "combiner_tables_pkg.sv"
    path.write_text(rom_source())
    return path


if __name__ == "__main__":
    print(write_rom(sys.argv[1] if len(sys.argv) > 1 else None))
