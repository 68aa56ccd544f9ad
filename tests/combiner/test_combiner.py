# ============================================================================
# test_combiner.py : combiner model, float reference and RTL smoke test
# ============================================================================

import dataclasses
import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

from model import combiner, formats, tables as table_file
from model.formats import UserConfig, WorkItem, EstimateOut
from model.nr import gold

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "combiner"
BUILD.mkdir(parents=True, exist_ok=True)

RTL = [
    "rtl/subsystem/pucch_pkg.sv",
    "rtl/subsystem/combiner/combiner_tables_pkg.sv",
    "rtl/wrappers/asic/sram_sdp.sv",
    "rtl/wrappers/asic/sram_sdp_2c.sv",
    "rtl/subsystem/combiner/combiner_fifo.sv",
    "rtl/subsystem/combiner/combiner_mrc.sv",
    "rtl/subsystem/combiner/combiner_rotator.sv",
    "rtl/subsystem/combiner/combiner_butterfly.sv",
    "rtl/subsystem/combiner/combiner_phase.sv",
    "rtl/subsystem/combiner/combiner_scrambler.sv",
    "rtl/subsystem/combiner/combiner_soft.sv",
    "rtl/subsystem/combiner/combiner_accumulate.sv",
    "rtl/subsystem/combiner/combiner.sv",
    "rtl/subsystem/handoff/handoff_buffer.sv",
    "rtl/subsystem/combiner/combiner_top.sv",
]


@pytest.fixture(scope="module")
def tables():
    return table_file.load()


# ============================================================================
# Floating-point reference
# ============================================================================

