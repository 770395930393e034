#!/usr/bin/env python3
# ------------------------------------------------------------------
# mark_picture.py    Taken spares marked on the layout picture
# ------------------------------------------------------------------
"""Marks the spare cells that a change took up on a layout picture.

Usage: mark_picture.py --png layout.png --def final.def --taken taken_spares.txt --out marked.png

The picture's die outline is found as its outermost long grey lines, and
the die area of the DEF is mapped onto it. Each taken spare gets a white
square. The script fails when the outline can't be found or its scale
differs across the two axes.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

MARK = (255, 255, 255, 255)
MARK_RADIUS = 2


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    width = height = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
            if depth != 8 or color != 6:
                sys.exit(f"{path}: only 8-bit RGBA pictures are read")
        elif kind == b"IDAT":
            compressed += body
    raw = zlib.decompress(compressed)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    index = 0
    for _ in range(height):
        kind = raw[index]
        line = bytearray(raw[index + 1:index + 1 + stride])
        index += 1 + stride
        for x in range(stride):
            left = line[x - 4] if x >= 4 else 0
            up = previous[x]
            corner = previous[x - 4] if x >= 4 else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                options = (abs(guess - left), abs(guess - up), abs(guess - corner))
                line[x] = (line[x] + (left if options[0] <= options[1] and options[0] <= options[2]
                                      else up if options[1] <= options[2] else corner)) & 255
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def outline(width, height, rows):
    """Outermost columns and rows that carry a long line of one grey."""
    def grey_line(pixels, share):
        colours = Counter(pixel for pixel in pixels if pixel != (0, 0, 0) and pixel[0] == pixel[1])
        return bool(colours) and colours.most_common(1)[0][1] >= share * len(pixels)

    columns = [x for x in range(width)
               if grey_line([tuple(rows[y][4 * x:4 * x + 3]) for y in range(height)], 0.9)]
    lines = [y for y in range(height)
             if grey_line([tuple(rows[y][4 * x:4 * x + 3]) for x in range(width)], 0.6)]
    if len(columns) < 2 or len(lines) < 2:
        sys.exit("the picture has no die outline")
    return min(columns), max(columns), min(lines), max(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--taken", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    taken = [line.split()[0] for line in open(args.taken) if line.strip() and not line.startswith("#")]
    places = {}
    units = die = None
    inside = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None:
        sys.exit(f"{args.def_file}: no units or die area")
    missing = [name for name in taken if name not in places]
    if missing:
        sys.exit(f"{args.def_file}: taken spares not placed: {' '.join(missing[:5])}")

    width, height, rows = read_png(args.png)
    left, right, top, bottom = outline(width, height, rows)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        sys.exit(f"the outline's scales differ: {scale_x * units:.3f} and {scale_y * units:.3f} pixels a micron")

    for name in taken:
        x, y = places[name]
        column = round(left + (x - die[0]) * scale_x)
        row = round(bottom - (y - die[1]) * scale_y)
        for dy in range(-MARK_RADIUS, MARK_RADIUS + 1):
            for dx in range(-MARK_RADIUS, MARK_RADIUS + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    rows[row + dy][4 * (column + dx):4 * (column + dx) + 4] = bytes(MARK)
    write_png(args.out, width, height, rows)
    print(f"mark_picture: {len(taken)} spares marked, {scale_x * units:.3f} pixels a micron")
    return 0


if __name__ == "__main__":
    sys.exit(main())
