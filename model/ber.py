# ============================================================================
# ber.py : block error rate of the model chain against SNR
# ============================================================================

import argparse
import json
import math
import os
import sys
import time
import traceback
from concurrent.futures import FIRST_COMPLETED, ProcessPoolExecutor, wait
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from model import channel, combiner, decoder, estimator, fft, formats, tx
from model import tables as table_file

ROOT             = Path(__file__).resolve().parent.parent
N_RB             = 51
LEVEL_DBFS       = -15.0
Z_95             = 1.959964
PROGRESS_SECONDS = 300
SYMBOL_RATE      = 28000.0
ALIAS_HZ         = 500.0
JOINT            = "joint"
PER_SLOT         = "per-slot"
GENIE            = "genie"
WINDOW_DELAY     = 1096 / 30.72e6


# ============================================================================
# Run description
# ============================================================================

@dataclass(frozen=True)
class Mode:
    """One receiver applied to every received window of a curve."""
    estimation: str = JOINT
    list_size: int = 4
    algorithm: str = "v1"
    ramp: bool = False

    @property
    def name(self):
        if self.algorithm == "v1":
            decoder = "node" if self.list_size is None else f"L{self.list_size}"
            return f"{self.estimation} {decoder}"
        ramp = " ramp" if self.ramp else ""
        return f"{self.algorithm} {self.estimation}{ramp}"


@dataclass(frozen=True)
class Curve:
    label: str
    users: tuple
    snrs: tuple
    delay_spread: float = 300e-9
    frequency_offset: float = 300.0
    single_slot: bool = False
    modes: tuple = (Mode(),)
    level: float = LEVEL_DBFS
    stream: int = None


@dataclass(frozen=True)
class Run:
    name: str
    title: str
    curves: tuple
    codewords: int = 2000
    errors: int = 100
    chunk: int = 10
    seed: int = 1


_tables = None


def _load_tables():
    global _tables
    if _tables is None:
        _tables = table_file.load()
    return _tables


def format3(n_symb=14, n_prb=1, reps_log2=1, payload_bits=40, llr_shift=10,
            start_prb=2, second_hop_prb=45, add_dmrs=0):
    return formats.UserConfig(format4=0, n_symb=n_symb, n_prb=n_prb, reps_log2=reps_log2,
                              payload_bits=payload_bits, llr_shift=llr_shift, start_prb=start_prb,
                              second_hop_prb=second_hop_prb, add_dmrs=add_dmrs)


def format4(occ_len4, occ_index, reps_log2=2, payload_bits=16, llr_shift=9):
    return formats.UserConfig(format4=1, n_symb=14, n_prb=1, occ_len4=occ_len4,
                              occ_index=occ_index, reps_log2=reps_log2,
                              payload_bits=payload_bits, llr_shift=llr_shift,
                              start_prb=10, second_hop_prb=40)


def _grid(first, last, step=1.0):
    count = int(round((last - first) / step)) + 1
    return tuple(round(first + step * i, 2) for i in range(count))


# ============================================================================
# Runs
# ============================================================================

BOTH        = (Mode(JOINT, 4), Mode(PER_SLOT, 4))
V2_JOINT    = Mode(JOINT, algorithm="v2")
V2_GENIE    = Mode(GENIE, algorithm="v2")
V2_BOTH     = (V2_JOINT, Mode(PER_SLOT, algorithm="v2"))
V2_ALL      = (V2_GENIE,) + V2_BOTH
LEVELS      = (-60, -35, -10)
RANGE_SNR   = -12.0


def _range_case(n_symb, add_dmrs, n_prb=1, payload_bits=40):
    """Label, configuration and stated offset edge of one DMRS configuration."""
    cfg = format3(n_symb=n_symb, add_dmrs=add_dmrs, n_prb=n_prb, reps_log2=3,
                  payload_bits=payload_bits, llr_shift=0)
    edge = estimator.supported_offset(cfg, _load_tables())
    return f"{n_symb} sym{' add' if add_dmrs else ''}", cfg, edge