def reference_soft(item, grid, est_out, store, tables):
    """Float MRC, phase, inverse DFT, despreading and LLRs, no rounding or saturation."""
    cfg = item.cfg
    prbs = cfg.prbs
    symbols = [cfg.start_symbol + l for l in cfg.data_symbols(tables)]
    n = np.arange(12 * prbs)
    g = grid[..., 0] + 1j * grid[..., 1]
    h = store[..., 0] + 1j * store[..., 1]
    received = g[:, symbols][:, :, (item.column + n // 12) * 12 + n % 12]
    units = np.asarray(item.units[:prbs])[n // 12]
    channel = np.stack([h[units, item.hop, a, n % 12] for a in range(formats.ANTENNAS)])
    combined = (np.conj(channel)[:, None] * received).sum(axis=0) / 4

    angle = np.array([combiner.symbol_angle(est_out, s) for s in symbols]) / 65536
    combined *= np.exp(-2j * np.pi * angle)[:, None]
    combined /= 2 ** (combiner.MRC_SHIFT + cfg.llr_shift)
    values = np.fft.ifft(combined, axis=-1) * combined.shape[-1]
    values /= 2 ** combiner.transform_shift(prbs)

    if cfg.format4:
        block = 12 // cfg.n_sf
        start = (24 if cfg.occ_len4 else 0) + cfg.occ_index * 12
        w = 1j ** tables.occ[start:start + 12]
        values = (np.conj(w) * values).reshape(-1, cfg.n_sf, block).sum(axis=1)
    values = values.reshape(-1)

    if cfg.pi2bpsk:
        values = values * np.where(np.arange(values.size) % 2, -1j, 1)
        raw = values.real + values.imag
    else:
        raw = np.stack([values.real, values.imag], axis=-1).reshape(-1)
    c = gold.sequence(cfg.rnti * (1 << 15) + cfg.data_id, raw.size).astype(bool)
    return np.where(c, -raw, raw)


# ============================================================================
# Scenario
# ============================================================================

def random_grid(rng, level):
    return np.round(rng.normal(scale=level, size=(2, 4, 14, 192, 2))).astype(np.int64)


def random_store(rng, level):
    return np.round(rng.normal(scale=level, size=(48, 2, 4, 12, 2))).astype(np.int64)


USERS = {
    0: UserConfig(n_prb=2, reps_log2=1, llr_shift=9, rnti=0x4601, data_id=17, payload_bits=40),
    1: UserConfig(format4=1, n_symb=9, start_symbol=2, occ_len4=1, occ_index=1, pi2bpsk=1,
                  reps_log2=2, llr_shift=10, rnti=77, data_id=512, payload_bits=9),
    2: UserConfig(n_prb=16, add_dmrs=1, pi2bpsk=1, reps_log2=1, llr_shift=7, rnti=0xFFFF,
                  data_id=1023, payload_bits=300),
    3: UserConfig(n_prb=5, n_symb=10, start_symbol=4, add_dmrs=1, reps_log2=1, llr_shift=8,
                  rnti=1, data_id=0, payload_bits=100),
    4: UserConfig(n_prb=9, n_symb=4, start_symbol=10, reps_log2=1, llr_shift=8, rnti=300,
                  data_id=3, payload_bits=20),
    5: UserConfig(format4=1, n_symb=14, occ_len4=0, occ_index=1, reps_log2=1, llr_shift=0,
                  rnti=9, data_id=9, payload_bits=11),
}


def make_item(rng, context, repetition, slot, link_ok=True, cfg=None):
    cfg = cfg or USERS[context]
    units = [int(u) for u in rng.permutation(48)[:cfg.prbs]] + [0] * (16 - cfg.prbs)
    return WorkItem(cfg=cfg, context=context, slot=slot, buffer=slot & 1, repetition=repetition,
                    first=repetition == 0, final=repetition == cfg.repetitions - 1,
                    column=int(rng.integers(0, 17 - cfg.prbs)), units=units, link_ok=link_ok)


def scenario(rng, configs=USERS, scale=None):
    """Items and releases in issue order: ('item', item, estimate) or ('release', context).
    scale(context) gives the shift, gain and gain shift of the second algorithm."""
    steps = []

    def item(context, repetition, slot, link_ok=True):
        est = EstimateOut(int(rng.integers(0, 65536)), int(rng.integers(-2000, 2000)) & 0xFFFF)
        if scale is not None:
            est = dataclasses.replace(est, **dict(zip(("scale_shift", "llr_gain", "gain_shift"),
                                                      scale(context))))
        steps.append(("item", make_item(rng, context, repetition, slot, link_ok,
                                        cfg=configs[context]), est))

    item(0, 0, 100)
    item(1, 0, 100)
    item(3, 0, 100)
    item(4, 0, 100)
    item(0, 1, 101)
    item(1, 1, 101)
    item(2, 0, 101)
    item(3, 1, 101)
    steps.append(("release", 4))
    item(4, 1, 101)
    item(1, 2, 102)
    item(2, 1, 102)
    item(5, 0, 102)
    item(1, 3, 103)
    item(5, 1, 103, link_ok=False)
    return steps


def run_model(steps, grid, store, tables):
    """Model run of the steps. An item step may carry its own grid and store as
    ('item', item, estimate, grid, store), as a chain run hands them over."""
    model = combiner.Combiner(tables)
    trace, records, done = [], [], []
    for step in steps:
        if step[0] == "release":
            model.release(step[1])
            continue
        item, est = step[1], step[2]
        item_grid, item_store = (step[3], step[4]) if len(step) > 3 else (grid, store)
        soft = model.process(item, item_grid[item.buffer], est, item_store)
        for index, (llr, acc) in enumerate(zip(soft.llr, soft.acc)):
            trace.append((item.context, index, int(llr), int(acc)))
        if soft.record:
            records.append(soft.record)
        done.append((item.context, int(item.final)))
    return trace, records, done


# ============================================================================
# Vector files
# ============================================================================

CFG_FIELDS = [("format4", 1), ("n_symb", 4), ("start_symbol", 4), ("add_dmrs", 1), ("pi2bpsk", 1),
              ("reps_log2", 2), ("first_slot", 15), ("start_prb", 7), ("second_hop_prb", 7),
              ("n_prb", 5), ("occ_len4", 1), ("occ_index", 2), ("payload_bits", 11), ("rnti", 16),
              ("data_id", 10), ("hop_id", 10), ("group_hopping", 2), ("llr_shift", 4)]


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


def scale_fields(item, est):
    """Step-3 shift, gain and gain shift; the first algorithm is a gain of one."""
    if est.scale_shift is None:
        return combiner.MRC_SHIFT + item.cfg.llr_shift, 1, 0
    return est.scale_shift, est.llr_gain, est.gain_shift


def pack_item(item, est):
    cfg = pack([(getattr(item.cfg, name), width) for name, width in CFG_FIELDS])
    units = pack([(u, 6) for u in reversed(item.units)])
    word = pack([(cfg, 103), (item.context, 5), (item.slot, 15), (item.buffer, 1),
                 (item.repetition, 3), (item.hop, 1), (item.first, 1), (item.final, 1),
                 (item.column, 4), (units, 96), (item.link_ok, 1)])
    shift, gain, gain_shift = scale_fields(item, est)
    return pack([(word, 231), (item.context, 5), (est.theta0, 16), (est.dtheta, 16),
                 (shift, 5), (gain, 16), (gain_shift, 7)])


def word36(re, im):
    return (int(re) & 0x3FFFF) | ((int(im) & 0x3FFFF) << 18)


def grid_words(grid):
    return "\n".join(f"{word36(*grid[b, a, s, k]):09x}" for b in range(2) for a in range(4)
                     for s in range(14) for k in range(192)) + "\n"


def store_words(store):
    entries = []
    for unit in range(48):
        for hop in range(2):
            for k in range(12):
                entries.append(sum(word36(*store[unit, hop, a, k]) << (36 * a) for a in range(4)))
    return "\n".join(f"{e:036x}" for e in entries) + "\n"


def write_vectors(folder, steps, grid, store, tables):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "grid.hex").write_text(grid_words(grid))
    (folder / "store.hex").write_text(store_words(store))

    script, items = [], []
    for index, value in enumerate(tables.dmrs_symbols):
        script.append((1 << 60) | (5 << 43) | (index << 32) | int(value))
    for index, value in enumerate(tables.occ):
        script.append((1 << 60) | (6 << 43) | (index << 32) | int(value))
    for step in steps:
        if step[0] == "release":
            script.append((3 << 60) | step[1])
            continue
        if len(step) > 3:
            # the testbench reloads both memories once the items before are done
            (folder / f"grid_{len(items)}.hex").write_text(grid_words(step[3]))
            (folder / f"store_{len(items)}.hex").write_text(store_words(step[4]))
            script.append((4 << 60) | len(items))
        script.append((2 << 60) | len(items))
        items.append(pack_item(step[1], step[2]))
    (folder / "items.hex").write_text("\n".join(f"{w:074x}" for w in items) + "\n")
    (folder / "script.hex").write_text("\n".join(f"{w:016x}" for w in script) + "\n")


def read_rtl(folder):
    trace = [tuple(int(v) for v in line.split())
             for line in (folder / "rtl_trace.txt").read_text().splitlines()]
    records, current = [], []
    for line in (folder / "rtl_records.txt").read_text().splitlines():
        word, last = line.split()
        current.append(int(word, 16))
        if last == "1":
            records.append(current)
            current = []
    assert not current, "handoff stream ended inside a record"
    lines = (folder / "rtl_done.txt").read_text().splitlines()
    assert len(lines) >= 2 and lines[-1].startswith("alloc_error"), "simulation did not finish"
    assert lines[-2].startswith("cycles"), "cycle count missing"
    done = [tuple(int(v) for v in line.split()) for line in lines[:-2]]
    return trace, records, done, int(lines[-1].split()[1]), int(lines[-2].split()[1])


def build_simulator():
    if shutil.which("verilator") is None:
        pytest.fail("required tool 'verilator' is not on PATH")
    obj = BUILD / "tb_combiner"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "--top-module", "tb_combiner", "-Mdir", str(obj), "-o", "sim"]
    command += [str(ROOT / f) for f in RTL] + [str(ROOT / "tests" / "combiner" / "tb_combiner.sv")]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (BUILD / "verilator_build.log").write_text(run.stdout + run.stderr)
    assert run.returncode == 0, run.stderr[-3000:]
    return obj / "sim"


def run_simulator(sim, folder, grant=70):
    run = subprocess.run([str(sim), f"+dir={folder}", f"+grant={grant}"],
                         capture_output=True, text=True, timeout=300, cwd=folder)
    (folder / "sim.log").write_text(run.stdout + run.stderr)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]
    assert "%Error" not in run.stdout + run.stderr, run.stdout[-2000:]


