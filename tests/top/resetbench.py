# ============================================================================
# resetbench.py : timed host traffic, resets and errors at the pins
# ============================================================================

import math
import os
import subprocess
from dataclasses import dataclass, field

import numpy as np
import pytest

import topbench
from host import protocol, registers, rgmii
from host import tables as host_tables
from model import formats, vectors
from model import tables as table_file

ROOT  = topbench.ROOT
BUILD = topbench.BUILD / "resets"
CASES = ROOT / "tests" / "cases" / "resets"

BUILD_JOBS = 3

RESET_NS    = topbench.RESET_NS
BIT_PS      = topbench.BIT_PS
RXC_NS      = topbench.RXC_NS
CORE_NS     = 1000.0 / 46.08
SAMPLE_BITS = 16
FRAME_GAP   = 12
STREAM_LEAD = 200

# A 64-operation batch runs for 14 us and its reply takes 4.7 us on the line,
# and the next batch waits for both, so set-up batches go 21 us apart
BATCH_NS = 21000.0

HOST_MAC  = topbench.HOST_MAC
HOST_IP   = topbench.HOST_IP
HOST_PORT = topbench.HOST_PORT

# A link reset drops the samples still in the pointer synchronizers and the
# pins lead the bridge by up to 0.2 us, so its loss point may sit this many
# samples before the sample on the pins when the request is written
LOSS_MARGIN = 16

# Stale result bit of the subsystem's sticky fault word
FAULT_STALE = 8

# A batch's first operation takes effect about this long after the end of its
# frame, and each further operation one register step later
EXECUTE_NS = 750.0
STEP_NS    = 10 * CORE_NS

# A soft reset request must land this close to the reset point of its case
REQUEST_TOLERANCE_NS = 1000.0

# ============================================================================
# Host traffic
# ============================================================================

@dataclass
class Sent:
    label: str
    at_ns: float
    frame: bytes
    sequence: int = None
    operations: list = None
    errors: tuple = ()
    start_ns: float = 0.0


def request_frame(sequence, operations, count=None, source_port=HOST_PORT, mac=protocol.DEVICE_MAC,
                  ip=protocol.DEVICE_IP, port=protocol.REG_PORT, source_mac=HOST_MAC, source_ip=HOST_IP):
    payload = protocol.build_request(sequence, operations, count)
    return protocol.udp_frame(source_mac, mac, source_ip, ip, source_port, port, payload, sequence)


def refit_fcs(frame):
    """Replace the FCS after the frame body was changed."""
    return protocol.add_fcs(frame[:-4])


class Host:
    """Frames placed on the RGMII receive pins at chosen times."""

    def __init__(self):
        self.sent = []
        self.sequence = 0

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    def frame(self, at_ns, frame, label, errors=(), **fields):
        sent = Sent(label, at_ns, frame, errors=tuple(errors), **fields)
        self.sent.append(sent)
        return sent

    def batch(self, at_ns, operations, label="", sequence=None, **options):
        sequence = self.next_sequence() if sequence is None else sequence
        frame = request_frame(sequence, operations, **options)
        return self.frame(at_ns, frame, label, sequence=sequence, operations=list(operations))

    def batches(self, at_ns, operation_lists, label, spacing=BATCH_NS):
        sent = [self.batch(at_ns + number * spacing, operations, f"{label} {number}")
                for number, operations in enumerate(operation_lists)]
        return sent, at_ns + len(operation_lists) * spacing

    def stream(self):
        """Nibble stream with every frame at or after its time, in time order."""
        cycles = [(0, 0, 0, 0)] * STREAM_LEAD
        for sent in sorted(self.sent, key=lambda item: item.at_ns):
            wanted = int(math.ceil((sent.at_ns - RESET_NS) / RXC_NS))
            start = max(wanted, len(cycles) + FRAME_GAP)
            cycles.extend([(0, 0, 0, 0)] * (start - len(cycles)))
            sent.start_ns = RESET_NS + start * RXC_NS
            cycles.extend(rgmii.encode([sent.frame], gap=0, lead=0,
                                       errors=[(0, offset) for offset in sent.errors]))
        cycles.extend([(0, 0, 0, 0)] * FRAME_GAP)
        return cycles