RANGE_CASES = (
    _range_case(4, 0, n_prb=2, payload_bits=20),
    _range_case(5, 0, n_prb=2, payload_bits=20),
    _range_case(8, 0, payload_bits=20),
    _range_case(14, 0),
    _range_case(10, 1, payload_bits=20),
    _range_case(14, 1),
)

RUNS = {
    "linking": Run(
        "linking", "Format 3, 1 PRB, joint against per-slot estimation",
        (
            Curve("R=1", (format3(reps_log2=1, llr_shift=13),), _grid(-6, 4),
                  single_slot=True),
            Curve("R=2", (format3(reps_log2=1, llr_shift=12),), _grid(-9, 1), modes=BOTH),
            Curve("R=4", (format3(reps_log2=2, llr_shift=11),), _grid(-12, -2), modes=BOTH),
            Curve("R=8", (format3(reps_log2=3, llr_shift=10),), _grid(-15, -5), modes=BOTH),
        ),
        seed=101),
    "floor": Run(
        "floor", "Format 3, 1 PRB, 8 repetitions above the waterfall",
        (
            Curve("R=8", (format3(reps_log2=3, llr_shift=10),), _grid(-4, 0, 2.0), modes=BOTH),
        ),
        codewords=600, seed=106),
    "zero-offset": Run(
        "zero-offset", "Format 3, 1 PRB, 8 repetitions without frequency offset",
        (
            Curve("R=8 0 Hz", (format3(reps_log2=3, llr_shift=10),), _grid(-8, -4, 2.0),
                  frequency_offset=0.0, modes=BOTH),
        ),
        codewords=600, seed=107),
    "wide": Run(
        "wide", "Format 3, 16 PRBs, 2 repetitions, A = 1000",
        (
            Curve("M=16", (format3(n_prb=16, payload_bits=1000, llr_shift=10, start_prb=0,
                                   second_hop_prb=35),), _grid(-8, -3, 0.5)),
        ),
        codewords=600, errors=60, chunk=4, seed=102),
    "f4-shared": Run(
        "f4-shared", "Format 4 users sharing one PRB",
        (
            Curve("NSF=2 alone", (format4(0, 0),), _grid(-14, -4, 2.0)),
            Curve("NSF=2 x2", (format4(0, 0), format4(0, 1)), _grid(-14, -4, 2.0)),
            Curve("NSF=4 alone", (format4(1, 0),), _grid(-14, -4, 2.0)),
            Curve("NSF=4 x4", tuple(format4(1, i) for i in range(4)), _grid(-14, -4, 2.0)),
        ),
        codewords=800, errors=100, seed=103),
    "one-dmrs": Run(
        "one-dmrs", "4-symbol PUCCH at the edges of the 500 Hz range",
        tuple(Curve(f"{offset:+d} Hz",
                    (format3(n_symb=4, n_prb=2, reps_log2=3, payload_bits=20, llr_shift=9),),
                    _grid(-12, -6, 2.0), frequency_offset=float(offset), modes=BOTH)
              for offset in (0, -470, -530, 470, 530)),
        codewords=800, seed=104),
    "est-r1": Run(
        "est-r1", "Second estimator against the genie, format 3, 1 PRB, one slot",
        (Curve("R=1 genie", (format3(reps_log2=1, llr_shift=0),), _grid(-6, -2), single_slot=True,
               modes=(V2_GENIE,)),
         Curve("R=1", (format3(reps_log2=1, llr_shift=0),), _grid(-4, 0), single_slot=True,
               modes=(V2_JOINT,))),
        seed=221),
    "est-r2": Run(
        "est-r2", "Second estimator against the genie, format 3, 1 PRB, 2 repetitions",
        (Curve("R=2 genie", (format3(reps_log2=1, llr_shift=0),), _grid(-11, -8), modes=(V2_GENIE,)),
         Curve("R=2", (format3(reps_log2=1, llr_shift=0),), _grid(-8, -4), modes=V2_BOTH)),
        seed=222),
    "est-r4": Run(
        "est-r4", "Second estimator against the genie, format 3, 1 PRB, 4 repetitions",
        (Curve("R=4 genie", (format3(reps_log2=2, llr_shift=0),), _grid(-14, -11), modes=(V2_GENIE,)),
         Curve("R=4", (format3(reps_log2=2, llr_shift=0),), _grid(-10, -6), modes=V2_BOTH)),
        seed=224),
    "est-r8": Run(
        "est-r8", "Second estimator against the genie, format 3, 1 PRB, 8 repetitions",
        (Curve("R=8 genie", (format3(reps_log2=3, llr_shift=0),), _grid(-17, -14), modes=(V2_GENIE,)),
         Curve("R=8", (format3(reps_log2=3, llr_shift=0),), _grid(-12, -9), modes=V2_BOTH)),
        seed=228),
    "est-level": Run(
        "est-level", "Second estimator over the received level, format 3, 1 PRB",
        tuple(Curve(f"R=2 {level:+d} dBFS", (format3(reps_log2=1, llr_shift=0),), (-7.0, -6.0, -5.0),
                    modes=(V2_JOINT,), level=float(level), stream=0)
              for level in LEVELS)
        + tuple(Curve(f"R=8 {level:+d} dBFS", (format3(reps_log2=3, llr_shift=0),), (-11.0, -10.0),
                      modes=(V2_JOINT,), level=float(level), stream=1)
                for level in (LEVELS[0], LEVELS[-1])),
        codewords=1000, errors=1000, seed=210),
    "est-f4": Run(
        "est-f4", "Second estimator, format 4 users sharing one PRB",
        tuple(Curve(f"{label} {spread}", users, (-10.0, -7.0), modes=(V2_JOINT,),
                    delay_spread=seconds)
              for spread, seconds in (("300 ns", 300e-9), ("1 us", 1e-6))
              for label, users in (
                  ("NSF=2 alone", (format4(0, 0, llr_shift=0),)),
                  ("NSF=2 x2", (format4(0, 0, llr_shift=0), format4(0, 1, llr_shift=0))),
                  ("NSF=4 alone", (format4(1, 0, llr_shift=0),)),
                  ("NSF=4 x4", tuple(format4(1, i, llr_shift=0) for i in range(4))))),
        codewords=400, errors=100, seed=211),
    "est-wide": Run(
        "est-wide", "Second estimator, format 3, 16 PRBs, 2 repetitions, A = 1000",
        (Curve("M=16", (format3(n_prb=16, payload_bits=1000, llr_shift=0, start_prb=0,
                                second_hop_prb=35),), _grid(-10, -6),
               modes=(V2_JOINT, Mode(JOINT, algorithm="v2", ramp=True))),),
        codewords=160, errors=40, chunk=4, seed=212),
    "est-range": Run(
        "est-range", "Second estimator at the edges of the offset range",
        tuple(Curve(f"{label} {offset:+.0f} Hz", (cfg,), (RANGE_SNR,), modes=(V2_JOINT,),
                    frequency_offset=offset, stream=index)
              for index, (label, cfg, edge) in enumerate(RANGE_CASES)
              for offset in (0.0, edge, -edge)),
        codewords=300, errors=300, seed=213),
    "list-size": Run(
        "list-size", "Node decoder against list 4 and list 8, format 3, 1 PRB, 2 repetitions",
        (
            Curve("R=2", (format3(reps_log2=1, llr_shift=12),), _grid(-9, 1),
                  modes=(Mode(JOINT, None), Mode(JOINT, 4), Mode(JOINT, 8))),
        ),
        seed=105),
}


