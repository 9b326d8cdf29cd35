#!/usr/bin/env python3
"""Floorplan of block RAM and multiplier sites"""
import argparse
import json
import re
import sys

# EBR site columns of every EBR row, and the block index at each column
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109,
               111, 114, 116, 118, 120]
UPPER_LANE_ROW = 22
LOWER_LANE_ROW = 70
SHARED_ROW = 46
CACHE_BLOCKS = 6


def site(row, index):
    return f"X{EBR_COLUMNS[index]}/Y{row}/EBR{index % 4}"


def lane_sites():
    # Lanes 0 to 7 run from right to left in the upper row and lanes 8 to 15
    # from left to right in the lower row, so the chain turns at the left edge
    # and ends on the right, next to the modulator pins.
    sites = {}
    for lane in range(16):
        slot = 7 - lane if lane < 8 else lane - 8
        row = UPPER_LANE_ROW if lane < 8 else LOWER_LANE_ROW
        for block in range(CACHE_BLOCKS):
            sites[f"u_lane[{lane}].lane_unit.cache.gen_block[{block}].ebr"] = site(row, slot * CACHE_BLOCKS + block)
    return sites


def lane_columns():
    columns = {}
    for lane in range(16):
        slot = 7 - lane if lane < 8 else lane - 8
        first = 1 if slot == 0 else EBR_COLUMNS[slot * CACHE_BLOCKS]
        last = EBR_COLUMNS[(slot + 1) * CACHE_BLOCKS] - 1
        columns[lane] = (first, last)
    return columns


# DSP columns of every DSP row, each with four multiplier sites
DSP_BASES = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
UPPER_DSP_ROW = 34
LOWER_DSP_ROW = 58


def lane_multipliers():
    # Put both multipliers of a lane in the DSP row on the fabric's middle
    # side of its EBR row, inside the lane's own columns.
    sites = {}
    dsp = [(base + offset, index) for base in DSP_BASES for offset, index in ((0, 0), (1, 1), (4, 4), (5, 5))]
    for lane, (first, last) in lane_columns().items():
        row = UPPER_DSP_ROW if lane < 8 else LOWER_DSP_ROW
        inside = [(x, index) for x, index in dsp if first <= x <= last]
        for axis, (x, index) in zip("xy", inside[:2]):
            sites[f"u_lane[{lane}].lane_unit.multiply_{axis}.multiplier"] = f"X{x}/Y{row}/MULT18_{index}"
    return sites


def fitter_multipliers(names, taken):
    # Keep the fitter's multipliers together in the lower lanes' DSP row, on
    # the free sites nearest its block RAMs, because placed freely they
    # spread over two DSP rows and 50 columns into the lanes' area.
    centre = 51
    free = [(abs(x - centre), x, index) for base in DSP_BASES for x, index in
            ((base, 0), (base + 1, 1), (base + 4, 4), (base + 5, 5))
            if f"X{x}/Y{LOWER_DSP_ROW}/MULT18_{index}" not in taken]
    free.sort()
    if len(free) < len(names):
        sys.exit(f"floorplan: FAIL: {len(names)} fitter multipliers, {len(free)} free sites")
    return {name: f"X{x}/Y{LOWER_DSP_ROW}/MULT18_{index}" for name, (_, x, index) in zip(sorted(names), free)}


# Other block RAMs: unit pattern, row, first site index. A block takes the
# first pattern that it matches. The links' register crossings, eight blocks
# each, sit in the bottom EBR row above the control unit region, where the
# register bus runs, and keep EBR row 46 to the other crossings.
BOTTOM_ROW = 82
SHARED = [
    (r"^u_eth\[0\]\.port\.link\.register_crossing\.", BOTTOM_ROW, 0),
    (r"^u_eth\[1\]\.port\.link\.register_crossing\.", BOTTOM_ROW, 8),
    (r"^u_eth\[0\]\.", SHARED_ROW, 0),
    (r"^u_eth\[1\]\.", SHARED_ROW, 4),
    (r"^u_reg\.", SHARED_ROW, 8),
    (r"^u_fit\.", SHARED_ROW, 16),
    (r"^u_coef\.", SHARED_ROW, 21),
    (r"^u_mod\.", LOWER_LANE_ROW, 48),
]

# The revision ROM sits in the bottom EBR row, right of the register
# crossings and the fitter. The site is fixed because scripts/revision.py
# finds the block by it in the configuration.
REVISION_CELL = "revision_rom.sv"
REVISION_SITE = site(BOTTOM_ROW, 21)

