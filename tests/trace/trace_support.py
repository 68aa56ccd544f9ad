# ============================================================================
# trace_support.py : testbench builds, log parsing and expected samples
# ============================================================================

import fcntl
import hashlib
import os
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("TRACE_BENCH_BUILD", ROOT / "build" / "trace"))

FIRST_SLOT = 100
SLOT_SAMPLES = 15360
BUFFER_LOG2 = 13
BUFFER_WORDS = 1 << BUFFER_LOG2

CONTROLLER_SOURCES = [
    "rtl/shell/sdram/sdram_ctrl.sv",
    "rtl/shell/io/sdram_io.sv",
    "tests/trace/sim/sdram_model.sv",
]

TRACE_SOURCES = [
    "rtl/subsystem/pucch_pkg.sv",
    "rtl/shell/trace/trace_sync.sv",
    "rtl/shell/trace/trace_reset_sync.sv",
    "rtl/wrappers/asic/sram_sdp_2c.sv",
    "rtl/shell/trace/trace_fifo.sv",
    "rtl/shell/trace/trace_regs.sv",
    "rtl/shell/trace/trace_capture.sv",
    "rtl/shell/trace/trace_readout.sv",
    "rtl/shell/trace/trace_mover.sv",
    "rtl/shell/trace/trace_top.sv",
] + CONTROLLER_SOURCES

STATUS_ARMED     = 1 << 0
STATUS_TRIGGERED = 1 << 1
STATUS_STOPPED   = 1 << 2
STATUS_RUNNING   = 1 << 3
STATUS_READY     = 1 << 4
STATUS_WRAPPED   = 1 << 5

ERROR_READOUT_REFUSED = 1 << 0
ERROR_ARM_REFUSED     = 1 << 1
ERROR_ABORTED         = 1 << 2

REFRESH_AVERAGE_PS = 64_000_000_000 // 8192


# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

def build(top, sources, name, parameters=None):
    """Verilates one testbench into build/trace/<name>/ and returns the binary.

    Parallel workers share the build under a lock, and a stamp of the sources
    and parameters decides whether it must be redone.
    """
    if shutil.which("verilator") is None:
        pytest.fail("verilator not found")
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    paths = [ROOT / path for path in sources] + [ROOT / "tests" / "trace" / f"{top}.sv"]
    digest = hashlib.sha256(repr(sorted((parameters or {}).items())).encode())
    for path in paths:
        digest.update(path.read_bytes())
    with open(folder / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        stamp = folder / "build.stamp"
        binary = folder / "obj" / top
        if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            return binary
        verilate(top, paths, folder, parameters)
        stamp.write_text(digest.hexdigest())
        return binary


def verilate(top, paths, folder, parameters):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-DSDRAM_BEHAVIORAL", "--top-module", top,
               "-Mdir", str(folder / "obj"), "-o", top, "-j", "4"]
    for key, value in (parameters or {}).items():
        command.append(f"-G{key}={value}")
    command += [str(path) for path in paths]
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    (folder / "verilator.log").write_text(run.stdout + run.stderr)
    assert run.returncode == 0, f"verilator failed, see {folder / 'verilator.log'}"


def simulate(binary, name, *arguments, timeout=300):
    run = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=timeout)
    log = BUILD / f"{name}.log"
    log.write_text(run.stdout + run.stderr)
    assert run.returncode == 0, f"simulation failed, see {log}"
    return parse(run.stdout, log)


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

@dataclass
class Bus:
    write: bool
    address: int
    value: int
    error: bool


@dataclass
class Capture:
    status: int
    write_pointer: int
    sample_count: int
    trigger_address: int
    trigger_slot: int
    trigger_index: int
    overflow_count: int

    @property
    def trigger_sample(self):
        return (self.trigger_slot - FIRST_SLOT) * SLOT_SAMPLES + self.trigger_index


@dataclass
class Segment:
    address: int
    count: int
    refused: bool
    after_capture: int
    interrupted: bool = False
    words: list = field(default_factory=list)


