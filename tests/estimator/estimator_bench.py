# ============================================================================
# estimator_bench.py : stimulus, model run and RTL bench for the estimator
# ============================================================================

import dataclasses
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import formats
from model.estimator import Estimator, EstimatorV2
from model.nr import sequences

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("ESTIMATOR_BENCH_BUILD", ROOT / "build" / "estimator"))
RTL_DIR = ROOT / "rtl" / "subsystem" / "estimator"
RTL_FILES = [
    ROOT / "rtl" / "subsystem" / "pucch_pkg.sv",
    RTL_DIR / "est_pkg.sv",
    RTL_DIR / "est_gold.sv",
    RTL_DIR / "est_setup.sv",
    RTL_DIR / "est_cordic.sv",
    RTL_DIR / "est_store.sv",
    RTL_DIR / "est_core.sv",
    RTL_DIR / "pucch_estimator.sv",
    ROOT / "rtl" / "wrappers" / "asic" / "sram_sdp.sv",
    ROOT / "rtl" / "wrappers" / "asic" / "rom_sp.sv",
]
SMOOTH_FILES = [path for path in RTL_FILES if path.name not in ("est_core.sv", "pucch_estimator.sv")]
SMOOTH_FILES[-2:-2] = [RTL_DIR / "est_scale.sv", RTL_DIR / "est_smooth_core.sv",
                       RTL_DIR / "pucch_estimator_smooth.sv"]
BENCH = Path(__file__).resolve().parent / "tb_estimator.sv"

SYMBOL_RATE = 28000.0
GRID_SCALE = 3000.0


# ============================================================================
# Users and grids
# ============================================================================

@dataclass
class User:
    cfg: formats.UserConfig
    context: int
    column: int
    units: list
    frequency: float
    channel: np.ndarray = field(default=None)


def make_users(specs, rng):
    users = []
    for spec in specs:
        user = User(**spec)
        # Independent flat channel per hop group and antenna
        user.channel = (rng.standard_normal((2, 4)) + 1j * rng.standard_normal((2, 4))) / np.sqrt(2)
        users.append(user)
    return users


def slot_grid(users, tables, slot, repetition, rng, snr_db):
    """One slot of the grid, (4, 14, 192, 2) int64, with DMRS of every user."""
    grid = np.zeros((4, 14, 192), dtype=complex)
    for user in users:
        cfg = user.cfg
        k = np.arange(12 * cfg.prbs)
        window = np.exp(-2j * np.pi * 36 * k / 1024)
        for pos in sequences.dmrs_positions(cfg, tables):
            symbol = cfg.start_symbol + pos
            reference = sequences.dmrs_sequence(cfg, slot, pos, tables)
            drift = np.exp(2j * np.pi * user.frequency * (repetition * 14 + symbol) / SYMBOL_RATE)
            for antenna in range(4):
                grid[antenna, symbol, user.column * 12 + k] += (
                    GRID_SCALE * user.channel[repetition & 1, antenna] * window * reference * drift)
    sigma = GRID_SCALE * 10 ** (-snr_db / 20) / np.sqrt(2)
    grid += sigma * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    out = np.stack([np.round(grid.real), np.round(grid.imag)], axis=-1).astype(np.int64)
    return np.clip(out, -(1 << 17), (1 << 17) - 1)


def work_item(user, slot, repetition):
    cfg = user.cfg
    return formats.WorkItem(cfg=cfg, context=user.context, slot=slot, buffer=slot & 1,
                            repetition=repetition, first=repetition == 0,
                            final=repetition == cfg.repetitions - 1, column=user.column,
                            units=list(user.units) + [0] * (16 - len(user.units)))


@dataclass
class Scenario:
    users: list
    slots: list
    grids: list
    items: list


def build_scenario(specs, slot_count, first_slot, seed, snr_db=30.0, tables=None):
    rng = np.random.default_rng(seed)
    users = make_users(specs, rng)
    slots, grids, items = [], [], []
    for repetition in range(slot_count):
        slot = (first_slot + repetition) % formats.SLOTS_PER_WRAP
        slots.append(slot)
        grids.append(slot_grid(users, tables, slot, repetition, rng, snr_db))
        items.append([work_item(user, slot, repetition) for user in users])
    return Scenario(users, slots, grids, items)


