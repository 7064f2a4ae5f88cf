#!/usr/bin/env python3
# ============================================================================
# placement_png.py -- picture of a routed placement by unit
# ============================================================================
"""Draw every placed cell of a nextpnr-ecp5 JSON netlist as a coloured dot
on the device grid, coloured by the unit its hierarchical name belongs to.

usage: placement_png.py ROUTED.json OUT.png [--scale N]
"""

import argparse
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("track[0].correlator", "lag_correlator 0", (230, 60, 50)),
    ("track[1].correlator", "lag_correlator 1", (250, 140, 120)),
    ("track[2].correlator", "lag_correlator 2", (180, 30, 90)),
    ("track[3].correlator", "lag_correlator 3", (250, 200, 60)),
    ("track[0].dsp", "track_dsp 0", (40, 80, 220)),
    ("track[1].dsp", "track_dsp 1", (100, 170, 250)),
    ("track[2].dsp", "track_dsp 2", (30, 40, 130)),
    ("track[3].dsp", "track_dsp 3", (120, 100, 230)),
    ("align.", "beam_align", (40, 170, 80)),
    ("delay_line.", "sram_delay", (240, 120, 0)),
    ("steer.", "steering", (150, 80, 200)),
    ("host.", "host_port", (20, 180, 190)),
    ("snap.", "snapshot", (150, 150, 60)),
    ("monitor.", "clock_monitor", (0, 0, 0)),
]
OTHER = (90, 90, 90)
BACKGROUND = (250, 250, 250)


def colour_of(name):
    for key, _, rgb in UNITS:
        if name.startswith(key):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, body):
        return (struct.pack(">I", len(body)) + tag + body
                + struct.pack(">I", zlib.crc32(tag + body) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--scale", type=int, default=5)
    args = parser.parse_args()

    data = json.load(open(args.routed, encoding="utf-8"))
    tops = list(data["modules"].values())
    cells = tops[0]["cells"] if len(tops) == 1 else max(
        tops, key=lambda mod: len(mod.get("cells", {})))["cells"]

    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), colour_of(name)))
    if not points:
        raise SystemExit("placement_png: no placed cells (NEXTPNR_BEL) in " + args.routed)

    columns = max(x for x, _, _ in points) + 1
    rows = max(y for _, y, _ in points) + 1
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [[channel for _ in range(width) for channel in BACKGROUND] for _ in range(height)]
    for x, y, rgb in points:
        for dy in range(scale - 1):
            row = pixels[y * scale + dy]
            for dx in range(scale - 1):
                base = 3 * (x * scale + dx)
                row[base:base + 3] = rgb
    write_png(args.out, width, height, pixels)

    legend = ", ".join(f"{unit} {rgb}" for _, unit, rgb in UNITS)
    print(f"placement_png: {len(points)} cells on {columns} x {rows} tiles; colours: {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
