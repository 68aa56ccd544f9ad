# ============================================================================
# estimator_accept_bench.py : cases, reference run and Verilator bench
# ============================================================================

import fcntl
import hashlib
import os
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import channel as channel_model
from model import fft, formats, tx
from model.estimator import Estimator, EstimatorV2
from model.nr import sequences

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("ESTIMATOR_ACCEPT_BUILD", ROOT / "build" / "verif-estimator"))
HERE = Path(__file__).resolve().parent
BENCH = HERE / "tb_estimator_accept.sv"
PACKAGE = ROOT / "rtl" / "subsystem" / "pucch_pkg.sv"
RTL_DIR = ROOT / "rtl" / "subsystem" / "estimator"
WRAPPER = ROOT / "rtl" / "wrappers" / "asic" / "sram_sdp.sv"
ROM_WRAPPER = ROOT / "rtl" / "wrappers" / "asic" / "rom_sp.sv"

GRID_LATENCY = 4
TABLE_ORDER = ("polar_reliability", "rm_basis", "lowpapr12", "lowpapr24", "zc_prime",
               "dmrs_symbols", "occ", "f4_dmrs_shift")

COVERAGE_VARIABLE = "ESTIMATOR_ACCEPT_COVERAGE"
CLEAR_CLOCKS = 1152
SYMBOL_RATE = 28000.0
N_RB = 51


# Sources of one estimator only, so that each build and its coverage hold one design
ALGORITHMS = {
    "v1": dict(top="pucch_estimator", model=Estimator, tag="rtl",
               other=("est_smooth_core.sv", "est_scale.sv")),
    "v2": dict(top="pucch_estimator_smooth", model=EstimatorV2, tag="smooth",
               other=("est_core.sv",)),
}
TOPS = {settings["top"] + ".sv" for settings in ALGORITHMS.values()}


def rtl_files(algorithm="v1"):
    """Estimator sources in compile order: packages first, top last."""
    settings = ALGORITHMS[algorithm]
    sources = [path for path in sorted(RTL_DIR.glob("*.sv")) if path.name not in settings["other"]]
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    top = [path for path in sources if path.name == settings["top"] + ".sv"]
    rest = [path for path in sources
            if path not in packages and path not in top and path.name not in TOPS]
    return [PACKAGE, *packages, *rest, *top, WRAPPER, ROM_WRAPPER]


# ============================================================================
# Users and slots
# ============================================================================

@dataclass
class User:
    cfg: formats.UserConfig
    entry: int
    units: list
    frequency: float = 0.0
    snr_db: float = 30.0
    delay_spread: float = 0.0
    timing: int = 0
    taps: object = None
    payload: object = None


@dataclass
class Phase:
    slot: int
    grid: np.ndarray
    items: list
    group: int = 0


@dataclass
class Case:
    name: str
    phases: list
    users: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    store_after: list = field(default_factory=list)
    probe: object = None
    reload_first: object = None
    received: list = field(default_factory=list)


def slot_delta(slot, first):
    return (slot - first) % formats.SLOTS_PER_WRAP


def active(user, slot):
    return slot_delta(slot, user.cfg.first_slot) < user.cfg.repetitions


def prb_map(users, slot):
    prbs = set()
    for user in users:
        if active(user, slot):
            repetition = slot_delta(slot, user.cfg.first_slot)
            start = user.cfg.hop_prb(repetition)
            prbs.update(range(start, start + user.cfg.prbs))
    if len(prbs) > formats.GRID_COLUMNS:
        raise ValueError(f"slot {slot} needs {len(prbs)} PRB columns")
    ordered = sorted(prbs)
    return ordered + [formats.UNUSED_PRB] * (formats.GRID_COLUMNS - len(ordered))


def slot_items(users, slot, prb_columns):
    """Work items of one slot, finishing users first, as the scheduler issues them."""
    items = []
    for user in users:
        if not active(user, slot):
            continue
        cfg = user.cfg
        repetition = slot_delta(slot, cfg.first_slot)
        items.append(formats.WorkItem(
            cfg=cfg, context=user.entry, slot=slot, buffer=slot & 1, repetition=repetition,
            first=repetition == 0, final=repetition == cfg.repetitions - 1,
            column=prb_columns.index(cfg.hop_prb(repetition)),
            units=list(user.units) + [0] * (16 - len(user.units))))
    items.sort(key=lambda item: (item.cfg.start_symbol + item.cfg.n_symb, not item.final,
                                 item.context))
    return items


