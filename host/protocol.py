# ============================================================================
# protocol.py : UDP host protocol, frames and checksums
# ============================================================================

import struct
import zlib
from dataclasses import dataclass, field

# ============================================================================
# Network identity and ports
# ============================================================================

DEVICE_MAC  = bytes.fromhex("025346505501")
DEVICE_IP   = bytes([192, 168, 50, 10])
REG_PORT    = 50000
REPORT_PORT = 50001
TRACE_PORT  = 50002
BROADCAST_MAC = b"\xff" * 6
BROADCAST_IP  = b"\xff" * 4

# ============================================================================
# Application header
# ============================================================================

MAGIC = 0x5350

TYPE_REG_REQUEST = 0x01
TYPE_REG_REPLY   = 0x81
TYPE_REPORT      = 0x02
TYPE_EVENT       = 0x03
TYPE_TRACE_REQ   = 0x04
TYPE_TRACE_REPLY = 0x84

REPLY_OK          = 0
REPLY_MALFORMED   = 1
REPLY_DUPLICATE   = 2
REPLY_TOO_LONG    = 3
REPLY_TRACE_BUSY  = 4
REPLY_UNSUPPORTED = 5

OP_READ  = 1
OP_WRITE = 2

OP_OK        = 0
OP_BUS_ERROR = 1
OP_BAD_OP    = 2
OP_RESET     = 3

MAX_OPS = 64
MAX_TRACE_WORDS = 128
HISTORY = 8

EVENT_LINK_LOSS = 1
EVENT_RELOCK    = 2
EVENT_RESET     = 3

HEADER = struct.Struct(">HBBHH")
OPERATION = struct.Struct(">BBHI")


class ProtocolError(ValueError):
    pass


@dataclass
class Operation:
    op: int
    address: int
    data: int = 0
    status: int = 0


@dataclass
class Datagram:
    type: int
    status: int
    sequence: int
    count: int
    body: bytes = b""


def pack_header(kind, status, sequence, count):
    return HEADER.pack(MAGIC, kind, status, sequence & 0xFFFF, count)


def parse_datagram(payload):
    if len(payload) < HEADER.size:
        raise ProtocolError("datagram shorter than the header")
    magic, kind, status, sequence, count = HEADER.unpack_from(payload)
    if magic != MAGIC:
        raise ProtocolError(f"bad magic 0x{magic:04x}")
    return Datagram(kind, status, sequence, count, bytes(payload[HEADER.size:]))


# ============================================================================
# Register batches
# ============================================================================

def read(address):
    return Operation(OP_READ, address)


def write(address, data):
    return Operation(OP_WRITE, address, data & 0xFFFFFFFF)


def build_request(sequence, operations, count=None):
    """Register request payload; count can be forced to build a bad request."""
    count = len(operations) if count is None else count
    body = b"".join(OPERATION.pack(item.op, 0, item.address & 0xFFFF, item.data & 0xFFFFFFFF)
                    for item in operations)
    return pack_header(TYPE_REG_REQUEST, 0, sequence, count) + body


def parse_operations(body, count):
    if len(body) < OPERATION.size * count:
        raise ProtocolError("operation list shorter than its count")
    items = []
    for index in range(count):
        op, status, address, data = OPERATION.unpack_from(body, OPERATION.size * index)
        items.append(Operation(op, address, data, status))
    return items


def parse_reply(payload):
    datagram = parse_datagram(payload)
    if datagram.type not in (TYPE_REG_REPLY, TYPE_TRACE_REPLY):
        raise ProtocolError(f"type 0x{datagram.type:02x} is not a reply")
    operations = []
    if datagram.type == TYPE_REG_REPLY:
        operations = parse_operations(datagram.body, datagram.count)
    return datagram, operations


def build_trace_request(sequence, start, words):
    return pack_header(TYPE_TRACE_REQ, 0, sequence, 2) + struct.pack(">II", start, words)


def trace_words(datagram):
    """The 32-bit words of a trace reply."""
    if datagram.type != TYPE_TRACE_REPLY:
        raise ProtocolError(f"type 0x{datagram.type:02x} is not a trace reply")
    if len(datagram.body) < 4 * datagram.count:
        raise ProtocolError("trace reply shorter than its count")
    return list(struct.unpack(f">{datagram.count}I", datagram.body[:4 * datagram.count]))


# ============================================================================
# Reports and events
# ============================================================================

@dataclass
class Event:
    kind: int
    slot: int
    index: int = 0
    cause: int = 0
    domains: int = 0


def report_words(datagram):
    if datagram.type not in (TYPE_REPORT, TYPE_EVENT):
        raise ProtocolError(f"type 0x{datagram.type:02x} is not a report")
    if len(datagram.body) < 4 * datagram.count:
        raise ProtocolError("report shorter than its count")
    return list(struct.unpack(f">{datagram.count}I", datagram.body[:4 * datagram.count]))


def parse_event(words):
    first, second = words
    kind = first & 0xF
    event = Event(kind, (first >> 4) & 0x7FFF)
    if kind == EVENT_LINK_LOSS:
        event.index = second & 0x3FFF
        event.cause = (second >> 16) & 0x7
    elif kind == EVENT_RESET:
        event.domains = second & 0xF
    return event