# Control unit region in the bottom band, below the lower lanes' EBR row. The
# crossings to the core clock stay free, so that their core side can sit by
# the sequencer, and so do the multipliers, because no DSP row crosses it.
CONTROL_REGION = (2, 83, 44, 93)
CONTROL_CELLS = r"^u_ctl\."
CONTROL_FREE = r"^u_ctl\.(command_crossing|status_crossing|buffer_crossing)\."

# Bring-up register region in the bottom band, under the revision ROM, so
# that the page's register file and read multiplexer stay out of the control
# unit's crowded area. The crossings to the core clock and the receive delay
# controllers stay free, so that their far sides can sit by the SDRAM
# channels, the modulator link and the RGMII pins.
BRINGUP_REGION = (2, 83, 44, 93)
BRINGUP_CELLS = r"^u_bringup\."
BRINGUP_FREE = r"^u_bringup\.(tests\[\d\]\.(start_crossing|status_crossing|start_core|run_toggle)|pattern_crossing|active_synchronizer|delays\[\d\]\.delay)"

# Fitter region: the lower lanes' rows and the bottom band below EBR row 82,
# which holds the fitter's block RAMs. The heap placer leaves the bottom band
# (rows 83 to 93, 10,824 LUT4 sites) empty, because nothing pulls logic
# there, and packs the middle rows instead. The coefficient store keeps its
# block RAMs in EBR row 46 and stays free.
FITTER_REGION = (24, 59, 104, 93)
FITTER_CELLS = r"^u_fit\."

# Receiver regions by the RGMII pins (both ports' RXC, RX_CTL and RXD sit in
# rows 38 to 44 of the left edge), one band of rows for each port between the
# DSP and EBR rows, so that the logic of each rx domain stays within a few
# tiles of itself. Each band is about twice the receiver's slices, because
# its registers use many clock enables and a slice holds only one.
RECEIVER_REGIONS = [
    ("receiver0", (2, 35, 36, 45), r"^u_eth\[0\]\.port\.(link\.receiver|pins_in)\.", None),
    ("receiver1", (2, 23, 36, 33), r"^u_eth\[1\]\.port\.(link\.receiver|pins_in)\.", None),
]

# The packer has already joined carry chains and the registers that their sums
# feed into clusters, whose members must share a region. The script therefore
# groups the cells that a carry link or a register's own LUT joins, and puts a
# whole group in the region when any member belongs to the unit.
REGION_HEAD = """
import re
parent = {}

def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name

def join(first, second):
    first, second = root(first), root(second)
    if first != second:
        parent[first] = second

for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if port_name == "FCI":
            join(name, driver.name)
        elif cell.type == "TRELLIS_FF" and port_name == "DI" and driver.type == "TRELLIS_COMB":
            join(name, driver.name)

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
"""