def transmitted_case(name, users, first_slot, slot_count, tables, seed, n_rb=N_RB, noise=1.0):
    """Slots through the model's transmitter, channel and FFT."""
    rng = np.random.default_rng(seed)
    channels = []
    for user in users:
        cfg = user.cfg
        if user.payload is None:
            user.payload = rng.integers(0, 2, cfg.payload_bits)
        slots = tx.transmit_slots(cfg, user.payload, tables, n_rb)
        start = slot_delta(cfg.first_slot, first_slot)
        if start >= formats.SLOTS_PER_WRAP // 2:
            start -= formats.SLOTS_PER_WRAP
        channels.append(channel_model.Channel(
            slots, start_slot=start, snr_db=user.snr_db, delay_spread=user.delay_spread,
            fading="rayleigh", frequency_offset=user.frequency, timing_offset=user.timing,
            taps=user.taps, rng=None if user.taps is not None else rng))
    length = slot_count * formats.SAMPLES_PER_SLOT
    contributions = [_place(channel, length) for channel in channels]
    total = np.sum(contributions, axis=0)
    if noise:
        sigma = np.sqrt(noise / 2)
        total = total + sigma * (rng.standard_normal(total.shape)
                                 + 1j * rng.standard_normal(total.shape))
    scale = channel_model.FULL_SCALE * 10 ** (-15.0 / 20) / np.sqrt(np.mean(np.abs(total) ** 2))
    samples = channel_model.quantize(total * scale)
    phases = []
    for index in range(slot_count):
        slot = (first_slot + index) % formats.SLOTS_PER_WRAP
        columns = prb_map(users, slot)
        window = samples[:, index * formats.SAMPLES_PER_SLOT:(index + 1) * formats.SAMPLES_PER_SLOT]
        grid = fft.extract(fft.demod_slot(window, n_rb), columns, n_rb)
        phases.append(Phase(slot, grid, slot_items(users, slot, columns)))
    return Case(name, phases, users, received=[part * scale for part in contributions])


def _place(channel, length):
    """One user's received signal on the window, as the model's mix places it."""
    out = np.zeros((formats.ANTENNAS, length), dtype=np.complex128)
    received = channel.output()
    first = channel.first_sample
    begin, end = max(first, 0), min(first + received.shape[1], length)
    if end > begin:
        out[:, begin:end] = received[:, begin - first:end - first]
    return out


def grid_case(name, users, first_slot, grids):
    """Slots with grids given directly, for corner cases."""
    phases = []
    for index, grid in enumerate(grids):
        slot = (first_slot + index) % formats.SLOTS_PER_WRAP
        columns = prb_map(users, slot)
        phases.append(Phase(slot, np.asarray(grid, dtype=np.int64), slot_items(users, slot, columns)))
    return Case(name, phases, users)


# ============================================================================
# Reference run
# ============================================================================

def run_model(case, tables, group_tables=None, algorithm="v1", release=False):
    """Expected estimate and store words of every item, in issue order.

    A reset starts group 1 with a new model, because the reset clears the store
    and every entry's state. group_tables gives the tables in force in a group
    where they differ. Every item goes to the model, lost ones too, because a
    lost first slot of a hop group clears part of the entry's state. release
    frees the entry after a user's final item, as the model's receiver does.
    """
    model = ALGORITHMS[algorithm]["model"]
    group_tables = group_tables or {}
    estimator = model(group_tables.get(0, tables))
    group = 0
    case.expected, case.store_after = [], []
    for phase in case.phases:
        if phase.group != group:
            estimator = model(group_tables.get(phase.group, tables))
            group = phase.group
        for item in phase.items:
            out = estimator.process(item, phase.grid)
            if release and item.final:
                estimator.release(item.context)
            case.expected.append(out)
            words = {}
            for p in range(item.cfg.prbs):
                unit = item.units[p]
                for carrier in range(12):
                    words[(unit, item.hop, carrier)] = \
                        estimator.store[unit, item.hop, :, carrier, :].copy()
            case.store_after.append(words)
    return case


# ============================================================================
# Case files
# ============================================================================

def struct_fields(text, name):
    match = re.search(r"typedef struct packed \{([^{}]*)\}\s*" + name + r"\s*;", text)
    if match is None:
        raise ValueError(f"struct {name} is not in the package")
    fields = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(";")
        if not line:
            continue
        width = 1
        for high, low in re.findall(r"\[(\d+):(\d+)\]", line):
            width *= int(high) - int(low) + 1
        fields.append((line.split()[-1], line.split()[0], width))
    return fields


def pack_item(item):
    text = PACKAGE.read_text()
    value = 0
    width = 0
    for name, kind, bits in struct_fields(text, "work_item_t"):
        if kind == "user_cfg_t":
            for cfg_name, _, cfg_bits in struct_fields(text, "user_cfg_t"):
                field_value = int(getattr(item.cfg, cfg_name)) & ((1 << cfg_bits) - 1)
                value = (value << cfg_bits) | field_value
                width += cfg_bits
            continue
        if name == "units":
            for unit in reversed(item.units):
                value = (value << 6) | (int(unit) & 63)
            width += 96
            continue
        source = {"entry": item.context, "final_rep": int(item.final), "hop": item.hop,
                  "first": int(item.first), "link_ok": int(item.link_ok)}.get(name)
        if source is None:
            source = getattr(item, name)
        value = (value << bits) | (int(source) & ((1 << bits) - 1))
        width += bits
    return value, width


