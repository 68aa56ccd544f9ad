# ============================================================================
# test_top_errors.py : register, Ethernet and link frame errors at the pins
# ============================================================================

import struct

import pytest

import resetbench as bench
import topbench
from host import protocol, registers
from host.registers import entry_address
from model import formats, vectors
from resetbench import batch_problems, read_value, replies_to

OK, BUS_ERROR, BAD_OP = protocol.OP_OK, protocol.OP_BUS_ERROR, protocol.OP_BAD_OP
R, W = protocol.read, protocol.write

START_NS = 3000.0
GAP_NS   = 20000.0

# An entry that stays armed, because its first slot never comes on an idle link
PARKED_ENTRY = 3
PARKED = formats.UserConfig(first_slot=20000, start_prb=5, second_hop_prb=30, payload_bits=20,
                            rnti=1005, data_id=7, hop_id=3, llr_shift=13)


def timeline(start=START_NS, gap=GAP_NS):
    time = start
    while True:
        yield time
        time += gap


# ============================================================================
# Register errors
# ============================================================================

UNDEFINED = (0x0005, 0x000F, 0x0012, 0x0026, 0x0034, 0x0044, 0x0053, 0x0057, 0x005E, 0x0080,
             0x00FF, 0x0200, 0xFFFF, entry_address(0, 5), entry_address(31, 7))
READ_ONLY = (registers.ID, registers.VERSION, registers.STATUS, registers.LINK_STATUS,
             registers.LOSS_COUNT, registers.LAST_LOSS, registers.CHECK_PASS_COUNT,
             registers.CHECK_FAIL_COUNT, registers.RELOCK_COUNT, registers.USER_ARMED,
             registers.USER_ACTIVE, registers.RESULT_COUNT, registers.EVENT_COUNT,
             registers.TBL_COUNT, registers.ETH_RX_GOOD, registers.ETH_RX_CRC_ERROR,
             registers.ETH_RX_DROPPED, registers.ETH_MAC_HIGH, registers.ETH_MAC_LOW,
             registers.ETH_IP, registers.MDIO_DATA)
WRITE_ONLY = (registers.TBL_DATA, registers.REPORT_MAC_HIGH, registers.REPORT_MAC_LOW,
              registers.REPORT_IP, registers.REPORT_PORT, entry_address(0, 0), entry_address(0, 3))


OTHER_HOST_MAC = bytes.fromhex("0242ac110003")
OTHER_HOST_IP  = bytes([192, 168, 50, 2])
MOVED_PORT     = 50005


def trace_frame(payload, sequence):
    return protocol.udp_frame(bench.HOST_MAC, protocol.DEVICE_MAC, bench.HOST_IP, protocol.DEVICE_IP,
                              bench.HOST_PORT, protocol.TRACE_PORT, payload, sequence)


def truncated_request(sequence, operations, kept):
    """A well-formed request whose frame ends after the first kept operations."""
    frame = bench.request_frame(sequence, operations)
    body = frame[:14 + 20 + 8 + 8 + 8 * kept]
    return protocol.add_fcs(body)


