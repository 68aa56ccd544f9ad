# ============================================================================
# tracebench.py : trace capture and readout through the pins
# ============================================================================

import math
import re
import subprocess
from dataclasses import dataclass, field

import numpy as np
import pytest

import topbench
from host import protocol, registers, rgmii
from model import formats
from model import tables as table_file
from model import vectors

# ============================================================================
# Trace registers and host ports
# ============================================================================

CONTROL         = registers.TRACE_BASE + 0x00
STATUS          = registers.TRACE_BASE + 0x01
ERROR           = registers.TRACE_BASE + 0x02
ANTENNAS        = registers.TRACE_BASE + 0x03
POST_LENGTH     = registers.TRACE_BASE + 0x04
TRIGGER_MODE    = registers.TRACE_BASE + 0x05
PROBE_SELECT    = registers.TRACE_BASE + 0x06
PROBE_VALUE     = registers.TRACE_BASE + 0x07
PROBE_MASK      = registers.TRACE_BASE + 0x08
SLOT_VALUE      = registers.TRACE_BASE + 0x09
WRITE_POINTER   = registers.TRACE_BASE + 0x0A
TRIGGER_ADDRESS = registers.TRACE_BASE + 0x0B
TRIGGER_SLOT    = registers.TRACE_BASE + 0x0C
OVERFLOW_COUNT  = registers.TRACE_BASE + 0x0D
SAMPLE_COUNT    = registers.TRACE_BASE + 0x0E
BUFFER_WORDS    = registers.TRACE_BASE + 0x0F

ARM  = 1 << 0
STOP = 1 << 2

STATUS_TRIGGERED = 1 << 1
STATUS_STOPPED   = 1 << 2
STATUS_RUNNING   = 1 << 3
STATUS_WRAPPED   = 1 << 5

MODE_PROBE  = 1 << 0
MODE_SLOT   = 1 << 1
MODE_SYMBOL = 1 << 2

RESULT_REGISTERS = (STATUS, ERROR, WRITE_POINTER, TRIGGER_ADDRESS, TRIGGER_SLOT, OVERFLOW_COUNT,
                    SAMPLE_COUNT, BUFFER_WORDS)

# Trace requests leave from their own port, so that their replies stay apart
# from the register replies that the top-level checks count
TRACE_HOST_PORT = 40002
FRAME_GAP       = 12
REQUEST_WORDS   = protocol.MAX_TRACE_WORDS

# A 128-word request is served in about 7 us (SDRAM read, then a 586-byte-time
# reply), so 16 back-to-back requests (1,024 bytes) sit in the 2,048-byte
# receive buffer and the next burst follows once they are served
BURST_REQUESTS = 16
BURST_NS       = 140000.0


def symbol_start(symbol):
    if symbol == 0:
        return 0
    return formats.CP_FIRST + formats.FFT_SIZE + (symbol - 1) * (formats.CP_OTHER + formats.FFT_SIZE)


# ============================================================================
# Captures
# ============================================================================

@dataclass
class Capture:
    """One capture: settings, host frame times as (slot, index) at the link pins, readout span."""
    antennas: tuple
    trigger_mode: int
    post_length: int
    arm_at: tuple
    read_at: tuple
    read_words: int
    setup_at: tuple = None
    stop_at: tuple = None
    probe_select: int = 0
    probe_value: int = 0
    probe_mask: int = 0
    slot_value: int = 0
    expected_trigger: tuple = None
    results: dict = field(default_factory=dict)
    words: list = field(default_factory=list)
    refused: list = field(default_factory=list)

    def settings(self):
        first, second = self.antennas
        return [protocol.write(ANTENNAS, first | (second << 4)),
                protocol.write(POST_LENGTH, self.post_length),
                protocol.write(TRIGGER_MODE, self.trigger_mode),
                protocol.write(PROBE_SELECT, self.probe_select),
                protocol.write(PROBE_VALUE, self.probe_value),
                protocol.write(PROBE_MASK, self.probe_mask),
                protocol.write(SLOT_VALUE, self.slot_value)]

    @property
    def trigger_sample(self):
        """Window sample of the trigger, from TRIGGER_SLOT."""
        value = self.results[TRIGGER_SLOT]
        return (value & 0x7FFF, (value >> 16) & 0x3FFF)


