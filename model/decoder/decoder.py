# ============================================================================
# decoder.py : record parse, decode and result record
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import formats
from . import construction, cycles, polar, recovery, reed_muller


RM_MAX_PAYLOAD = 11


@dataclass
class DecodeResult:
    words: list
    cycles: int
    payload: list = field(default_factory=list)
    status: int = formats.Status.OK


def make_decoder(code, list_size=None):
    """Node decoder of the RTL, or a plain list decoder of list_size paths."""
    if list_size is None:
        return polar.NodeDecoder(code, polar.LIST_SIZE)
    return polar.ListDecoder(code, list_size)


def decode_soft(payload_bits, soft, tables, list_size=None):
    """Payload and CRC result of one UCI from its E soft bits.

    list_size None selects the node decoder that the RTL implements, and a
    number selects plain list decoding with that many paths.
    """
    soft = np.asarray(soft, dtype=np.int64)
    if payload_bits <= RM_MAX_PAYLOAD:
        sums = recovery.reed_muller_channel(soft)
        payload, _ = reed_muller.decode(sums, tables.rm_basis, payload_bits)
        return payload, True

    try:
        code = construction.build(payload_bits, len(soft), tables.polar_reliability)
    except ValueError:
        return [0] * payload_bits, False
    decoder = make_decoder(code, list_size)
    joined = []
    passed = True
    for segment in range(code.segments):
        start = segment * code.segment_coded
        channel = recovery.polar_channel(soft[start:start + code.segment_coded], code)
        bits, ok = decoder.decode(channel)
        joined.extend(bits[:code.segment_payload])
        passed = passed and ok
    return joined[code.filler:], passed


def decode_record(words, tables, list_size=None):
    record = formats.unpack_handoff(words)
    payload_bits = record["payload_bits"]
    payload, passed = decode_soft(payload_bits, record["llrs"], tables, list_size)
    status = formats.Status.OK if passed else formats.Status.CRC_FAIL
    count = cycles.record_cycles(payload_bits, record["coded_bits"], tables)
    result = formats.pack_result(record["context"], record["slot"], status, payload_bits,
                                 payload, count)
    return DecodeResult(words=result, cycles=count, payload=payload, status=status)


# ============================================================================
# Handoff stream
# ============================================================================

FLUSH = "flush"


def decode_stream(stream, tables, list_size=None):
    """Results of a handoff stream of (word, last) pairs and FLUSH marks, in order.

    A flush voids the record whose last word has not been taken. Between
    records, words are dropped one at a time until one carries the record mark.
    """
    results = []
    words = []
    for item in stream:
        if item == FLUSH:
            words = []
            continue
        word, last = item
        if not words and (word >> 31 != formats.HANDOFF_MARK or last):
            continue
        words.append(word)
        if last:
            results.append(decode_record(words, tables, list_size))
            words = []
    return results
