# ============================================================================
# accept_stimulus.py : handoff records for the decoder testbench
# ============================================================================

import numpy as np

from model import formats
from model.decoder import construction, decode_record
from model.nr import uci

N_RB = 51


# ============================================================================
# Records on an AWGN channel
# ============================================================================

def awgn_soft(coded, snr_db, rng, scale=2.0):
    """BPSK over AWGN, soft bits of scale x LLR rounded and saturated to -127 .. 127."""
    signs = 1.0 - 2.0 * np.asarray(coded, dtype=float)
    sigma = 10 ** (-snr_db / 20.0)
    received = signs + sigma * rng.standard_normal(signs.size)
    llr = 2.0 * received / sigma ** 2
    return np.clip(np.floor(scale * llr + 0.5), -127, 127).astype(np.int64)


def encode(payload, coded_bits, tables, rng):
    """Coded bits of the payload, or random bits where the code cannot be built."""
    bits = np.asarray(payload, dtype=np.uint8)
    try:
        return np.asarray(uci.encode(bits, coded_bits, tables))
    except ValueError:
        pass

    # The encoder refuses an odd E split over two blocks. The decoder takes
    # floor(E / 2) a block, so the last bit is sent at random and must be ignored.
    if coded_bits % 2:
        try:
            head = np.asarray(uci.encode(bits, coded_bits - 1, tables))
            return np.append(head, rng.integers(0, 2))
        except ValueError:
            pass
    return rng.integers(0, 2, coded_bits)


def awgn_record(tables, rng, payload_bits, coded_bits, snr_db, entry=0, slot=0):
    payload = rng.integers(0, 2, payload_bits)
    soft = awgn_soft(encode(payload, coded_bits, tables, rng), snr_db, rng)
    return formats.pack_handoff(entry, slot, payload_bits, soft.tolist()), payload.tolist()


def soft_record(payload_bits, soft, entry=0, slot=0):
    return formats.pack_handoff(entry, slot, payload_bits, [int(v) for v in soft])


def expected(words, tables):
    return decode_record(words, tables)


# ============================================================================
# Records from the transmitter, channel and receiver model
# ============================================================================

def chain_records(tables, users, seed, slots=None, noise=1.0):
    """Handoff records of users sent through model.tx and model.channel.

    users is a list of (entry, UserConfig, start slot in the window, channel
    settings). The samples enter the receiver model at the bridge output with
    every slot checked good, so the link model is left out.
    """
    from model import channel, tx
    from model.bridge import CheckEvent, SlotBlock
    from model.receiver import Receiver

    rng = np.random.default_rng(seed)
    if slots is None:
        slots = max(start + cfg.repetitions for _, cfg, start, _ in users) + 1
    _, cfg, start, _ = users[0]
    first = (cfg.first_slot - start) % formats.SLOTS_PER_WRAP

    channels = []
    payloads = {}
    for entry, cfg, start, settings in users:
        payload = rng.integers(0, 2, cfg.payload_bits)
        payloads[entry] = payload.tolist()
        signal = tx.transmit_slots(cfg, payload, tables, N_RB)
        channels.append(channel.Channel(signal, start_slot=start, rng=int(rng.integers(1 << 31)),
                                        **settings))
    samples = channel.mix(channels, noise=noise, level=-15.0,
                          n_samples=slots * formats.SAMPLES_PER_SLOT,
                          rng=int(rng.integers(1 << 31)))

    blocks, events = [], []
    for index in range(slots):
        number = (first + index) % formats.SLOTS_PER_WRAP
        span = samples[:, index * formats.SAMPLES_PER_SLOT:(index + 1) * formats.SAMPLES_PER_SLOT]
        blocks.append(SlotBlock(number, span, np.ones(formats.SAMPLES_PER_SLOT, dtype=bool),
                                False, formats.SAMPLES_PER_SLOT))
        events.append(CheckEvent(number, True))
    entries = [(entry, cfg) for entry, cfg, _, _ in users]
    output = Receiver(tables, N_RB).run(blocks, events, entries)
    return output.records, payloads


# ============================================================================
# Code classes of the specification
# ============================================================================

MAX_CODED_BITS   = 4608
POLAR_PAYLOADS   = range(12, 1707)
RM_PAYLOADS      = range(3, 12)
MODES            = ("repeat", "puncture", "shorten")