# ============================================================================
# Link pin samples
# ============================================================================

def pin_samples(pins):
    """I and Q of every antenna as sent on the link pins, (4, n, 2) unsigned 16-bit."""
    n = len(pins["L"]) // 16
    weights = 1 << np.arange(15, -1, -1)
    samples = np.zeros((formats.ANTENNAS, n, 2), dtype=np.int64)
    for group, antennas in (("L", (0, 1)), ("R", (2, 3))):
        bits = pins[group][:n * 16].reshape(n, 16).astype(np.int64)
        for lane in range(4):
            samples[antennas[lane // 2], :, lane % 2] = ((bits >> lane) & 1) @ weights
    return samples


def trace_word(samples, antenna, sample):
    return int(samples[antenna, sample, 1] << 16 | samples[antenna, sample, 0])


def probe_word(samples, antenna, sample):
    """Probe points 1 to 4 carry I in the upper half."""
    return int(samples[antenna, sample, 0] << 16 | samples[antenna, sample, 1])


# ============================================================================
# Host stream
# ============================================================================

@dataclass
class Schedule:
    """RGMII receive cycles after the set-up batches, with frames placed at link pin times."""
    cycles: list
    rxc_ns: float
    lead_bits: int
    bit_ps: int
    first_slot: int
    sequence: int
    batches: list = field(default_factory=list)
    requests: dict = field(default_factory=dict)

    def pin_ns(self, slot, index):
        sample = (slot - self.first_slot) * formats.SAMPLES_PER_SLOT + index
        return topbench.RESET_NS + (self.lead_bits + sample * 16) * self.bit_ps / 1000

    def place(self, at, frames):
        """Frames back to back with the minimum gap, the first at link pin time at."""
        self.place_ns(self.pin_ns(*at), frames)

    def place_ns(self, time_ns, frames):
        start = math.ceil((time_ns - topbench.RESET_NS) / self.rxc_ns)
        if start < len(self.cycles):
            pytest.fail(f"host frames for {time_ns:.0f} ns overlap the frames before them")
        self.cycles += [(0, 0, 0, 0)] * (start - len(self.cycles))
        self.cycles += rgmii.encode(frames, gap=FRAME_GAP, lead=0)

    def batch(self, at, operations):
        self.sequence += 1
        self.batches.append(operations)
        self.place(at, [topbench.request_frame(self.sequence, operations)])
        return self.sequence

    def readout(self, at, address, words):
        """Trace requests in bursts at the minimum gap, a burst every BURST_NS."""
        sequences = []
        frames = []
        time_ns = self.pin_ns(*at)
        for start in range(address, address + words, REQUEST_WORDS):
            self.sequence += 1
            length = min(REQUEST_WORDS, address + words - start)
            body = protocol.build_trace_request(self.sequence, start, length)
            frames.append(protocol.udp_frame(topbench.HOST_MAC, protocol.DEVICE_MAC, topbench.HOST_IP,
                                             protocol.DEVICE_IP, TRACE_HOST_PORT, protocol.TRACE_PORT,
                                             body, self.sequence))
            self.requests[self.sequence] = (start, length)
            sequences.append(self.sequence)
            if len(frames) == BURST_REQUESTS:
                self.place_ns(time_ns, frames)
                frames = []
                time_ns += BURST_NS
        if frames:
            self.place_ns(time_ns, frames)
        return sequences


# ============================================================================
# Run
# ============================================================================

@dataclass
class TraceRun(topbench.TopRun):
    captures: list = field(default_factory=list)
    samples: object = None
    stdout: str = ""
    fifo_high: int = -1
    sdram: dict = field(default_factory=dict)


def run(case_name, make_captures, board_ppm, rxc_ppm, tail_ns=200000, timeout=3600, folder_name=None):
    """Run one case with timed trace captures and readouts, and collect every figure.

    make_captures gets the link pin samples and the window's first slot.
    """
    case = vectors.load_case(topbench.ROOT / "tests" / "cases" / f"{case_name}.json")
    folder = topbench.BUILD / "trace" / (folder_name or case["name"])
    folder.mkdir(parents=True, exist_ok=True)

    tables = table_file.load()
    users, pins, _, _, output = vectors.run_case(case, tables)
    samples = pin_samples(pins)
    captures = make_captures(samples, case["link_first_slot"])

    # Set-up batches carry the settings of the first capture
    batches = topbench.host_batches(case, users)
    if captures[0].setup_at is None:
        batches.append(captures[0].settings())
    _, stream = topbench.receive_stream(batches)
    rxc_ns = topbench.rxc_ns(rxc_ppm)
    lead_bits = int((len(stream) * rxc_ns + topbench.LINK_MARGIN_NS) * 1000 / topbench.BIT_PS)

    schedule = Schedule(list(stream), rxc_ns, lead_bits, topbench.BIT_PS, case["link_first_slot"],
                        len(batches), list(batches))
    plan = []
    for capture in captures:
        if capture.setup_at is not None:
            schedule.batch(capture.setup_at, capture.settings())
        schedule.batch(capture.arm_at, [protocol.write(CONTROL, ARM)])
        if capture.stop_at is not None:
            schedule.batch(capture.stop_at, [protocol.write(CONTROL, STOP)])
        reads = schedule.batch(capture.read_at, [protocol.read(address) for address in RESULT_REGISTERS])
        after = (capture.read_at[0], capture.read_at[1] + 100)
        plan.append((capture, reads, schedule.readout(after, 0, capture.read_words)))

    rgmii.write_stream(folder / "rx.txt", schedule.cycles)
    n_bits = topbench.link_hex(pins, lead_bits, folder / "link")

    binary = topbench.build(topbench.BUILD / "tb")
    log_path, tx_path = folder / "log.txt", folder / "tx.txt"
    command = [str(binary), f"+link={folder / 'link'}", f"+bits={n_bits}", f"+rx={folder / 'rx.txt'}",
               f"+tx={tx_path}", f"+log={log_path}", f"+tail_ns={tail_ns}", f"+bit_ps={topbench.BIT_PS}",
               f"+board_ppm={board_ppm}", f"+rxc_ppm={rxc_ppm}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (folder / "stdout.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FATAL" in result.stdout:
        pytest.fail("testbench run failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])

    run = TraceRun(case, output, users, schedule.batches, lead_bits=lead_bits, bit_ps=topbench.BIT_PS)
    run.stdout = result.stdout
    run.log = log_path.read_text().splitlines()
    if not run.log or not run.log[-1].startswith("end"):
        pytest.fail("testbench log has no end line")
    topbench.parse_log(run)
    topbench.parse_frames(run, tx_path)
    parse_stdout(run)
    run.samples = samples
    run.captures = captures
    replies = trace_replies(tx_path)
    for capture, reads, requests in plan:
        for datagram, items in run.replies:
            if datagram.sequence == reads:
                capture.results = {item.address: item.data for item in items}
        for sequence in requests:
            status, words = replies.get(sequence, (None, []))
            if status != protocol.REPLY_OK:
                capture.refused.append((sequence, status))
            capture.words += words
    return run


CONTROLLER = "rtl/shell/sdram/sdram_ctrl.sv"


def controller_copy(folder, changes):
    """A copy of the SDRAM controller with parameter defaults changed, for a build that must fail."""
    text = (topbench.ROOT / CONTROLLER).read_text()
    for name, value in changes.items():
        pattern = re.compile(rf"(parameter int {name}\s*=\s*)\d+")
        text, count = pattern.subn(rf"\g<1>{value}", text)
        if count != 1:
            pytest.fail(f"parameter {name} not found once in {CONTROLLER}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "sdram_ctrl.sv"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return {CONTROLLER: path}


def run_idle(binary, folder, tail_ns, timeout=600):
    """A run with idle link pins and no host frame, for the SDRAM start-up checks."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "link.L.hex").write_text("00\n00\n")
    (folder / "link.R.hex").write_text("00\n00\n")
    rgmii.write_stream(folder / "rx.txt", [(0, 0, 0, 0)] * 16)
    command = [str(binary), f"+link={folder / 'link'}", "+bits=2", f"+rx={folder / 'rx.txt'}",
               f"+tx={folder / 'tx.txt'}", f"+log={folder / 'log.txt'}", f"+tail_ns={tail_ns}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=timeout)


def trace_replies(tx_path):
    """Status and words of every trace reply, by sequence number."""
    found = {}
    for data in rgmii.decode(rgmii.read_stream(tx_path)):
        frame = protocol.parse_frame(data)
        if not frame.udp or frame.udp["destination"] != TRACE_HOST_PORT:
            continue
        datagram = protocol.parse_datagram(frame.udp["payload"])
        words = protocol.trace_words(datagram) if datagram.status == protocol.REPLY_OK else []
        found[datagram.sequence] = (datagram.status, words)
    return found


def parse_stdout(run):
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:2] == ["I", "capture_fifo_high"]:
            run.fifo_high = int(fields[2])
        elif fields[:1] == ["M"]:
            run.sdram = {key: int(value) for key, value in (item.split("=") for item in fields[1:])}
    if run.fifo_high < 0 or not run.sdram:
        pytest.fail("testbench output has no capture FIFO level or SDRAM model summary")


# ============================================================================
# Checks
# ============================================================================

def capture_problems(run, capture, expected_trigger):
    """The words read back against the link pin samples, trigger position included."""
    problems = []
    results = capture.results
    if len(results) != len(RESULT_REGISTERS):
        return [f"trace registers not read back: {sorted(results)}"]
    status = results[STATUS]
    if status & (STATUS_TRIGGERED | STATUS_STOPPED | STATUS_RUNNING) != STATUS_TRIGGERED | STATUS_STOPPED:
        problems.append(f"STATUS 0x{status:x} is not triggered and stopped")
    if status & STATUS_WRAPPED:
        problems.append("the buffer wrapped")
    if results[OVERFLOW_COUNT] or results[ERROR]:
        problems.append(f"OVERFLOW_COUNT {results[OVERFLOW_COUNT]}, ERROR 0x{results[ERROR]:x}")
    if capture.refused:
        problems.append(f"trace requests refused: {capture.refused[:4]}")

    count = results[SAMPLE_COUNT]
    buffer_words = results[BUFFER_WORDS]
    if results[WRITE_POINTER] != (2 * count) % buffer_words:
        problems.append(f"WRITE_POINTER {results[WRITE_POINTER]} for {count} samples")
    if 2 * count > len(capture.words):
        problems.append(f"{count} samples captured, {len(capture.words) // 2} read back")
        return problems
    if capture.stop_at is None and results[TRIGGER_ADDRESS] + 2 * (capture.post_length + 1) != results[WRITE_POINTER]:
        problems.append(f"TRIGGER_ADDRESS {results[TRIGGER_ADDRESS]} is not {capture.post_length} + 1 samples "
                        f"before WRITE_POINTER {results[WRITE_POINTER]}")

    # Trigger position, then every stored sample against the pins
    slot, index = capture.trigger_sample
    if (slot, index) != expected_trigger:
        problems.append(f"trigger sample {(slot, index)}, expected {expected_trigger}")
    trigger = (slot - run.case["link_first_slot"]) * formats.SAMPLES_PER_SLOT + index
    first = trigger - results[TRIGGER_ADDRESS] // 2
    if results[TRIGGER_ADDRESS] % 2 or first < 0 or first + count > run.samples.shape[1]:
        problems.append(f"TRIGGER_ADDRESS {results[TRIGGER_ADDRESS]} puts the first sample at {first}")
        return problems
    wrong = []
    for number in range(count):
        for part, antenna in enumerate(capture.antennas):
            expected = trace_word(run.samples, antenna, first + number)
            if capture.words[2 * number + part] != expected:
                wrong.append((number, part, capture.words[2 * number + part], expected))
    if wrong:
        problems.append(f"{len(wrong)} of {2 * count} words differ from the link pins, first "
                        f"(sample, antenna, read, pins) {wrong[:3]}")
    return problems


def sdram_problems(run):
    problems = []
    if run.sdram.get("errors", -1) != 0:
        problems.append(f"SDRAM model: {run.sdram}")
    if run.sdram.get("ready_cycle", -1) < 0:
        problems.append("SDRAM never initialized")
    return problems