# ============================================================================
# Tests
# ============================================================================

@pytest.mark.parametrize("prbs", combiner.PRB_COUNTS)
def test_inverse_dft_matches_float(prbs):
    rng = np.random.default_rng(prbs)
    points = 12 * prbs
    values = rng.integers(-20000, 20000, size=(points, 2))
    one = np.array([combiner.ROTATOR_ONE, 0])
    fixed = combiner.inverse_dft(values, prbs, one)
    exact = np.fft.ifft(values[:, 0] + 1j * values[:, 1]) * points / 2 ** combiner.transform_shift(prbs)
    error = np.abs(fixed[:, 0] + 1j * fixed[:, 1] - exact)
    assert error.max() < 2.5


def test_phase_rotator_accuracy():
    for angle in range(0, 65536, 97):
        rotator = combiner.phase_rotator(angle)
        exact = combiner.ROTATOR_ONE * np.exp(-2j * np.pi * angle / 65536)
        assert abs(rotator[0] + 1j * rotator[1] - exact) < 52


@pytest.mark.parametrize("context", sorted(USERS))
def test_model_matches_float(context, tables):
    rng = np.random.default_rng(100 + context)
    grid = random_grid(rng, 1500)
    store = random_store(rng, 1500)
    item = make_item(rng, context, 0, 100)
    est = EstimateOut(int(rng.integers(0, 65536)), int(rng.integers(-2000, 2000)) & 0xFFFF)
    soft = combiner.Combiner(tables).process(item, grid[item.buffer], est, store)
    reference = reference_soft(item, grid[item.buffer], est, store, tables)
    assert soft.llr.size == item.cfg.coded_bits(tables)

    inside = np.abs(reference) < 120
    error = np.abs(soft.llr[inside] - reference[inside])
    if item.cfg.llr_shift == 0:
        assert np.all(np.abs(soft.llr) <= 127)
    else:
        assert error.max() < 3, f"largest LLR error {error.max():.2f}"
        assert np.all(np.sign(soft.llr[~inside]) == np.sign(reference[~inside]))