def register_error_run():
    host = bench.Host()
    at = timeline()
    sent = {}

    # Undefined, read-only and write-only addresses, bad op
    operations = [R(registers.ID), R(registers.VERSION), W(registers.SCRATCH, 0x12345678)]
    operations += [R(address) for address in UNDEFINED]
    operations += [W(address, 0xFFFFFFFF) for address in READ_ONLY]
    operations += [R(address) for address in WRITE_ONLY]
    operations += [W(registers.CONTROL, 0xFFFFFF00 | 51), R(registers.CONTROL),
                   protocol.Operation(3, registers.SCRATCH, 0xBAD0), protocol.Operation(0, registers.SCRATCH, 0xBAD1),
                   R(registers.ID), R(registers.SCRATCH), R(registers.ERROR)]
    sent["addresses"] = host.batch(next(at), operations, "addresses")

    # Header and length errors
    sent["too_long"] = host.batch(next(at), [W(registers.SCRATCH, 0xBAD2)] + [R(registers.ID)] * 64, "too long")
    sent["count_high"] = host.batch(next(at), [W(registers.SCRATCH, 0xBAD3), R(registers.ID)], "count high",
                                    count=3)
    sent["count_low"] = host.batch(next(at), [W(registers.SCRATCH, 0xBAD4), R(registers.ID)], "count low",
                                   count=1)
    cut = [W(registers.SCRATCH, 0x55), R(registers.SCRATCH), W(registers.SCRATCH, 0xBAD5),
           W(registers.SCRATCH, 0xBAD6)]
    sequence = host.next_sequence()
    sent["ended_early"] = host.frame(next(at), truncated_request(sequence, cut, 2), "ended early",
                                     sequence=sequence, operations=cut)
    sent["ended_early_again"] = host.batch(next(at), cut, "ended early, resent", sequence=sequence)
    bad_magic = bytearray(protocol.build_request(host.next_sequence(), [W(registers.SCRATCH, 0xBAD7)]))
    bad_magic[0] ^= 0x01
    sent["bad_magic"] = host.frame(next(at), protocol.udp_frame(
        bench.HOST_MAC, protocol.DEVICE_MAC, bench.HOST_IP, protocol.DEVICE_IP, bench.HOST_PORT,
        protocol.REG_PORT, bytes(bad_magic)), "bad magic", sequence=None)
    bad_type = bytearray(protocol.build_request(host.next_sequence(), [W(registers.SCRATCH, 0xBAD8)]))
    bad_type[2] = protocol.TYPE_REPORT
    sent["bad_type"] = host.frame(next(at), protocol.udp_frame(
        bench.HOST_MAC, protocol.DEVICE_MAC, bench.HOST_IP, protocol.DEVICE_IP, bench.HOST_PORT,
        protocol.REG_PORT, bytes(bad_type)), "bad type", sequence=None)
    sent["after_errors"] = host.batch(next(at), [R(registers.SCRATCH)], "after errors")

    # Resent batches: remembered for 8 executed batches, keyed by source port too
    sequence = 100
    replayed = [W(registers.SCRATCH, 0x1111), R(registers.SCRATCH), R(registers.ETH_RX_GOOD)]
    sent["first_run"] = host.batch(next(at), replayed, "first run", sequence=sequence)
    sent["other_port"] = host.batch(next(at), [R(registers.SCRATCH), W(registers.SCRATCH, 0x1112)],
                                    "same sequence, other port", sequence=sequence, source_port=bench.HOST_PORT + 1)
    for number in range(6):
        host.batch(next(at), [W(registers.SCRATCH, 0x2000 + number)], f"filler {number}",
                   sequence=sequence + 1 + number)
    sent["resent"] = host.batch(next(at), replayed, "resent", sequence=sequence)
    sent["eighth"] = host.batch(next(at), [R(registers.SCRATCH)], "eighth", sequence=sequence + 7)
    sent["resent_late"] = host.batch(next(at), replayed, "resent after eight", sequence=sequence)

    # Trace requests with a bad count, length or word count
    sent["trace"] = []
    for label, count, words, extra in (("trace count 3", 3, 16, b"\0\0\0\0"), ("trace short", 2, 16, None),
                                       ("trace 0 words", 2, 0, b""), ("trace 129 words", 2, 129, b""),
                                       ("trace 128 words", 2, 128, b"")):
        sequence = host.next_sequence()
        payload = protocol.pack_header(protocol.TYPE_TRACE_REQ, 0, sequence, count) + struct.pack(">II", 0, words)
        payload = payload[:-4] if extra is None else payload + extra
        sent["trace"].append(host.frame(next(at), trace_frame(payload, sequence), label, sequence=sequence))

    # Refused writes and their ERROR bits
    parked = registers.configure_operations(PARKED_ENTRY, PARKED)
    operations = [W(registers.ERROR, 0x3F), R(registers.ERROR)] + parked
    operations += [R(registers.USER_ARMED), R(registers.STATUS),
                   W(entry_address(PARKED_ENTRY, 1), 0), R(registers.ERROR),
                   W(registers.TBL_ID, 7), W(registers.TBL_DATA, 0xBAD9), R(registers.TBL_ADDR),
                   R(registers.TBL_COUNT), R(registers.ERROR),
                   W(registers.CONTROL, 51), R(registers.ERROR),
                   W(entry_address(PARKED_ENTRY, 4), 0), R(registers.USER_ARMED),
                   W(registers.CONTROL, 0), W(registers.CONTROL, 66), W(registers.CONTROL, 65),
                   R(registers.CONTROL), W(registers.CONTROL, 51), R(registers.ERROR),
                   W(registers.ERROR, 0x01), R(registers.ERROR), W(registers.ERROR, 0x3F), R(registers.ERROR),
                   W(registers.MDIO_COMMAND, (1 << 26) | (1 << 21) | (2 << 16)),
                   W(registers.MDIO_COMMAND, (1 << 26) | (1 << 21) | (3 << 16)),
                   R(registers.MDIO_COMMAND), R(registers.ERROR),
                   W(registers.SOFT_RESET, 0xFFFFFFF8), R(registers.SOFT_RESET), R(registers.LINK_STATUS)]
    sent["refused"] = host.batch(next(at), operations, "refused writes")
    next(at)
    sent["mdio_done"] = host.batch(next(at), [R(registers.MDIO_COMMAND), R(registers.STATUS),
                                              W(registers.MDIO_COMMAND, (1 << 21) | (4 << 16) | 0x1234),
                                              R(registers.ERROR)], "MDIO done")

    # Report destination: set by the first accepted write, moved only by REPORT_PORT
    sent["other_host"] = host.frame(next(at), bench.request_frame(host.next_sequence(), [
        W(registers.SCRATCH, 0x3333), W(registers.SOFT_RESET, registers.RESET_TRACE)], source_mac=OTHER_HOST_MAC,
        source_ip=OTHER_HOST_IP), "other host", sequence=host.sequence)
    sent["moved"] = host.batch(next(at), registers.destination_operations(bench.HOST_MAC, bench.HOST_IP, MOVED_PORT)
                               + [W(registers.SOFT_RESET, registers.RESET_TRACE)], "moved")
    sent["dropped"] = host.batch(next(at), [W(registers.REPORT_PORT, 0), W(registers.SOFT_RESET, registers.RESET_TRACE)],
                                 "reports dropped")
    sent["restored"] = host.batch(next(at), [W(registers.REPORT_PORT, protocol.REPORT_PORT),
                                             W(registers.SOFT_RESET, registers.RESET_TRACE)], "restored")

    # Receive buffer full: at least three 64-operation batches are kept
    sent["dropped_before"] = host.batch(next(at), [R(registers.ETH_RX_DROPPED), R(registers.EVENT_COUNT)],
                                        "dropped before")
    burst_at = next(at)
    sent["burst"] = [host.batch(burst_at, [R(registers.ID)] * 64, f"burst {number}") for number in range(5)]
    for _ in range(4):
        next(at)
    sent["dropped_after"] = host.batch(next(at), [R(registers.ETH_RX_DROPPED)], "dropped after")
    return host, sent


