"""Link frame tests"""

import os
import tempfile
import unittest
import zlib

import numpy as np

from ldimodel import frames

import reference

DESTINATION = bytes.fromhex("024c44490000")
SOURCE = bytes.fromhex("020000000001")


def field(frame, offset, size):
    return int.from_bytes(frame[14 + offset:14 + offset + size], "big")


def data_of(frame):
    return frame[14 + 32:14 + 1500]


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(reference.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(int.from_bytes(frames.fcs(b"123456789"), "little"), 0xCBF43926)

    def test_fcs_sent_least_significant_byte_first(self):
        self.assertEqual(bytes(frames.fcs(b"123456789")), bytes([0x26, 0x39, 0xF4, 0xCB]))

    def test_random_bodies(self):
        rng = np.random.default_rng(5)
        for size in (0, 1, 60, 1514):
            body = rng.integers(0, 256, size, dtype=np.uint8).tobytes()
            self.assertEqual(int.from_bytes(frames.fcs(body), "little"), reference.crc32(body))

    def test_frame_residue(self):
        frame = frames.ethernet(DESTINATION, SOURCE, bytes(range(256)) * 5 + bytes(220))

        # the register left after the FCS is the fixed CRC-32 residue
        self.assertEqual(reference.crc32_register(frame), 0xDEBB20E3)
        self.assertEqual(zlib.crc32(frame), 0x2144DF1C)

    def test_corrupt_bit_breaks_residue(self):
        frame = bytearray(frames.ethernet(DESTINATION, SOURCE, bytes(1500)))
        frame[100] ^= 0x10
        self.assertNotEqual(reference.crc32_register(bytes(frame)), 0xDEBB20E3)


class Ethernet(unittest.TestCase):
    def test_layout(self):
        payload = bytes((7 * k) & 0xFF for k in range(1500))
        frame = frames.ethernet(DESTINATION, SOURCE, payload)
        self.assertEqual(len(frame), 1518)
        self.assertEqual(frame[0:6], DESTINATION)
        self.assertEqual(frame[6:12], SOURCE)
        self.assertEqual(frame[12:14], bytes([0x88, 0xB5]))
        self.assertEqual(frame[14:1514], payload)
        self.assertEqual(int.from_bytes(frame[1514:], "little"), reference.crc32(frame[:1514]))

    def test_engine_addresses(self):
        port_a, port_b = frames.engine_macs()
        self.assertEqual(port_a, bytes.fromhex("024c44490000"))
        self.assertEqual(port_b, bytes.fromhex("024c44490001"))

    def test_port_b_address_carries(self):
        port_a, port_b = frames.engine_macs(0x024C, 0x444900FF)
        self.assertEqual(port_b, bytes.fromhex("024c44490100"))


class Header(unittest.TestCase):
    def check_common(self, frame, kind):
        self.assertEqual(len(frame), 1518)
        self.assertEqual(field(frame, 0, 2), 0x4C44)
        self.assertEqual(field(frame, 2, 1), 0x01)
        self.assertEqual(field(frame, 3, 1), kind)
        self.assertEqual(frame[14 + 23:14 + 32], bytes(9))

    def test_header_offsets(self):
        head = frames.header(1, stripe=0x01020304, sequence=0x05060708, first=0x090A0B0C,
                             count=0x0D0E, valid=0x0F10, flags=0x02, link=1, status=3)
        self.assertEqual(bytes(head), bytes.fromhex(
            "4c440101" "01020304" "05060708" "090a0b0c" "0d0e" "0f10" "02" "01" "03") + bytes(9))

    def test_register_write(self):
        words = [0x11223344, 0x55667788, 0x99AABBCC]
        frame = frames.register_write(0x1004, words, 0x3A, 0, DESTINATION, SOURCE)
        self.check_common(frame, 0x02)
        self.assertEqual(field(frame, 4, 4), 0)
        self.assertEqual(field(frame, 8, 4), 0x3A)
        self.assertEqual(field(frame, 12, 4), 0x1004)
        self.assertEqual(field(frame, 16, 2), 3)
        self.assertEqual(field(frame, 18, 2), 12)
        self.assertEqual(field(frame, 21, 1), 0)
        self.assertEqual(data_of(frame)[:12], bytes.fromhex("112233445566778899aabbcc"))
        self.assertEqual(data_of(frame)[12:], bytes(1456))

    def test_register_write_full(self):
        words = list(range(367))
        frame = frames.register_write(0x1000, words, 1, 1, DESTINATION, SOURCE)
        self.assertEqual(field(frame, 16, 2), 367)
        self.assertEqual(field(frame, 18, 2), 1468)
        self.assertEqual(field(frame, 21, 1), 1)
        self.assertEqual(int.from_bytes(data_of(frame)[-4:], "big"), 366)

    def test_register_read(self):
        frame = frames.register_read(0x2000, 48, 9, 1, DESTINATION, SOURCE)
        self.check_common(frame, 0x03)
        self.assertEqual(field(frame, 8, 4), 9)
        self.assertEqual(field(frame, 12, 4), 0x2000)
        self.assertEqual(field(frame, 16, 2), 48)
        self.assertEqual(field(frame, 18, 2), 0)
        self.assertEqual(data_of(frame), bytes(1468))

    def test_reply(self):
        frame = frames.reply(0x000C, [0x00010213, 7], 4, 1, 0, SOURCE, DESTINATION)
        self.check_common(frame, 0x04)
        self.assertEqual(frame[0:6], SOURCE)
        self.assertEqual(field(frame, 8, 4), 4)
        self.assertEqual(field(frame, 12, 4), 0x000C)
        self.assertEqual(field(frame, 16, 2), 2)
        self.assertEqual(field(frame, 22, 1), 1)
        self.assertEqual(data_of(frame)[:8], bytes.fromhex("0001021300000007"))

    def test_status(self):
        block = list(range(0x03, 0x10)) + list(range(0x30, 0x50))
        values = {address: 0xA5000000 + address for address in block}
        frame = frames.status_frame(values, 0x1234, 1, frames.BROADCAST, DESTINATION)
        self.check_common(frame, 0x05)
        self.assertEqual(frame[0:6], b"\xff" * 6)
        self.assertEqual(field(frame, 4, 4), 0)
        self.assertEqual(field(frame, 8, 4), 0x1234)
        self.assertEqual(field(frame, 18, 2), 4 * 45)
        data = data_of(frame)
        for position, address in enumerate(block):
            self.assertEqual(int.from_bytes(data[4 * position:4 * position + 4], "big"),
                             0xA5000000 + address, f"register 0x{address:04x}")
        self.assertEqual(data[180:], bytes(1468 - 180))


class StripeData(unittest.TestCase):
    def make(self, lines, seed=1, sequence=4096, link=0, stripe=7):
        rng = np.random.default_rng(seed)
        bitmap = rng.integers(0, 2, (lines, 2176), dtype=np.uint8)
        result = frames.stripe_frames(bitmap, stripe, sequence, link, DESTINATION, SOURCE)
        return bitmap, result

    def test_frame_counts(self):
        for lines, count in ((1, 1), (5, 1), (6, 2), (27, 6), (367, 68), (368, 69)):
            self.assertEqual(reference.ceil_div(272 * lines, 1468), count)
            self.assertEqual(len(self.make(lines)[1]), count, f"{lines} lines")

    def test_full_stripe_frame_count(self):
        self.assertEqual(reference.ceil_div(272 * 240000, 1468), 44469)

    def test_hand_worked_start_points(self):
        # 1,468 = 5 * 272 + 108
        expected = [(0, 0), (5, 108), (10, 216), (16, 52), (21, 160), (26, 268)]
        self.assertEqual([plan[:2] for plan in reference.frame_plan(27)], expected)
        _, result = self.make(27)
        self.assertEqual([(field(f, 12, 4), field(f, 16, 2)) for f in result], expected)

    def test_headers_follow_plan(self):
        for lines in (1, 27, 367, 400):
            bitmap, result = self.make(lines, seed=lines, sequence=8192, link=1, stripe=0x11)
            plan = reference.frame_plan(lines)
            for n, (frame, (line, offset, valid)) in enumerate(zip(result, plan)):
                self.assertEqual(field(frame, 3, 1), 0x01)
                self.assertEqual(field(frame, 4, 4), 0x11)
                self.assertEqual(field(frame, 8, 4), 8192 + n)
                self.assertEqual(field(frame, 12, 4), line)
                self.assertEqual(field(frame, 16, 2), offset)
                self.assertEqual(offset % 4, 0)
                self.assertEqual(field(frame, 18, 2), valid)
                flags = (1 if n == 0 else 0) | (2 if n == len(plan) - 1 else 0)
                self.assertEqual(field(frame, 20, 1), flags)
                self.assertEqual(field(frame, 21, 1), 1)
                self.assertEqual(frame[14 + 23:14 + 32], bytes(9))
                self.assertEqual(int.from_bytes(frame[1514:], "little"), reference.crc32(frame[:1514]))

    def test_words_per_frame(self):
        self.assertEqual(1468 % 4, 0)
        self.assertEqual(272 % 4, 0)
        self.assertEqual(1468 // 4, 367)
        _, result = self.make(367)
        self.assertTrue(all(field(f, 18, 2) == 1468 for f in result))

    def test_data_and_padding(self):
        bitmap, result = self.make(27, seed=3)
        stream = reference_pack(bitmap)
        self.assertEqual(len(stream), 7344)
        for n, frame in enumerate(result):
            valid = field(frame, 18, 2)
            self.assertEqual(data_of(frame)[:valid], stream[1468 * n:1468 * n + valid])
        last = result[-1]
        self.assertEqual(field(last, 18, 2), 4)
        self.assertEqual(data_of(last)[4:], bytes(1464))

    def test_address_from_header(self):
        # word address 68 * line + offset / 4 of the first word of every frame
        bitmap, result = self.make(30, seed=4)
        stream = reference_pack(bitmap)
        for frame in result:
            address = 68 * field(frame, 12, 4) + field(frame, 16, 2) // 4
            self.assertEqual(data_of(frame)[:4], stream[4 * address:4 * address + 4])


def reference_pack(bitmap):
    out = bytearray()
    for line in bitmap:
        for b in range(272):
            value = 0
            for bit in range(8):
                value |= int(line[8 * b + bit]) << (7 - bit)
            out.append(value)
    return bytes(out)


class PixelOrder(unittest.TestCase):
    def test_single_columns(self):
        for column in (0, 1, 7, 8, 31, 32, 63, 1000, 2175):
            bitmap = np.zeros((1, 2176), dtype=np.uint8)
            bitmap[0, column] = 1
            packed = bytes(frames.pack_lines(bitmap))
            self.assertEqual(len(packed), 272)
            self.assertEqual(packed[column // 8], 0x80 >> (column % 8), f"column {column}")
            self.assertEqual(sum(packed), 0x80 >> (column % 8))

            # bit 31 of word w is column 32w
            word = int.from_bytes(packed[4 * (column // 32):4 * (column // 32) + 4], "big")
            self.assertEqual(word, 1 << (31 - column % 32), f"column {column}")

    def test_frame_word_bits(self):
        bitmap = np.zeros((2, 2176), dtype=np.uint8)
        bitmap[1, 32 * 5] = 1
        bitmap[1, 32 * 5 + 31] = 1
        frame = frames.stripe_frames(bitmap, 0, 0, 0, DESTINATION, SOURCE)[0]
        word = int.from_bytes(data_of(frame)[4 * (68 + 5):4 * (68 + 6)], "big")
        self.assertEqual(word, 0x80000001)


class Parse(unittest.TestCase):
    def good(self):
        return frames.register_write(0x0010, [3], 2, 0, DESTINATION, SOURCE)

    def test_good_frame(self):
        parsed = frames.parse(self.good())
        self.assertEqual(parsed["type"], 2)
        self.assertEqual(parsed["sequence"], 2)
        self.assertEqual(parsed["first"], 0x0010)
        self.assertEqual(parsed["count"], 1)

    def rebuilt(self, frame):
        body = bytes(frame[:1514])
        return body + frames.fcs(body)

    def test_bad_fcs(self):
        frame = bytearray(self.good())
        frame[1517] ^= 1
        with self.assertRaises(frames.FrameError):
            frames.parse(bytes(frame))

    def test_bad_length(self):
        body = bytes(self.good()[:1513])
        with self.assertRaises(frames.FrameError):
            frames.parse(body + frames.fcs(body))

    def test_bad_ethertype(self):
        frame = bytearray(self.good())
        frame[13] = 0xB6
        with self.assertRaises(frames.FrameError):
            frames.parse(self.rebuilt(frame))

    def test_bad_magic(self):
        frame = bytearray(self.good())
        frame[15] = 0x45
        with self.assertRaises(frames.FrameError):
            frames.parse(self.rebuilt(frame))

    def test_unknown_type(self):
        for kind in (0x00, 0x06, 0xFF):
            frame = bytearray(self.good())
            frame[17] = kind
            with self.assertRaises(frames.FrameError):
                frames.parse(self.rebuilt(frame))


class WireFile(unittest.TestCase):
    def test_preamble_and_digits(self):
        scratch = os.environ.get("MODEL_TEST_SCRATCH")
        self.assertTrue(scratch, "no scratch folder, run through run.py")
        frame = frames.register_write(0x0020, [7], 1, 0, DESTINATION, SOURCE)
        with tempfile.TemporaryDirectory(dir=scratch) as folder:
            path = os.path.join(folder, "wire.hex")
            frames.write_wire_file(path, [frame, frame])
            with open(path) as handle:
                lines = handle.read().split()
            back = frames.read_wire_file(path)
        self.assertEqual(len(lines), 2)
        self.assertEqual(len(lines[0]), 3052)
        self.assertEqual(lines[0][:16], "55555555555555d5")
        self.assertEqual(lines[0], lines[0].lower())
        self.assertEqual(bytes.fromhex(lines[0][16:]), frame)
        self.assertEqual([bytes(f) for f in back], [frame, frame])


if __name__ == "__main__":
    unittest.main()
