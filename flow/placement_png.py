#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr JSON as a small PNG (one tile, 4 x 4 pixels)."""
import argparse
import collections
import json
import re
import struct
import zlib

SCALE = 4
COLOURS = {
    "logic": (40, 110, 200),
    "ram": (220, 120, 20),
    "mult": (200, 30, 60),
    "io": (30, 150, 60),
    "clock": (120, 40, 160),
}


def kind(cell_type):
    if cell_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "logic"
    if cell_type == "DP16KD":
        return "ram"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "mult"
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF"):
        return "io"
    return "clock"


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("png")
    args = parser.parse_args()
    design = json.load(open(args.json))
    module = next(iter(design["modules"].values()))
    tiles = collections.defaultdict(collections.Counter)
    for cell in module["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            tiles[(int(m.group(1)), int(m.group(2)))][kind(cell["type"])] += 1
    width, height = 127 * SCALE, 96 * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        name, count = counts.most_common(1)[0]
        base = COLOURS[name]
        # denser logic tiles are drawn darker
        shade = min(1.0, 0.35 + count / 16) if name == "logic" else 1.0
        colour = tuple(int(255 - (255 - c) * shade) for c in base)
        for dy in range(SCALE):
            for dx in range(SCALE):
                if y * SCALE + dy < height and x * SCALE + dx < width:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    open(args.png, "wb").write(png(width, height, pixels))


if __name__ == "__main__":
    main()