def event_words(event):
    first = (event.kind & 0xF) | ((event.slot & 0x7FFF) << 4)
    second = 0
    if event.kind == EVENT_LINK_LOSS:
        second = (event.index & 0x3FFF) | ((event.cause & 0x7) << 16)
    elif event.kind == EVENT_RESET:
        second = event.domains & 0xF
    return [first, second]


def build_report(sequence, words, kind=TYPE_REPORT):
    return pack_header(kind, 0, sequence, len(words)) + struct.pack(f">{len(words)}I", *words)


# ============================================================================
# Ethernet, IPv4, UDP, ICMP and ARP
# ============================================================================

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP  = 0x0806

PROTOCOL_ICMP = 1
PROTOCOL_UDP  = 17

ICMP_ECHO_REPLY   = 0
ICMP_ECHO_REQUEST = 8

# Longest echo data the device answers; longer requests are dropped
ECHO_MAX_DATA = 64


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def ones_complement_sum(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


def add_fcs(frame):
    """Pad to 60 bytes and append the FCS, least significant byte first."""
    frame = frame + b"\0" * max(0, 60 - len(frame))
    return frame + struct.pack("<I", crc32(frame))


def ethernet(destination, source, ethertype, payload):
    return destination + source + struct.pack(">H", ethertype) + payload


def ipv4_frame(source_mac, destination_mac, source_ip, destination_ip, protocol, payload,
               identification=0):
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification & 0xFFFF,
                         0x4000, 64, protocol, 0, source_ip, destination_ip)
    header = header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]
    return add_fcs(ethernet(destination_mac, source_mac, ETHERTYPE_IPV4, header + payload))


def udp_frame(source_mac, destination_mac, source_ip, destination_ip, source_port,
              destination_port, payload, identification=0):
    udp = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    return ipv4_frame(source_mac, destination_mac, source_ip, destination_ip, PROTOCOL_UDP, udp,
                      identification)


def icmp_message(kind, identifier, sequence, data, code=0):
    message = struct.pack(">BBHHH", kind, code, 0, identifier, sequence) + data
    return message[:2] + struct.pack(">H", ipv4_checksum(message)) + message[4:]


def echo_request(source_mac, source_ip, identifier, sequence, data,
                 destination_mac=DEVICE_MAC, destination_ip=DEVICE_IP):
    """Ping frame as a host sends it to the device."""
    return ipv4_frame(source_mac, destination_mac, source_ip, destination_ip, PROTOCOL_ICMP,
                      icmp_message(ICMP_ECHO_REQUEST, identifier, sequence, data))


def arp_request(source_mac, source_ip, target_ip):
    body = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, source_mac, source_ip,
                       b"\0" * 6, target_ip)
    return add_fcs(ethernet(BROADCAST_MAC, source_mac, ETHERTYPE_ARP, body))


@dataclass
class Frame:
    destination: bytes
    source: bytes
    ethertype: int
    payload: bytes
    arp: dict = field(default_factory=dict)
    ip: dict = field(default_factory=dict)
    udp: dict = field(default_factory=dict)
    icmp: dict = field(default_factory=dict)


def parse_frame(data, check_fcs=True):
    """Parse a frame without preamble; raises on a bad FCS or checksum."""
    if len(data) < 64:
        raise ProtocolError(f"frame of {len(data)} bytes is shorter than 64")
    if check_fcs and struct.unpack("<I", data[-4:])[0] != crc32(data[:-4]):
        raise ProtocolError("bad FCS")
    body = data[:-4]
    frame = Frame(body[0:6], body[6:12], struct.unpack(">H", body[12:14])[0], body[14:])
    if frame.ethertype == ETHERTYPE_ARP:
        fields = struct.unpack(">HHBBH6s4s6s4s", frame.payload[:28])
        frame.arp = dict(zip(("htype", "ptype", "hlen", "plen", "oper", "sha", "spa",
                              "tha", "tpa"), fields))
    elif frame.ethertype == ETHERTYPE_IPV4:
        header = frame.payload[:20]
        if header[0] != 0x45:
            raise ProtocolError("IPv4 header with options or wrong version")
        if ones_complement_sum(header) != 0xFFFF:
            raise ProtocolError("bad IPv4 header checksum")
        (_, _, total, identification, flags, ttl, protocol, _, source,
         destination) = struct.unpack(">BBHHHBBH4s4s", header)
        frame.ip = dict(total=total, identification=identification, flags=flags, ttl=ttl,
                        protocol=protocol, source=source, destination=destination)
        if protocol == 17:
            source_port, destination_port, length, checksum = struct.unpack(
                ">HHHH", frame.payload[20:28])
            if length != total - 20:
                raise ProtocolError("UDP length disagrees with the IPv4 length")
            frame.udp = dict(source=source_port, destination=destination_port, length=length,
                             checksum=checksum, payload=frame.payload[28:20 + length])
        elif protocol == PROTOCOL_ICMP:
            message = frame.payload[20:total]
            if len(message) < 8 or ones_complement_sum(message) != 0xFFFF:
                raise ProtocolError("bad ICMP checksum or short ICMP message")
            kind, code, checksum, identifier, sequence = struct.unpack(">BBHHH", message[:8])
            frame.icmp = dict(type=kind, code=code, checksum=checksum, identifier=identifier,
                              sequence=sequence, data=message[8:])
    return frame
