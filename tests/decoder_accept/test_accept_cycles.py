# ============================================================================
# test_accept_cycles.py : core cycle count from the stated parts
# ============================================================================

import pytest

import node_reference
from model.decoder import construction, cycles
from model.decoder.construction import FROZEN, INFO
from accept_codes import full_cases, representative_cases

FULL_LOAD_CODES = [(219, 288), (449, 576)]


def step_cycles(stage):
    return (1 << (stage - 3)) + (3 if stage >= 5 else 1)


def stated_core_cycles(code):
    """Core cycles of one block, summed from the parts listed for the cycle count."""
    n = code.n_log2
    types = [[int(t) for t in code.bit_type[4 * node:4 * node + 4]] for node in range(code.n // 4)]
    decoded = [node for node in range(code.n // 4) if any(t != FROZEN for t in types[node])]

    # first step, f at stage n, and the list read
    total = step_cycles(n) + 1
    previous = None
    for node in decoded:
        if previous is None:
            stages = ([n] if node >> (n - 3) & 1 else []) + list(range(n - 1, 2, -1))
        else:
            top = 3 + (previous ^ node).bit_length() - 1
            stages = list(range(top, 2, -1))
        total += sum(step_cycles(stage) for stage in stages)

        info = sum(1 for t in types[node] if t == INFO)
        general = node_reference.node_kind(types[node]) in ("general", "forced")
        total += 5 + (1 << info) if general else 4
        previous = node

    last_info = sum(1 for t in types[decoded[-1]] if t == INFO)
    return total + last_info + 1


def polar_codes(cases, tables):
    for payload_bits, coded_bits, key in cases:
        if key is not None:
            yield construction.build(payload_bits, coded_bits, tables.polar_reliability)


def test_core_cycles_of_representative_codes(tables):
    codes = list(polar_codes(representative_cases(tables), tables))
    codes += [construction.build(a, e, tables.polar_reliability) for a, e in FULL_LOAD_CODES]
    for code in codes:
        assert cycles.core_schedule(code)[0] == stated_core_cycles(code), \
            (code.payload_bits, code.coded_bits)


def test_codes_hold_general_and_forced_nodes(tables):
    # a wrong cost of a general or forced node must change the count above
    code = construction.build(13, 28, tables.polar_reliability)
    kinds = {node_reference.node_kind([int(t) for t in code.bit_type[4 * j:4 * j + 4]])
             for j in range(code.n // 4)}
    assert {"general", "forced"} <= kinds


@pytest.mark.slow
def test_core_cycles_of_every_code(tables):
    for code in polar_codes(full_cases(tables), tables):
        assert cycles.core_schedule(code)[0] == stated_core_cycles(code), \
            (code.payload_bits, code.coded_bits)