# ============================================================================
# Statistics
# ============================================================================

def wilson(errors, blocks, z=Z_95):
    """Wilson score interval of a binomial proportion."""
    if blocks == 0:
        return 0.0, 1.0
    p = errors / blocks
    denominator = 1 + z * z / blocks
    centre = (p + z * z / (2 * blocks)) / denominator
    half = z * math.sqrt(p * (1 - p) / blocks + z * z / (4 * blocks * blocks)) / denominator
    return max(0.0, centre - half), min(1.0, centre + half)


# ============================================================================
# One codeword
# ============================================================================

def prb_map(cfgs, repetition):
    prbs = sorted({cfg.hop_prb(repetition) + p for cfg in cfgs for p in range(cfg.prbs)})
    if len(prbs) > formats.GRID_COLUMNS:
        raise ValueError(f"{len(prbs)} PRBs do not fit the {formats.GRID_COLUMNS} map columns")
    return prbs + [formats.UNUSED_PRB] * (formats.GRID_COLUMNS - len(prbs))


def draw_users(curve, rng):
    """Per codeword: slot, identities and payloads. Users of a curve share hop_id."""
    first_slot = int(rng.integers(0, formats.SLOTS_PER_WRAP))
    hop_id = int(rng.integers(0, 1024))
    users = []
    for template in curve.users:
        cfg = replace(template, first_slot=first_slot, hop_id=hop_id,
                      rnti=int(rng.integers(1, 65520)), data_id=int(rng.integers(0, 1024)))
        payload = rng.integers(0, 2, cfg.payload_bits).astype(np.uint8)
        users.append((cfg, payload))
    return users


