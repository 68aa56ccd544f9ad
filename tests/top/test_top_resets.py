# ============================================================================
# test_top_resets.py : domain resets and the reset pin in mid-traffic
# ============================================================================

import pytest

import resetbench as bench
import topbench
from host import protocol, registers
from host.registers import entry_address
from model import formats, vectors
from resetbench import (batch_problems, config_problems, domain_problems, fault_problems, model_problems,
                        pin_ns, read_value, relock_problems, replies_to, sequence_problems, setup_problems,
                        status_problems, status_register_problems)

OK, BUS_ERROR = protocol.OP_OK, protocol.OP_BUS_ERROR
R, W = protocol.read, protocol.write

SETUP_NS = 3000.0
STEP_NS  = 20000.0

# Accesses that follow a reset request in one batch, one register step of 10
# core clocks apart, so the first meets the 16-clock request and a later one
# falls in the first step after the release
STRADDLE = 5


def load_case(name):
    return vectors.load_case(bench.CASES / f"{name}.json")


def entry_word(users, entry, word):
    config = next(cfg for number, cfg, *_ in users if number == entry)
    return registers.entry_words(config)[word]


def events_of(run, end_ns):
    return [(event.kind, event.slot, event.domains) if event.kind == protocol.EVENT_RESET
            else (event.kind, event.slot) if event.kind == protocol.EVENT_RELOCK
            else (event.kind, event.slot, event.index, event.cause)
            for _, event in bench.events_between(run, 0, end_ns)]


def report(problems):
    assert not problems, "\n".join(problems)


# ============================================================================
# Core datapath reset
# ============================================================================

