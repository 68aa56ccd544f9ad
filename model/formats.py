# ============================================================================
# formats.py : record layouts shared by the model units
# ============================================================================

from dataclasses import dataclass, field
from enum import IntEnum


# ============================================================================
# Numerology
# ============================================================================

SAMPLES_PER_SLOT   = 15360
SYMBOLS_PER_SLOT   = 14
FFT_SIZE           = 1024
CP_FIRST           = 88
CP_OTHER           = 72
FFT_WINDOW_ADVANCE = 36
SLOTS_PER_WRAP     = 20480
CORE_CLOCKS_PER_SLOT = 23040

GRID_COLUMNS       = 16
GRID_SUBCARRIERS   = GRID_COLUMNS * 12
UNUSED_PRB         = 127
ANTENNAS           = 4

USER_ENTRIES       = 32
MAX_ACTIVE_USERS   = 16
STORE_UNITS        = 48
ACCUMULATOR_VALUES = 4608

LLR_SLOT_MAX       = 127
LLR_ACC_MAX        = 1023
LLR_DECODER_MAX    = 127

FORMAT3_PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16)


def symbol_start(symbol):
    """First sample of a symbol's cyclic prefix within the slot."""
    if symbol == 0:
        return 0
    return CP_FIRST + FFT_SIZE + (symbol - 1) * (CP_OTHER + FFT_SIZE)


def cp_length(symbol):
    return CP_FIRST if symbol == 0 else CP_OTHER


def fft_window_start(symbol):
    return symbol_start(symbol) + cp_length(symbol) - FFT_WINDOW_ADVANCE


def fft_bin(subcarrier, n_rb):
    return (subcarrier - 6 * n_rb) % FFT_SIZE


# ============================================================================
# Status codes
# ============================================================================

class Status(IntEnum):
    OK        = 0
    CRC_FAIL  = 1
    LINK_LOST = 2
    REJECTED  = 3
    FLUSHED   = 4


class LossCause(IntEnum):
    CLOCK_LOST     = 0
    SYNC_ERROR     = 1
    FIFO_OVERFLOW  = 2
    FIFO_UNDERFLOW = 3
    BOUNDARY_CHECK = 4


# ============================================================================
# Fixed-point helpers
# ============================================================================

def round_shift(value, shift):
    """Arithmetic right shift with round half up; works on ints and int64 arrays."""
    if shift <= 0:
        return value << (-shift) if shift < 0 else value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    """Clamp to -limit .. limit (symmetric)."""
    import numpy as np
    if isinstance(value, (int, np.integer)):
        return max(-limit, min(limit, int(value)))
    return np.clip(value, -limit, limit)


def decoder_input(accumulated, reps_log2):
    return saturate(round_shift(accumulated, reps_log2), LLR_DECODER_MAX)


# ============================================================================
# User configuration
# ============================================================================