@pytest.fixture(scope="module")
def register_errors():
    host, sent = register_error_run()
    return bench.run("register_errors", host, tail_ns=20000), sent


def test_undefined_and_read_only_addresses(register_errors):
    run, sent = register_errors
    statuses = [OK, OK, OK] + [BUS_ERROR] * len(UNDEFINED) + [BUS_ERROR] * len(READ_ONLY)
    statuses += [OK] * len(WRITE_ONLY) + [OK, OK, BAD_OP, BAD_OP, OK, OK, OK]
    problems, reply = batch_problems(run, sent["addresses"], statuses)
    if reply is not None and len(reply.operations) == len(statuses):
        reads = {}
        for item in reply.operations:
            if item.op == protocol.OP_READ:
                reads.setdefault(item.address, []).append(item.data)
        for address in UNDEFINED + WRITE_ONLY:
            if reads.get(address) != [0]:
                problems.append(f"0x{address:04x} reads {reads.get(address)}, expected 0")
        expected = {registers.ID: [registers.ID_VALUE] * 2, registers.VERSION: [registers.VERSION_VALUE],
                    registers.CONTROL: [51], registers.SCRATCH: [0x12345678], registers.ERROR: [0]}
        for address, values in expected.items():
            if reads.get(address) != values:
                problems.append(f"0x{address:04x} reads {[hex(v) for v in reads.get(address, [])]}, "
                                f"expected {[hex(v) for v in values]}")
    assert not problems, "\n".join(problems)


