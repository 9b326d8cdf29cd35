# Link test frames

import struct
import sys
from pathlib import Path

import numpy as np

from ldimodel import frames

LINE_BYTES = 272
DATA_BYTES = 1468

ENGINE_A, ENGINE_B = frames.engine_macs()
HOST_A, HOST_B = frames.HOST_MACS


def record(frame):
    """Frame stream record of a stripe data frame, from the frame bytes."""
    payload = frame[14:14 + 1500]
    sequence = struct.unpack(">I", payload[8:12])[0]
    number = (sequence - sequence_base[frame]) if frame in sequence_base else None
    line, offset = struct.unpack(">IH", payload[12:18])
    valid = struct.unpack(">H", payload[18:20])[0]
    flags = payload[20]
    words = [struct.unpack(">I", payload[32 + 4 * w:36 + 4 * w])[0] for w in range(valid // 4)]

    # line and offset from the frame number, as the specification derives them
    if number is not None:
        assert line == DATA_BYTES * number // LINE_BYTES
        assert offset == DATA_BYTES * number % LINE_BYTES
    header = [sequence, (line << 14) | ((offset // 4) << 7), ((flags >> 1) & 1) << 31 | len(words)]
    return header + words


sequence_base = {}


def half_stripe(seed, lines, stripe, sequence, link, destination, source):
    generator = np.random.default_rng(seed)
    bitmap = generator.integers(0, 2, size=(lines, 8 * LINE_BYTES), dtype=np.uint8)
    result = frames.stripe_frames(bitmap, stripe, sequence, link, destination, source)

    # check the data bytes against the bitmap, first column in bit 7
    packed = np.packbits(bitmap, axis=1, bitorder="big").tobytes()
    for number, frame in enumerate(result):
        valid = struct.unpack(">H", frame[14 + 18:14 + 20])[0]
        assert frame[46:46 + valid] == packed[DATA_BYTES * number:DATA_BYTES * number + valid]
        sequence_base[frame] = sequence
    return result


def reframe(body_bytes):
    """Replace destination to payload and append a fresh FCS."""
    body = bytes(body_bytes)
    return body + frames.fcs(body)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    made = {}

    # stripe 5, 30 lines a link
    for number, frame in enumerate(half_stripe(1, 30, 5, 1000, 0, ENGINE_A, HOST_A)):
        made[f"s5a_{number:02d}"] = frame
    for number, frame in enumerate(half_stripe(2, 30, 5, 2000, 1, ENGINE_B, HOST_B)):
        made[f"s5b_{number:02d}"] = frame

    # stripe 5, 96 lines a link for the clock drift runs
    for number, frame in enumerate(half_stripe(3, 96, 5, 1000, 0, ENGINE_A, HOST_A)):
        made[f"d5a_{number:02d}"] = frame
    for number, frame in enumerate(half_stripe(4, 96, 5, 2000, 1, ENGINE_B, HOST_B)):
        made[f"d5b_{number:02d}"] = frame

    # another stripe number on link A
    made["s6a_00"] = half_stripe(5, 30, 6, 1000, 0, ENGINE_A, HOST_A)[0]

    # address cases: broadcast, and port B's address sent on port A
    made["s5a_00_bcast"] = half_stripe(1, 30, 5, 1000, 0, frames.BROADCAST, HOST_A)[0]
    made["s5a_00_other"] = half_stripe(1, 30, 5, 1000, 0, ENGINE_B, HOST_A)[0]

    # format faults on frame 1 of stripe 5 link A, each with a good FCS
    good = bytearray(made["s5a_01"][:-4])
    bad = bytearray(good)
    bad[12:14] = b"\x88\xb6"
    made["bad_ethertype"] = reframe(bad)
    bad = bytearray(good)
    bad[14:16] = b"\x4c\x45"
    made["bad_magic"] = reframe(bad)
    bad = bytearray(good)
    bad[17] = 0x07
    made["bad_type"] = reframe(bad)
    made["bad_long"] = reframe(good + b"\0")
    made["bad_short"] = reframe(good[:-1])

    # register frames from each host port
    for link, (engine, host) in enumerate(((ENGINE_A, HOST_A), (ENGINE_B, HOST_B))):
        side = "ab"[link]
        regs = frames.REGISTERS
        made[f"w_setup_{side}"] = frames.register_write(
            regs["STRIPE_NUMBER"], [5, 30, 0x111, 0x222, 1000, 2000], 0x11 + link, link, engine, host)
        made[f"w_setup6_{side}"] = frames.register_write(
            regs["STRIPE_NUMBER"], [6], 0x15 + link, link, engine, host)
        made[f"w_open_{side}"] = frames.register_write(
            regs["COMMAND"], [frames.COMMAND_BITS["OPEN"]], 0x21 + link, link, engine, host)
        made[f"w_close_{side}"] = frames.register_write(
            regs["COMMAND"], [frames.COMMAND_BITS["CLOSE"]], 0x31 + link, link, engine, host)
        made[f"w_clear_{side}"] = frames.register_write(
            regs["COMMAND"], [frames.COMMAND_BITS["CLEAR_COUNTERS"]], 0x41 + link, link, engine, host)
        made[f"r_linka_{side}"] = frames.register_read(0x0030, 13, 0xA0 + link, link, engine, host)
        made[f"r_linkb_{side}"] = frames.register_read(0x0040, 13, 0xB0 + link, link, engine, host)
        made[f"r_config_{side}"] = frames.register_read(regs["STRIPE_NUMBER"], 6, 0xC0 + link, link,
                                                        engine, host)
        made[f"r_id_{side}"] = frames.register_read(regs["ID"], 1, 0xD0 + link, link, engine, host)
        made[f"r_id_bcast_{side}"] = frames.register_read(regs["ID"], 1, 0xE0 + link, link,
                                                          frames.BROADCAST, host)
        other = ENGINE_B if link == 0 else ENGINE_A
        made[f"r_id_other_{side}"] = frames.register_read(regs["ID"], 1, 0xF0 + link, link, other, host)

    # register frames on port A with unusual tags, ranges and busy answers
    made["w_tag_far_a"] = frames.register_write(frames.REGISTERS["STRIPE_X0"], [0x12345], 0xFFFFFFF0, 0,
                                                ENGINE_A, HOST_A)
    made["w_tag_expect_a"] = frames.register_write(frames.REGISTERS["STRIPE_Y0"], [0x6789A], 1001, 0,
                                                   ENGINE_A, HOST_A)
    made["w_range_a"] = frames.register_write(0x00FE, [1, 2, 3, 4], 0x1234ABCD, 0, ENGINE_A, HOST_A)
    made["r_range_a"] = frames.register_read(0x0FFF, 2, 0x5678, 0, ENGINE_A, HOST_A)
    made["r_hole_a"] = frames.register_read(0x3000, 1, 0x5679, 0, ENGINE_A, HOST_A)
    made["w_fid_a"] = frames.register_write(0x1000, [0xA1, 0xA2, 0xA3, 0xA4], 0x7001, 0, ENGINE_A, HOST_A)
    made["r_fid_a"] = frames.register_read(0x1000, 4, 0x7002, 0, ENGINE_A, HOST_A)
    made["w_long_a"] = frames.register_write(0x1100, [0x01000000 + n for n in range(367)], 0x7003, 0,
                                             ENGINE_A, HOST_A)
    made["r_long_a"] = frames.register_read(0x1100, 367, 0x7004, 0, ENGINE_A, HOST_A)

    # write every file
    for name, frame in made.items():
        frames.write_wire_file(out / f"{name}.hex", [frame])
        if name[0] in "sd":
            words = record(frame)
            (out / f"{name}.rec").write_text("".join(f"{w:08x}\n" for w in [len(words)] + words))
    print(f"make_frames: wrote {len(made)} frames to {out.name}")


if __name__ == "__main__":
    main()
