# Case folder check

import json
import os

import numpy as np

from . import blend, frames
from .fit import Fiducials, Grid, coef_words, fit

FIELD_WIDTHS = (8, 6, 8, 6, 8, 6, 8, 6, 3)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def load_frames(path):
    return [frames.parse(f) for f in frames.read_wire_file(path)]


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {self.name}: {message}")
        return condition


def verify_case(folder):
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    params = case["params"]
    check = Checker(case["name"])
    print(f"{case['name']}: checking {folder}")

    # read the configuration frames
    registers = {}
    for frame in load_frames(os.path.join(folder, "reg_config.hex")):
        check.expect(frame["type"] == frames.TYPE_WRITE, "config frame is not a register write")
        for offset, word in enumerate(frame["words"]):
            registers[frame["first"] + offset] = word
    named = {name: registers.get(address) for name, address in frames.REGISTERS.items()
             if address in registers}
    for name, value in case["registers"].items():
        check.expect(named.get(name) == value, f"register {name} {named.get(name)} != {value}")
    for phase, bit in (("fit_start", 1), ("open", 2), ("arm", 4)):
        items = load_frames(os.path.join(folder, f"reg_{phase}.hex"))
        check.expect(len(items) == 1 and items[0]["first"] == frames.REGISTERS["COMMAND"]
                     and items[0]["words"] == [bit], f"{phase} command frame")

    # check that tags count up in phase order
    tags = []
    for phase in ("config", "fit_start", "readback", "open", "arm"):
        tags += [f["sequence"] for f in load_frames(os.path.join(folder, f"reg_{phase}.hex"))]
    check.expect(tags == list(range(1, len(tags) + 1)), f"register frame tags {tags}")

    # rebuild the fit inputs from the registers
    margin = lambda value: None if value >> 31 else value & 0x7FFF
    grid = Grid(nx=named["GRID_NX"], ny=named["GRID_NY"], origin_x=named["ORIGIN_X"],
                origin_y=named["ORIGIN_Y"], pitch_x=named["PITCH_X"], pitch_y=named["PITCH_Y"],
                seam_log2=named["SEAM_LOG2"], margin_x=margin(named["MARGIN_X"]),
                margin_y=margin(named["MARGIN_Y"]), fid_min=named["FID_MIN"],
                resid_limit=named["RESID_LIMIT"])
    count = named["FID_COUNT"]
    table = [registers[frames.FIDUCIAL_TABLE + a] for a in range(4 * count)]
    fids = Fiducials(table[0::4], table[1::4], [signed(w, 16) for w in table[2::4]],
                     [signed(w >> 16, 16) for w in table[2::4]])
    result = fit(grid, fids)
    print(f"{case['name']}: {len(fids)} fiducials, fit code {result.code} zone {result.zone}")

    # compare fit results
    readback = [int(w, 16) for w in read_lines(os.path.join(folder, "readback.hex"))]
    expected = [result.fit_status, result.detail]
    if result.accepted:
        for j in range(grid.ny):
            for i in range(grid.nx):
                expected += coef_words(result.coef[(i, j)])
    check.expect(readback == expected, "readback words differ from the refit")
    check.expect(result.fit_status == params["fit_status"], "FIT_STATUS in case.json")
    coef_lines = read_lines(os.path.join(folder, "coef.hex"))
    check.expect(len(coef_lines) == len(result.coef), "coef.hex zone count")
    for line, values in zip(coef_lines, result.coef.values()):
        words = [int(w, 16) for w in line.split()]
        check.expect(words == coef_words(values)[:6], "coef.hex values")
    reads = load_frames(os.path.join(folder, "reg_readback.hex"))
    check.expect(sum(f["count"] for f in reads) == len(expected), "readback frame word count")

    # reassemble the stripe data
    stripe = blend.Stripe(named["STRIPE_X0"], named["STRIPE_Y0"], named["STRIPE_LINES"])
    sources = []
    for link, start, mac in ((0, named["SEQ_START_A"], 0), (1, named["SEQ_START_B"], 1)):
        items = load_frames(os.path.join(folder, f"stripe_{'ab'[link]}.hex"))
        data = bytearray()
        for n, frame in enumerate(items):
            position = frames.DATA * n
            ok = (frame["type"] == frames.TYPE_STRIPE and frame["sequence"] == start + n
                  and frame["first"] == position // frames.LINE_BYTES
                  and frame["count"] == position % frames.LINE_BYTES
                  and frame["stripe"] == named["STRIPE_NUMBER"] and frame["link"] == link
                  and frame["destination"] == frames.engine_macs()[mac]
                  and frame["flags"] == (n == 0) + 2 * (n == len(items) - 1))
            check.expect(ok, f"link {'AB'[link]} frame {n} header")
            data += frame["data"]
        check.expect(len(data) == frames.LINE_BYTES * stripe.lines, f"link {'AB'[link]} length")
        packed = np.frombuffer(bytes(data), dtype=np.uint8).reshape(stripe.lines, -1)
        sources.append(np.unpackbits(packed, axis=1, bitorder="big"))
        lines = read_lines(os.path.join(folder, f"source_{'ab'[link]}.hex"))
        check.expect(lines == [row.tobytes().hex() for row in packed], "source hex")

    # compare descriptors and bitmap
    if result.accepted:
        coef_table = result.coef_array(grid)
        desc = blend.stripe_descriptors(grid, coef_table, stripe)
        lines = read_lines(os.path.join(folder, "descriptors.hex"))
        check.expect(len(lines) == stripe.lines * blend.LANES, "descriptor count")
        for index, line in enumerate(lines):
            y, k = divmod(index, blend.LANES)
            fields = line.split()
            values = [signed(int(f, 16), 4 * w) for f, w in zip(fields, FIELD_WIDTHS)]
            want = [signed(int(desc[key][y, k]), 32) if key[0] == "v" else int(desc[key][y, k])
                    for key in blend.FIELDS]
            if not check.expect(values == want and len(fields) == 9,
                                f"descriptor line {y} lane {k}"):
                break
        bitmap = blend.exposed_bitmap(grid, coef_table, stripe, *sources, desc)
        lines = read_lines(os.path.join(folder, "bitmap.hex"))
        packed = np.packbits(bitmap, axis=1, bitorder="big")
        check.expect(len(lines) == stripe.lines, "bitmap line count")
        for y, line in enumerate(lines):
            if not check.expect(len(line) == 1024 and line == packed[y].tobytes().hex(),
                                f"bitmap line {y}"):
                break
    print(f"{case['name']}: " + ("PASS" if check.failures == 0 else f"FAIL ({check.failures})"))
    return check.failures


def main(args):
    failures = 0
    for folder in args.folders:
        try:
            failures += verify_case(folder)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {folder}: {error}")
            failures += 1
    print("verify " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 0 if failures == 0 else 1
