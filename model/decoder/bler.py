# ============================================================================
# bler.py : block error rate of the decoder model on AWGN
# ============================================================================

import argparse
import json
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from model import tables as table_file
from model.ber import wilson
from model.nr import uci
from . import decode_soft

# The noise on a BPSK symbol has variance 1 / SNR, so the exact LLR of a
# received value r is 2 SNR r, and the decoder gets round(SCALE x LLR).
SCALE = 4.0

# node decoder of the RTL, then plain list decoding of 4 and 8 paths
DECODERS = (None, 4, 8)

# ============================================================================
# Runs
# ============================================================================

LIST_CASES = (
    (219, 288, (4.0, 5.0)),
    (449, 576, (4.0, 5.0)),
    (100, 576, (-3.0, -2.0)),
    (19, 96, (-3.0, -2.0)),
)
LIST_BLOCKS = 600

# Every CRC6 block draws its payload size from 12 .. 19.
CRC6_PAYLOADS = (12, 20)
CRC6_CASES = (
    (72, (-4.0, -3.0, -2.0, -1.0)),
    (288, (-10.0, -9.0, -8.0, -7.0)),
)
CRC6_BLOCKS = 8000
CRC6_CHUNK  = 250
CRC6_SEED   = 612


def decoder_name(list_size):
    return "node" if list_size is None else f"L{list_size}"


def soft_bits(coded, snr_db, rng):
    signs = 1.0 - 2.0 * np.asarray(coded, dtype=float)
    snr = 10 ** (snr_db / 10.0)
    received = signs + rng.standard_normal(signs.size) / np.sqrt(snr)
    llr = 2.0 * snr * received
    return np.clip(np.floor(llr * SCALE + 0.5), -127, 127).astype(np.int64)


def outcome(payload, decoded, passed):
    """0 decoded, 1 CRC failure, 2 CRC pass with a wrong payload."""
    if not passed:
        return 1
    return 0 if list(decoded) == payload.tolist() else 2


# ============================================================================
# Decoder list-size run
# ============================================================================

def list_point(job):
    payload_bits, coded_bits, snr_db, blocks, seed = job
    tables = table_file.load()
    rng = np.random.default_rng(seed)
    errors = [0] * len(DECODERS)
    for _ in range(blocks):
        payload = rng.integers(0, 2, payload_bits).astype(np.uint8)
        soft = soft_bits(uci.encode(payload, coded_bits, tables), snr_db, rng)
        for index, list_size in enumerate(DECODERS):
            decoded, passed = decode_soft(payload_bits, soft, tables, list_size)
            errors[index] += outcome(payload, decoded, passed) != 0
    return errors


def list_run(args):
    jobs = []
    for payload_bits, coded_bits, snr_list in LIST_CASES:
        for snr_db in snr_list:
            seed = hash((payload_bits, coded_bits, snr_db)) & 0xFFFFFFFF
            jobs.append((payload_bits, coded_bits, snr_db, args.blocks or LIST_BLOCKS, seed))
    with ProcessPoolExecutor(args.workers) as pool:
        errors = list(pool.map(list_point, jobs))

    names = "".join(f" {'BLER ' + decoder_name(d):>11}" for d in DECODERS)
    lines = [f"{'A':>5} {'E':>5} {'SNR dB':>7} {'blocks':>7}{names}"]
    for (payload_bits, coded_bits, snr_db, blocks, _), counts in zip(jobs, errors):
        values = "".join(f" {count / blocks:>11.4f}" for count in counts)
        lines.append(f"{payload_bits:>5} {coded_bits:>5} {snr_db:>7.1f} {blocks:>7}{values}")
    return "\n".join(lines) + "\n", {"jobs": [job[:4] for job in jobs], "errors": errors}


# ============================================================================
# CRC6 undetected-error run
# ============================================================================