def test_malformed_and_long_batches(register_errors):
    run, sent = register_errors
    problems = []
    for name, status in (("too_long", protocol.REPLY_TOO_LONG), ("count_high", protocol.REPLY_MALFORMED),
                         ("count_low", protocol.REPLY_MALFORMED)):
        found, reply = batch_problems(run, sent[name], [], reply_status=status)
        problems += found
        if reply is not None and reply.datagram.count != 0:
            problems.append(f"{sent[name].label}: reply count {reply.datagram.count}, expected 0")

    # The operations of a frame that ends early run, and the batch is replayed with them
    found = replies_to(run, sent["ended_early"])
    if len(found) != 2:
        problems.append(f"ended early: {len(found)} replies, expected the first and the resent")
    for reply, label, status in zip(found, ("first", "resent"), (protocol.REPLY_MALFORMED, protocol.REPLY_DUPLICATE)):
        if reply.datagram.status != status or reply.datagram.count != 2:
            problems.append(f"ended early, {label}: status {reply.datagram.status} count "
                            f"{reply.datagram.count}, expected {status} and 2")
        elif [(item.status, item.data) for item in reply.operations] != [(OK, 0x55), (OK, 0x55)]:
            problems.append(f"ended early, {label}: operations {reply.operations}")

    problems += [f"{label}: answered" for label in ("bad_magic", "bad_type")
                 if any(reply.time > sent[label].start_ns and reply.time < sent["after_errors"].start_ns
                        for reply in run.all_replies)]
    found, reply = batch_problems(run, sent["after_errors"], [OK])
    problems += found
    if reply is not None and read_value(reply, registers.SCRATCH) != 0x55:
        problems.append(f"SCRATCH reads 0x{read_value(reply, registers.SCRATCH):x} after the refused "
                        f"batches, expected 0x55")
    assert not problems, "\n".join(problems)


def test_resent_batch_is_replayed(register_errors):
    run, sent = register_errors
    problems = []
    replies = replies_to(run, sent["first_run"])
    first = [reply for reply in replies if reply.port == bench.HOST_PORT]
    other = [reply for reply in replies if reply.port == bench.HOST_PORT + 1]
    if len(first) != 3 or len(other) != 1:
        problems.append(f"{len(first)} replies to port {bench.HOST_PORT} and {len(other)} to the other port "
                        f"for sequence 100, expected 3 and 1")
    else:
        statuses = [reply.datagram.status for reply in first]
        if statuses != [protocol.REPLY_OK, protocol.REPLY_DUPLICATE, protocol.REPLY_OK]:
            problems.append(f"sequence 100 answered with statuses {statuses}, expected OK, DUPLICATE, OK")
        original = [(item.op, item.address, item.status, item.data) for item in first[0].operations]
        replay = [(item.op, item.address, item.status, item.data) for item in first[1].operations]
        if replay != original:
            problems.append(f"replayed reply {replay} differs from the first {original}")
        if first[2].operations[2].data <= first[0].operations[2].data:
            problems.append("the batch resent after eight others did not run again")
        if other[0].datagram.status != protocol.REPLY_OK or other[0].operations[0].data != 0x1111:
            problems.append("the same sequence from another port was not run as a new batch")
    found, reply = batch_problems(run, sent["eighth"], [OK])
    problems += found
    if reply is not None and read_value(reply, registers.SCRATCH) != 0x2005:
        problems.append(f"SCRATCH reads 0x{read_value(reply, registers.SCRATCH):x} after the replay, "
                        f"expected 0x2005 (the replay must not run)")
    assert not problems, "\n".join(problems)


