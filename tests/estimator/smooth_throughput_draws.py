# ============================================================================
# smooth_throughput_draws.py : full-slot clocks over redrawn phases and noise
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path[:0] = [str(Path(__file__).resolve().parents[2]), str(Path(__file__).resolve().parents[1]),
                str(Path(__file__).resolve().parent)]

from conftest import require_tool
from model import formats
from model import tables as table_file

import estimator_bench as bench
from test_estimator import FULL_LOAD_USERS, slot_spans

FIRST_SLOT  = 300
REPETITIONS = 4
SNR_DB      = 30.0


def full_load_case(tables, draw):
    """The throughput case with the stated amplitudes, and with phases and noise
    of their own unless draw is None."""
    rng = np.random.default_rng(5)
    users = bench.make_users(FULL_LOAD_USERS, rng)
    for user in users:
        amplitude = np.round(np.abs(user.channel) * bench.GRID_SCALE) / bench.GRID_SCALE
        phase = np.angle(user.channel)
        if draw is not None:
            phase = 2 * np.pi * np.random.default_rng([700 + draw, user.context]).random(phase.shape)
        user.channel = amplitude * np.exp(1j * phase)
    if draw is not None:
        rng = np.random.default_rng(900 + draw)

    slots, grids, items = [], [], []
    for repetition in range(REPETITIONS):
        slot = (FIRST_SLOT + repetition) % formats.SLOTS_PER_WRAP
        slots.append(slot)
        grids.append(bench.slot_grid(users, tables, slot, repetition, rng, SNR_DB))
        items.append([bench.work_item(user, slot, repetition) for user in users])
    return bench.Scenario(users, slots, grids, items)


def measure(binary, tables, draw):
    case = full_load_case(tables, draw)
    estimator, outputs = bench.run_model(case, tables, smooth=True)
    name = "draw_stated" if draw is None else f"draw_{draw}"
    case_dir = bench.BUILD / "cases" / name
    width = bench.write_case(case_dir, case, tables)
    log = bench.run_bench(binary, case_dir, seed=1, stall=0)
    if log["bits"] != width or log["errors"]:
        raise RuntimeError(f"{name}: item width {log['bits']} against {width}, "
                           f"errors {log['errors']}")
    problems = bench.compare(log, outputs, estimator, range(len(case.users)))
    if problems:
        raise RuntimeError(f"{name}: {len(problems)} mismatches against the model, "
                           f"first {problems[0]}")
    return slot_spans(log, len(case.users))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", type=int, default=0, help="first draw number")
    parser.add_argument("--draws", type=int, default=32, help="number of draws")
    args = parser.parse_args(argv)

    tables = table_file.load()
    binary = bench.build_bench(require_tool("verilator"), 2, smooth=True)
    stated = measure(binary, tables, None)
    print("stated draw", stated)
    spans = []
    for draw in range(args.first, args.first + args.draws):
        spans.append(measure(binary, tables, draw))
        print(f"draw {draw}", spans[-1], flush=True)
    for repetition, reference in enumerate(stated):
        moves = [row[repetition] - reference for row in spans]
        print(f"repetition {repetition}: stated draw {reference}, others {min(moves):+d} "
              f"to {max(moves):+d} clocks")


if __name__ == "__main__":
    main()