def pack_estimate(entry, out):
    """estimate_scale_t above estimate_out_t; the first algorithm gives no scale."""
    scale = 0
    if out.scale_shift is not None:
        scale = (((out.scale_shift & 31) << 23) | ((out.llr_gain & 0xFFFF) << 7)
                 | (out.gain_shift & 127))
    estimate = ((entry & 31) << 32) | ((out.theta0 & 0xFFFF) << 16) | (out.dtheta & 0xFFFF)
    return (scale << 37) | estimate


def pack_antennas(words):
    """(4, 2) I/Q values to the 144-bit bus, antenna 0 in the low bits."""
    value = 0
    for antenna in reversed(range(formats.ANTENNAS)):
        re_part = int(words[antenna][0]) & 0x3FFFF
        im_part = int(words[antenna][1]) & 0x3FFFF
        value = (value << 36) | (im_part << 18) | re_part
    return value


def table_lines(tables, first=None):
    entries = []
    for name in TABLE_ORDER:
        table_id = TABLE_ORDER.index(name)
        for address, value in enumerate(getattr(tables, name)):
            entries.append((table_id, address, int(value)))
    if first is not None:
        entries.remove(first)
        entries.insert(0, first)
    return [f"{table_id} {address} {value}" for table_id, address, value in entries]


def case_folder(name):
    """Folder of one case, private to the pytest worker that writes it."""
    return BUILD / "cases" / os.environ.get("PYTEST_XDIST_WORKER", "main") / name


def write_case(case, tables, folder, poison=None):
    """Write the case for the bench. poison replaces one table entry of the first load."""
    folder.mkdir(parents=True, exist_ok=True)
    lines = table_lines(tables)
    if poison is not None:
        table_id, address, value = poison
        original = f"{table_id} {address} {int(getattr(tables, TABLE_ORDER[table_id])[address])}"
        lines[lines.index(original)] = f"{table_id} {address} {value}"
    (folder / "tables.txt").write_text("\n".join(lines) + "\n")
    reload_path = folder / "reload.txt"
    if case.reload_first is not None:
        reload_path.write_text("\n".join(table_lines(tables, case.reload_first)) + "\n")
    elif reload_path.exists():
        reload_path.unlink()
    probe_path = folder / "probe.txt"
    if case.probe is not None:
        unit, hop, carrier, words = case.probe
        probe_path.write_text(f"{unit} {hop} {carrier} {pack_antennas(words):036x}\n")
    elif probe_path.exists():
        probe_path.unlink()

    with open(folder / "phases.txt", "w") as out:
        for index, phase in enumerate(case.phases):
            out.write(f"{index} {phase.slot & 1} {phase.group}\n")
    with open(folder / "grids.hex", "w") as out:
        for phase in case.phases:
            grid = phase.grid
            for symbol in range(formats.SYMBOLS_PER_SLOT):
                for carrier in range(formats.GRID_SUBCARRIERS):
                    out.write(f"{pack_antennas(grid[:, symbol, carrier, :]):036x}\n")

    reads = 0
    with open(folder / "items.txt", "w") as out:
        index = 0
        for phase_index, phase in enumerate(case.phases):
            for item in phase.items:
                value, width = pack_item(item)
                if width != 231:
                    raise ValueError(f"work_item_t is {width} bits, the bench expects 231")
                words = case.store_after[index]
                out.write(f"{phase_index} {phase.group} {value:058x} "
                          f"{pack_estimate(item.context, case.expected[index]):017x} {len(words)}\n")
                for (unit, hop, carrier), data in words.items():
                    out.write(f"{unit} {hop} {carrier} {pack_antennas(data):036x}\n")
                reads += len(words)
                index += 1
    return index, reads


# ============================================================================
# Verilator build and run
# ============================================================================

def source_digest(files):
    digest = hashlib.sha1()
    for path in files:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    for header in sorted(RTL_DIR.glob("*.svh")):
        digest.update(header.read_bytes())
    return digest.hexdigest()[:12]


def default_build(verilator, algorithm="v1"):
    """The bench of the checked-out RTL, with line coverage when a coverage run asks for it."""
    tag = ALGORITHMS[algorithm]["tag"]
    if os.environ.get(COVERAGE_VARIABLE):
        return build(verilator, tag=f"coverage_{tag}", coverage=True, algorithm=algorithm)
    return build(verilator, tag=tag, algorithm=algorithm)


