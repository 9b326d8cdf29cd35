# Host link frames

import struct
import zlib

import numpy as np

ETHERTYPE = 0x88B5
MAGIC = 0x4C44
VERSION = 0x01
PAYLOAD = 1500
HEADER = 32
DATA = PAYLOAD - HEADER
FRAME = 14 + PAYLOAD + 4
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MAX_WORDS = DATA // 4
LINE_BYTES = 272

TYPE_STRIPE = 0x01
TYPE_WRITE = 0x02
TYPE_READ = 0x03
TYPE_REPLY = 0x04
TYPE_STATUS = 0x05

FLAG_FIRST = 1
FLAG_LAST = 2

REGISTERS = {
    "ID": 0x0000, "BUILD": 0x0001, "COMMAND": 0x0002, "STATE": 0x0003, "FAILURE": 0x0004,
    "EVENT": 0x0005, "REFUSE": 0x0006, "UNDERRUN_LINE": 0x0007, "BUFFER0_STRIPE": 0x0008,
    "BUFFER1_STRIPE": 0x0009, "EXPOSE_LINE": 0x000A, "OUTAGE_TIME": 0x000B,
    "FIT_STATUS": 0x000C, "FIT_DETAIL": 0x000D, "TRIGGER_COUNT": 0x000E, "FIT_CYCLES": 0x000F,
    "GRID_NX": 0x0010, "GRID_NY": 0x0011, "ORIGIN_X": 0x0012, "ORIGIN_Y": 0x0013,
    "PITCH_X": 0x0014, "PITCH_Y": 0x0015, "SEAM_LOG2": 0x0016, "MARGIN_X": 0x0017,
    "MARGIN_Y": 0x0018, "FID_MIN": 0x0019, "RESID_LIMIT": 0x001A, "FID_COUNT": 0x001B,
    "STRIPE_NUMBER": 0x0020, "STRIPE_LINES": 0x0021, "STRIPE_X0": 0x0022, "STRIPE_Y0": 0x0023,
    "SEQ_START_A": 0x0024, "SEQ_START_B": 0x0025, "MAC_HI": 0x0026, "MAC_LO": 0x0027,
    "TEST": 0x0028,
}
LINK_REGISTERS = ("RESUME", "EXPECT", "ACCEPTED", "DROP_FCS", "DROP_UNQUAL", "DROP_NOSTRIPE",
                  "DROP_AHEAD", "DROP_BEHIND", "DROP_CUT", "STRIPE_LOST", "PHY_STATUS",
                  "REGISTER_FRAMES", "MAX_AHEAD")
for _link, _base in (("A", 0x0030), ("B", 0x0040)):
    for _offset, _name in enumerate(LINK_REGISTERS):
        REGISTERS[f"{_name}_{_link}"] = _base + _offset
FIDUCIAL_TABLE = 0x1000
COEF_STORE = 0x2000
STATUS_BLOCK = list(range(0x0003, 0x0010)) + list(range(0x0030, 0x0050))

COMMAND_BITS = {"FIT_START": 1, "OPEN": 2, "ARM": 4, "ABORT": 8, "CLOSE": 16,
                "CLEAR_COUNTERS": 32, "CLEAR_EVENTS": 64}

MAC_HI_RESET = 0x0000024C
MAC_LO_RESET = 0x44490000


def engine_macs(mac_hi=MAC_HI_RESET, mac_lo=MAC_LO_RESET):
    base = ((mac_hi & 0xFFFF) << 32) | mac_lo
    return base.to_bytes(6, "big"), ((base + 1) & 0xFFFFFFFFFFFF).to_bytes(6, "big")


BROADCAST = b"\xff" * 6
HOST_MACS = (bytes.fromhex("020000000001"), bytes.fromhex("020000000002"))


def fcs(body):
    return struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def header(kind, stripe=0, sequence=0, first=0, count=0, valid=0, flags=0, link=0, status=0):
    return struct.pack(">HBBIIIHHBBB9x", MAGIC, VERSION, kind, stripe, sequence & 0xFFFFFFFF,
                       first, count, valid, flags, link, status)


def ethernet(destination, source, payload):
    if len(payload) > PAYLOAD:
        raise ValueError("payload too long")
    body = destination + source + struct.pack(">H", ETHERTYPE) + payload.ljust(PAYLOAD, b"\0")
    return body + fcs(body)


# stripe data

def pack_lines(bitmap):
    """Half-stripe bitmap (lines, 2176) of 0/1 to 272 bytes a line, first column in bit 7."""
    bitmap = np.asarray(bitmap, dtype=np.uint8)
    if bitmap.ndim != 2 or bitmap.shape[1] != 8 * LINE_BYTES:
        raise ValueError("half-stripe lines must be 2,176 columns")
    return np.packbits(bitmap, axis=1, bitorder="big").tobytes()


