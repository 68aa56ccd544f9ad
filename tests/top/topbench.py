# ============================================================================
# topbench.py : build and run the top-level testbench for one case
# ============================================================================

import fcntl
import json
import os
import subprocess
from contextlib import contextmanager
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
import pytest

from host import protocol, registers, rgmii
from host import tables as host_tables
from model import formats
from model import tables as table_file
from model import vectors

ROOT  = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("TOP_BENCH_BUILD", ROOT / "build" / "top"))

HOST_MAC  = bytes.fromhex("0242ac110002")
HOST_IP   = bytes([192, 168, 50, 1])
HOST_PORT = 40000

BIT_PS     = 2034
RXC_NS     = 8.0
RESET_NS   = 1000.0
LATENCY_NS = 500000.0

# Board oscillator and PHY receive clock offsets of the cases, in ppm (fast).
# The CI cases take both signs, and a run without them is at nominal.
BOARD_PPM = 100
RXC_PPM   = -100

# One 64-operation batch takes about 14 us on the register bus, so frames are
# sent 16 us apart and the 2,048-byte receive buffer never holds more than two
BATCH_GAP      = 2000
LINK_MARGIN_NS = 20000.0

# ============================================================================
# Sources
# ============================================================================

SIM_MODELS = {
    "rtl/shell/io/link_io.sv":   "tests/shell/sim/link_io.sv",
    "rtl/shell/io/pll_core.sv":  "tests/shell/sim/pll_core.sv",
    "rtl/shell/io/pll_sys.sv":   "tests/shell/sim/pll_sys.sv",
    "rtl/shell/io/clock_out.sv": "tests/shell/sim/clock_out.sv",
}