@pytest.mark.slow
def test_core_reset_in_mid_traffic():
    case = load_case("core_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, bench.early_users(users), SETUP_NS)

    reset_ns = bench.reset_ns(case, 0)
    before = host.batch(reset_ns - STEP_NS, [R(registers.USER_ACTIVE), R(registers.USER_ARMED)], "before")
    tables = bench.reset_batch(host, reset_ns, [W(registers.SOFT_RESET, registers.RESET_CORE),
                                                W(registers.TBL_DATA, 0xBAD), R(registers.TBL_COUNT),
                                                R(registers.ERROR), W(registers.ERROR, 0x3F),
                                                R(registers.USER_ACTIVE), R(registers.USER_ARMED)],
                               "core reset, table write")
    word = entry_word(users, 4, 0)
    entries = bench.reset_batch(host, bench.reset_ns(case, 1), [W(registers.SOFT_RESET, registers.RESET_CORE)]
                                + [W(entry_address(4, 0), word)] * STRADDLE + [R(registers.ERROR), R(registers.STATUS)],
                                "core reset, entry writes")
    reload, _ = bench.setup(host, case, bench.late_users(users), reset_ns + 3 * STEP_NS, "reload")
    final = host.batch(pin_ns(9, 7680), [R(registers.USER_ACTIVE), R(registers.LINK_STATUS),
                                      R(registers.LOSS_COUNT), R(registers.RELOCK_COUNT)], "final")

    run = bench.run("core_reset", host, case)
    problems = setup_problems(run, setup) + setup_problems(run, reload)

    found, reply = batch_problems(run, before, [OK, OK])
    problems += found
    if reply is not None and read_value(reply, registers.USER_ACTIVE) != 0b110:
        problems.append(f"USER_ACTIVE reads 0x{read_value(reply, registers.USER_ACTIVE):x} before the reset")

    # Table writes refused while the datapath is held, entries cleared by the reset
    found, reply = batch_problems(run, tables, [OK, BUS_ERROR, OK, OK, OK, OK, OK])
    problems += found
    if reply is not None:
        if read_value(reply, registers.TBL_COUNT) != bench.table_counts()[-1]:
            problems.append(f"TBL_COUNT reads {read_value(reply, registers.TBL_COUNT)} after a refused write")
        if not read_value(reply, registers.ERROR) & registers.ERROR_RESET_REFUSED:
            problems.append("ERROR[5] not set by a table write during the core reset")
        if read_value(reply, registers.USER_ACTIVE) or read_value(reply, registers.USER_ARMED):
            problems.append("entries still armed or active after the core reset")

    # Entry writes refused until the release is seen, accepted from the next access
    found, reply = batch_problems(run, entries, [OK, BUS_ERROR] + [None] * (STRADDLE - 1) + [OK, OK])
    problems += found
    if reply is not None:
        problems += domain_problems(run, "write", entries.start_ns, reload[0].start_ns, registers.RESET_CORE,
                                    {entry_address(4, 0)})
        if not read_value(reply, registers.ERROR) & registers.ERROR_RESET_REFUSED:
            problems.append("ERROR[5] not set by an entry write during the core reset")
    problems += config_problems(run) + status_register_problems(run)

    # Users: the one already reported is kept, those in flight or pending get no report. Entry 2's
    # record has been read by the decoder at the first reset, which decodes it for about 16 us
    # more, so its result comes back stale before the second reset.
    problems += bench.request_problems(run, case)
    problems += status_problems(run, {0: ("OK", 103), 1: None, 2: None, 4: ("OK", 108)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {entry for entry, *_ in users})
    problems += topbench.latency_problems(run)
    if not [time for time in run.stale if bench.reset_ns(case, 0) < time < bench.reset_ns(case, 1)]:
        problems.append(f"no stale result dropped between the two core resets (stale at {run.stale} ns)")

    # One reset event per request, no loss or relock event, slot numbers from the frame lane again.
    # The second request meets the bridge counting substitute slots from 0, so its slot is left out.
    found = events_of(run, pin_ns(case["window_slots"], 0))
    if len(found) != 2 or found[0] != (protocol.EVENT_RESET, 104, registers.RESET_CORE) \
            or (found[1][0], found[1][2]) != (protocol.EVENT_RESET, registers.RESET_CORE):
        problems.append(f"events {found}, expected two core reset events, the first at slot 104")
    problems += relock_problems(run, reset_ns)
    found, reply = batch_problems(run, final, [OK] * 4)
    problems += found
    if reply is not None:
        values = [read_value(reply, registers.USER_ACTIVE), read_value(reply, registers.LINK_STATUS) & 1,
                  read_value(reply, registers.LOSS_COUNT), read_value(reply, registers.RELOCK_COUNT)]
        if values != [0, 1, 0, 0]:
            problems.append(f"USER_ACTIVE, link_ok, LOSS_COUNT and RELOCK_COUNT read {values}")
    problems += sequence_problems(run) + fault_problems(run, allowed=bench.FAULT_STALE)
    report(problems)


# ============================================================================
# Decoder reset
# ============================================================================

def test_decoder_reset_flushes_pending_users():
    case = load_case("dec_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, SETUP_NS)

    reset_ns = bench.reset_ns(case, 0)
    before = host.batch(reset_ns - STEP_NS, [R(registers.USER_ACTIVE)], "before")
    busy = bench.reset_batch(host, reset_ns, [W(registers.SOFT_RESET, registers.RESET_DEC),
                                              W(registers.TBL_DATA, 0xBAD), W(entry_address(7, 0), 0),
                                              R(registers.ERROR), W(registers.ERROR, 0x3F)],
                             "decoder reset in traffic")

    # A second reset when no user is active: zc_prime entries 0 to 2 are 0, so
    # the accepted writes leave the table as loaded
    quiet = bench.reset_batch(host, bench.reset_ns(case, 1), [R(registers.USER_ACTIVE), W(registers.TBL_ID, 4),
                                                              W(registers.SOFT_RESET, registers.RESET_DEC)]
                              + [W(registers.TBL_DATA, 0)] * 3 + [R(registers.TBL_COUNT), R(registers.TBL_ADDR)],
                              "decoder reset, idle", position=2)

    run = bench.run("dec_reset", host, case)
    problems = setup_problems(run, setup)

    found, reply = batch_problems(run, before, [OK])
    problems += found
    if reply is not None and read_value(reply, registers.USER_ACTIVE) != 0b11:
        problems.append(f"USER_ACTIVE reads 0x{read_value(reply, registers.USER_ACTIVE):x} before the reset")

    # Table writes refused, entry writes taken, during the decoder reset
    found, reply = batch_problems(run, busy, [OK, BUS_ERROR, OK, OK, OK])
    problems += found
    if reply is not None and not read_value(reply, registers.ERROR) & registers.ERROR_RESET_REFUSED:
        problems.append("ERROR[5] not set by a table write during the decoder reset")

    found, reply = batch_problems(run, quiet, [OK, OK, OK, BUS_ERROR, None, None, OK, OK])
    problems += found
    if reply is not None:
        accepted = sum(1 for item in reply.operations[3:6] if item.status == OK)
        if read_value(reply, registers.USER_ACTIVE) != 0:
            problems.append("a user is still active at the idle decoder reset")
        if [read_value(reply, registers.TBL_COUNT), read_value(reply, registers.TBL_ADDR)] != [accepted] * 2:
            problems.append(f"TBL_COUNT and TBL_ADDR read {read_value(reply, registers.TBL_COUNT)} and "
                            f"{read_value(reply, registers.TBL_ADDR)} after {accepted} accepted writes")
        problems += domain_problems(run, "write", quiet.start_ns, run.end, registers.RESET_CORE | registers.RESET_DEC,
                                    {registers.TBL_DATA})
    problems += config_problems(run) + status_register_problems(run)

    # The pending user is flushed with its last slot, the others decode as the model
    problems += bench.bridge_event_problems(run, case["link_first_slot"] + case["window_slots"] - 1)
    problems += bench.request_problems(run, case)
    problems += status_problems(run, {0: ("FLUSHED", 103), 1: ("OK", 105), 2: ("OK", 106)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {0, 1, 2})
    problems += topbench.latency_problems(run)

    found = events_of(run, pin_ns(case["window_slots"], 0))
    expected = [(protocol.EVENT_RESET, 103, registers.RESET_DEC), (protocol.EVENT_RESET, 107, registers.RESET_DEC)]
    if found != expected:
        problems.append(f"events {found}, expected {expected}")
    problems += sequence_problems(run) + fault_problems(run, allowed=bench.FAULT_STALE)
    report(problems)


# ============================================================================
# Link reset
# ============================================================================

@pytest.mark.slow
def test_link_reset_cuts_users_in_flight():
    case = load_case("link_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, SETUP_NS)

    reset_ns = bench.reset_ns(case, 0)
    request = bench.reset_batch(host, reset_ns, [W(registers.SOFT_RESET, registers.RESET_LINK),
                                                 R(registers.SOFT_RESET), W(entry_address(7, 0), 0),
                                                 R(registers.STATUS)], "link reset")
    final = host.batch(pin_ns(8, 7680), [R(registers.LOSS_COUNT), R(registers.LAST_LOSS),
                                         R(registers.RELOCK_COUNT), R(registers.LINK_STATUS),
                                         R(registers.USER_ACTIVE)], "final")

    run = bench.run("link_reset", host, case)
    problems = setup_problems(run, setup)
    found, reply = batch_problems(run, request, [OK, OK, OK, OK])
    problems += found
    if reply is not None and read_value(reply, registers.SOFT_RESET) != registers.RESET_LINK:
        problems.append(f"SOFT_RESET reads {read_value(reply, registers.SOFT_RESET)} while the link request is held")
    problems += config_problems(run) + status_register_problems(run)

    # Loss at the next sample, window slot 5 passes while both groups retrain, relock at slot 106
    end_ns = pin_ns(case["window_slots"], 0)
    found = events_of(run, end_ns)
    losses = [event for event in found if event[0] == protocol.EVENT_LINK_LOSS]
    relocks = [event for event in found if event[0] == protocol.EVENT_RELOCK]
    resets = [event for event in found if event[0] == protocol.EVENT_RESET]
    written = next(access.time for access in run.accesses if access.address == registers.SOFT_RESET)
    _, index = bench.pin_sample(written)
    if resets != [(protocol.EVENT_RESET, 104, registers.RESET_LINK)] or relocks != [(protocol.EVENT_RELOCK, 106)] \
            or len(losses) != 1 or len(found) != 3 or found.index(relocks[0]) < found.index(losses[0]):
        problems.append(f"events {found}, expected a link reset event and a loss in slot 104, then a relock at 106")
    elif losses[0][1] != 104 or losses[0][3] != 0 or not index - bench.LOSS_MARGIN <= losses[0][2] <= index:
        problems.append(f"loss event {losses[0]}, expected clock lost in slot 104 within "
                        f"{bench.LOSS_MARGIN} samples before sample {index} at the pins")
    problems += relock_problems(run, written)

    found, reply = batch_problems(run, final, [OK] * 5)
    problems += found
    if reply is not None and losses:
        last = read_value(reply, registers.LAST_LOSS)
        registers_read = [read_value(reply, registers.LOSS_COUNT), last & 0x7FFF, last >> 15 & 0x3FFF, last >> 29,
                          read_value(reply, registers.RELOCK_COUNT), read_value(reply, registers.LINK_STATUS) & 1,
                          read_value(reply, registers.USER_ACTIVE)]
        if registers_read != [1, 104, losses[0][2], 0, 1, 1, 0]:
            problems.append(f"loss registers {registers_read}, expected one loss, the event's point, one relock")

    # Users by the loss rule, the kept ones and those after the relock as the model
    problems += bench.request_problems(run, case)
    problems += status_problems(run, {0: ("OK", 103), 3: ("OK", 104), 1: ("LINK_LOST", 104),
                                      2: ("LINK_LOST", 105), 5: ("OK", 107)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {entry for entry, *_ in users})
    problems += topbench.latency_problems(run)
    problems += sequence_problems(run) + fault_problems(run)
    report(problems)


# ============================================================================
# Trace reset
# ============================================================================

# Trace block registers
TRACE_CONTROL, TRACE_STATUS, TRACE_POST_LENGTH, TRACE_MODE = 0x00, 0x01, 0x04, 0x05
TRACE_SLOT_VALUE, TRACE_TRIGGER_ADDRESS, TRACE_TRIGGER_SLOT = 0x09, 0x0B, 0x0C
TRACE_ARM, TRACE_STOPPED = 1 << 0, 1 << 2

# Capture of antennas 0 and 1 ends 64 samples after the start of window slot 6
CAPTURE_SLOT  = 6
CAPTURE_AFTER = 64


def trace_request(host, at_ns, label, words=16):
    sequence = host.next_sequence()
    payload = protocol.build_trace_request(sequence, 0, words)
    frame = protocol.udp_frame(bench.HOST_MAC, protocol.DEVICE_MAC, bench.HOST_IP, protocol.DEVICE_IP,
                               bench.HOST_PORT, protocol.TRACE_PORT, payload, sequence)
    return host.frame(at_ns, frame, label, sequence=sequence)


def capture_problems(run, arm, stopped, readout, slot):
    """Trigger of the capture armed after the reset, and the words read back against the pin samples."""
    problems, _ = batch_problems(run, arm, [OK] * 4)
    found, reply = batch_problems(run, stopped, [OK] * 3)
    problems += found
    if reply is None:
        return problems
    T = registers.TRACE_BASE
    status = read_value(reply, T + TRACE_STATUS)
    address = read_value(reply, T + TRACE_TRIGGER_ADDRESS)
    trigger = read_value(reply, T + TRACE_TRIGGER_SLOT)
    if not status & TRACE_STOPPED or trigger != slot:
        return problems + [f"trace STATUS 0x{status:x} and TRIGGER_SLOT 0x{trigger:x}, expected stopped "
                           f"and slot {slot}, sample 0"]

    replies = [reply for reply in run.trace_replies if reply.datagram.sequence == readout.sequence]
    if len(replies) != 1 or replies[0].datagram.status != protocol.REPLY_OK:
        return problems + [f"trace readout: {len(replies)} replies, expected one OK reply"]
    words = replies[0].operations

    # Word 2k holds sample k after ARM, so the trigger sample sets the pin sample of word 0
    samples = {block.slot: block.samples for block in run.model_blocks}
    first = (slot - run.case["link_first_slot"]) * formats.SAMPLES_PER_SLOT - address // 2
    expected = []
    for number in range(len(words) // 2):
        window_slot, index = divmod(first + number, formats.SAMPLES_PER_SLOT)
        values = samples[run.case["link_first_slot"] + window_slot][:2, index, :]
        expected += [int(q) << 16 & 0xFFFF0000 | int(i) & 0xFFFF for i, q in values]
    if words != expected:
        wrong = sum(1 for a, b in zip(words, expected) if a != b)
        problems.append(f"trace readout: {wrong} of {len(words)} words differ from the pin samples from "
                        f"window sample {first}")
    return problems


@pytest.mark.slow
def test_trace_reset_leaves_traffic_alone():
    case = load_case("trace_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, SETUP_NS)

    reset_ns = bench.reset_ns(case, 0)
    first = trace_request(host, pin_ns(2, 0), "trace before")
    request = bench.reset_batch(host, reset_ns, [W(registers.SOFT_RESET, registers.RESET_TRACE)]
                                + [R(registers.TRACE_BASE + 1)] * STRADDLE + [R(registers.ERROR)], "trace reset")
    during = trace_request(host, request.at_ns + 100, "trace during")
    after = trace_request(host, reset_ns + 20 * STEP_NS, "trace after")

    # A capture armed after the reset, triggered by a slot start, and read back from word 0
    T = registers.TRACE_BASE
    slot = case["link_first_slot"] + CAPTURE_SLOT
    arm = host.batch(reset_ns + 22 * STEP_NS, [W(T + TRACE_POST_LENGTH, CAPTURE_AFTER), W(T + TRACE_MODE, 0x0A),
                                               W(T + TRACE_SLOT_VALUE, slot), W(T + TRACE_CONTROL, TRACE_ARM)],
                     "trace arm")
    stopped = host.batch(pin_ns(CAPTURE_SLOT, 7680), [R(T + TRACE_STATUS), R(T + TRACE_TRIGGER_ADDRESS),
                                                      R(T + TRACE_TRIGGER_SLOT)], "trace stopped")
    readout = trace_request(host, pin_ns(CAPTURE_SLOT, 8400), "trace readout", words=32)

    run = bench.run("trace_reset", host, case)
    problems = setup_problems(run, setup)
    found, reply = batch_problems(run, request, [OK, BUS_ERROR] + [None] * (STRADDLE - 1) + [OK])
    problems += found
    if reply is not None:
        problems += domain_problems(run, "read", request.start_ns, during.start_ns + STEP_NS, registers.RESET_TRACE,
                                    {registers.TRACE_BASE + 1})
        if not read_value(reply, registers.ERROR) & registers.ERROR_RESET_REFUSED:
            problems.append("ERROR[5] not set by a trace register access during the trace reset")
    problems += status_register_problems(run)

    for sent, status, count in ((first, protocol.REPLY_OK, 16), (during, protocol.REPLY_TRACE_BUSY, 0),
                                (after, protocol.REPLY_OK, 16)):
        replies = [reply for reply in run.trace_replies if reply.datagram.sequence == sent.sequence]
        found = [(reply.datagram.status, reply.datagram.count, len(reply.operations)) for reply in replies]
        if found != [(status, count, count)]:
            problems.append(f"{sent.label}: trace replies {found}, expected {[(status, count, count)]}")
    problems += capture_problems(run, arm, stopped, readout, slot)

    # Every soft bit, record and report as the model
    problems += bench.bridge_event_problems(run, case["link_first_slot"] + case["window_slots"] - 1)
    problems += bench.request_problems(run, case)
    problems += status_problems(run, {0: ("OK", 105)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {0})
    problems += topbench.latency_problems(run)
    found = events_of(run, pin_ns(case["window_slots"], 0))
    if found != [(protocol.EVENT_RESET, 103, registers.RESET_TRACE)]:
        problems.append(f"events {found}, expected one trace reset event at slot 103")
    problems += sequence_problems(run) + fault_problems(run)
    report(problems)


# ============================================================================
# Reset pin
# ============================================================================

RESET_VALUES = ((registers.ID, registers.ID_VALUE), (registers.VERSION, registers.VERSION_VALUE),
                (registers.ERROR, 0), (registers.SCRATCH, 0), (registers.CONTROL, registers.N_RB_DEFAULT),
                (registers.USER_ARMED, 0), (registers.USER_ACTIVE, 0), (registers.RESULT_COUNT, 0),
                (registers.EVENT_COUNT, 0), (registers.TBL_COUNT, 0), (registers.LOSS_COUNT, 0),
                (registers.RELOCK_COUNT, 0))


@pytest.mark.slow
def test_reset_pin_in_mid_traffic():
    case = load_case("pin_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, bench.early_users(users), SETUP_NS)

    reset_ns = bench.reset_ns(case, 0)
    before = host.batch(reset_ns - STEP_NS, [W(registers.SCRATCH, 0x5A5A5A5A), R(registers.USER_ACTIVE)],
                        "before")
    values = host.batch(reset_ns + STEP_NS, [R(address) for address, _ in RESET_VALUES], "reset values")
    reload, _ = bench.setup(host, case, bench.late_users(users), reset_ns + 2 * STEP_NS, "reload")
    final = host.batch(pin_ns(9, 7680), [R(registers.LINK_STATUS), R(registers.RESULT_COUNT),
                                      R(registers.EVENT_COUNT), R(registers.USER_ACTIVE)], "final")

    run = bench.run("pin_reset", host, case, pin_reset_ns=reset_ns,
                    pin_reset_length_ns=1000 * case["resets"][0]["length_us"])
    problems = setup_problems(run, setup) + setup_problems(run, reload)
    found, reply = batch_problems(run, before, [OK, OK])
    problems += found
    if reply is not None and read_value(reply, registers.USER_ACTIVE) != 0b110:
        problems.append(f"USER_ACTIVE reads 0x{read_value(reply, registers.USER_ACTIVE):x} before the reset")

    found, reply = batch_problems(run, values, [OK] * len(RESET_VALUES))
    problems += found
    if reply is not None:
        wrong = [(hex(address), hex(read_value(reply, address))) for address, value in RESET_VALUES
                 if read_value(reply, address) != value]
        if wrong:
            problems.append(f"registers not at their reset values after the pin reset: {wrong}")

    # The user reported before the reset is kept, those in flight or pending are gone, the new one decodes
    problems += status_problems(run, {0: ("OK", 103), 1: None, 2: None, 4: ("OK", 108)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {entry for entry, *_ in users})
    problems += topbench.latency_problems(run)
    problems += relock_problems(run, reset_ns)
    problems += [f"frame at {time} ns: {error}" for time, error in run.bad_frames
                 if not reset_ns - 15000 < time < reset_ns + 1000]

    # Report counter restarts and runs on without a gap up to the counts read at the end
    found, reply = batch_problems(run, final, [OK] * 4)
    problems += found
    after = [item for item in run.datagrams if reset_ns < item.time < final.start_ns]
    if reply is not None:
        if read_value(reply, registers.LINK_STATUS) & 1 != 1 or read_value(reply, registers.USER_ACTIVE) != 0:
            problems.append("link not up or a user still active at the end")
        sent_count = read_value(reply, registers.RESULT_COUNT) + read_value(reply, registers.EVENT_COUNT)
        if not after or after[-1].sequence != sent_count - 1:
            problems.append(f"report counter values {[item.sequence for item in after]} after the reset, "
                            f"{sent_count} reports and events counted")
    problems += sequence_problems(run, reset_ns) + sequence_problems(run, 0, reset_ns)
    found = events_of(run, pin_ns(case["window_slots"], 0))
    if found:
        problems.append(f"events {found}, expected none")
    problems += fault_problems(run)
    report(problems)


# ============================================================================
# Ethernet reset
# ============================================================================

# The testbench holds two synchronizer stages, and the receive clock's reset
# is synchronized once more, so a frame that starts this long after the force
# ends meets a receiver that is out of reset during its preamble
ETH_RELEASE_NS = 16.0


@pytest.mark.slow
def test_ethernet_reset_alone():
    case = load_case("eth_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    setup, _ = bench.setup(host, case, users, SETUP_NS)

    point = case["resets"][0]
    reset_ns = bench.reset_ns(case, 0)
    release_ns = reset_ns + 1000 * point["length_us"]
    lost = host.batch(pin_ns(4, 12000), [W(registers.SCRATCH, 0xBAD)], "during the reset")
    first = host.batch(release_ns + ETH_RELEASE_NS, [W(registers.SCRATCH, 0x600D), R(registers.ERROR),
                                                     W(registers.ERROR, registers.ERROR_EVENT_DROPPED),
                                                     R(registers.ERROR)], "first after the reset")
    final = host.batch(pin_ns(9, 7680), [R(registers.SCRATCH), R(registers.RESULT_COUNT), R(registers.EVENT_COUNT),
                                         R(registers.LOSS_COUNT), R(registers.RELOCK_COUNT)], "final")

    run = bench.run("eth_reset", host, case, corrupt=[("L", 4, 7000), ("L", 5, 7000)],
                    plusargs=[f"+eth_reset_ns={int(reset_ns)}", f"+eth_reset_length_ns={int(release_ns - reset_ns)}"])
    problems = setup_problems(run, setup)

    # A frame during the reset is lost, the first one after it is answered. The
    # second loss met the first one still waiting for the report buffer.
    if replies_to(run, lost):
        problems.append("the batch sent during the Ethernet reset was answered")
    found, reply = batch_problems(run, first, [OK] * 4)
    problems += found
    if reply is not None:
        errors = [read_value(reply, registers.ERROR, 0), read_value(reply, registers.ERROR, 1)]
        if errors != [registers.ERROR_EVENT_DROPPED, 0]:
            problems.append(f"ERROR reads {errors} before and after its clear, expected ERROR[2] alone, then 0")

    # Every record left the release unit as the model's. Those that entered the
    # report buffer before the first write after the reset had no destination.
    model = sorted(topbench.without_cycles(record) for record in run.model.results)
    released = sorted(topbench.without_cycles(record) for record in run.results)
    if released != model:
        problems.append(f"release output {len(released)} records, model {len(model)}, or the words differ")
    problems += bench.request_problems(run, case)
    problems += status_problems(run, {0: ("OK", 103), 1: None, 2: None, 3: ("OK", 108)})
    problems += model_problems(run, {0, 3}) + bench.handoff_problems(run, {1, 2})
    problems += topbench.latency_problems(run)

    # Seen by the host: the relock of slot 106 and later reports, numbered on
    # from the two events and two statuses dropped without a destination
    after = [item for item in run.datagrams if item.time > release_ns]
    found = events_of(run, pin_ns(case["window_slots"], 0))
    if found != [(protocol.EVENT_RELOCK, 106)]:
        problems.append(f"events {found}, expected only the relock at slot 106")
    if not after or after[0].sequence != 4:
        problems.append(f"report counter values {[item.sequence for item in after]} after the reset, "
                        f"expected to start at 4")
    found, reply = batch_problems(run, final, [OK] * 5)
    problems += found
    if reply is not None:
        values = [read_value(reply, address) for address in (registers.SCRATCH, registers.RESULT_COUNT,
                                                              registers.EVENT_COUNT, registers.LOSS_COUNT,
                                                              registers.RELOCK_COUNT)]
        if values != [0x600D, 4, 3, 2, 2]:
            problems.append(f"SCRATCH, RESULT_COUNT, EVENT_COUNT, LOSS_COUNT and RELOCK_COUNT read {values}, "
                            f"expected [0x600d, 4, 3, 2, 2]")
    problems += sequence_problems(run, release_ns) + fault_problems(run)
    report(problems)


# ============================================================================
# Register-bus reset
# ============================================================================

# Operation of the batch that is in flight when the bus reset starts
IN_FLIGHT = 10


@pytest.fixture(scope="module")
def bus_reset():
    case = load_case("bus_reset")
    users = vectors.case_users(case)
    host = bench.Host()
    sent = {}
    sent["setup"], _ = bench.setup(host, case, users, SETUP_NS)

    point = case["resets"][0]
    reset_ns = bench.reset_ns(case, 0)
    operations = [W(registers.SCRATCH, 0x1234), W(registers.ERROR, 0x3F)] + [R(registers.SCRATCH)] * (2 * IN_FLIGHT)
    sent["batch"] = bench.reset_batch(host, reset_ns, operations, "bus reset in a batch", position=IN_FLIGHT)
    sent["values"] = host.batch(reset_ns + 2 * STEP_NS, [R(registers.SCRATCH), R(registers.CONTROL), R(registers.ERROR),
                                                         R(registers.TBL_COUNT), R(registers.USER_ACTIVE)],
                                "after the bus reset")
    length_ns = 1000 * point["length_us"]
    run = bench.run("bus_reset", host, case,
                    plusargs=[f"+bus_reset_ns={int(reset_ns)}", f"+bus_reset_length_ns={int(length_ns)}"])
    return run, sent, reset_ns + length_ns


@pytest.mark.slow
def test_register_bus_reset_operations(bus_reset):
    run, sent, release_ns = bus_reset
    problems = only_one_reset(run, sent["batch"])
    reply = bench.only_reply(run, sent["batch"], problems)
    if reply is not None and not problems:
        reads = [item.data for item in reply.operations[2:]]
        cut = [item.status for item in reply.operations].index(protocol.OP_RESET) - 2
        if set(reads[:cut]) - {0x1234} or set(reads[cut + 1:]) - {0}:
            problems.append(f"SCRATCH reads {[hex(value) for value in reads]} around the reset at read {cut}")
    report(problems)


@pytest.mark.slow
def test_register_bus_reset_alone(bus_reset):
    run, sent, release_ns = bus_reset
    problems = setup_problems(run, sent["setup"])

    # Registers at their reset values, entries and users untouched, and the
    # first access after the release accepted
    found, reply = batch_problems(run, sent["values"], [OK] * 5)
    problems += found
    if reply is not None:
        values = [read_value(reply, address) for address in (registers.SCRATCH, registers.CONTROL, registers.ERROR,
                                                              registers.TBL_COUNT, registers.USER_ACTIVE)]
        if values != [0, registers.N_RB_DEFAULT, 0, 0, 0b11]:
            problems.append(f"SCRATCH, CONTROL, ERROR, TBL_COUNT and USER_ACTIVE read {values} after the bus "
                            f"reset, expected [0, {registers.N_RB_DEFAULT}, 0, 0, 3]")
    first_after = next((access for access in run.accesses if access.time > release_ns), None)
    if first_after is None or first_after.error:
        problems.append("no access accepted after the bus reset")
    problems += [f"{sent['batch'].label}: status {item.status} of 0x{item.address:04x}"
                 for reply in replies_to(run, sent["batch"]) for item in reply.operations
                 if item.status not in (OK, protocol.OP_RESET)]

    # Decoding goes on, and the report destination is kept
    problems += status_problems(run, {0: ("OK", 105), 1: ("OK", 104)})
    problems += bench.model_status_problems(run)
    problems += model_problems(run, {0, 1})
    problems += topbench.latency_problems(run)
    problems += sequence_problems(run) + fault_problems(run)
    report(problems)


def only_one_reset(run, sent):
    found = replies_to(run, sent)
    if len(found) != 1:
        return [f"{sent.label}: {len(found)} replies, expected 1"]
    statuses = [item.status for item in found[0].operations]
    if len(statuses) != len(sent.operations) or statuses.count(protocol.OP_RESET) != 1 \
            or set(statuses) - {OK, protocol.OP_RESET}:
        return [f"{sent.label}: operation statuses {statuses}, expected one RESET and OK otherwise"]
    return []