def receive(curve, snr_db, users, rng, tables):
    """Antenna samples (4, slots x 15360, 2) of every user through its own channel, each
    user's noise-free samples at the same gain, and the noise power per resource element."""
    slots = 1 if curve.single_slot else users[0][0].repetitions
    links = []
    for cfg, payload in users:
        waveform = tx.transmit_slots(cfg, payload, tables, N_RB)[:slots]
        links.append(channel.Channel(waveform, snr_db=snr_db, delay_spread=curve.delay_spread,
                                     frequency_offset=curve.frequency_offset, rng=rng))
    samples, clean, gain = channel.mix(links, noise=1.0, level=curve.level, rng=rng, clean=True)

    # Two quantization errors of variance 1/12 add to the noise
    return samples, slots, clean, gain * gain + 1 / 6


def clean_grids(clean, prbs):
    """Noise-free grid (4, 14, 192) of one slot of one user, by a floating-point FFT."""
    starts = [formats.fft_window_start(symbol) for symbol in range(formats.SYMBOLS_PER_SLOT)]
    windows = np.stack([clean[:, start:start + formats.FFT_SIZE] for start in starts], axis=1)
    bins = np.fft.fft(windows, axis=-1) / 32
    out = np.zeros((formats.ANTENNAS, formats.SYMBOLS_PER_SLOT, formats.GRID_SUBCARRIERS),
                   dtype=np.complex128)
    for column, prb in enumerate(prbs):
        if prb == formats.UNUSED_PRB:
            continue
        subcarriers = [formats.fft_bin(12 * prb + offset, N_RB) for offset in range(12)]
        out[:, :, 12 * column:12 * column + 12] = bins[:, :, subcarriers]
    return out


def make_estimator(mode, tables):
    if mode.algorithm == "v1":
        return estimator.Estimator(tables)
    if mode.estimation == GENIE:
        return estimator.GenieEstimator(tables)
    return estimator.EstimatorV2(tables, joint=mode.estimation == JOINT, ramp=mode.ramp)