def setup_operations(case, users):
    """Carrier width, the whole table file with count read-backs, then the given entries."""
    operations = [protocol.write(registers.CONTROL, case["n_rb"]), protocol.read(registers.ID)]
    operations += host_tables.load_operations(host_tables.load())
    for entry, cfg, *_ in users:
        operations += registers.configure_operations(entry, cfg)
    return host_tables.batches(operations)


def table_counts():
    loaded = host_tables.load()
    return [len(loaded[table_id][1]) for table_id in sorted(loaded)]


# ============================================================================
# Link streams
# ============================================================================

def pin_ns(window_slot, index=0, bit_ps=BIT_PS):
    """Pin time of a sample of the link streams, which start clocked at the end of reset."""
    sample = window_slot * formats.SAMPLES_PER_SLOT + index
    return RESET_NS + sample * SAMPLE_BITS * bit_ps / 1000


def pin_sample(time_ns, bit_ps=BIT_PS):
    """(window slot, index) of the sample on the link pins at a time."""
    sample = int((time_ns - RESET_NS) * 1000 / (SAMPLE_BITS * bit_ps))
    return divmod(sample, formats.SAMPLES_PER_SLOT)


def corrupt_frame_words(pins, words):
    """Invert the first sync bit of the frame word of (group, window slot, index)."""
    for group, window_slot, index in words:
        bit = (window_slot * formats.SAMPLES_PER_SLOT + index) * SAMPLE_BITS
        pins[group][bit] ^= 0x10


def model_run(case, tables, corrupt=()):
    users = vectors.case_users(case)
    pins = vectors.link_streams(case, users, tables)
    corrupt_frame_words(pins, corrupt)
    users, pins, blocks, events, output = vectors.run_case(case, tables, pins)
    return users, pins, blocks, events, output


def idle_pins():
    stopped = np.zeros(2, dtype=np.uint8)
    return {"L": stopped, "R": stopped, "masks": {"L": stopped.astype(bool), "R": stopped.astype(bool)}, "gaps": []}


# ============================================================================
# Run
# ============================================================================

@dataclass
class Access:
    write: int
    address: int
    error: int
    wdata: int
    rdata: int
    time: int


@dataclass
class Reply:
    time: int
    port: int
    datagram: object
    operations: list


@dataclass
class Datagram:
    time: int
    kind: int
    sequence: int
    words: list
    port: int
    mac: bytes = b""
    ip: bytes = b""


@dataclass
class ResetRun(topbench.TopRun):
    model_events: list = field(default_factory=list)
    model_blocks: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    configs: list = field(default_factory=list)
    domains: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    all_replies: list = field(default_factory=list)
    trace_replies: list = field(default_factory=list)
    datagrams: list = field(default_factory=list)
    arp_replies: list = field(default_factory=list)
    bad_frames: list = field(default_factory=list)
    stale: list = field(default_factory=list)
    end: int = 0


