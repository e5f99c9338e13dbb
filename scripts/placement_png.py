#!/usr/bin/env python3
"""Small PNG of the placement from nextpnr's routed JSON or a placement list, one colour per unit and a shade per TMR copy."""

import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from check_placement import placed_cells  # noqa: E402
from floorplan import copy_of  # noqa: E402

WIDTH, HEIGHT, SCALE = 126, 95, 4
PALETTE = {
    "link_a": (230, 60, 60), "link_b": (60, 200, 60), "sdram": (60, 120, 230),
    "cache": (230, 180, 40), "stripe": (180, 80, 220), "emmc": (40, 200, 200),
    "regs": (150, 150, 150), "other": (90, 90, 90),
}
SHADE = {"a": 1.0, "b": 0.75, "c": 0.5, None: 0.9}


def unit_of(name):
    for key, pattern in (("link_a", r"u_link_a"), ("link_b", r"u_link_b"), ("sdram", r"u_sdram"),
                         ("cache", r"u_cache"), ("stripe", r"u_stripe"), ("emmc", r"u_emmc"),
                         ("regs", r"u_regs")):
        if re.search(pattern, name):
            return key
    return "other"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(v for px in pixels[y * width:(y + 1) * width] for v in px)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    cells = placed_cells(sys.argv[1])
    width, height = WIDTH * SCALE, HEIGHT * SCALE
    pixels = [(255, 255, 255)] * (width * height)
    for name, bel in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/(\w+?)(?:\.|$)", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        base = PALETTE[unit_of(name)]
        shade = SHADE[copy_of(name)]
        colour = tuple(int(c * shade) for c in base)
        slot = "ABCD".find(match.group(3)[-1]) if match.group(3).startswith("SLICE") else 0
        px, py = x * SCALE + (slot % 2) * 2, y * SCALE + (slot // 2) * 2
        for dy in range(2):
            for dx in range(2):
                if px + dx < width and py + dy < height:
                    pixels[(py + dy) * width + px + dx] = colour
    write_png(sys.argv[2], pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
