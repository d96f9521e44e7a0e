#!/usr/bin/env python3
"""Draw a small PNG of a placed design from nextpnr's written netlist.

    placement_png.py PLACED.json OUT.png [--by-unit]

Each tile of the LFE5U-85F grid is a 4 x 4 pixel square: logic slices in grey
(darker when fuller), multipliers in red, block RAM in blue, I/O in green,
clocking cells in orange. With --by-unit every tile takes the colour of the
unit that owns most of its cells, and the legend is printed.
"""

import json
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4
COLS, ROWS = 128, 96
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")

COLOURS = {
    "slice": None,
    "mult": (220, 40, 40),
    "ebr": (40, 80, 220),
    "io": (30, 160, 60),
    "clock": (240, 140, 0),
}


UNITS = [
    ("u_frontend.g_chip[0]", (230, 25, 75)),
    ("u_frontend.g_chip[1]", (245, 130, 48)),
    ("u_frontend.g_chip[2]", (255, 225, 25)),
    ("u_frontend", (128, 128, 0)),
    ("u_cond", (60, 180, 75)),
    ("u_weight", (70, 240, 240)),
    ("u_line.gate_sched", (0, 130, 200)),
    ("u_line.accum_bank", (145, 30, 180)),
    ("u_line", (240, 50, 230)),
    ("u_router", (170, 110, 40)),
    ("u_rec", (128, 0, 0)),
    ("u_eth", (0, 0, 128)),
    ("u_control", (250, 190, 212)),
    ("u_snap", (170, 255, 195)),
    ("u_flash", (255, 215, 180)),
    ("g_quicklook.u_quicklook", (64, 64, 64)),
]


def unit_of(name):
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def kind_of(bel, cell_type):
    if bel.startswith("SLICE"):
        return "slice"
    if "MULT18" in bel or "ALU54" in bel:
        return "mult"
    if bel.startswith("EBR"):
        return "ebr"
    if bel.startswith(("PIO", "IOLOGIC", "SIOLOGIC")):
        return "io"
    if any(key in cell_type for key in ("PLL", "ECLK", "CLKDIV", "DCC", "DCS")):
        return "clock"
    return None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(netlist_path, out_path, by_unit=False):
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    slices = np.zeros((ROWS, COLS), dtype=np.int32)
    owners = np.zeros((ROWS, COLS, len(UNITS)), dtype=np.int32)
    marks = {}
    for module in netlist["modules"].values():
        for cell_name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = BEL.match(bel)
            if not match:
                continue
            col, row, name = int(match.group(1)), int(match.group(2)), match.group(3)
            kind = kind_of(name, cell.get("type", ""))
            unit = unit_of(cell_name)
            if by_unit and unit is not None and kind in ("slice", "mult", "ebr"):
                owners[row, col, unit] += 1
            if kind == "slice":
                slices[row, col] += 1
            elif kind:
                marks[(row, col)] = kind
    image = np.full((ROWS * SCALE, COLS * SCALE, 3), 255, dtype=np.uint8)
    fill = np.clip(slices / 8.0, 0, 1)
    for row in range(ROWS):
        for col in range(COLS):
            block = image[row * SCALE:(row + 1) * SCALE, col * SCALE:(col + 1) * SCALE]
            if by_unit and owners[row, col].any():
                block[:] = UNITS[int(owners[row, col].argmax())][1]
            elif (row, col) in marks:
                block[:] = COLOURS[marks[(row, col)]]
            elif slices[row, col]:
                block[:] = int(230 - 170 * fill[row, col])
    write_png(out_path, image)
    if by_unit:
        for prefix, colour in UNITS:
            print(f"{prefix}: rgb{colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], "--by-unit" in sys.argv[3:]))