def test_refused_writes_and_error_bits(register_errors):
    run, sent = register_errors
    statuses = [OK, OK] + [OK] * 5 + [OK, OK, BUS_ERROR, OK, OK, BUS_ERROR, OK, OK, OK, BUS_ERROR, OK,
                                      OK, OK, BUS_ERROR, BUS_ERROR, OK, OK, OK, OK,
                                      OK, OK, OK, OK, OK, BUS_ERROR, OK, OK, OK, OK, OK]
    problems, reply = batch_problems(run, sent["refused"], statuses)
    if reply is not None and len(reply.operations) == len(statuses):
        errors = [item.data for item in reply.operations if item.address == registers.ERROR
                  and item.op == protocol.OP_READ]
        expected = [0, registers.ERROR_ENTRY_REFUSED,
                    registers.ERROR_ENTRY_REFUSED | registers.ERROR_TABLE_REFUSED,
                    registers.ERROR_ENTRY_REFUSED | registers.ERROR_TABLE_REFUSED | registers.ERROR_CONTROL_REFUSED,
                    registers.ERROR_ENTRY_REFUSED | registers.ERROR_TABLE_REFUSED | registers.ERROR_CONTROL_REFUSED,
                    registers.ERROR_TABLE_REFUSED | registers.ERROR_CONTROL_REFUSED, 0, 0]
        if errors != expected:
            problems.append(f"ERROR reads {[hex(v) for v in errors]}, expected {[hex(v) for v in expected]}")
        armed = [item.data for item in reply.operations if item.address == registers.USER_ARMED]
        if armed != [1 << PARKED_ENTRY, 0]:
            problems.append(f"USER_ARMED reads {[hex(v) for v in armed]}, expected the entry armed, then disarmed")
        status = read_value(reply, registers.STATUS)
        if status & 0b110 != 0b010:
            problems.append(f"STATUS reads 0x{status:x} with one entry armed")
        table = [read_value(reply, registers.TBL_ADDR), read_value(reply, registers.TBL_COUNT)]
        if table != [0, 0]:
            problems.append(f"TBL_ADDR and TBL_COUNT read {table} after a refused TBL_DATA write")
        if read_value(reply, registers.CONTROL) != 65:
            problems.append(f"CONTROL reads {read_value(reply, registers.CONTROL)} after writes of 0, 66 and 65")
        if read_value(reply, registers.SOFT_RESET) != registers.RESET_TRACE:
            problems.append(f"SOFT_RESET reads {read_value(reply, registers.SOFT_RESET)} while the trace "
                            f"request is held, expected {registers.RESET_TRACE}")
        if not read_value(reply, registers.MDIO_COMMAND) >> 31:
            problems.append("MDIO_COMMAND does not read busy during a frame")

        # The soft reset write sends one domain reset event with the last slot start
        slot = read_value(reply, registers.LINK_STATUS) >> 16 & 0x7FFF
        events = bench.events_between(run, 0, sent["other_host"].start_ns)
        found = [(event.kind, event.slot, event.domains) for _, event in events]
        if found != [(protocol.EVENT_RESET, slot, registers.RESET_TRACE)]:
            problems.append(f"events {found}, expected one domain reset event for the trace at slot {slot}")

    found, reply = batch_problems(run, sent["mdio_done"], [OK, OK, OK, OK])
    problems += found
    if reply is not None:
        if read_value(reply, registers.MDIO_COMMAND) >> 31 or read_value(reply, registers.STATUS) & registers.STATUS_RESET:
            problems.append("MDIO still busy or soft reset still reported 40 us later")
        if read_value(reply, registers.ERROR) != 0:
            problems.append(f"ERROR reads 0x{read_value(reply, registers.ERROR):x} after an MDIO refusal")
    assert not problems, "\n".join(problems)


def test_trace_request_errors(register_errors):
    run, sent = register_errors
    problems = []
    for item in sent["trace"]:
        replies = [reply for reply in run.trace_replies if reply.datagram.sequence == item.sequence]
        found = [(reply.datagram.status, reply.datagram.count) for reply in replies]
        expected = [(protocol.REPLY_OK, 128)] if item.label == "trace 128 words" else [(protocol.REPLY_MALFORMED, 0)]
        if found != expected:
            problems.append(f"{item.label}: replies {found}, expected {expected}")
    assert not problems, "\n".join(problems)


def test_report_destination(register_errors):
    run, sent = register_errors
    problems = []
    found, _ = batch_problems(run, sent["other_host"], [OK, OK])
    problems += found
    replies = replies_to(run, sent["other_host"])
    if replies and replies[0].port != bench.HOST_PORT:
        problems.append(f"reply to the other host sent to port {replies[0].port}")
    for name in ("moved", "dropped"):
        problems += batch_problems(run, sent[name], [OK] * len(sent[name].operations))[0]
    found, _ = batch_problems(run, sent["restored"], [OK, OK])
    problems += found
    found, counted = batch_problems(run, sent["dropped_before"], [OK, OK])
    problems += found

    # The dropped event uses up its counter value, so the host sees a gap
    events = [item for item in run.datagrams if item.kind == protocol.TYPE_EVENT
              and item.time > sent["other_host"].start_ns]
    where = [(item.mac, item.ip, item.port) for item in events]
    home = (bench.HOST_MAC, bench.HOST_IP, protocol.REPORT_PORT)
    moved = (bench.HOST_MAC, bench.HOST_IP, MOVED_PORT)
    if where != [home, moved, home]:
        problems.append(f"events sent to {where}, expected the first host, the moved port, then back")
    elif [item.sequence - events[0].sequence for item in events] != [0, 1, 3]:
        problems.append(f"event counter values {[item.sequence for item in events]}, expected a gap of one")
    elif counted is not None and read_value(counted, registers.EVENT_COUNT) != events[-1].sequence + 1:
        problems.append(f"EVENT_COUNT reads {read_value(counted, registers.EVENT_COUNT)} with the last event "
                        f"numbered {events[-1].sequence}")
    assert not problems, "\n".join(problems)