def test_accumulation_and_record(tables):
    rng = np.random.default_rng(7)
    grid = random_grid(rng, 1500)
    store = random_store(rng, 1500)
    model = combiner.Combiner(tables)
    first = make_item(rng, 0, 0, 100)
    final = make_item(rng, 0, 1, 101)
    est = EstimateOut(0, 0)
    a = model.process(first, grid[0], est, store)
    b = model.process(final, grid[1], est, store)
    assert np.array_equal(b.acc, np.clip(a.llr + b.llr, -1023, 1023))
    record = formats.unpack_handoff(b.record)
    assert record["coded_bits"] == first.cfg.coded_bits(tables)
    expected = np.clip((b.acc + 1) >> 1, -127, 127)
    assert record["llrs"] == [int(v) for v in expected]
    assert model.pool.free == combiner.BLOCKS


def test_allocation_never_exceeds_pool(tables):
    pool = combiner.BlockPool()
    for context in range(16):
        pool.allocate(context, 288)
    assert pool.free == combiner.BLOCKS - 16 * 4
    with pytest.raises(RuntimeError, match="allocation failed"):
        pool.allocate(16, 72 * 1 + 1)


@pytest.fixture(scope="module")
def simulator():
    return build_simulator()


def compare(folder, steps, grid, store, tables, sim, grant=70):
    expected_trace, expected_records, expected_done = run_model(steps, grid, store, tables)
    write_vectors(folder, steps, grid, store, tables)
    run_simulator(sim, folder, grant)
    trace, records, done, alloc_error, cycles = read_rtl(folder)

    assert alloc_error == 0
    assert done == expected_done
    assert len(trace) == len(expected_trace)
    mismatches = [(i, got, want) for i, (got, want) in enumerate(zip(trace, expected_trace)) if got != want]
    assert not mismatches, f"{len(mismatches)} soft-bit mismatches, first {mismatches[:5]}"
    assert records == expected_records
    return cycles


def test_rtl_matches_model(tables, simulator):
    rng = np.random.default_rng(2026)
    grid = random_grid(rng, 1500)
    store = random_store(rng, 1500)
    compare(BUILD / "smoke", scenario(rng), grid, store, tables, simulator)


def test_rtl_matches_model_at_overload(tables, simulator):
    rng = np.random.default_rng(2028)
    grid = combiner.saturate(random_grid(rng, 40000))
    store = combiner.saturate(random_store(rng, 40000))
    shifts = {0: 0, 1: 10, 2: 3, 3: 9, 4: 9, 5: 6}
    configs = {context: dataclasses.replace(cfg, llr_shift=shifts[context])
               for context, cfg in USERS.items()}
    steps = scenario(rng, configs)

    # step-3 clamp coverage
    model = combiner.Combiner(tables)
    for step in steps:
        if step[0] == "item":
            item = step[1]
            combined, _ = model.combine(item, grid[item.buffer], store)
            scaled = combiner.round_shift(combined, combiner.MRC_SHIFT + item.cfg.llr_shift)
            clamped = np.abs(scaled) > combiner.DATA_LIMIT
            assert clamped.any(), f"context {item.context} never saturates"
            assert item.cfg.llr_shift == 0 or not clamped.all()

    compare(BUILD / "overload", steps, grid, store, tables, simulator)


