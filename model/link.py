# ============================================================================
# link.py : link pair serializer with clock drops, slips and outages
# ============================================================================

import numpy as np

from model.formats import SAMPLES_PER_SLOT, SLOTS_PER_WRAP

BITS_PER_SAMPLE = 16
GROUPS          = ("L", "R")
GROUP_ANTENNAS  = {"L": (0, 1), "R": (2, 3)}
SYNC_FIELD      = 0xFF
NUMBER_BITS     = 15


# ============================================================================
# Frame word
# ============================================================================

def frame_words(numbers, first_slot, slot_samples=SAMPLES_PER_SLOT):
    """Frame words of samples numbered from sample 0 of first_slot (a count or an array)."""
    numbers = np.arange(numbers) if np.ndim(numbers) == 0 else np.asarray(numbers, dtype=np.int64)
    index = numbers % slot_samples
    slot = (first_slot + numbers // slot_samples) % SLOTS_PER_WRAP
    position = index % 16
    shift = np.clip(NUMBER_BITS - 1 - position, 0, None)
    number_bit = np.where(position < NUMBER_BITS, (slot >> shift) & 1, 0)
    words = (SYNC_FIELD << 8) | ((index == 0) << 6) | ((position == 0) << 5) | (number_bit << 4)
    return words.astype(np.int64)


def word_bits(words):
    """16-bit words to a bit array, MSB first."""
    shifts = np.arange(BITS_PER_SAMPLE - 1, -1, -1)
    return ((words[:, None].astype(np.int64) >> shifts) & 1).reshape(-1).astype(np.uint8)


# ============================================================================
# Serializer
# ============================================================================

def serialize(samples, first_slot, drops=(), slips=(), outages=(), slot_samples=SAMPLES_PER_SLOT):
    """Antenna samples to per-group pin bit streams.

    samples is int64 (4, n, 2) starting at a slot boundary. A drop is
    (group, first_bit, n_bits) with both counts even, and removes the
    forwarded clock for those bit times. A slip is (group, sample) and removes
    the clock for exactly one sample period. group is "L", "R" or "LR".

    An outage is (first_sample, n_samples). Both groups stop clock, frame and
    data before that sample of the stream for n_samples sample periods, and
    the frame's slot count runs on through the stopped time, as it does at
    the sending end. The stopped time is not held in the streams. It is listed
    in "gaps" as (bit, n_bits), n_bits of stopped clock before stream bit bit.

    Returns {"L": bits, "R": bits, "masks": {"L": mask, "R": mask}, "gaps": gaps}.
    """
    samples = np.asarray(samples, dtype=np.int64)
    n_samples = samples.shape[1]
    n_bits = n_samples * BITS_PER_SAMPLE

    # Frame count through outages
    numbers = np.arange(n_samples, dtype=np.int64)
    gaps = []
    for first, count in sorted(outages):
        if not 0 < first < n_samples or count <= 0:
            raise ValueError("an outage must start inside the stream and last at least one sample")
        numbers[first:] += count
        gaps.append((first * BITS_PER_SAMPLE, count * BITS_PER_SAMPLE))
    frame = word_bits(frame_words(numbers, first_slot, slot_samples))

    result = {"masks": {}, "gaps": gaps}
    for group in GROUPS:
        lanes = [frame]
        for antenna in GROUP_ANTENNAS[group]:
            for part in (0, 1):
                lanes.append(word_bits(samples[antenna, :, part] & 0xFFFF))
        bits = lanes[1] | (lanes[2] << 1) | (lanes[3] << 2) | (lanes[4] << 3) | (lanes[0] << 4)
        result[group] = bits.astype(np.uint8)
        result["masks"][group] = np.ones(n_bits, dtype=bool)

    for group, first_bit, count in drops:
        if first_bit % 2 or count % 2:
            raise ValueError("a drop must cover whole clock cycles")
        for name in group:
            result["masks"][name][first_bit:first_bit + count] = False

    for group, sample in slips:
        for name in group:
            start = sample * BITS_PER_SAMPLE
            result["masks"][name][start:start + BITS_PER_SAMPLE] = False

    return result


def stopped_before(bits, gaps):
    """Bit times of stopped clock ahead of each stream bit index."""
    if not gaps:
        return np.zeros(np.shape(bits), dtype=np.int64)
    starts = np.array([bit for bit, _ in gaps], dtype=np.int64)
    total = np.cumsum([count for _, count in gaps], dtype=np.int64)
    passed = np.searchsorted(starts, bits, side="right")
    return np.where(passed > 0, total[np.maximum(passed - 1, 0)], 0)