def test_full_receive_buffer_drops_and_counts(register_errors):
    run, sent = register_errors
    problems = []
    answered = [batch for batch in sent["burst"] if replies_to(run, batch)]
    if answered[:3] != sent["burst"][:3]:
        problems.append(f"only {[batch.label for batch in answered]} of five back-to-back batches answered, "
                        f"the first three must be")
    order = [reply.datagram.sequence for reply in run.all_replies
             if reply.datagram.sequence in {batch.sequence for batch in sent["burst"]}]
    if order != sorted(order):
        problems.append(f"burst answered in the order {order}")
    for batch in answered:
        found, _ = batch_problems(run, batch, [OK] * 64)
        problems += found
    before = replies_to(run, sent["dropped_before"])
    after = replies_to(run, sent["dropped_after"])
    if len(before) != 1 or len(after) != 1:
        problems.append("ETH_RX_DROPPED reads not answered")
    else:
        dropped = after[0].operations[0].data - before[0].operations[0].data
        if dropped + len(answered) != len(sent["burst"]):
            problems.append(f"{len(answered)} batches answered and {dropped} counted dropped of "
                            f"{len(sent['burst'])}")
    assert not problems, "\n".join(problems)


# ============================================================================
# Ethernet frame errors
# ============================================================================

OTHER_MAC = bytes.fromhex("025346505502")
OTHER_IP  = bytes([192, 168, 50, 11])


def ipv4_frame(sequence, operations, version_length=0x45, options=b"", flags=0x4000,
               port=protocol.REG_PORT):
    """A register request in an IPv4 header built field by field."""
    payload = protocol.build_request(sequence, operations)
    udp = struct.pack(">HHHH", bench.HOST_PORT, port, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", version_length, 0, 20 + len(options) + len(udp), sequence,
                         flags, 64, 17, 0, bench.HOST_IP, protocol.DEVICE_IP) + options
    header = header[:10] + struct.pack(">H", protocol.ipv4_checksum(header)) + header[12:]
    return protocol.add_fcs(protocol.ethernet(protocol.DEVICE_MAC, bench.HOST_MAC, protocol.ETHERTYPE_IPV4,
                                              header + udp))


# Counter steps (ETH_RX_GOOD, ETH_RX_CRC_ERROR, ETH_RX_DROPPED) that each frame must cause
GOOD, CRC_ERROR, DROPPED, IGNORED = (1, 0, 0), (0, 1, 0), (0, 0, 1), (0, 0, 0)


