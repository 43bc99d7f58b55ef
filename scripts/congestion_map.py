#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : PNG map of global-route congestion with the macros
# =============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_def_outline(path):
    die = None
    units = 1000.0
    macros = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"no DIEAREA in {path}")
    die = [int(v) / units for v in match.groups()]
    return die, units, text


def macro_boxes(text, units, sizes):
    boxes = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws global-route congestion over the macros of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros to outline")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per micron")
    parser.add_argument("--top", type=float, help="draw only up to this y, in microns")
    args = parser.parse_args()

    die, units, text = read_def_outline(args.def_file)
    top = args.top if args.top else die[3]
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((top - die[1]) * args.scale) + 1
    over = np.zeros((height, width), dtype=float)

    with open(args.report) as handle:
        report = handle.read()
    found = re.findall(r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    for amount, x0, y0, x1, y1 in found:
        if float(y0) > top:
            continue
        col0, col1 = int(float(x0) * args.scale), max(int(float(x1) * args.scale), int(float(x0) * args.scale) + 1)
        row0, row1 = int(float(y0) * args.scale), max(int(float(y1) * args.scale), int(float(y0) * args.scale) + 1)
        over[row0:row1, col0:col1] += int(amount)

    image = np.full((height, width, 3), 255, dtype=np.uint8)
    level = np.clip(over / 4.0, 0.0, 1.0)
    hot = over > 0
    image[hot, 0] = 255
    image[hot, 1] = (200 * (1.0 - level[hot])).astype(np.uint8)
    image[hot, 2] = 0

    for x0, y0, x1, y1 in macro_boxes(text, units, lef_sizes(args.lef)):
        if y0 > top:
            continue
        c0, c1 = int(x0 * args.scale), min(int(x1 * args.scale), width - 1)
        r0, r1 = int(y0 * args.scale), min(int(min(y1, top) * args.scale), height - 1)
        image[r0:r1 + 1, [c0, c1]] = (0, 0, 160)
        image[[r0, r1], c0:c1 + 1] = (0, 0, 160)

    write_png(args.png, image[::-1].copy())
    total = sum(int(amount) for amount, *_ in found)
    print(f"congestion_map: {len(found)} crowded gcell edges, {total} tracks over their adjusted capacity, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