def run_model(scenario, tables, start=0, smooth=False):
    """Model outputs of the items from index start on, with a fresh estimator.

    Every item goes to the model, lost ones too, because a lost first slot of a
    hop group clears part of the entry's state. The second algorithm adds the
    shift, gain and gain shift of the soft-bit scale.
    """
    estimator = EstimatorV2(tables) if smooth else Estimator(tables)
    outputs = []
    index = 0
    for grid, items in zip(scenario.grids, scenario.items):
        for item in items:
            index += 1
            if index <= start:
                continue
            out = estimator.process(item, grid)
            scale = (out.scale_shift, out.llr_gain, out.gain_shift) if smooth else ()
            outputs.append((item.context, out.theta0, out.dtheta, item.slot, *scale))
    return estimator, outputs


# ============================================================================
# Entry reused after a lost repetition
# ============================================================================

REUSED_ENTRY = 13
EARLIER_UNIT = 20


def reused_entry_case(tables, lost=0, later_unit=21, noise_sigma=200.0, later_amplitude=900.0,
                      later_phases=(0.0, 0.0, 0.0, 0.0), later_hop_id=0, first_slot=360,
                      seed=29):
    """User X, 2 repetitions, then user Y on the same entry with repetition lost not received.

    Each slot holds the grid of one user: a flat channel of one amplitude with
    a phase per antenna (in turns, Y only), a frequency offset and noise of
    noise_sigma on each of I and Q. users holds the user of each slot.
    """
    def config(reps_log2, first, hop_id):
        return formats.UserConfig(n_symb=14, add_dmrs=1, n_prb=1, start_prb=5,
                                  second_hop_prb=9, reps_log2=reps_log2, first_slot=first,
                                  payload_bits=20, hop_id=hop_id)

    earlier = config(1, first_slot, 0)
    later = config(2, first_slot + 4, later_hop_id)
    rng = np.random.default_rng(seed)
    snr_db = 20 * np.log10(GRID_SCALE / (np.sqrt(2) * noise_sigma))
    flat = np.ones(4)
    turned = np.exp(2j * np.pi * np.asarray(later_phases))
    phases = [(earlier, EARLIER_UNIT, 6000.0 * flat, 300.0, repetition) for repetition in range(2)]
    phases += [(later, later_unit, later_amplitude * turned, -250.0, repetition)
               for repetition in range(4)]

    users, slots, grids, items = [], [], [], []
    for cfg, unit, antennas, frequency, repetition in phases:
        slot = cfg.first_slot + repetition
        user = User(cfg=cfg, context=REUSED_ENTRY, column=cfg.hop_prb(repetition), units=[unit],
                    frequency=frequency, channel=np.tile(antennas / GRID_SCALE, (2, 1)))
        users.append(user)
        slots.append(slot)
        grids.append(slot_grid([user], tables, slot, repetition, rng, snr_db))
        item = work_item(user, slot, repetition)
        lost_here = cfg is later and repetition == lost
        items.append([dataclasses.replace(item, link_ok=not lost_here)])
    return Scenario(users, slots, grids, items)


def true_channel(user, repetition, symbols):
    """Channel of a one-PRB user (antenna, symbol, subcarrier) as slot_grid places it."""
    k = np.arange(12)
    window = np.exp(-2j * np.pi * 36 * k / 1024)
    drift = np.exp(2j * np.pi * user.frequency * (repetition * 14 + np.asarray(symbols))
                   / SYMBOL_RATE)
    antennas = GRID_SCALE * user.channel[repetition & 1]
    return antennas[:, None, None] * drift[None, :, None] * window[None, None, :]


def estimated_channel(row, store, unit, hop, symbols):
    """store x exp(j 2 pi (theta0 + dtheta l) / 65,536) of a one-PRB user from a log row."""
    theta0, dtheta = row[2], row[3]
    words = np.array([[complex(*store[(unit, hop, antenna, carrier)]) for carrier in range(12)]
                      for antenna in range(4)])
    turn = np.exp(2j * np.pi * (theta0 + dtheta * np.asarray(symbols)) / 65536)
    return words[:, None, :] * turn[None, :, None]