def frame_error_run():
    host = bench.Host()
    at = timeline()
    sent = {}
    counters = [R(registers.ETH_RX_GOOD), R(registers.ETH_RX_CRC_ERROR), R(registers.ETH_RX_DROPPED)]

    sent["before"] = host.batch(next(at), counters + [W(registers.SCRATCH, 0)], "counters before")
    frames = []

    def send(label, frame, step, **options):
        sequence = options.pop("sequence", None)
        item = host.frame(next(at), frame, label, sequence=sequence, **options)
        read = host.batch(item.at_ns + GAP_NS / 2, counters, f"counters after {label}")
        frames.append((item, step, read))
        return item

    def scratch(value):
        sequence = host.next_sequence()
        return sequence, [W(registers.SCRATCH, value)]

    sequence, operations = scratch(0xBAD0)
    bad_fcs = bytearray(bench.request_frame(sequence, operations))
    bad_fcs[-1] ^= 0xFF
    send("bad FCS", bytes(bad_fcs), CRC_ERROR, sequence=sequence)
    sequence, operations = scratch(0xBAD1)
    send("RX_ER", bench.request_frame(sequence, operations), DROPPED, sequence=sequence, errors=(30,))
    sequence, operations = scratch(0xBAD2)
    send("other MAC", bench.request_frame(sequence, operations, mac=OTHER_MAC), IGNORED, sequence=sequence)
    sequence, operations = scratch(0x600D)
    sent["broadcast"] = send("broadcast MAC", bench.request_frame(sequence, operations, mac=protocol.BROADCAST_MAC),
                             GOOD, sequence=sequence, operations=operations)
    sequence, operations = scratch(0xBAD3)
    send("other IP", bench.request_frame(sequence, operations, ip=OTHER_IP), GOOD, sequence=sequence)
    sequence, operations = scratch(0xBAD4)
    checksum = bytearray(bench.request_frame(sequence, operations))
    checksum[14 + 11] ^= 0x01
    send("bad IP checksum", bench.refit_fcs(bytes(checksum)), GOOD, sequence=sequence)
    sequence, operations = scratch(0xBAD5)
    send("IP options", ipv4_frame(sequence, operations, 0x46, options=b"\x01\x01\x01\x00"), GOOD,
         sequence=sequence)
    sequence, operations = scratch(0xBAD6)
    send("IP fragment", ipv4_frame(sequence, operations, flags=0x2000), GOOD, sequence=sequence)
    sequence, operations = scratch(0xBAD7)
    send("UDP port 50003", ipv4_frame(sequence, operations, port=50003), GOOD, sequence=sequence)
    sequence = host.next_sequence()
    runt = protocol.ethernet(protocol.DEVICE_MAC, bench.HOST_MAC, protocol.ETHERTYPE_IPV4,
                             bench.request_frame(sequence, [])[14:14 + 36])
    send("runt", runt + struct.pack("<I", protocol.crc32(runt)), DROPPED, sequence=sequence)
    sequence = host.next_sequence()
    giant = protocol.udp_frame(bench.HOST_MAC, protocol.DEVICE_MAC, bench.HOST_IP, protocol.DEVICE_IP,
                               bench.HOST_PORT, protocol.REG_PORT,
                               protocol.build_request(sequence, []) + bytes(1500), sequence)
    send("1,558-byte frame", giant, DROPPED, sequence=sequence)
    sent["arp"] = send("ARP", protocol.arp_request(bench.HOST_MAC, bench.HOST_IP, protocol.DEVICE_IP), GOOD)
    sent["arp_other"] = send("ARP other IP", protocol.arp_request(bench.HOST_MAC, bench.HOST_IP, OTHER_IP), GOOD)

    sent["after"] = host.batch(next(at), [R(registers.SCRATCH)], "SCRATCH after")
    return host, sent, frames


@pytest.fixture(scope="module")
def frame_errors():
    host, sent, frames = frame_error_run()
    return bench.run("frame_errors", host, tail_ns=20000), sent, frames


def test_bad_frames_are_ignored(frame_errors):
    run, sent, frames = frame_errors
    problems = [f"{item.label}: answered" for item, _, _ in frames
                if item.sequence is not None and item is not sent["broadcast"] and replies_to(run, item)]
    found, _ = batch_problems(run, sent["broadcast"], [OK])
    problems += found
    found, after = batch_problems(run, sent["after"], [OK])
    problems += found
    if after is not None and read_value(after, registers.SCRATCH) != 0x600D:
        problems.append(f"SCRATCH reads 0x{read_value(after, registers.SCRATCH):x}, expected 0x600d "
                        f"from the broadcast frame alone")
    assert not problems, "\n".join(problems)


def test_receive_counters_per_frame(frame_errors):
    run, sent, frames = frame_errors
    problems, previous = batch_problems(run, sent["before"], [OK] * 4)
    for item, step, read in frames:
        found, reply = batch_problems(run, read, [OK] * 3)
        problems += found
        if reply is None or previous is None:
            break
        # The read batch itself is one more good frame
        deltas = tuple((reply.operations[n].data - previous.operations[n].data) & 0xFFFF for n in range(3))
        expected = (step[0] + 1, step[1], step[2])
        if deltas != expected:
            problems.append(f"{item.label}: ETH_RX_GOOD, ETH_RX_CRC_ERROR and ETH_RX_DROPPED grew by "
                            f"{deltas}, expected {expected}")
        previous = reply
    assert not problems, "\n".join(problems)


def test_arp_answered_for_own_address_only(frame_errors):
    run, sent, _ = frame_errors
    replies = [(time, frame) for time, frame in run.arp_replies]
    if len(replies) != 1:
        pytest.fail(f"{len(replies)} ARP replies, expected 1 for the two requests")
    time, frame = replies[0]
    arp = frame.arp
    found = (frame.destination, arp["oper"], arp["sha"], arp["spa"], arp["tha"], arp["tpa"])
    expected = (bench.HOST_MAC, 2, protocol.DEVICE_MAC, protocol.DEVICE_IP, bench.HOST_MAC, bench.HOST_IP)
    assert found == expected
    assert sent["arp"].start_ns < time < sent["arp_other"].start_ns
    assert not run.bad_frames, run.bad_frames


# ============================================================================
# Corrupted frame word on a link group
# ============================================================================