def ceil_log2(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros(values.shape, dtype=np.int64)
    while np.any((1 << result) < values):
        result += (1 << result) < values
    return result


def polar_classes(payload_bits, max_coded_bits=MAX_CODED_BITS):
    """E values from A to the largest PUCCH, grouped by the code they select.

    The key is (C, log2 N, mode, CRC length, n_PC^wm), worked out from the code
    selection rules alone so that the model's own construction is checked against it.
    """
    coded = np.arange(payload_bits, max_coded_bits + 1)
    segments = np.where((payload_bits >= 1013) | ((payload_bits >= 360) & (coded >= 1088)), 2, 1)
    crc_bits = 6 if payload_bits <= 19 else 11
    info = (payload_bits + payload_bits % segments) // segments + crc_bits
    rate_matched = coded // segments

    log_e = ceil_log2(rate_matched)
    short = (8 * rate_matched <= 9 * (1 << (log_e - 1))) & (16 * info < 9 * rate_matched)
    n1 = np.where(short, log_e - 1, log_e)
    n2 = ceil_log2(8 * info)
    n_log2 = np.maximum(np.minimum(np.minimum(n1, n2), 10), 5)
    mode = np.where(rate_matched >= (1 << n_log2), 0, np.where(16 * info <= 7 * rate_matched, 1, 2))
    pc_wm = ((payload_bits <= 19) & (rate_matched - info + 3 > 192)).astype(int)

    packed = ((segments * 16 + n_log2) * 4 + mode) * 2 + pc_wm
    order = np.argsort(packed, kind="stable")
    codes, starts = np.unique(packed[order], return_index=True)
    classes = {}
    for code, values in zip(codes.tolist(), np.split(coded[order], starts[1:])):
        key = (code >> 7, (code >> 3) & 15, MODES[(code >> 1) & 3], crc_bits, code & 1)
        classes[key] = values.tolist()
    return classes


def fits(payload_bits, coded_bits, tables):
    try:
        construction.build(payload_bits, coded_bits, tables.polar_reliability)
    except construction.CodeError:
        return False
    return True


def pick_fitting(payload_bits, values, tables, rng):
    """A random E of the class whose code can be built, or None."""
    for coded_bits in rng.permutation(values):
        if fits(payload_bits, int(coded_bits), tables):
            return int(coded_bits)
    return None


def sweep_snr(payload_bits, coded_bits, rng):
    """SNR around the decoding threshold of the code rate, so that paths compete."""
    rate = min(1.0, (payload_bits + 11) / coded_bits)
    return float(10 * np.log10(rate) + rng.uniform(3.0, 9.0))


# ============================================================================
# Soft bits that steer the node decoder
# ============================================================================

NODE_STIMULI = ("awgn", "flat", "zero", "random", "pair")


def node_soft(kind, payload_bits, coded_bits, tables, rng, level):
    """Soft bits of one kind and the payload they carry.

    awgn is level dB above the rate's threshold. flat sends the codeword at
    magnitude level with one soft bit in eight of the wrong sign, so magnitudes
    and path metrics tie often. zero carries no information at all, and random
    is uniform in -level .. level with no codeword behind it. pair sends two
    payloads that differ in one bit at once, at magnitude level where their
    codewords agree and 0 where they differ, so two paths can end on equal metrics.
    """
    payload = rng.integers(0, 2, payload_bits)
    if kind == "awgn":
        rate = min(1.0, (payload_bits + 11) / coded_bits)
        coded = encode(payload, coded_bits, tables, rng)
        return awgn_soft(coded, 10 * np.log10(rate) + level, rng), payload.tolist()
    if kind == "flat":
        signs = 1 - 2 * encode(payload, coded_bits, tables, rng).astype(np.int64)
        signs[rng.random(coded_bits) < 0.125] *= -1
        return level * signs, payload.tolist()
    if kind == "zero":
        return np.zeros(coded_bits, dtype=np.int64), payload.tolist()
    if kind == "pair":
        other = payload.copy()
        other[rng.integers(payload_bits)] ^= 1
        first = encode(payload, coded_bits, tables, rng).astype(np.int64)
        second = encode(other, coded_bits, tables, rng).astype(np.int64)
        return np.where(first == second, level * (1 - 2 * first), 0), payload.tolist()
    return rng.integers(-level, level + 1, coded_bits), payload.tolist()