@dataclass
class UserConfig:
    format4: int = 0
    n_symb: int = 14
    start_symbol: int = 0
    add_dmrs: int = 0
    pi2bpsk: int = 0
    reps_log2: int = 1
    first_slot: int = 0
    start_prb: int = 0
    second_hop_prb: int = 0
    n_prb: int = 1
    occ_len4: int = 0
    occ_index: int = 0
    payload_bits: int = 12
    rnti: int = 0
    data_id: int = 0
    hop_id: int = 0
    group_hopping: int = 0

    # Read only by the earlier estimator and combiner, which the RTL still implements.
    # The receiver's own scaling ignores it.
    llr_shift: int = 0

    @property
    def repetitions(self):
        return 1 << self.reps_log2

    @property
    def qm(self):
        return 1 if self.pi2bpsk else 2

    @property
    def n_sf(self):
        return 4 if self.occ_len4 else 2

    @property
    def prbs(self):
        return 1 if self.format4 else self.n_prb

    def last_slot(self):
        return (self.first_slot + self.repetitions - 1) % SLOTS_PER_WRAP

    def hop_prb(self, repetition):
        return self.start_prb if repetition % 2 == 0 else self.second_hop_prb

    def dmrs_mask(self, tables):
        """Bit l set where PUCCH symbol l carries DMRS (TS 38.211 Table 6.4.1.3.3.2-1)."""
        return int(tables.dmrs_symbols[(self.n_symb - 4) * 2 + self.add_dmrs])

    def dmrs_symbols(self, tables):
        mask = self.dmrs_mask(tables)
        return [l for l in range(self.n_symb) if (mask >> l) & 1]

    def data_symbols(self, tables):
        mask = self.dmrs_mask(tables)
        return [l for l in range(self.n_symb) if not (mask >> l) & 1]

    def coded_bits(self, tables):
        """E, the number of rate-matched coded bits of the UCI codeword."""
        n_data = len(self.data_symbols(tables))
        if self.format4:
            return (12 // self.n_sf) * n_data * self.qm
        return self.n_prb * 12 * n_data * self.qm

    def validate(self):
        problems = []
        if not 4 <= self.n_symb <= 14:
            problems.append("n_symb out of 4..14")
        if self.start_symbol + self.n_symb > 14:
            problems.append("start_symbol + n_symb exceeds 14")
        if self.reps_log2 not in (1, 2, 3):
            problems.append("reps_log2 not 1..3")
        if self.format4 and self.n_prb != 1:
            problems.append("format 4 uses one PRB")
        if not self.format4 and self.n_prb not in FORMAT3_PRB_COUNTS:
            problems.append("format 3 PRB count not 2^a 3^b 5^c up to 16")
        if self.format4 and self.occ_index >= self.n_sf:
            problems.append("occ_index out of range")
        if not 3 <= self.payload_bits <= 1706:
            problems.append("payload_bits out of 3..1706")
        return problems


# ============================================================================
# Work item and estimator output
# ============================================================================

@dataclass
class WorkItem:
    cfg: UserConfig
    context: int
    slot: int
    buffer: int
    repetition: int
    first: bool
    final: bool
    column: int
    units: list = field(default_factory=list)
    link_ok: bool = True

    @property
    def hop(self):
        return self.repetition & 1

    @property
    def last_symbol(self):
        return self.cfg.start_symbol + self.cfg.n_symb - 1


@dataclass
class EstimateOut:
    theta0: int
    dtheta: int
    scale_shift: int = None
    llr_gain: int = None
    gain_shift: int = None


# ============================================================================
# Handoff record (36-bit words)
# ============================================================================

HANDOFF_MARK = 0b10110


def pack_handoff(context, slot, payload_bits, llrs):
    coded = len(llrs)
    words = [
        (context & 0x1F) | ((slot & 0x7FFF) << 5) | ((payload_bits & 0x7FF) << 20)
        | (HANDOFF_MARK << 31),
        (coded & 0x1FFF) | (1 << 13),
    ]
    for base in range(0, coded, 4):
        word = 0
        for lane, value in enumerate(llrs[base:base + 4]):
            word |= (int(value) & 0xFF) << (8 * lane)
        words.append(word)
    return words


def unpack_handoff(words):
    head, info = words[0], words[1]
    if head >> 31 != HANDOFF_MARK:
        raise ValueError("handoff record mark missing")
    coded = info & 0x1FFF
    llrs = []
    for word in words[2:]:
        for lane in range(4):
            byte = (word >> (8 * lane)) & 0xFF
            llrs.append(byte - 256 if byte & 0x80 else byte)
    return {
        "context": head & 0x1F,
        "slot": (head >> 5) & 0x7FFF,
        "payload_bits": (head >> 20) & 0x7FF,
        "coded_bits": coded,
        "link_ok": (info >> 13) & 1,
        "llrs": llrs[:coded],
    }


# ============================================================================
# Result record (32-bit words)
# ============================================================================

def pack_result(entry, slot, status, payload_bits, payload=None, cycles=0):
    words = [
        (entry & 0x1F) | ((slot & 0x7FFF) << 5) | ((int(status) & 0x7) << 20),
        (payload_bits & 0x7FF) | (min(cycles, 0xFFFF) << 16),
    ]
    if status in (Status.OK, Status.CRC_FAIL):
        bits = list(payload) if payload is not None else [0] * payload_bits
        for base in range(0, payload_bits, 32):
            word = 0
            for offset, bit in enumerate(bits[base:base + 32]):
                word |= (int(bit) & 1) << (31 - offset)
            words.append(word)
    return words


def unpack_result(words):
    status = Status((words[0] >> 20) & 0x7)
    payload_bits = words[1] & 0x7FF
    payload = []
    for word in words[2:]:
        payload.extend((word >> (31 - offset)) & 1 for offset in range(32))
    return {
        "entry": words[0] & 0x1F,
        "slot": (words[0] >> 5) & 0x7FFF,
        "status": status,
        "payload_bits": payload_bits,
        "cycles": words[1] >> 16,
        "payload": payload[:payload_bits] if status in (Status.OK, Status.CRC_FAIL) else [],
    }