def run(name, host, case=None, corrupt=(), pin_reset_ns=0, pin_reset_length_ns=0, tail_ns=100000,
        timeout=900, plusargs=()):
    # A module fixture runs once on every xdist worker that takes one of its tests
    folder = BUILD / "cases" / os.environ.get("PYTEST_XDIST_WORKER", "main") / name
    folder.mkdir(parents=True, exist_ok=True)

    output, users, model_blocks, model_events = None, [], [], []
    pins = idle_pins()
    if case is not None:
        users, pins, model_blocks, model_events, output = model_run(case, table_file.load(), corrupt)

    rgmii.write_stream(folder / "rx.txt", host.stream())
    n_bits = topbench.link_hex(pins, 0, folder / "link")

    binary = topbench.build(topbench.BUILD / "tb", jobs=BUILD_JOBS)
    log_path, tx_path = folder / "log.txt", folder / "tx.txt"
    command = [str(binary), f"+link={folder / 'link'}", f"+gaps={folder / 'link.gaps'}", f"+bits={n_bits}",
               f"+rx={folder / 'rx.txt'}",
               f"+tx={tx_path}", f"+log={log_path}", f"+tail_ns={tail_ns}",
               f"+pin_reset_ns={int(pin_reset_ns)}", f"+pin_reset_length_ns={int(pin_reset_length_ns)}"]
    command += list(plusargs)
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or "FATAL" in result.stdout:
        pytest.fail("testbench run failed:\n" + result.stdout[-3000:] + result.stderr[-3000:])

    outcome = ResetRun(case, output, users, [sent.operations for sent in host.sent if sent.operations],
                       model_events=model_events, model_blocks=model_blocks)
    outcome.log = log_path.read_text().splitlines()
    if not outcome.log or not outcome.log[-1].startswith("end"):
        pytest.fail("testbench log has no end line")
    topbench.parse_log(outcome)
    parse_probes(outcome)
    parse_transmit(outcome, tx_path)
    return outcome


LOG_KINDS = {"acc", "done", "item", "sym", "res", "rec", "loss", "check", "slot", "cfg", "reg", "domains",
             "requests", "pin", "force", "stale", "rx_done", "fault", "end"}


def parse_probes(run):
    for line in run.log:
        fields = line.split()
        kind, values = fields[0], fields[1:]
        if kind not in LOG_KINDS:
            pytest.fail(f"testbench log line not understood: {line}")
        if kind == "reg":
            run.accesses.append(Access(int(values[0]), int(values[1], 16), int(values[2]),
                                       int(values[3], 16), int(values[4], 16), int(values[5])))
        elif kind == "cfg":
            run.configs.append((int(values[0]), int(values[1]), int(values[2], 16)))
        elif kind in ("domains", "requests"):
            getattr(run, kind).append((int(values[1]), int(values[0])))
        elif kind == "loss":
            run.losses.append(tuple(int(value) for value in values))
        elif kind == "check":
            run.checks.append(tuple(int(value) for value in values))
        elif kind == "slot":
            run.slots.append(tuple(int(value) for value in values))
        elif kind == "stale":
            run.stale.append(int(values[0]))
        elif kind == "end":
            run.end = int(values[0])


def parse_transmit(run, tx_path):
    lines = tx_path.read_text().splitlines()
    times = [int(line.split()[1]) for line in lines if line.startswith("t ")]
    try:
        frames = rgmii.decode(rgmii.read_stream(tx_path))
    except ValueError as error:
        pytest.fail(f"transmit pins: {error}")
    for time_ns, data in zip(times, frames):
        end_ns = time_ns + 8 * (len(data) + 8)
        try:
            frame = protocol.parse_frame(data)
        except protocol.ProtocolError as error:
            run.bad_frames.append((time_ns, str(error)))
            continue
        if frame.arp:
            run.arp_replies.append((time_ns, frame))
            continue
        if not frame.udp:
            run.bad_frames.append((time_ns, f"EtherType 0x{frame.ethertype:04x}"))
            continue
        datagram = protocol.parse_datagram(frame.udp["payload"])
        port = frame.udp["destination"]
        if datagram.type == protocol.TYPE_REG_REPLY:
            reply = Reply(time_ns, port, *protocol.parse_reply(frame.udp["payload"]))
            run.all_replies.append(reply)
            run.replies.append((reply.datagram, reply.operations))
        elif datagram.type == protocol.TYPE_TRACE_REPLY:
            run.trace_replies.append(Reply(time_ns, port, datagram, protocol.trace_words(datagram)))
        elif datagram.type in (protocol.TYPE_REPORT, protocol.TYPE_EVENT):
            words = protocol.report_words(datagram)
            run.datagrams.append(Datagram(end_ns, datagram.type, datagram.sequence, words, port,
                                          frame.destination, frame.ip["destination"]))
            if datagram.type == protocol.TYPE_REPORT:
                run.reports.append(words)
                run.report_times.append(end_ns)
            else:
                run.events.append(protocol.parse_event(words))
        else:
            run.bad_frames.append((time_ns, f"datagram type 0x{datagram.type:02x}"))


