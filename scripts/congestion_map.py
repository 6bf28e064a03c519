#!/usr/bin/env python3
"""Congestion map of a placed or routed DEF: the cells, the macros and the global router's overflowing
gcells. Cells whose names match --mark patterns are drawn in their own colours."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

import numpy as np

MARK_COLOURS = [(220, 40, 40), (40, 90, 230), (30, 170, 60), (230, 140, 20)]


def read_def(path):
    units = 1000
    die = None
    cells = []
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                entry += " " + line.strip()
                if entry.endswith(";"):
                    match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                    if match:
                        cells.append((match.group(1).replace("\\", ""), match.group(2),
                                      int(match.group(3)) / units, int(match.group(4)) / units))
                    entry = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, cells


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    boxes = []
    with open(path) as stream:
        text = stream.read()
    for block in text.split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"{path}: entry not read: {block[:200]}")
        capacity, used = int(usage.group(1)), int(usage.group(2))
        boxes.append(([float(value) for value in box.groups()], used / max(capacity, 1)))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--mark", action="append", default=[], help="a name pattern drawn in its own colour")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels a micrometre")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window drawn, in micrometres, in place of the whole die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_path)
    if args.area:
        die = args.area
    sizes = read_sizes(args.lef)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(x0, y0, x1, y1, colour):
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale) + 1
        top, bottom = height - int((y1 - die[1]) * scale) - 1, height - int((y0 - die[1]) * scale)
        if right > 0 and bottom > 0:
            image[max(top, 0):bottom, max(left, 0):right] = colour

    unknown = set()
    for layer in ("macro", "cell", "mark"):
        for name, master, x, y in cells:
            if master not in sizes:
                unknown.add(master)
                continue
            w, h = sizes[master]
            is_macro = h > 5.0
            marks = [index for index, pattern in enumerate(args.mark) if fnmatch.fnmatchcase(name, pattern)]
            if layer == "macro" and is_macro:
                fill(x, y, x + w, y + h, (150, 200, 120))
            elif layer == "cell" and not is_macro and not marks:
                fill(x, y, x + w, y + h, (185, 185, 185))
            elif layer == "mark" and not is_macro and marks:
                fill(x, y, x + w, y + h, MARK_COLOURS[marks[0] % len(MARK_COLOURS)])
    if unknown:
        sys.exit(f"no LEF size for {sorted(unknown)[:5]}")

    overflow = 0
    if args.congestion:
        for (x0, y0, x1, y1), ratio in read_congestion(args.congestion):
            shade = min(1.0, max(0.0, (ratio - 1.0) / 0.5))
            fill(x0, y0, x1, y1, (255, int(200 * (1 - shade)), 0))
            overflow += 1
    write_png(args.out, image)
    print(f"{args.out}: {len(cells)} components, {overflow} overflowing gcells")


if __name__ == "__main__":
    main()
