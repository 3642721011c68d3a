#!/usr/bin/env python3
"""Draw the global router's congestion markers over the macros of a DEF, as a PNG.

usage: congestion_map.py REPORT DEF OUTPUT.png LEF...
"""

import re
import struct
import sys
import zlib

SCALE = 4
BACKGROUND = (16, 16, 16)
OUTLINE = (170, 170, 170)
MACRO = (60, 60, 72)
PIN_EDGE = (120, 200, 255)


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                    sizes.pop(name, None)
                    name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                if len(words) < 3 or words[2] not in sizes:
                    continue
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                width, height = sizes[words[2]]
                orient = match.group(3)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(1)) / units
                y = int(match.group(2)) / units
                pins_east = orient in ("FN", "S")
                macros.append((x, y, x + width, y + height, pins_east))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros


def read_markers(path):
    markers = []
    overflow = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)", line)
            if match:
                overflow = int(match.group(3))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and overflow is not None:
                markers.append(tuple(float(v) for v in match.groups()) + (overflow,))
                overflow = None
    return markers


def colour(overflow, worst):
    share = min(1.0, max(overflow, 1) / max(worst, 1))
    return (255, int(230 * (1.0 - share)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    report, def_path, output = sys.argv[1:4]
    sizes = read_macro_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    markers = read_markers(report)

    x0, y0, x1, y1 = die
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(left, bottom, right, top, rgb):
        columns = range(max(0, int((left - x0) * SCALE)), min(width, int((right - x0) * SCALE) + 1))
        for row in range(max(0, int((y1 - top) * SCALE)), min(height, int((y1 - bottom) * SCALE) + 1)):
            line = pixels[row]
            for column in columns:
                line[3 * column:3 * column + 3] = bytes(rgb)

    for left, bottom, right, top, pins_east in macros:
        fill(left, bottom, right, top, MACRO)
        edge = right - 1.0 / SCALE if pins_east else left
        fill(edge, bottom, edge + 1.0 / SCALE, top, PIN_EDGE)

    worst = max((marker[4] for marker in markers), default=1)
    for left, bottom, right, top, overflow in sorted(markers, key=lambda marker: marker[4]):
        fill(left, bottom, right, top, colour(overflow, worst))

    fill(x0, y0, x1, y0 + 1.0 / SCALE, OUTLINE)
    fill(x0, y1 - 1.0 / SCALE, x1, y1, OUTLINE)
    fill(x0, y0, x0 + 1.0 / SCALE, y1, OUTLINE)
    fill(x1 - 1.0 / SCALE, y0, x1, y1, OUTLINE)

    write_png(output, width, height, pixels)
    print(f"{len(markers)} congested gcell edges, worst overflow {worst if markers else 0}, {len(macros)} macros")


if __name__ == "__main__":
    main()