def decode_all(curve, mode, users, grids, tables, truth=None):
    """Outcome of every user's codeword under one receiver mode."""
    est = make_estimator(mode, tables)
    if mode.estimation == GENIE:
        est.truth = dict(enumerate(truth))
    comb = combiner.Combiner(tables)
    cfgs = [cfg for cfg, _ in users]
    slots = len(grids)
    records = [None] * len(users)
    slopes = [0] * len(users)

    for r, grid in enumerate(grids):
        prbs = prb_map(cfgs, r)
        for context, cfg in enumerate(cfgs):
            # One repetition is not a legal configuration, so the single-slot reference
            # decodes repetition 0 alone with a decoder input shift of 0.
            if curve.single_slot:
                cfg = replace(cfg, reps_log2=0)
            slot = (cfg.first_slot + r) % formats.SLOTS_PER_WRAP

            # Per-slot estimation: every item is the first of its hop group and starts
            # from a cleared phase state, so the store is overwritten each slot.
            repetition = r
            if mode.estimation == PER_SLOT and mode.algorithm == "v1":
                repetition = r & 1
                est.release(context)

            item = formats.WorkItem(
                cfg=cfg, context=context, slot=slot, buffer=slot & 1, repetition=repetition,
                first=r == 0, final=r == slots - 1, column=prbs.index(cfg.hop_prb(r)),
                units=[context * cfg.prbs + p for p in range(cfg.prbs)])
            estimate = est.process(item, grid)
            soft = comb.process(item, grid, estimate, est.store)
            if item.final:
                records[context] = soft.record
                slopes[context] = estimate.dtheta
                est.release(context)

    truth = curve.frequency_offset / SYMBOL_RATE * 65536
    outcomes = []
    for (cfg, payload), record, slope in zip(users, records, slopes):
        if record is None:
            raise RuntimeError(f"combiner gave no handoff record for rnti {cfg.rnti}")
        llrs = np.array(formats.unpack_handoff(record)["llrs"], dtype=np.int64)
        result = decoder.decode_record(record, tables, list_size=mode.list_size)
        outcome = judge(result.words, payload)
        outcome["llr_abs"] = float(np.abs(llrs).mean())
        outcome["llr_full"] = float(np.mean(np.abs(llrs) == formats.LLR_DECODER_MAX))
        error_hz = ((slope - truth + 32768) % 65536 - 32768) * SYMBOL_RATE / 65536
        outcome["slope_off"] = abs(error_hz) > ALIAS_HZ
        outcomes.append(outcome)
    return outcomes


def judge(result_words, payload):
    """Block error against the transmitted payload. A CRC pass with the wrong
    payload is an error and is also counted as undetected."""
    unpacked = formats.unpack_result(result_words)
    passed = unpacked["status"] == formats.Status.OK
    right = unpacked["payload"] == [int(bit) for bit in payload]
    return {"error": not (passed and right), "undetected": passed and not right,
            "crc_fail": unpacked["status"] == formats.Status.CRC_FAIL}


def codeword(curve, snr_db, rng, tables):
    """Outcomes of one transmission, per mode, one entry per user."""
    users = draw_users(curve, rng)
    samples, slots, clean, noise = receive(curve, snr_db, users, rng, tables)
    cfgs = [cfg for cfg, _ in users]
    grids = []
    for r in range(slots):
        window = samples[:, r * formats.SAMPLES_PER_SLOT:(r + 1) * formats.SAMPLES_PER_SLOT]
        full = fft.demod_slot(window, N_RB)
        grids.append(fft.extract(full, prb_map(cfgs, r), N_RB))

    truth = None
    if any(mode.estimation == GENIE for mode in curve.modes):
        slope = curve.frequency_offset * WINDOW_DELAY * 65536
        truth = []
        for own in clean:
            own_grids = [clean_grids(own[:, r * formats.SAMPLES_PER_SLOT:
                                         (r + 1) * formats.SAMPLES_PER_SLOT], prb_map(cfgs, r))
                         for r in range(slots)]
            truth.append(estimator.Truth(own_grids, slope, noise))
    return [decode_all(curve, mode, users, grids, tables, truth) for mode in curve.modes]


# ============================================================================
# Chunks of codewords
# ============================================================================

def empty_counts():
    return {"blocks": 0, "errors": 0, "undetected": 0, "crc_fail": 0,
            "llr_abs": 0.0, "llr_full": 0.0, "slope_off": 0}


def add_counts(total, part):
    for key in total:
        total[key] += part[key]
    return total