def build(verilator, files=None, tag="rtl", coverage=False, include=None, latency=GRID_LATENCY,
          algorithm="v1"):
    """Bench binary, built once per source version; workers share it under a lock."""
    files = list(files or rtl_files(algorithm))
    version = (source_digest(files + [BENCH]) + ("_cov" if coverage else "")
               + f"_latency{latency}_{algorithm}")
    home = BUILD / tag
    home.mkdir(parents=True, exist_ok=True)
    obj_dir = home / version
    binary = obj_dir / "Vtb_estimator_accept"
    with open(home / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            return binary
        for old in home.iterdir():
            if old.is_dir() and old.name != version:
                shutil.rmtree(old, ignore_errors=True)
        command = [verilator, "--binary", "--timing", "-j", "8", "-O2", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                   f"-I{include or RTL_DIR}", f"-GGRID_LATENCY={latency}",
                   "--top-module", "tb_estimator_accept", "-Mdir", str(obj_dir)]
        if algorithm == "v2":
            command.append("+define+ESTIMATOR_SMOOTH")
        if coverage:
            command.append("--coverage-line")
        command += [str(path) for path in files] + [str(BENCH)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not binary.exists():
            raise RuntimeError("verilator build failed:\n" + result.stdout[-4000:]
                               + result.stderr[-4000:])
    return binary


@dataclass
class RunResult:
    passed: bool
    estimates: int
    reads: int
    text: str
    takes: dict
    outputs: dict
    grid_reads: dict
    resets: list
    wait_max: int
    scales: dict = field(default_factory=dict)
    clears: list = field(default_factory=list)
    opens: dict = field(default_factory=dict)


def run(binary, folder, timeout=300, **knobs):
    arguments = [str(binary), f"+case={folder}", f"+log={folder}/run.log",
                 "+verilator+rand+reset+2", f"+verilator+seed+{knobs.get('seed', 1)}"]
    arguments += [f"+{name}={value}" for name, value in knobs.items()]
    coverage = os.environ.get(COVERAGE_VARIABLE)
    if coverage:
        run_name = f"{folder.name}_{hashlib.sha1(' '.join(arguments).encode()).hexdigest()[:8]}"
        target = Path(coverage) / binary.parent.parent.name
        target.mkdir(parents=True, exist_ok=True)
        arguments.append(f"+verilator+coverage+file+{target}/{run_name}.dat")
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=timeout,
                            cwd=folder)
    text = result.stdout + result.stderr
    match = re.search(r"ESTIMATOR_ACCEPT PASS estimates=(\d+) reads=(\d+)", text)
    takes, outputs, grid_reads, resets, wait_max = {}, {}, {}, [], None
    scales, clears, opens = {}, [], {}
    log = folder / "run.log"
    if log.exists():
        for line in log.read_text().splitlines():
            parts = line.split()
            if parts[0] == "take":
                takes[int(parts[1])] = int(parts[2])
            elif parts[0] == "estimate":
                outputs[int(parts[1])] = int(parts[2])
                grid_reads[int(parts[1])] = int(parts[5])
                scales[int(parts[1])] = tuple(int(value) for value in parts[6:9])
            elif parts[0] == "clear":
                clears.append(int(parts[1]))
            elif parts[0] == "open":
                opens.setdefault(parts[1], []).append(int(parts[2]))
            elif parts[0] in ("reset", "released"):
                resets.append((parts[0], int(parts[1])))
            elif parts[0] == "wait_max":
                wait_max = int(parts[1])
    passed = result.returncode == 0 and match is not None
    return RunResult(passed, int(match.group(1)) if match else 0, int(match.group(2)) if match else 0,
                     text, takes, outputs, grid_reads, resets, wait_max, scales, clears, opens)


# ============================================================================
# Truth from the transmitted channel
# ============================================================================

def true_channel(case, user_index, phase_index, tables, which=0, n_rb=N_RB):
    """The user's own noiseless grid on one DMRS symbol over the DMRS, (4, 12 M)."""
    user = case.users[user_index]
    cfg = user.cfg
    slot = case.phases[phase_index].slot
    repetition = slot_delta(slot, cfg.first_slot)
    position = sequences.dmrs_positions(cfg, tables)[which]
    symbol = cfg.start_symbol + position
    start = phase_index * formats.SAMPLES_PER_SLOT + formats.fft_window_start(symbol)
    window = case.received[user_index][:, start:start + formats.FFT_SIZE]
    spectrum = np.fft.fft(window, axis=1) / 32
    prb = cfg.hop_prb(repetition)
    bins = [formats.fft_bin(12 * prb + k, n_rb) for k in range(12 * cfg.prbs)]
    reference = sequences.dmrs_sequence(cfg, slot, position, tables)
    return spectrum[:, bins] / reference[None, :]