def prefix_logs(case, tables, name, binary):
    """RTL log of the first n slots of the case for every n, so that the store
    dump of log n - 1 holds the words right after item n - 1."""
    logs = []
    for count in range(1, len(case.items) + 1):
        prefix = Scenario(case.users[:count], case.slots[:count], case.grids[:count],
                          case.items[:count])
        case_dir = BUILD / "cases" / f"{name}_{count}"
        width = write_case(case_dir, prefix, tables)
        log = run_bench(binary, case_dir)
        if log["bits"] != width or log["errors"]:
            raise RuntimeError(f"{name}_{count}: item width {log['bits']} against {width}, "
                               f"errors {log['errors']}")
        logs.append(log)
    return logs


def reused_entry_problems(case, tables, logs, noise_sigma, smooth=False):
    """Mismatches against the model, and estimates off their own user's channel, as two lists.

    Log n - 1 is checked against the model given the first n items, lost ones
    included, on every estimate and every word of the units in use. Each item
    with link_ok high is then checked against the channel of its own user,
    independently of the model.
    """
    units = sorted({user.units[0] for user in case.users})
    model_problems, channel_problems = [], []

    # Bit for bit
    for count, log in enumerate(logs, start=1):
        prefix = Scenario(case.users[:count], case.slots[:count], case.grids[:count],
                          case.items[:count])
        estimator, outputs = run_model(prefix, tables, smooth=smooth)
        model_problems += [f"model, after item {count - 1}: {text}"
                           for text in compare(log, outputs, estimator, units)]

    # Own channel at every PUCCH symbol, subcarrier and antenna. A store word
    # averages at least four DMRS elements, so 6 sigma / 2 bounds its noise at
    # every point; 1 % of the amplitude covers the 1/2,048 turn steps of the
    # cosine table and the rounding of dtheta over 13 symbols.
    for index, (items, user, log) in enumerate(zip(case.items, case.users, logs)):
        item = items[0]
        if not item.link_ok:
            continue
        amplitude = GRID_SCALE * np.max(np.abs(user.channel))
        tolerance = 6 * noise_sigma / 2 + 0.01 * amplitude
        if len(log["outputs"]) != index + 1:
            channel_problems.append(f"channel, item {index}: {len(log['outputs'])} estimates")
            continue
        row = log["outputs"][-1]
        symbols = np.arange(user.cfg.start_symbol, user.cfg.start_symbol + user.cfg.n_symb)
        estimate = estimated_channel(row, log["store"], user.units[0], item.hop, symbols)
        truth = true_channel(user, item.repetition, symbols)
        errors = np.abs(estimate - truth)
        if errors.max() > tolerance:
            point = np.unravel_index(np.argmax(errors), errors.shape)
            antenna, symbol, carrier = point
            channel_problems.append(
                f"channel, item {index} (repetition {item.repetition}, hop {item.hop}): "
                f"{estimate[point]:.0f} against {truth[point]:.0f}, error {errors.max():.0f} "
                f"over {tolerance:.0f} at symbol {symbols[symbol]}, subcarrier {carrier}, "
                f"antenna {antenna}; theta0 {row[2]}, dtheta {row[3]}")
    return model_problems, channel_problems


# ============================================================================
# Later slots of a hop group lost
# ============================================================================

LOST_SLOTS_ENTRY = 3
LOST_SLOTS_UNIT  = 4


def lost_slots_case(tables, lost, frequency, noise_sigma=10.0, phases=(0.0, 0.0, 0.0, 0.0),
                    first_slot=100, seed=31):
    """One user of 8 repetitions with the repetitions in lost not received.

    The channel is flat, 3,000 in amplitude with a phase per antenna (in turns)
    in both hop groups, with a frequency offset and noise of noise_sigma on
    each of I and Q. users holds the user once for each slot.
    """
    cfg = formats.UserConfig(n_symb=14, add_dmrs=1, n_prb=1, start_prb=5, second_hop_prb=9,
                             reps_log2=3, first_slot=first_slot, payload_bits=20, hop_id=77)
    rng = np.random.default_rng(seed)
    snr_db = 20 * np.log10(GRID_SCALE / (np.sqrt(2) * noise_sigma))
    antennas = np.exp(2j * np.pi * np.asarray(phases))

    users, slots, grids, items = [], [], [], []
    for repetition in range(cfg.repetitions):
        slot = first_slot + repetition
        user = User(cfg=cfg, context=LOST_SLOTS_ENTRY, column=cfg.hop_prb(repetition),
                    units=[LOST_SLOTS_UNIT], frequency=frequency,
                    channel=np.tile(antennas, (2, 1)))
        users.append(user)
        slots.append(slot)
        grids.append(slot_grid([user], tables, slot, repetition, rng, snr_db))
        item = work_item(user, slot, repetition)
        items.append([dataclasses.replace(item, link_ok=repetition not in lost)])
    return Scenario(users, slots, grids, items)