def sim_sources():
    """FPGA file list with the ASIC wrappers and the behavioural I/O models."""
    sources = []
    for line in (ROOT / "flow" / "fpga_files.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        line = line.replace("rtl/wrappers/fpga/", "rtl/wrappers/asic/")
        sources.append(SIM_MODELS.get(line, line))
    return sources + ["rtl/shell/io/pin_inout.sv", "rtl/shell/io/sdram_io.sv",
                      "tests/trace/sim/sdram_model.sv", "tests/top/tb_top.sv"]


@contextmanager
def locked(folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.lock", "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def rxc_ns(ppm):
    return RXC_NS / (1.0 + ppm * 1.0e-6)


def build(folder=BUILD / "tb", jobs=None, replace=None):
    """Compile the testbench once; a failed build fails the test.

    replace maps a source file to a changed copy that is built in its place.
    """
    for tool in ("verilator", "make", "g++"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            pytest.fail(f"required tool '{tool}' is not on PATH")
    jobs = jobs or int(os.environ.get("TOP_BUILD_JOBS", "8"))
    with locked(folder):
        binary = folder / "tb_top"
        sources = [Path((replace or {}).get(name, ROOT / name)) for name in sim_sources()]
        newest = max(path.stat().st_mtime for path in sources)
        if binary.exists() and binary.stat().st_mtime > newest:
            return binary
        # Build beside the binary and rename, so runs still using the old one keep it
        fresh = folder / "tb_top.new"
        command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-DRGMII_BEHAVIORAL", "-DSDRAM_BEHAVIORAL", "-Irtl/subsystem/estimator",
                   "--top-module", "tb_top", "-j", str(jobs), "--Mdir", str(folder / "obj_dir"),
                   "-o", str(fresh)] + [str(path) for path in sources]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0 or not fresh.exists():
            pytest.fail("testbench build failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])
        os.replace(fresh, binary)
        return binary


# ============================================================================
# Stimulus
# ============================================================================

def request_frame(sequence, operations):
    body = protocol.build_request(sequence, operations)
    return protocol.udp_frame(HOST_MAC, protocol.DEVICE_MAC, HOST_IP, protocol.DEVICE_IP,
                              HOST_PORT, protocol.REG_PORT, body, sequence)


def host_batches(case, users):
    """Register batches: carrier width, the whole table file, then every user entry.

    The first batch also reads the identity and the trace block's status, so
    the register file and its forwarding to the trace block are both answered.
    """
    batches = [[protocol.write(registers.CONTROL, case["n_rb"]), protocol.read(registers.ID),
                protocol.read(registers.TRACE_BASE + 1)]]
    batches += host_tables.batches(host_tables.load_operations(host_tables.load()))
    setup = []
    for entry, cfg, *_ in users:
        setup += registers.configure_operations(entry, cfg)
    batches += host_tables.batches(setup)
    return batches


def receive_stream(batches):
    frames = [request_frame(sequence + 1, batch) for sequence, batch in enumerate(batches)]
    return frames, rgmii.encode(frames, gap=BATCH_GAP, lead=200)


def link_hex(pins, lead_bits, path):
    """Hex pin files with bit 5 as the clock, after lead_bits of stopped clock, and the outage list."""
    count = lead_bits + len(pins["L"])
    count += count % 2
    for group in ("L", "R"):
        stream = np.zeros(count, dtype=np.uint8)
        body = pins[group].astype(np.uint8) | (pins["masks"][group].astype(np.uint8) << 5)
        stream[lead_bits:lead_bits + len(body)] = body
        with open(f"{path}.{group}.hex", "w") as handle:
            handle.write("\n".join(f"{value:02x}" for value in stream))
            handle.write("\n")
    with open(f"{path}.gaps", "w") as handle:
        for bit, bits in pins.get("gaps", []):
            handle.write(f"{lead_bits + bit} {bits}\n")
    return count


# ============================================================================
# Run and results
# ============================================================================

@dataclass
class TopRun:
    case: dict
    model: object
    users: list
    batches: list
    replies: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    report_times: list = field(default_factory=list)
    lead_bits: int = 0
    bit_ps: int = BIT_PS
    events: list = field(default_factory=list)
    soft: list = field(default_factory=list)
    records: list = field(default_factory=list)
    results: list = field(default_factory=list)
    log: list = field(default_factory=list)
    latencies: dict = field(default_factory=dict)
    fault: int = -1


def run_case(path, tail_ns=200000, timeout=3600, simulate=True, bit_ps=BIT_PS,
             board_ppm=BOARD_PPM, rxc_ppm=RXC_PPM):
    case = vectors.load_case(path)
    folder = BUILD / "cases" / (case["name"] if bit_ps == BIT_PS else f"{case['name']}_{bit_ps}ps")
    folder.mkdir(parents=True, exist_ok=True)

    tables = table_file.load()
    users, pins, blocks, events, output = vectors.run_case(case, tables)
    batches = host_batches(case, users)
    frames, stream = receive_stream(batches)
    rgmii.write_stream(folder / "rx.txt", stream)

    host_ns = len(stream) * rxc_ns(rxc_ppm)
    # An even lead keeps every outage on a whole clock cycle of the pin driver
    lead_bits = 2 * int((host_ns + LINK_MARGIN_NS) * 1000 / bit_ps / 2)
    n_bits = link_hex(pins, lead_bits, folder / "link")

    log_path = folder / "log.txt"
    tx_path = folder / "tx.txt"
    command = ["tb_top", f"+link={folder / 'link'}", f"+gaps={folder / 'link.gaps'}", f"+bits={n_bits}",
               f"+rx={folder / 'rx.txt'}",
               f"+tx={tx_path}", f"+log={log_path}", f"+tail_ns={tail_ns}", f"+bit_ps={bit_ps}",
               f"+board_ppm={board_ppm}", f"+rxc_ppm={rxc_ppm}"]
    if simulate:
        command[0] = str(build())
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        if result.returncode != 0 or "FATAL" in result.stdout:
            pytest.fail("testbench run failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])

    run = TopRun(case, output, users, batches, lead_bits=lead_bits, bit_ps=bit_ps)
    run.log = log_path.read_text().splitlines()
    if not run.log or not run.log[-1].startswith("end"):
        pytest.fail("testbench log has no end line")
    parse_log(run)
    parse_frames(run, tx_path)
    (folder / "summary.json").write_text(json.dumps({
        "reports": len(run.reports), "records": len(run.records), "soft_items": len(run.soft),
        "fault": run.fault, "report_times_ns": run.report_times}, indent=2) + "\n")
    return run


def parse_log(run):
    open_items = {}
    record = []
    result = []
    for line in run.log:
        fields = line.split()
        kind = fields[0]
        if kind == "acc":
            context, index, acc = int(fields[1]), int(fields[2]), int(fields[4])
            open_items.setdefault(context, {})[index] = acc
        elif kind == "done":
            context = int(fields[1])
            values = open_items.pop(context, {})
            if values:
                run.soft.append((context, [values.get(i) for i in range(max(values) + 1)]))
        elif kind == "rec":
            record.append(int(fields[1], 16))
            if fields[2] == "1":
                run.records.append(record)
                record = []
        elif kind == "res":
            result.append(int(fields[1], 16))
            if fields[2] == "1":
                run.results.append(result)
                result = []
        elif kind == "fault":
            run.fault = int(fields[1])


def parse_frames(run, tx_path):
    lines = tx_path.read_text().splitlines()
    times = [int(line.split()[1]) for line in lines if line.startswith("t ")]
    frames = rgmii.decode(rgmii.read_stream(tx_path))
    for time_ns, data in zip(times, frames):
        frame = protocol.parse_frame(data)
        if not frame.udp:
            continue
        datagram = protocol.parse_datagram(frame.udp["payload"])
        if frame.udp["destination"] == HOST_PORT:
            run.replies.append(protocol.parse_reply(frame.udp["payload"]))
        elif datagram.type == protocol.TYPE_REPORT:
            run.reports.append(protocol.report_words(datagram))
            run.report_times.append(time_ns + 8 * (len(data) + 8))
        elif datagram.type == protocol.TYPE_EVENT:
            run.events.append(protocol.parse_event(protocol.report_words(datagram)))


# ============================================================================
# Checks
# ============================================================================

def register_problems(run):
    problems = []
    if len(run.replies) != len(run.batches):
        problems.append(f"{len(run.replies)} register replies for {len(run.batches)} batches")
    counts = []
    for datagram, results in run.replies:
        if datagram.status != protocol.REPLY_OK:
            problems.append(f"batch {datagram.sequence} answered with status {datagram.status}")
        for item in results:
            if item.status != protocol.OP_OK:
                problems.append(f"batch {datagram.sequence} register 0x{item.address:04x} "
                                f"status {item.status}")
            elif item.op == protocol.OP_READ and item.address == registers.TBL_COUNT:
                counts.append(item.data)
            elif item.op == protocol.OP_READ and item.address == registers.ID \
                    and item.data != registers.ID_VALUE:
                problems.append(f"ID reads 0x{item.data:08x}")
    loaded = host_tables.load()
    expected = [len(loaded[table_id][1]) for table_id in sorted(loaded)]
    if counts != expected:
        problems.append(f"table counts {counts}, expected {expected}")
    return problems


def without_cycles(record):
    """Result record with the decode cycle field cleared."""
    return [record[0], record[1] & 0xFFFF] + list(record[2:])


def result_problems(run):
    """Reports against the model, then statuses and payloads against the case.

    The decode cycle field counts from the first record word accepted, so a
    record queued behind another one shows its wait as well. It is compared
    apart, and only the model's standalone count is a lower bound.
    """
    problems = []
    model = sorted(without_cycles(record) for record in run.model.results)
    for name, found in (("UCI report", run.reports), ("release output", run.results)):
        words = sorted(without_cycles(record) for record in found)
        if words != model:
            problems.append(f"{name} words {[[hex(w) for w in r] for r in words]}, "
                            f"model {[[hex(w) for w in r] for r in model]}")
    model_cycles = {(r[0] & 0xFFFFF): r[1] >> 16 for r in run.model.results}
    for record in run.reports:
        expected = model_cycles.get(record[0] & 0xFFFFF)
        if expected is not None and (record[1] >> 16) < expected:
            problems.append(f"result 0x{record[0]:x}: {record[1] >> 16} decode cycles, "
                            f"below the model's {expected}")
    decoded = [formats.unpack_result(words) for words in run.reports]
    sent = {entry: list(payload) for entry, _, _, _, payload in run.users}
    for expect in run.case["expect"]:
        found = [r for r in decoded if r["entry"] == expect["entry"]]
        statuses = [r["status"].name for r in found]
        if statuses != [expect["status"]]:
            problems.append(f"entry {expect['entry']}: statuses {statuses}, expected {expect['status']}")
        elif expect["status"] == "OK" and expect.get("payload", True) \
                and found[0]["payload"] != sent[expect["entry"]]:
            problems.append(f"entry {expect['entry']}: payload differs from the one sent")
    return problems


def last_sample_ns(run, cfg, start):
    """Pin time of the last sample of a user's last repetition."""
    end_symbol = cfg.start_symbol + cfg.n_symb
    index = 1111 + 1096 * (end_symbol - 1)
    sample = (start + cfg.repetitions - 1) * formats.SAMPLES_PER_SLOT + index + 1
    return RESET_NS + (run.lead_bits + sample * 16) * run.bit_ps / 1000


def latency_problems(run):
    """Every decoded report must end at the pins within one slot of the user's last sample."""
    problems = []
    starts = {entry: (cfg, start) for entry, cfg, start, _, _ in run.users}
    for words, end_ns in zip(run.reports, run.report_times):
        result = formats.unpack_result(words)
        if result["status"] not in (formats.Status.OK, formats.Status.CRC_FAIL):
            continue
        cfg, start = starts[result["entry"]]
        latency = end_ns - last_sample_ns(run, cfg, start)
        run.latencies[result["entry"]] = latency
        if not 0 < latency <= LATENCY_NS:
            problems.append(f"entry {result['entry']}: report {latency / 1000:.1f} us after its last sample")
    return problems


def record_problems(run):
    if sorted(run.records) == sorted(run.model.records):
        return []
    return [f"{len(run.records)} handoff records differ from the model's {len(run.model.records)}"]


def soft_problems(run):
    problems = []
    model = [(trace.context, [int(v) for v in trace.acc]) for trace in run.model.trace]
    if len(run.soft) != len(model):
        problems.append(f"{len(run.soft)} accumulated items, model {len(model)}")
    for number, ((context, values), (model_context, model_values)) in enumerate(zip(run.soft, model)):
        if context != model_context:
            problems.append(f"item {number}: entry {context}, model {model_context}")
        elif values != model_values:
            wrong = sum(1 for a, b in zip(values, model_values) if a != b)
            problems.append(f"item {number} (entry {context}): {wrong} of {len(model_values)} "
                            f"accumulated soft bits differ")
    return problems