# ============================================================================
# Queries
# ============================================================================

def replies_to(run, sent):
    """Register replies carrying the sequence of a sent batch, in order."""
    return [reply for reply in run.all_replies if reply.datagram.sequence == sent.sequence]


def only_reply(run, sent, problems):
    found = replies_to(run, sent)
    if len(found) != 1:
        problems.append(f"{sent.label}: {len(found)} replies, expected 1")
        return None
    return found[0]


def read_value(reply, address, occurrence=0):
    reads = [item for item in reply.operations if item.op == protocol.OP_READ and item.address == address]
    return reads[occurrence].data if len(reads) > occurrence else None


def state_at(changes, time, initial=0):
    """Value of a logged signal as seen by the logic at a core clock edge before time."""
    value = initial
    for when, level in changes:
        if when >= time - CORE_NS / 2:
            break
        value = level
    return value


def events_between(run, start_ns=0, end_ns=float("inf")):
    return [(item.time, protocol.parse_event(item.words)) for item in run.datagrams
            if item.kind == protocol.TYPE_EVENT and start_ns <= item.time < end_ns]


# ============================================================================
# Checks
# ============================================================================

def batch_problems(run, sent, statuses, reply_status=protocol.REPLY_OK):
    """Reply status and per-operation statuses of one batch; None skips an operation."""
    problems = []
    reply = only_reply(run, sent, problems)
    if reply is None:
        return problems, None
    if reply.port != HOST_PORT:
        problems.append(f"{sent.label}: reply sent to port {reply.port}")
    if reply.datagram.status != reply_status:
        problems.append(f"{sent.label}: reply status {reply.datagram.status}, expected {reply_status}")
    if len(reply.operations) != len(statuses):
        problems.append(f"{sent.label}: {len(reply.operations)} operations answered, expected {len(statuses)}")
        return problems, reply
    for number, (item, status) in enumerate(zip(reply.operations, statuses)):
        if status is not None and item.status != status:
            problems.append(f"{sent.label}: operation {number} (0x{item.address:04x}) status {item.status}, "
                            f"expected {status}")
    return problems, reply


def setup_problems(run, sent):
    """Every set-up batch answered OK with the table counts of the file."""
    problems = []
    counts = []
    for batch in sent:
        found, reply = batch_problems(run, batch, [protocol.OP_OK] * len(batch.operations))
        problems += found
        if reply is not None:
            counts += [item.data for item in reply.operations
                       if item.op == protocol.OP_READ and item.address == registers.TBL_COUNT]
    if counts != table_counts():
        problems.append(f"table counts {counts}, expected {table_counts()}")
    return problems


def model_problems(run, entries):
    """Reports, release output, handoff records and soft bits of some entries against the model."""
    problems = []
    entries = set(entries)

    def mine(record):
        return record[0] & 0x1F in entries

    model = sorted(topbench.without_cycles(record) for record in run.model.results if mine(record))
    for name, found in (("UCI reports", run.reports), ("release output", run.results)):
        words = sorted(topbench.without_cycles(record) for record in found if mine(record))
        if words != model:
            problems.append(f"{name} of entries {sorted(entries)}: {[[hex(w) for w in r] for r in words]}, "
                            f"model {[[hex(w) for w in r] for r in model]}")

    sent = {entry: list(payload) for entry, _, _, _, payload in run.users}
    for record in run.reports:
        result = formats.unpack_result(record)
        if result["entry"] in entries and result["status"] == formats.Status.OK \
                and result["payload"] != sent[result["entry"]]:
            problems.append(f"entry {result['entry']}: payload differs from the one sent")
    return problems + handoff_problems(run, entries)