def lost_item_problems(case, logs, smooth=False):
    """Lost items whose estimate is not zero in theta0, dtheta and, second algorithm, scale."""
    problems = []
    for index, (items, log) in enumerate(zip(case.items, logs)):
        if items[0].link_ok:
            continue
        if len(log["outputs"]) != index + 1:
            problems.append(f"lost item {index}: {len(log['outputs'])} estimates")
            continue
        row = log["outputs"][-1]
        if len(row) != (8 if smooth else 5):
            problems.append(f"lost item {index}: estimate row {row}")
            continue
        fields = row[2:4] + (row[5:8] if smooth else ())
        if any(fields):
            problems.append(f"lost item {index} (repetition {items[0].repetition}): theta0, "
                            f"dtheta{', scale' if smooth else ''} {fields}, all must be zero")
    return problems


# ============================================================================
# Packing for the testbench
# ============================================================================

def struct_fields(package_text, name):
    """(field, type, width) of a packed struct, most significant first."""
    match = re.search(r"typedef struct packed \{([^{}]*)\}\s*" + name + r"\s*;", package_text)
    if match is None:
        raise ValueError(f"struct {name} not found in the package")
    fields = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(";")
        if not line:
            continue
        parts = line.split()
        field_name = parts[-1]
        kind = parts[0]
        ranges = re.findall(r"\[(\d+):(\d+)\]", line)
        width = 1
        for high, low in ranges:
            width *= int(high) - int(low) + 1
        fields.append((field_name, kind, width, len(ranges)))
    return fields


def pack_item(item, package_text):
    cfg_fields = struct_fields(package_text, "user_cfg_t")
    item_fields = struct_fields(package_text, "work_item_t")
    value, width = 0, 0
    for name, kind, bits, _ in item_fields:
        if kind == "user_cfg_t":
            for cfg_name, _, cfg_bits, _ in cfg_fields:
                value = (value << cfg_bits) | (int(getattr(item.cfg, cfg_name)) & ((1 << cfg_bits) - 1))
                width += cfg_bits
            continue
        if name == "units":
            for unit in reversed(item.units):
                value = (value << 6) | (int(unit) & 63)
            width += 96
            continue
        source = {"entry": item.context, "final_rep": int(item.final),
                  "hop": item.hop}.get(name, None)
        if source is None:
            source = getattr(item, name)
        value = (value << bits) | (int(source) & ((1 << bits) - 1))
        width += bits
    return value, width


def write_case(case_dir, scenario, tables):
    case_dir.mkdir(parents=True, exist_ok=True)
    package_text = (ROOT / "rtl" / "subsystem" / "pucch_pkg.sv").read_text()

    with open(case_dir / "tables.txt", "w") as out:
        for table_id, name in ((2, "lowpapr12"), (3, "lowpapr24"), (4, "zc_prime"),
                               (5, "dmrs_symbols"), (7, "f4_dmrs_shift")):
            for address, value in enumerate(getattr(tables, name)):
                out.write(f"{table_id} {address} {int(value)}\n")

    width = None
    with open(case_dir / "items.txt", "w") as out:
        for slot_index, items in enumerate(scenario.items):
            for item in items:
                value, width = pack_item(item, package_text)
                out.write(f"{slot_index} {item.buffer} {value:x}\n")

    for slot_index, grid in enumerate(scenario.grids):
        with open(case_dir / f"grid_{slot_index}.hex", "w") as out:
            for symbol in range(14):
                for carrier in range(192):
                    word = 0
                    for antenna in reversed(range(4)):
                        re_part = int(grid[antenna, symbol, carrier, 0]) & 0x3FFFF
                        im_part = int(grid[antenna, symbol, carrier, 1]) & 0x3FFFF
                        word = (word << 36) | (im_part << 18) | re_part
                    out.write(f"{word:036x}\n")
    return width


