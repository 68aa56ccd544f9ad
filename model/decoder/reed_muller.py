# ============================================================================
# reed_muller.py : (32, A) Reed-Muller decoder by fast Hadamard transform
# ============================================================================

import numpy as np

from .recovery import RM_LENGTH


# ============================================================================
# Code structure and timing
# ============================================================================

FIRST_ORDER  = 6     # column 0 (all ones) and the five index columns 1 .. 5
POINTS       = 32
LANES        = 2
BLOCK_CYCLES = POINTS // LANES

# decoder_rm cycles from start to done, outside the transform blocks
SCATTER_CYCLES = 34   # one bin a cycle, one register stage, then the first read
STREAM_LATENCY = 22   # first read to the first transform output
SEARCH_CYCLES  = 3    # magnitude, lane choice, best update


def coset_count(payload_bits):
    """Transforms needed, one for every combination of columns 6 .. A-1."""
    return 1 << max(0, payload_bits - FIRST_ORDER)


def decode_cycles(payload_bits):
    """dec_clk cycles of decoder_rm from the start cycle to the done cycle."""
    return (SCATTER_CYCLES + BLOCK_CYCLES * coset_count(payload_bits)
            + STREAM_LATENCY + SEARCH_CYCLES - 1)


def index_limit(payload_bits):
    """Number of transform outputs w that belong to a message of A bits."""
    if payload_bits >= FIRST_ORDER:
        return POINTS
    return 1 << max(0, payload_bits - 1)


# ============================================================================
# Basis
# ============================================================================

def split_basis(basis):
    """Bin of every code bit (columns 1 .. 5) and its coset bits (columns 6 .. 10)."""
    rows = np.asarray(basis, dtype=np.int64)[:RM_LENGTH]
    if rows.size != RM_LENGTH:
        raise ValueError(f"Reed-Muller basis: {rows.size} rows, expected {RM_LENGTH}")
    if not np.all(rows & 1):
        raise ValueError("Reed-Muller basis: column 0 is not all ones")
    bins = (rows >> 1) & (POINTS - 1)
    if np.unique(bins).size != POINTS:
        raise ValueError("Reed-Muller basis: columns 1 to 5 do not give every bin once")
    return bins, (rows >> FIRST_ORDER) & (POINTS - 1)


def hadamard(values):
    """Walsh-Hadamard transform in natural order, y[w] = sum x[j] (-1)^(w.j)."""
    data = np.array(values, dtype=np.int64)
    span = 1
    while span < data.shape[-1]:
        shaped = data.reshape(data.shape[:-1] + (-1, 2, span))
        low, high = shaped[..., 0, :].copy(), shaped[..., 1, :].copy()
        shaped[..., 0, :] = low + high
        shaped[..., 1, :] = low - high
        data = shaped.reshape(data.shape)
        span *= 2
    return data


def parity(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(FIRST_ORDER - 1):
        result ^= (values >> bit) & 1
    return result


# ============================================================================
# Decoder
# ============================================================================

def correlations(sums, basis, payload_bits):
    """Transform output y[r][w] of every coset r; message m = a_0 + 2 w + 64 r."""
    bins, cosets = split_basis(basis)
    values = np.zeros(POINTS, dtype=np.int64)
    high = np.zeros(POINTS, dtype=np.int64)
    values[bins] = np.asarray(sums, dtype=np.int64)[:RM_LENGTH]
    high[bins] = cosets
    count = coset_count(payload_bits)
    signs = 1 - 2 * parity(high[None, :] & np.arange(count)[:, None])
    return hadamard(signs * values[None, :])


def decode(sums, basis, payload_bits):
    """Message of largest correlation, the smallest m winning a tie.

    Returns the payload bits a_0 .. a_(A-1) and the correlation of the message.
    """
    outputs = correlations(sums, basis, payload_bits)[:, :index_limit(payload_bits)]
    count, limit = outputs.shape
    coset = np.repeat(np.arange(count), limit)
    index = np.tile(np.arange(limit), count)
    flat = outputs.reshape(-1)
    messages = (flat < 0).astype(np.int64) | (index << 1) | (coset << FIRST_ORDER)
    best = np.lexsort((messages, -np.abs(flat)))[0]
    message = int(messages[best])
    return [(message >> n) & 1 for n in range(payload_bits)], int(abs(flat[best]))