@dataclass
class Log:
    path: Path
    done: bool = False
    bus: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    refreshes: list = field(default_factory=list)
    model_errors: list = field(default_factory=list)
    failures: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)
    info: list = field(default_factory=list)
    loss_at: int = -1
    mismatches: int = -1
    timing: tuple = ()

    def registers(self, address, write=False):
        return [entry for entry in self.bus if entry.address == address and entry.write == write]

    def capture_words(self, index, buffer_words=BUFFER_WORDS):
        """Words of the spans that read_capture asked for after capture report index."""
        words = []
        for segment in self.segments:
            if segment.after_capture == index + 1 and not segment.interrupted:
                if words and segment.address != (words[-1][0] + 1) % buffer_words:
                    break
                words += segment.words
        return words


def parse(text, path):
    log = Log(path)
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] == "-":
            continue
        kind, rest = fields[0], fields[1:]
        if kind == "B":
            log.bus.append(Bus(rest[0] == "w", int(rest[1]), int(rest[2]), rest[3] == "1"))
        elif kind == "C":
            log.captures.append(Capture(*[int(value) for value in rest]))
        elif kind == "A":
            address, count, refused = (int(value) for value in rest)
            log.segments.append(Segment(address, count, bool(refused), len(log.captures)))
        elif kind == "W":
            log.segments[-1].words.append(tuple(int(value) for value in rest))
        elif kind == "F":
            log.refreshes.append(int(rest[0]))
        elif kind == "E":
            log.model_errors.append(line)
        elif kind == "X":
            log.failures.append(line)
        elif kind == "L":
            log.loss_at = int(rest[0])
        elif kind == "T":
            log.timing = (int(rest[0]), int(rest[1]))
        elif kind == "I":
            log.info.append(rest)
            if rest == ["cut"]:
                log.segments[-1].interrupted = True
        elif kind == "M":
            log.summary = {key: int(value) for key, value in (item.split("=") for item in rest)}
        elif kind == "DONE":
            log.done = True
            for item in rest:
                if item.startswith("mismatches="):
                    log.mismatches = int(item.split("=")[1])
        elif kind == "%Warning" or kind.startswith("%Warning"):
            continue
        else:
            raise ValueError(f"unparsed log line in {path}: {line}")
    return log


def check_clean(log):
    """Every run must end, and neither the SDRAM model nor the testbench may object."""
    assert log.done, f"simulation did not finish, see {log.path}"
    assert log.summary, f"no SDRAM model summary in {log.path}"
    assert not log.failures, log.failures[:5]
    assert not log.model_errors, log.model_errors[:5]
    assert log.summary["errors"] == 0


# ----------------------------------------------------------------------------
# Expected samples
# ----------------------------------------------------------------------------

def component(number, antenna, part):
    return (((number * 8 + antenna * 2 + part) * 0x9E3779B1) & 0xFFFFFFFF) >> 16


def sample_words(number, first=0, second=1):
    return [(component(number, antenna, 1) << 16) | component(number, antenna, 0)
            for antenna in (first, second)]


def check_capture(words, capture, post_length, first=0, second=1, overflow=False,
                  buffer_words=BUFFER_WORDS):
    """Reads the buffer from the oldest word: consecutive samples ending post_length after the trigger."""
    wrapped = bool(capture.status & STATUS_WRAPPED)
    expected_words = buffer_words if wrapped else capture.sample_count * 2
    assert len(words) == expected_words
    start = capture.write_pointer if wrapped else 0
    assert [address for address, _, _ in words] == [(start + k) % buffer_words for k in range(expected_words)]
    assert capture.write_pointer == (capture.sample_count * 2) % buffer_words

    # Trace stream marks the last word of every request
    lasts = [k for k, (_, _, last) in enumerate(words) if last]
    assert lasts == [min(k + 255, expected_words - 1) for k in range(0, expected_words, 256)]

    values = [value for _, value, _ in words]
    if overflow:
        return values
    last_sample = capture.trigger_sample + post_length
    count = expected_words // 2
    expected = []
    for number in range(last_sample - count + 1, last_sample + 1):
        expected += sample_words(number, first, second)
    assert values == expected

    # Trigger address is the trigger sample's, even when it was overwritten
    assert capture.trigger_address == (capture.write_pointer - 2 * (post_length + 1)) % buffer_words
    return values
