# ============================================================================
# accept_codes.py : code lists of the sweep
# ============================================================================

import functools

import numpy as np

import accept_stimulus as stimulus
from model.decoder import construction

# payloads next to a change of CRC, segment count or code length
EDGE_PAYLOADS = (12, 19, 20, 359, 360, 1012, 1013, 1706)

# Codes with no rate-0 node, the densest of each length. No two-block code has one.
DENSE = [(20, 32), (53, 64), (117, 128), (245, 256), (501, 512), (1012, 1024), (1012, 1027),
         (1007, 1023)]

# Two-block shortening at N = 512 needs K <= E_r < 512, which no payload of two
# blocks reaches, so the rules name this class but no code can be built in it.
UNFIT_KEYS = {(2, 9, "shorten", 11, 0)}


# ============================================================================
# Case lists
# ============================================================================

@functools.lru_cache(maxsize=None)
def all_classes():
    return {a: stimulus.polar_classes(a) for a in stimulus.POLAR_PAYLOADS}


def class_keys():
    return sorted({key for classes in all_classes().values() for key in classes})


def reed_muller_cases(rng, full):
    cases = []
    for payload_bits in stimulus.RM_PAYLOADS:
        if full:
            values = list(range(1, 97)) + rng.integers(97, stimulus.MAX_CODED_BITS + 1, 16).tolist()
        else:
            values = [payload_bits, 32, int(rng.integers(33, stimulus.MAX_CODED_BITS + 1))]
        cases.extend((payload_bits, int(e), None) for e in values)
    return cases


def representative_cases(tables):
    """Two codes of every class key, one at its smallest payload, plus the edge payloads."""
    rng = np.random.default_rng(61)
    classes = all_classes()
    cases = []
    for key in class_keys():
        holders = [a for a in stimulus.POLAR_PAYLOADS if key in classes[a]]
        for payload_bits in (holders[0], int(rng.choice(holders))):
            coded_bits = stimulus.pick_fitting(payload_bits, classes[payload_bits][key], tables, rng)
            if coded_bits is not None:
                cases.append((payload_bits, coded_bits, key))
    for payload_bits in EDGE_PAYLOADS:
        for key in sorted(classes[payload_bits]):
            coded_bits = stimulus.pick_fitting(payload_bits, classes[payload_bits][key], tables, rng)
            if coded_bits is not None:
                cases.append((payload_bits, coded_bits, key))
    return reed_muller_cases(rng, full=False) + cases


FULL_CASES = []


def full_cases(tables):
    """One code of every payload and class, and Reed-Muller on every short E."""
    if FULL_CASES:
        return FULL_CASES
    cases = reed_muller_cases(np.random.default_rng(62), full=True)
    for payload_bits, classes in all_classes().items():
        rng = np.random.default_rng(payload_bits)
        for key in sorted(classes):
            coded_bits = stimulus.pick_fitting(payload_bits, classes[key], tables, rng)
            if coded_bits is not None:
                cases.append((payload_bits, coded_bits, key))
    FULL_CASES.extend(cases)
    return FULL_CASES


def every_node_decoded(payload_bits, coded_bits, tables):
    """True when no four-leaf node of the block is rate-0, so the node list is full."""
    if payload_bits <= 11:
        return False
    code = construction.build(payload_bits, coded_bits, tables.polar_reliability)
    return all(np.any(code.bit_type[4 * node:4 * node + 4]) for node in range(code.n // 4))


def split_full(cases, tables):
    """Cases with a rate-0 node somewhere, and those without."""
    sparse = [case for case in cases if not every_node_decoded(case[0], case[1], tables)]
    full = [case for case in cases if every_node_decoded(case[0], case[1], tables)]
    return sparse, full