# ============================================================================
# Verilator build and run
# ============================================================================

def build_bench(verilator, grid_latency=2, smooth=False):
    """Verilator binary of the testbench, built once per source version and latency.

    Test workers share the build folder, so the build holds a file lock.
    """
    files = SMOOTH_FILES if smooth else RTL_FILES
    digest = hashlib.sha1()
    for path in files + [BENCH, RTL_DIR / "est_tables.svh"]:
        digest.update(path.read_bytes())
    version = digest.hexdigest()[:12] + ("s" if smooth else "")
    obj_dir = BUILD / "bench" / f"{version}_latency{grid_latency}"
    binary = obj_dir / "Vtb_estimator"
    (BUILD / "bench").mkdir(parents=True, exist_ok=True)
    with open(BUILD / "bench" / f"lock_latency{grid_latency}", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            return binary
        for old in (BUILD / "bench").iterdir():
            if old.is_dir() and old.name.endswith(f"_latency{grid_latency}") \
                    and old.name.split("_")[0].endswith("s") == smooth:
                shutil.rmtree(old, ignore_errors=True)
        obj_dir.mkdir(parents=True)
        command = [verilator, "--binary", "--timing", "-j", "4", "-O2", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-INITIALDLY", f"-I{RTL_DIR}", f"-GGRID_LATENCY={grid_latency}",
                   "--top-module", "tb_estimator", *(["+define+ESTIMATOR_SMOOTH"] if smooth else []),
                   "-Mdir", str(obj_dir), *map(str, files), str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            raise RuntimeError("verilator build failed:\n" + result.stdout[-4000:] + result.stderr[-4000:])
    return binary


def run_bench(binary, case_dir, seed=1, stall=30, reset_at=0, restart_from=0):
    result = subprocess.run([str(binary), f"+case={case_dir}", f"+seed={seed}", f"+stall={stall}",
                             f"+reset_at={reset_at}", f"+restart_from={restart_from}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError("testbench failed:\n" + result.stdout[-4000:] + result.stderr[-4000:])
    return parse_log(case_dir / "rtl_out.txt")


def parse_log(path):
    log = {"outputs": [], "accepts": [], "store": {}, "bits": None, "done": None, "reset": None,
           "released": None, "item_open": None, "store_open": None, "errors": []}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "bits":
            log["bits"] = int(parts[1])
        elif parts[0] == "accept":
            log["accepts"].append((int(parts[1]), int(parts[2])))
        elif parts[0] == "out":
            log["outputs"].append(tuple(map(int, parts[1:])))
        elif parts[0] == "store":
            unit, hop, antenna, carrier = map(int, parts[1:5])
            log["store"][(unit, hop, antenna, carrier)] = (int(parts[5]), int(parts[6]))
        elif parts[0] == "done":
            log["done"] = int(parts[1])
        elif parts[0] == "reset":
            # Only what follows the reset counts
            log["reset"] = int(parts[1])
            log["outputs"], log["accepts"] = [], []
        elif parts[0] in ("released", "item_open", "store_open"):
            log[parts[0]] = int(parts[1])
        elif parts[0] == "error":
            log["errors"].append(line)
        else:
            raise ValueError(f"unparsed testbench line: {line}")
    return log


# ============================================================================
# Comparison
# ============================================================================

def compare(log, model_outputs, estimator, units):
    """List of mismatches between the RTL log and the model."""
    problems = []
    rtl = [tuple(row[1:]) for row in log["outputs"]]
    if len(rtl) != len(model_outputs):
        problems.append(f"{len(rtl)} outputs from the RTL, {len(model_outputs)} from the model")
    for index, (got, want) in enumerate(zip(rtl, model_outputs)):
        if tuple(got) != tuple(want):
            problems.append(f"item {index}: RTL {got}, model {want}")
    for unit in units:
        for hop in range(2):
            for antenna in range(4):
                for carrier in range(12):
                    want = tuple(int(v) for v in estimator.store[unit, hop, antenna, carrier])
                    got = log["store"].get((unit, hop, antenna, carrier))
                    if got != want:
                        problems.append(f"store unit {unit} hop {hop} antenna {antenna} "
                                        f"subcarrier {carrier}: RTL {got}, model {want}")
    return problems