def handoff_problems(run, entries):
    """Handoff records and accumulated soft bits of some entries against the model."""
    problems = []
    entries = set(entries)

    def mine(record):
        return record[0] & 0x1F in entries

    records = sorted(record for record in run.records if mine(record))
    model_records = sorted(record for record in run.model.records if mine(record))
    if records != model_records:
        problems.append(f"{len(records)} handoff records of entries {sorted(entries)} differ from the "
                        f"model's {len(model_records)}")

    soft = [(context, values) for context, values in run.soft if context in entries]
    model_soft = [(trace.context, [int(v) for v in trace.acc]) for trace in run.model.trace
                  if trace.context in entries]
    if len(soft) != len(model_soft):
        problems.append(f"{len(soft)} accumulated items of entries {sorted(entries)}, model {len(model_soft)}")
    for number, ((context, values), (model_context, model_values)) in enumerate(zip(soft, model_soft)):
        if context != model_context:
            problems.append(f"item {number}: entry {context}, model {model_context}")
        elif values != model_values:
            wrong = sum(1 for a, b in zip(values, model_values) if a != b)
            problems.append(f"item {number} (entry {context}): {wrong} of {len(model_values)} soft bits differ")
    return problems


def bridge_event_problems(run, before_slot):
    """Loss and boundary-check events of the bridge against the model's, up to a slot."""
    found = sorted([("loss", slot, index, cause) for slot, index, cause, _ in run.losses if slot < before_slot]
                   + [("check", slot, passed) for slot, passed, _ in run.checks if slot < before_slot])
    model = sorted([("loss", e.slot, e.index, int(e.cause)) if hasattr(e, "cause") else ("check", e.slot, int(e.passed))
                    for e in run.model_events if e.slot < before_slot and not hasattr(e, "domain")])
    if found != model:
        return [f"bridge events {found}, model {model}"]
    return []


def status_problems(run, expected):
    """expected maps an entry to (status name, slot) or to None for no report at all."""
    problems = []
    decoded = [formats.unpack_result(record) for record in run.reports]
    for entry, outcome in expected.items():
        found = [(r["status"].name, r["slot"]) for r in decoded if r["entry"] == entry]
        wanted = [] if outcome is None else [outcome]
        if found != wanted:
            problems.append(f"entry {entry}: reports {found}, expected {wanted}")
    return problems


def fault_problems(run, allowed=0):
    if run.fault < 0:
        return ["no fault line in the log"]
    if run.fault & ~allowed:
        return [f"sticky faults {run.fault:04b} (stale, alloc_error, event_lost, overrun)"]
    return []


def sequence_problems(run, start_ns=0, end_ns=float("inf")):
    """Reports and events between two times carry consecutive report counter values."""
    sequences = [item.sequence for item in run.datagrams if start_ns <= item.time < end_ns]
    if any(b != (a + 1) & 0xFFFF for a, b in zip(sequences, sequences[1:])):
        return [f"report counter values {sequences} are not consecutive"]
    return []


def domain_problems(run, kind, start_ns, end_ns, domain_mask, addresses):
    """Writes to a port refused exactly while a domain behind it is requested or in reset."""
    problems = []
    accesses = [access for access in run.accesses if access.write == (kind == "write")
                and access.address in addresses and start_ns <= access.time < end_ns]
    if not accesses:
        return [f"no access to {sorted(hex(a) for a in addresses)[:3]} between {start_ns} and {end_ns} ns"]
    refused = []
    for access in accesses:
        held = state_at(run.requests, access.time) & domain_mask
        down = state_at(run.domains, access.time) & domain_mask
        refused.append(bool(held or down))
        if access.error != refused[-1]:
            problems.append(f"access to 0x{access.address:04x} at {access.time} ns: BUS_ERROR {access.error} "
                            f"with requests {held:04b} and domains in reset {down:04b}")
    if all(refused) or not any(refused):
        problems.append(f"accesses at {[a.time for a in accesses]} ns do not straddle the release")
    return problems