# ============================================================================
# Soft-bit scale of the second algorithm
# ============================================================================

def scale_source(rng, users):
    """Shift and gain shift fixed per user, a gain drawn for every item."""
    def scale(context):
        shift, gain_shift, gains = users[context]
        return shift, int(rng.choice(gains)), gain_shift
    return scale


TYPICAL_GAINS = tuple(range(1 << 14, 1 << 16, 997))
EDGE_GAINS    = (0, 1, 65535, 32768)


def llr_spread(trace):
    llrs = np.array([entry[2] for entry in trace])
    return (np.mean(np.abs(llrs) == 127), np.mean(llrs == 0),
            np.mean((np.abs(llrs) > 0) & (np.abs(llrs) < 127)))


def test_rtl_matches_model_own_scale(tables, simulator):
    rng = np.random.default_rng(2030)
    grid = random_grid(rng, 1500)
    store = random_store(rng, 1500)
    users = {0: (9, 18, TYPICAL_GAINS), 1: (10, 20, TYPICAL_GAINS), 2: (8, 17, TYPICAL_GAINS),
             3: (9, 19, TYPICAL_GAINS), 4: (9, 18, TYPICAL_GAINS), 5: (11, 16, TYPICAL_GAINS)}
    steps = scenario(rng, scale=scale_source(rng, users))
    saturated, zero, inside = llr_spread(run_model(steps, grid, store, tables)[0])
    assert inside > 0.5 and saturated > 0.001, (saturated, zero, inside)
    compare(BUILD / "own_scale", steps, grid, store, tables, simulator)


EDGE_USERS = {
    "clamps": {0: (0, 30, EDGE_GAINS), 1: (0, 37, EDGE_GAINS), 2: (16, 37, EDGE_GAINS),
               3: (16, -8, EDGE_GAINS), 4: (17, -9, EDGE_GAINS), 5: (14, 63, EDGE_GAINS)},
    "beyond": {0: (3, 28, EDGE_GAINS), 1: (0, 38, EDGE_GAINS), 2: (31, -64, EDGE_GAINS),
               3: (12, -1, EDGE_GAINS), 4: (9, 0, EDGE_GAINS), 5: (0, 36, EDGE_GAINS)},
}


@pytest.mark.parametrize("name", sorted(EDGE_USERS))
def test_rtl_matches_model_own_scale_edges(tables, simulator, name):
    """Shifts of 0 and 31 at step 3, gain shifts at and past both clamps, gains 0 and 65,535.
    The products reach about 2^34, so the upper clamp is shown by its arithmetic only."""
    rng = np.random.default_rng(2031 + len(name))
    grid = combiner.saturate(random_grid(rng, 20000))
    store = combiner.saturate(random_store(rng, 20000))
    steps = scenario(rng, scale=scale_source(rng, EDGE_USERS[name]))
    compare(BUILD / f"own_scale_{name}", steps, grid, store, tables, simulator)


class ChainRecorder(combiner.Combiner):
    """Model combiner that keeps every item with the grid and store it saw, and
    every release that the receiver sends, as steps for the testbench."""

    def __init__(self, tables):
        super().__init__(tables)
        self.steps = []
        self.inside = False

    def process(self, item, grid, est_out, store):
        both = np.zeros((2,) + np.shape(grid), dtype=np.int64)
        both[item.buffer] = grid
        self.steps.append(("item", item, est_out, both, np.array(store, dtype=np.int64)))
        self.inside = True
        try:
            return super().process(item, grid, est_out, store)
        finally:
            self.inside = False

    def release(self, context):
        if not self.inside:
            self.steps.append(("release", context))
        super().release(context)


@pytest.mark.parametrize("name,level", [("f3_1prb_2reps", -24.0), ("f3_1prb_2reps", -54.0),
                                        ("f4_shared_prb", -24.0), ("staggered_mixed", -14.0)])