def stripe_frames(bitmap, stripe, sequence_start, link, destination, source):
    data = pack_lines(bitmap)
    count = -(-len(data) // DATA)
    frames = []
    for n in range(count):
        start = DATA * n
        chunk = data[start:start + DATA]
        flags = (FLAG_FIRST if n == 0 else 0) | (FLAG_LAST if n == count - 1 else 0)
        head = header(TYPE_STRIPE, stripe, sequence_start + n, start // LINE_BYTES,
                      start % LINE_BYTES, len(chunk), flags, link)
        frames.append(ethernet(destination, source, head + chunk))
    return frames


# register frames

def register_write(address, words, tag, link, destination, source):
    if not 1 <= len(words) <= MAX_WORDS:
        raise ValueError("register write of 1 to 367 words")
    data = b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words)
    head = header(TYPE_WRITE, 0, tag, address, len(words), len(data), 0, link)
    return ethernet(destination, source, head + data)


def register_read(address, count, tag, link, destination, source):
    if not 1 <= count <= MAX_WORDS:
        raise ValueError("register read of 1 to 367 words")
    return ethernet(destination, source, header(TYPE_READ, 0, tag, address, count, 0, 0, link))


def reply(address, words, tag, status, link, destination, source):
    data = b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words)
    head = header(TYPE_REPLY, 0, tag, address, len(words), len(data), 0, link, status)
    return ethernet(destination, source, head + data)


def status_frame(values, count, link, destination, source):
    data = b"".join(struct.pack(">I", values.get(a, 0) & 0xFFFFFFFF) for a in STATUS_BLOCK)
    head = header(TYPE_STATUS, 0, count, 0, 0, len(data), 0, link)
    return ethernet(destination, source, head + data)


class HostPort:
    """Numbers the register frames of one host port and keeps them in order."""

    def __init__(self, link, destination, source, tag=1):
        self.link = link
        self.destination = destination
        self.source = source
        self.tag = tag

    def _next(self):
        tag = self.tag
        self.tag += 1
        return tag

    def write(self, address, words):
        frames = []
        for start in range(0, len(words), MAX_WORDS):
            chunk = words[start:start + MAX_WORDS]
            frames.append(register_write(address + start, chunk, self._next(), self.link,
                                         self.destination, self.source))
        return frames

    def read(self, address, count):
        return [register_read(address, count, self._next(), self.link, self.destination,
                              self.source)]

    def command(self, *names):
        bits = 0
        for name in names:
            bits |= COMMAND_BITS[name]
        return self.write(REGISTERS["COMMAND"], [bits])


# parser

class FrameError(ValueError):
    pass


def parse(frame):
    if len(frame) != FRAME:
        raise FrameError(f"frame length {len(frame)}, not {FRAME}")
    if fcs(frame[:-4]) != frame[-4:]:
        raise FrameError("FCS mismatch")
    ethertype = struct.unpack(">H", frame[12:14])[0]
    if ethertype != ETHERTYPE:
        raise FrameError(f"EtherType 0x{ethertype:04X}")
    payload = frame[14:14 + PAYLOAD]
    (magic, version, kind, stripe, sequence, first, count, valid, flags, link,
     status) = struct.unpack(">HBBIIIHHBBB9x", payload[:HEADER])
    if magic != MAGIC:
        raise FrameError(f"magic 0x{magic:04X}")
    if kind not in (TYPE_STRIPE, TYPE_WRITE, TYPE_READ, TYPE_REPLY, TYPE_STATUS):
        raise FrameError(f"unknown type 0x{kind:02X}")
    if valid > DATA:
        raise FrameError(f"valid byte count {valid}")
    out = {"destination": frame[0:6], "source": frame[6:12], "version": version, "type": kind,
           "stripe": stripe, "sequence": sequence, "first": first, "count": count,
           "valid": valid, "flags": flags, "link": link, "status": status}
    data = payload[HEADER:HEADER + valid]
    if kind == TYPE_STRIPE:
        out["data"] = data
    elif kind in (TYPE_WRITE, TYPE_REPLY):
        if valid != 4 * count:
            raise FrameError(f"valid byte count {valid} for {count} words")
        out["words"] = list(struct.unpack(f">{count}I", data))
    elif kind == TYPE_STATUS:
        if valid != 4 * len(STATUS_BLOCK):
            raise FrameError(f"status frame with {valid} data bytes")
        words = struct.unpack(f">{len(STATUS_BLOCK)}I", data)
        out["registers"] = dict(zip(STATUS_BLOCK, words))
    return out


def write_wire_file(path, frames):
    """One frame a line: preamble, SFD and destination to FCS as hex digits."""
    with open(path, "w") as handle:
        handle.write("".join((PREAMBLE + frame).hex() + "\n" for frame in frames))


def read_wire_file(path):
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].replace(" ", "").replace(":", "").strip()
            if not text:
                continue
            raw = bytes.fromhex(text)
            if raw[:8] != PREAMBLE:
                raise FrameError(f"{path} line {number} does not begin with the preamble and SFD")
            frames.append(raw[8:])
    return frames