def config_problems(run):
    """Accepted entry writes, and only they, reach the scheduler, in order."""
    accepted = [(access.address >> 3 & 0x1F, access.address & 7, access.wdata)
                for access in run.accesses if access.write and 0x100 <= access.address < 0x200
                and access.address & 7 <= 4 and not access.error]
    if run.configs != accepted:
        return [f"{len(run.configs)} entry words reached the scheduler for {len(accepted)} accepted writes"]
    return []


def status_register_problems(run):
    """STATUS[3] reads 1 exactly while a request is held or a domain is in reset."""
    problems = []
    for access in run.accesses:
        if access.write or access.address != registers.STATUS or access.error:
            continue
        busy = bool(state_at(run.requests, access.time) or state_at(run.domains, access.time))
        if bool(access.rdata & registers.STATUS_RESET) != busy:
            problems.append(f"STATUS at {access.time} ns reads 0x{access.rdata:x} with the reset state {busy}")
    return problems


def reset_ns(case, number=0):
    """Pin time of a reset point of the case."""
    point = case["resets"][number]
    return pin_ns(point["slot"], point["index"])


def reset_batch(host, at_ns, operations, label, position=0):
    """A batch whose operation at position, a SOFT_RESET write, takes effect at about at_ns."""
    frame = request_frame(host.sequence + 1, operations)
    lead = 8 * (len(frame) + 8) + EXECUTE_NS + position * STEP_NS
    return host.batch(at_ns - lead, operations, label)


def request_problems(run, case):
    """Soft reset requests rise at the case's soft reset points, in order."""
    rises = [time for number, (time, value) in enumerate(run.requests)
             if value and (number == 0 or not run.requests[number - 1][1])]
    points = [pin_ns(point["slot"], point["index"]) for point in case["resets"]
              if point["domain"] in ("core", "dec", "link", "trace")]
    if len(rises) != len(points) or any(abs(rise - point) > REQUEST_TOLERANCE_NS
                                        for rise, point in zip(rises, points)):
        return [f"soft reset requests rise at {rises} ns, the case's points are at "
                f"{[round(point) for point in points]} ns"]
    return []


def model_status_problems(run):
    """Every reported status and slot against the model's result records, per entry."""
    def statuses(records):
        found = {}
        for record in records:
            result = formats.unpack_result(record)
            found.setdefault(result["entry"], []).append((result["status"].name, result["slot"]))
        return found

    found, model = statuses(run.reports), statuses(run.model.results)
    return [f"entry {entry}: reports {found.get(entry, [])}, model {model.get(entry, [])}"
            for entry in sorted(set(found) | set(model)) if found.get(entry, []) != model.get(entry, [])]


def setup(host, case, users, at_ns, label="setup"):
    return host.batches(at_ns, setup_operations(case, users), label)


def early_users(users):
    return [user for user in users if not user[3].get("late")]


def late_users(users):
    return [user for user in users if user[3].get("late")]


def relock_problems(run, after_ns, bit_ps=BIT_PS, limit_ns=2000.0):
    """The first real slot start after a time carries the frame lane's slot number."""
    starts = [(slot, time) for slot, link_ok, time in run.slots if link_ok and time > after_ns]
    if not starts:
        return [f"no slot start with real samples after {after_ns:.0f} ns"]
    slot, time = starts[0]
    window_slot = (slot - run.case["link_first_slot"]) % formats.SLOTS_PER_WRAP
    delay = time - pin_ns(window_slot, 0, bit_ps)
    if not 0 < delay < limit_ns:
        return [f"slot {slot} starts {delay:.0f} ns after its first sample reached the pins"]
    return []