def chunk_seed(run, curve_index, snr_index, chunk):
    return np.random.SeedSequence([run.seed, curve_index, snr_index, chunk])


def run_chunk(job):
    """Counts per mode of one chunk, or the traceback of the first failure."""
    run_name, curve_index, snr_index, chunk, count = job
    run = RUNS[run_name] if isinstance(run_name, str) else run_name
    curve = run.curves[curve_index]
    snr_db = curve.snrs[snr_index]
    # Curves that share a stream draw the same codewords, so they differ only by their setting
    stream = curve_index if curve.stream is None else curve.stream
    rng = np.random.default_rng(chunk_seed(run, stream, snr_index, chunk))
    counts = [empty_counts() for _ in curve.modes]
    try:
        tables = _load_tables()
        for _ in range(count):
            for total, outcomes in zip(counts, codeword(curve, snr_db, rng, tables)):
                for outcome in outcomes:
                    total["blocks"] += 1
                    total["errors"] += int(outcome["error"])
                    total["undetected"] += int(outcome["undetected"])
                    total["crc_fail"] += int(outcome["crc_fail"])
                    total["llr_abs"] += outcome["llr_abs"]
                    total["llr_full"] += outcome["llr_full"]
                    total["slope_off"] += int(outcome["slope_off"])
    except Exception:
        return {"failure": traceback.format_exc()}
    return {"counts": counts}


# ============================================================================
# Point scheduling
# ============================================================================

@dataclass
class Point:
    """One SNR of one curve. Chunks count only as an unbroken prefix, so a
    stopped point has the same counts whatever order its chunks finished in."""
    curve_index: int
    snr_index: int
    chunks: int
    target: int
    results: dict = field(default_factory=dict)
    submitted: int = 0
    used: int = 0
    done: bool = False
    failure: str = None

    def totals(self, modes):
        totals = [empty_counts() for _ in range(modes)]
        for chunk in range(self.used):
            for total, part in zip(totals, self.results[chunk]):
                add_counts(total, part)
        return totals

    def advance(self, modes):
        while not self.done and self.used in self.results:
            self.used += 1
            totals = self.totals(modes)
            if self.used == self.chunks or min(t["errors"] for t in totals) >= self.target:
                self.done = True