@pytest.mark.parametrize("group", ["L", pytest.param("R", marks=pytest.mark.slow)])
def test_corrupted_frame_word_cuts_users(group):
    case = vectors.load_case(bench.CASES / "link_frame_error.json")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, START_NS)
    final = host.batch(bench.pin_ns(7, 7680), [R(registers.LOSS_COUNT), R(registers.LAST_LOSS),
                                               R(registers.RELOCK_COUNT), R(registers.CHECK_FAIL_COUNT),
                                               R(registers.LINK_STATUS)], "final")

    # The loss point is the sample that carries the bad word, and the group
    # realigns in time for the next slot start
    corrupt = [(group, 4, 7000)]
    run = bench.run(f"link_frame_error_{group}", host, case, corrupt=corrupt)
    problems = bench.setup_problems(run, setup)

    found = [(event.kind, event.slot, event.index, event.cause) if event.kind == protocol.EVENT_LINK_LOSS
             else (event.kind, event.slot) for _, event in bench.events_between(run, 0, bench.pin_ns(8, 0))]
    expected = [(protocol.EVENT_LINK_LOSS, 104, 7000, formats.LossCause.SYNC_ERROR), (protocol.EVENT_RELOCK, 105)]
    if found != expected:
        problems.append(f"events {found}, expected {expected}")
    found, reply = batch_problems(run, final, [OK] * 5)
    problems += found
    if reply is not None:
        last = read_value(reply, registers.LAST_LOSS)
        values = [read_value(reply, registers.LOSS_COUNT), last & 0x7FFF, last >> 15 & 0x3FFF, last >> 29,
                  read_value(reply, registers.RELOCK_COUNT), read_value(reply, registers.CHECK_FAIL_COUNT),
                  read_value(reply, registers.LINK_STATUS) & 1]
        if values != [1, 104, 7000, formats.LossCause.SYNC_ERROR, 1, 0, 1]:
            problems.append(f"LOSS_COUNT, LAST_LOSS fields, RELOCK_COUNT, CHECK_FAIL_COUNT and link_ok read {values}")

    problems += bench.bridge_event_problems(run, case["link_first_slot"] + case["window_slots"] - 1)
    problems += bench.status_problems(run, {0: ("OK", 103), 1: ("LINK_LOST", 104), 2: ("OK", 106)})
    problems += bench.model_problems(run, {entry for entry, *_ in users})
    problems += topbench.latency_problems(run)
    problems += bench.sequence_problems(run) + bench.fault_problems(run)
    assert not problems, "\n".join(problems)


# ============================================================================
# Result record that ends early at the report framer
# ============================================================================

@pytest.mark.slow
def test_malformed_result_record():
    case = vectors.load_case(bench.CASES / "malformed_record.json")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, START_NS)
    check = host.batch(bench.pin_ns(4, 7680), [R(registers.ERROR), W(registers.ERROR, registers.ERROR_RECORD_MALFORMED),
                                               R(registers.ERROR), R(registers.RESULT_COUNT)], "after the first record")

    # res_last is forced on the second word of the first record that the release unit sends
    run = bench.run("malformed_record", host, case, plusargs=["+malformed_record=1"])
    problems = bench.setup_problems(run, setup)

    found, reply = batch_problems(run, check, [OK] * 4)
    problems += found
    if reply is not None:
        errors = [read_value(reply, registers.ERROR, 0), read_value(reply, registers.ERROR, 1)]
        if errors != [registers.ERROR_RECORD_MALFORMED, 0]:
            problems.append(f"ERROR reads {errors} before and after its clear, expected ERROR[3] alone, then 0")

    # The cut record is padded with zeros to the length that its first two words give, and
    # the framer is in step for the next user. The force also ends the record inside the
    # release unit, which reads its own res_last, so the last word is never offered.
    model = {record[0] & 0x1F: record for record in run.model.results}
    expected = [model[0][:2] + [0] * (len(model[0]) - 2), model[1]]
    found = [topbench.without_cycles(record) for record in run.reports]
    if found != [topbench.without_cycles(record) for record in expected]:
        problems.append(f"reports {[[hex(w) for w in r] for r in found]}, expected entry 0 padded and entry 1 "
                        f"as the model")
    if run.bad_frames:
        problems.append(f"frames not understood: {run.bad_frames}")
    problems += bench.handoff_problems(run, {0, 1})
    problems += bench.fault_problems(run)
    assert not problems, "\n".join(problems)
