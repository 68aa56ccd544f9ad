# ============================================================================
# decoder_reference.py : records and testbench runs for decoder tests
# ============================================================================

import fcntl
import subprocess
from pathlib import Path

import numpy as np

from model import formats
from model import tables as table_file


def load_tables():
    return table_file.load()


def soft_bits(coded, snr_db, rng, scale=16.0):
    """BPSK over AWGN, LLR scaled and saturated to the decoder input format."""
    signs = 1.0 - 2.0 * np.asarray(coded, dtype=float)
    sigma = 10 ** (-snr_db / 20.0)
    received = signs + sigma * rng.standard_normal(len(signs))
    llr = 2.0 * received / sigma ** 2
    return np.clip(np.floor(llr * scale / 8.0 + 0.5), -127, 127).astype(np.int64)


# ============================================================================
# Testbench files
# ============================================================================

ROOT = Path(__file__).resolve().parents[2]
RTL_FILES = [
    "rtl/subsystem/decoder/decoder_pkg.sv",
    "rtl/subsystem/decoder/decoder_rm.sv",
    "rtl/subsystem/decoder/decoder_loader.sv",
    "rtl/subsystem/decoder/decoder_pe.sv",
    "rtl/subsystem/decoder/decoder_sort.sv",
    "rtl/subsystem/decoder/decoder_core.sv",
    "rtl/subsystem/decoder/decoder_output.sv",
    "rtl/subsystem/decoder/pucch_decoder.sv",
    "rtl/wrappers/asic/sram_sdp.sv",
    "rtl/wrappers/asic/sram_sdp_2c.sv",
    "tests/decoder/tb_pucch_decoder.sv",
]


def make_record(context, slot, payload_bits, soft):
    return formats.pack_handoff(context, slot, payload_bits, [int(v) for v in soft])


def write_records(path, records):
    with open(path, "w") as handle:
        for words in records:
            for index, word in enumerate(words):
                handle.write(f"{int(index == len(words) - 1)} {word:09x}\n")


def write_table_port(path, tables):
    with open(path, "w") as handle:
        for ident, name in ((0, "polar_reliability"), (1, "rm_basis")):
            for addr, value in enumerate(getattr(tables, name)):
                handle.write(f"{ident} {addr} {int(value)}\n")


def build_testbench(build_dir):
    """Verilator binary of the testbench, rebuilt when a source is newer."""
    build_dir = Path(build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    binary = build_dir / "obj_dir" / "tb"
    sources = [ROOT / f for f in RTL_FILES]
    command = ["verilator", "--binary", "--timing", "-j", "0", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-O2", "--top-module", "tb_pucch_decoder",
               "--Mdir", str(build_dir / "obj_dir"), "-o", "tb"]

    # Parallel test workers share one build, so only one of them compiles.
    with open(build_dir / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        fresh = binary.exists() and all(binary.stat().st_mtime > s.stat().st_mtime for s in sources)
        if not fresh:
            subprocess.run(command + [str(s) for s in sources], check=True, capture_output=True,
                           text=True)
    return binary


def run_testbench(binary, work_dir, tables, records, back_to_back=False, reset_at=0, flush_at=0,
                  keep_tail=False, timeout=600):
    work_dir = Path(work_dir).resolve()
    work_dir.mkdir(parents=True, exist_ok=True)
    write_table_port(work_dir / "tables.txt", tables)
    write_records(work_dir / "records.txt", records)
    result_path = work_dir / "results.txt"
    subprocess.run([str(binary), f"+tables={work_dir / 'tables.txt'}",
                    f"+records={work_dir / 'records.txt'}", f"+results={result_path}",
                    f"+back_to_back={int(back_to_back)}", f"+reset_at={reset_at}",
                    f"+flush_at={flush_at}", f"+keep_tail={int(keep_tail)}"],
                   check=True, capture_output=True, text=True, timeout=timeout, cwd=work_dir)
    results, span = [], None
    for line in result_path.read_text().splitlines():
        if line.startswith("# span"):
            span = int(line.split()[2])
        elif line.strip():
            results.append([int(word, 16) for word in line.split()])
    return results, span