def run_points(run, workers, deadline=None, progress=None, log=sys.stderr):
    chunks = -(-run.codewords // run.chunk)
    points = [Point(c, s, chunks, run.errors)
              for c, curve in enumerate(run.curves) for s in range(len(curve.snrs))]
    pending = {}
    started = time.time()
    reported = started

    def submit(pool):
        open_points = [p for p in points if not p.done and p.failure is None
                       and p.submitted < p.chunks]
        if not open_points:
            return False
        point = min(open_points, key=lambda p: (p.submitted - p.used, p.submitted))
        job = (run.name if RUNS.get(run.name) is run else run,
               point.curve_index, point.snr_index, point.submitted, run.chunk)
        pending[pool.submit(run_chunk, job)] = (point, point.submitted)
        point.submitted += 1
        return True

    with ProcessPoolExecutor(workers) as pool:
        while len(pending) < 2 * workers and submit(pool):
            pass
        while pending:
            finished, _ = wait(list(pending), timeout=30, return_when=FIRST_COMPLETED)
            for future in finished:
                point, chunk = pending.pop(future)
                outcome = future.result()
                if "failure" in outcome:
                    if point.failure is None:
                        point.failure = outcome["failure"]
                        print(f"[ber] {run.curves[point.curve_index].label} "
                              f"{run.curves[point.curve_index].snrs[point.snr_index]} dB failed",
                              file=log)
                    continue
                point.results[chunk] = outcome["counts"]
                point.advance(len(run.curves[point.curve_index].modes))
            late = deadline is not None and time.time() > deadline
            if late:
                for future in list(pending):
                    if future.cancel():
                        pending.pop(future)
            else:
                while len(pending) < 2 * workers and submit(pool):
                    pass
            if progress is not None and time.time() - reported > PROGRESS_SECONDS:
                progress(points)
                reported = time.time()
            done = sum(p.done for p in points)
            print(f"[ber] {time.time() - started:7.0f} s  points done {done}/{len(points)}  "
                  f"chunks in flight {len(pending)}", file=log)
    return points


# ============================================================================
# Record
# ============================================================================

def summarize(run, points):
    rows = []
    for point in points:
        curve = run.curves[point.curve_index]
        for mode, total in zip(curve.modes, point.totals(len(curve.modes))):
            blocks = total["blocks"]
            low, high = wilson(total["errors"], blocks)
            rows.append({
                "curve": curve.label, "mode": mode.name, "snr_db": curve.snrs[point.snr_index],
                "codewords": point.used * run.chunk, "blocks": blocks, "errors": total["errors"],
                "undetected": total["undetected"], "crc_fail": total["crc_fail"],
                "bler": total["errors"] / blocks if blocks else None, "low": low, "high": high,
                "llr_abs": total["llr_abs"] / blocks if blocks else None,
                "llr_full": total["llr_full"] / blocks if blocks else None,
                "slope_off": total["slope_off"],
                "complete": point.done, "failure": point.failure,
            })
    return rows


def describe_curve(curve):
    cfg = curve.users[0]
    kind = f"format 4, N_SF {cfg.n_sf}" if cfg.format4 else f"format 3, {cfg.n_prb} PRB"
    reps = 1 if curve.single_slot else cfg.repetitions
    return (f"{curve.label}: {kind}, {len(curve.users)} user(s), {cfg.n_symb} symbols, "
            f"{'pi/2-BPSK' if cfg.pi2bpsk else 'QPSK'}, A {cfg.payload_bits}, "
            f"E {cfg.coded_bits(_load_tables())}, {reps} slot(s), llr_shift {cfg.llr_shift}, "
            f"delay spread {curve.delay_spread * 1e9:.0f} ns, "
            f"offset {curve.frequency_offset:.0f} Hz")


def render(run, rows, command, elapsed, workers):
    lines = [
        f"# {run.title}",
        "",
        f"Command: `{command}`",
        f"Seed {run.seed}, up to {run.codewords} codewords a point in chunks of {run.chunk}, "
        f"stop at {run.errors} errors in every mode, {workers} workers, {elapsed:.0f} s.",
        "",
    ]
    lines += [f"- {describe_curve(curve)}" for curve in run.curves]
    lines += [
        "",
        f"| {'curve':<12} | {'mode':<12} | {'SNR dB':>6} | {'blocks':>6} | {'errors':>6} | "
        f"{'undet.':>6} | {'BLER':>7} | {'95% interval':>17} | {'mean |LLR|':>10} | "
        f"{'at 127':>6} | {'slope off':>9} |",
        "|" + "|".join(["-" * 14, "-" * 14, "-" * 8, "-" * 8, "-" * 8, "-" * 8, "-" * 9,
                        "-" * 19, "-" * 12, "-" * 8, "-" * 11]) + "|",
    ]
    for row in rows:
        if row["blocks"] == 0:
            lines.append(f"| {row['curve']:<12} | {row['mode']:<12} | {row['snr_db']:>6.1f} | "
                         f"{'-':>6} | {'-':>6} | {'-':>6} | {'-':>7} | {'not run':>17} | "
                         f"{'-':>10} | {'-':>6} | {'-':>9} |")
            continue
        mark = "" if row["complete"] else " *"
        lines.append(
            f"| {row['curve']:<12} | {row['mode']:<12} | {row['snr_db']:>6.1f} | "
            f"{row['blocks']:>6} | {row['errors']:>6} | {row['undetected']:>6} | "
            f"{row['bler']:>7.4f} | {row['low']:>7.4f} .. {row['high']:<6.4f}{mark} | "
            f"{row['llr_abs']:>10.1f} | {row['llr_full']:>6.3f} | {row['slope_off']:>9} |")
    failures = [row for row in rows if row["failure"]]
    if any(not row["complete"] for row in rows):
        lines += ["", "* stopped by the deadline before its error target or codeword limit."]
    for row in failures:
        lines += ["", f"Failure at {row['curve']} {row['snr_db']} dB:", "```",
                  row["failure"].rstrip(), "```"]
    return "\n".join(lines) + "\n"


def crossing(rows, target=0.01):
    """SNR at which BLER falls through target, by log-linear interpolation, for the
    estimate and for both ends of the 95% interval, per curve and mode."""
    table = {}
    for key in dict.fromkeys((row["curve"], row["mode"]) for row in rows if row["blocks"]):
        points = sorted((row["snr_db"], row) for row in rows
                        if (row["curve"], row["mode"]) == key and row["blocks"])
        found = []
        for field in ("bler", "low", "high"):
            value = None
            for (snr0, row0), (snr1, row1) in zip(points, points[1:]):
                a, b = max(row0[field], 1e-6), max(row1[field], 1e-6)
                if a >= target > b:
                    value = snr0 + (snr1 - snr0) * math.log(a / target) / math.log(a / b)
                    break
            found.append(value)
        table[key] = found
    return table


def render_crossing(rows, target=0.01):
    lines = [f"| {'curve':<14} | {'mode':<14} | {'SNR at BLER ' + str(target):>18} | "
             f"{'95% range':>15} |",
             "|" + "|".join(["-" * 16, "-" * 16, "-" * 20, "-" * 17]) + "|"]
    for (curve, mode), (middle, low, high) in crossing(rows, target).items():
        def text(value):
            return "none" if value is None else f"{value:.2f}"
        lines.append(f"| {curve:<14} | {mode:<14} | {text(middle):>18} | "
                     f"{text(low) + ' .. ' + text(high):>15} |")
    return "\n".join(lines) + "\n"


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="BLER against SNR of the model chain")
    parser.add_argument("run", nargs="?", choices=sorted(RUNS))
    parser.add_argument("--crossing", metavar="JSON",
                        help="print the SNR at 1%% BLER of a finished run's rows and stop")
    parser.add_argument("--codewords", type=int, help="codewords a point, overriding the run")
    parser.add_argument("--errors", type=int, help="errors that stop a point")
    parser.add_argument("--workers", type=int, default=min(10, os.cpu_count() or 1))
    parser.add_argument("--seed", type=int)
    parser.add_argument("--minutes", type=float, help="stop submitting chunks after this time")
    parser.add_argument("--out", default=str(ROOT / "build" / "ber"))
    args = parser.parse_args(argv)
    if args.crossing:
        print(render_crossing(json.loads(Path(args.crossing).read_text())["rows"]), end="")
        return 0
    if args.run is None:
        parser.error("a run name is needed")

    run = RUNS[args.run]
    changes = {}
    if args.codewords is not None:
        changes["codewords"] = args.codewords
        changes["chunk"] = min(run.chunk, args.codewords)
    if args.errors is not None:
        changes["errors"] = args.errors
    if args.seed is not None:
        changes["seed"] = args.seed
    if changes:
        run = replace(run, **changes)

    command = "python3 -m model.ber " + " ".join(argv if argv is not None else sys.argv[1:])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    def write(points, final):
        rows = summarize(run, points)
        text = render(run, rows, command, time.time() - started, args.workers)
        if not final:
            text = text.replace("\n", "\n\nPartial result, the run is still going.\n", 1)
        (out / f"{run.name}.md").write_text(text)
        (out / f"{run.name}.json").write_text(json.dumps(
            {"run": run.name, "seed": run.seed, "command": command, "final": final,
             "rows": rows}, indent=1))
        return rows, text

    deadline = started + 60 * args.minutes if args.minutes else None
    points = run_points(run, args.workers, deadline, lambda points: write(points, False))
    rows, text = write(points, True)
    print(text)
    return 1 if any(row["failure"] for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