def crc6_chunk(job):
    """Counts [decoder][A - 12][outcome] and the paired counts of one chunk."""
    coded_bits, snr_db, seed, blocks = job
    tables = table_file.load()
    rng = np.random.default_rng(seed)
    first, last = CRC6_PAYLOADS
    counts = np.zeros((len(DECODERS), last - first, 3), dtype=np.int64)
    paired = np.zeros((3,) * len(DECODERS), dtype=np.int64)
    for _ in range(blocks):
        payload_bits = int(rng.integers(first, last))
        payload = rng.integers(0, 2, payload_bits).astype(np.uint8)
        soft = soft_bits(uci.encode(payload, coded_bits, tables), snr_db, rng)
        results = []
        for index, list_size in enumerate(DECODERS):
            decoded, passed = decode_soft(payload_bits, soft, tables, list_size)
            results.append(outcome(payload, decoded, passed))
            counts[index, payload_bits - first, results[-1]] += 1
        paired[tuple(results)] += 1
    return counts, paired


def crc6_run(args):
    blocks = args.blocks or CRC6_BLOCKS
    chunks = -(-blocks // CRC6_CHUNK)
    jobs, keys = [], []
    for case, (coded_bits, snr_list) in enumerate(CRC6_CASES):
        for point, snr_db in enumerate(snr_list):
            for chunk in range(chunks):
                size = min(CRC6_CHUNK, blocks - chunk * CRC6_CHUNK)
                seed = np.random.SeedSequence([CRC6_SEED, case, point, chunk])
                jobs.append((coded_bits, snr_db, seed, size))
                keys.append((coded_bits, snr_db))
    totals = {}
    with ProcessPoolExecutor(args.workers) as pool:
        for key, (counts, paired) in zip(keys, pool.map(crc6_chunk, jobs)):
            if key not in totals:
                totals[key] = [np.zeros_like(counts), np.zeros_like(paired)]
            totals[key][0] += counts
            totals[key][1] += paired

    lines = [f"| {'E':>4} | {'SNR dB':>6} | {'decoder':<7} | {'blocks':>6} | {'errors':>6} | "
             f"{'undetected':>10} | {'per block (95%)':>26} | {'per error (95%)':>26} |",
             "|" + "|".join("-" * width for width in (6, 8, 9, 8, 8, 12, 28, 28)) + "|"]
    record = []
    for (coded_bits, snr_db), (counts, paired) in totals.items():
        for index, list_size in enumerate(DECODERS):
            total = counts[index].sum(axis=0)
            count = int(total.sum())
            errors = int(total[1] + total[2])
            undetected = int(total[2])
            per_block = wilson(undetected, count)
            per_error = wilson(undetected, errors)
            lines.append(
                f"| {coded_bits:>4} | {snr_db:>6.1f} | {decoder_name(list_size):<7} | {count:>6} | "
                f"{errors:>6} | {undetected:>10} | "
                f"{undetected / count:>8.5f} ({per_block[0]:.5f} .. {per_block[1]:.5f}) | "
                f"{undetected / max(errors, 1):>8.5f} ({per_error[0]:.5f} .. {per_error[1]:.5f}) |")
            record.append({"coded_bits": coded_bits, "snr_db": snr_db,
                           "decoder": decoder_name(list_size), "blocks": count, "errors": errors,
                           "undetected": undetected, "per_payload": counts[index].tolist()})
        record.append({"coded_bits": coded_bits, "snr_db": snr_db,
                       "paired": paired.tolist(), "order": [decoder_name(d) for d in DECODERS]})
    return "\n".join(lines) + "\n", record


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="decoder block error rate on AWGN")
    parser.add_argument("--run", choices=("list-size", "crc6"), default="list-size")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", type=int, help="blocks a point, overriding the run")
    parser.add_argument("--workers", type=int, default=8)
    args = parser.parse_args(argv)

    started = time.time()
    text, record = (crc6_run if args.run == "crc6" else list_run)(args)
    arguments = argv if argv is not None else sys.argv[1:]
    command = "python3 -m model.decoder.bler " + " ".join(arguments)
    header = f"{command}\n{args.workers} workers, {time.time() - started:.0f} s\n\n"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(header + text)
    out.with_suffix(".json").write_text(json.dumps(
        {"command": command, "run": args.run, "record": record}, indent=1))
    print(header + text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