REGION_SCRIPT = """
cells, free = r"{cells}", r"{free}"
groups = set()
for name, cell in ctx.cells:
    if re.match(cells, name) and not (free and re.match(free, name)) and cell.type in LOGIC:
        groups.add(root(name))
ctx.createRectangularRegion("{region}", {box})
constrained = 0
for name, cell in ctx.cells:
    if cell.type in LOGIC and root(name) in groups:
        ctx.constrainCellToRegion(name, "{region}")
        constrained += 1
if constrained == 0:
    raise RuntimeError("floorplan: no cell to constrain in region {region}")
print(f"floorplan: {{constrained}} cells in {{len(groups)}} groups in region {region}")
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("script", help="nextpnr pre-place script to write")
    parser.add_argument("--lane-multipliers", action="store_true", help="give each lane's multipliers sites")
    parser.add_argument("--fitter-multipliers", action="store_true",
                        help="give the fitter's multipliers the free sites of DSP row 58 nearest its block RAMs")
    parser.add_argument("--fitter-bottom", action="store_true",
                        help="put the fitter's block RAMs in EBR row 82, below the lower lanes, and the "
                             "coefficient store under the blender, from site 28 of EBR row 46")
    parser.add_argument("--control-region", action="store_true",
                        help="keep the control unit's logic in the bottom band, columns 2 to 44, rows 83 to 93")
    parser.add_argument("--bringup-region", action="store_true",
                        help="keep the bring-up register page's own logic in the bottom band")
    parser.add_argument("--fitter-region", action="store_true",
                        help="keep the fitter's logic in columns 24 to 104, rows 59 to 93, the bottom band among them")
    parser.add_argument("--receiver-regions", action="store_true",
                        help="keep each RGMII receiver's logic in a band of rows by its pins")
    parser.add_argument("--spread-links", action="store_true",
                        help="put link B's stripe and transmit crossings from site 8 of EBR row 46 and the reply "
                             "buffer at site 14, away from link A's")
    args = parser.parse_args()
    shared = list(SHARED)
    if args.fitter_bottom:
        moved = {r"^u_fit\.": (BOTTOM_ROW, 16), r"^u_coef\.": (SHARED_ROW, 28)}
        shared = [(pattern, *moved.get(pattern, (row, first))) for pattern, row, first in SHARED]

    # Spread the link block RAMs, because with all nine Ethernet and reply
    # blocks in columns 4 to 22 the logic around them was short of wires.
    if args.spread_links:
        moved = {r"^u_eth\[1\]\.": 8, r"^u_reg\.": 14}
        shared = [(pattern, row, moved.get(pattern, first)) for pattern, row, first in shared]

    # collect the block RAM cells
    with open(args.netlist) as handle:
        module = json.load(handle)["modules"]["ldi_top"]
    blocks = sorted(name for name, cell in module["cells"].items() if cell["type"] in ("DP16KD", "PDPW16KD"))
    print(f"floorplan: {len(blocks)} block RAMs in the netlist")

    # give every block a site
    sites = lane_sites()
    revision = [name for name in blocks if REVISION_CELL in module["cells"][name].get("attributes", {}).get("src", "")]
    if len(revision) != 1:
        sys.exit(f"floorplan: FAIL: expected one block RAM from {REVISION_CELL}, found {revision}")
    sites[revision[0]] = REVISION_SITE
    missing = [name for name in sites if name not in blocks]
    if missing:
        sys.exit(f"floorplan: FAIL: lane cache blocks not in the netlist: {missing[:4]}")
    for pattern, row, first in shared:
        members = [name for name in blocks if re.search(pattern, name) and name not in sites]
        if not members:
            sys.exit(f"floorplan: FAIL: no block RAM matches {pattern}")
        for offset, name in enumerate(members):
            sites[name] = site(row, first + offset)
    unplaced = [name for name in blocks if name not in sites]
    if unplaced:
        sys.exit(f"floorplan: FAIL: block RAMs without a site: {unplaced}")
    if args.lane_multipliers:
        multipliers = lane_multipliers()
        absent = [name for name in multipliers if module["cells"].get(name, {}).get("type") != "MULT18X18D"]
        if absent or len(multipliers) != 32:
            sys.exit(f"floorplan: FAIL: lane multipliers not found: {absent[:4]}")
        sites.update(multipliers)
    if args.fitter_multipliers:
        names = [name for name, cell in module["cells"].items()
                 if cell["type"] == "MULT18X18D" and name.startswith("u_fit.")]
        if not names:
            sys.exit("floorplan: FAIL: no fitter multipliers in the netlist")
        sites.update(fitter_multipliers(names, set(sites.values())))
    taken = {}
    for name, place in sites.items():
        if place in taken:
            sys.exit(f"floorplan: FAIL: {name} and {taken[place]} share {place}")
        taken[place] = name

    # write the pre-place script
    with open(args.script, "w") as handle:
        handle.write("# Block RAM sites, written by scripts/floorplan.py from the synthesized netlist\n")
        handle.write(f"SITES = {json.dumps(sites, indent=0, sort_keys=True)}\n")
        handle.write("for name, place in SITES.items():\n")
        handle.write("    if name not in ctx.cells:\n")
        handle.write("        raise RuntimeError('floorplan: no cell ' + name)\n")
        handle.write("    ctx.cells[name].setAttr('BEL', place)\n")
        handle.write("print(f'floorplan: {len(SITES)} block RAMs and multipliers given sites')\n")
        regions = RECEIVER_REGIONS if args.receiver_regions else []
        if args.control_region:
            regions = regions + [("control", CONTROL_REGION, CONTROL_CELLS, CONTROL_FREE)]
        if args.bringup_region:
            regions = regions + [("bringup", BRINGUP_REGION, BRINGUP_CELLS, BRINGUP_FREE)]
        if args.fitter_region:
            regions = regions + [("fitter", FITTER_REGION, FITTER_CELLS, None)]
        if regions:
            handle.write(REGION_HEAD)
        for region, box, cells, free in regions:
            handle.write(REGION_SCRIPT.format(region=region, box=", ".join(str(v) for v in box),
                                              cells=cells, free=free or ""))
    print(f"floorplan: {len(sites)} sites written to {args.script}")


if __name__ == "__main__":
    main()