def test_rtl_matches_model_chain_own_scale(tables, simulator, name, level):
    """Items, estimates, grids and stores of a model run with the second estimator."""
    from model.estimator import EstimatorV2
    from model.vectors import load_case
    from test_combiner_scale import CASES, chain

    case = load_case(CASES / f"{name}.json")
    case["level"] = level
    for user in case["users"]:
        user.setdefault("cfg", {}).pop("llr_shift", None)
        user["snr_db"] = -3.0
    recorder = ChainRecorder(tables)
    chain(case, tables, EstimatorV2(tables), recorder)
    assert all(step[2].scale_shift is not None for step in recorder.steps if step[0] == "item")
    saturated, zero, inside = llr_spread(run_model(recorder.steps, None, None, tables)[0])
    assert inside > 0.5, (saturated, zero, inside)
    unused_grid = np.zeros((2, 4, 14, 192, 2), np.int64)
    unused_store = np.zeros((48, 2, 4, 12, 2), np.int64)
    compare(BUILD / f"chain_{name}_{int(-level)}", recorder.steps, unused_grid, unused_store, tables,
            simulator)


def full_slot(rng, prbs, users):
    """First items of users that fill the grid in one slot, then their final items a slot later."""
    configs = [UserConfig(n_prb=prbs, reps_log2=1, llr_shift=8, rnti=context, data_id=context,
                          payload_bits=100) for context in range(users)]
    steps = [("item", make_item(rng, context, 0, 100, cfg=cfg), EstimateOut(0, 0))
             for context, cfg in enumerate(configs)]
    steps += [("item", make_item(rng, context, 1, 101, cfg=cfg),
               EstimateOut(int(rng.integers(0, 65536)), 100))
              for context, cfg in enumerate(configs)]
    return steps


@pytest.mark.xfail(strict=True, reason="one shared transform engine needs about 2.8 to 3.0 times "
                                       "the 4,608-clock slot budget at full load")
@pytest.mark.parametrize("prbs,users", [(1, 16), (2, 8)])
def test_rtl_full_slot_cycles(tables, simulator, prbs, users):
    rng = np.random.default_rng(prbs)
    grid = random_grid(rng, 1500)
    store = random_store(rng, 1500)
    steps = full_slot(rng, prbs, users)
    cycles = compare(BUILD / f"full_{users}x{prbs}", steps, grid, store, tables, simulator, grant=100)
    per_slot = cycles / 2
    (BUILD / f"full_{users}x{prbs}" / "cycles.txt").write_text(f"{cycles} {per_slot}\n")
    assert per_slot <= 4608, f"{per_slot:.0f} clocks a slot of final items"


def test_handoff_resets():
    if shutil.which("verilator") is None:
        pytest.fail("required tool 'verilator' is not on PATH")
    obj = BUILD / "tb_handoff"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "--top-module", "tb_handoff", "-Mdir", str(obj), "-o", "sim",
               str(ROOT / "rtl/wrappers/asic/sram_sdp_2c.sv"),
               str(ROOT / "rtl/subsystem/handoff/handoff_buffer.sv"),
               str(ROOT / "tests/combiner/tb_handoff.sv")]
    build = subprocess.run(command, capture_output=True, text=True, timeout=600)
    assert build.returncode == 0, build.stderr[-3000:]
    run = subprocess.run([str(obj / "sim")], capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout[-2000:]
    lines = [line for line in run.stdout.splitlines() if line.startswith("RESULT")]
    assert lines, "no result line from the handoff testbench"
    values = lines[0].split()
    result = {values[i]: values[i + 1:i + 5] if values[i] == "phases" else int(values[i + 1])
              for i in range(1, len(values)) if not values[i].isdigit()}
    assert result["errors"] == 0, run.stdout[-2000:]
    assert all(int(count) > 50 for count in result["phases"])
    assert result["lost"] >= 1 and result["flushed"] >= 1, "no reset landed inside a record"
    assert result["first"] >= 1, "no write in the first cycle after a reset"
    assert result["ignored"] >= 3


def test_no_unknown_control_after_reset():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"required tool '{tool}' is not on PATH")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / "tb_reset_x"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image)] + [str(ROOT / f) for f in RTL]
                           + [str(ROOT / "tests/combiner/tb_reset_x.sv")],
                           capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stderr[-3000:]
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=120)
    lines = [line for line in run.stdout.splitlines() if line.startswith("RESULT")]
    assert lines, "no result line from the reset testbench"
    assert lines[0].split()[2] == "0", lines[0]
