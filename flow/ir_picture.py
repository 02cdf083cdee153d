#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

# digits of the scale's labels, three by five
DIGITS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010",
}
STOPS = ((0.0, (48, 18, 59)), (0.25, (40, 120, 220)), (0.5, (30, 200, 120)),
         (0.75, (250, 200, 40)), (1.0, (200, 30, 20)))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return STOPS[-1][1]


def read_map(path):
    bins = []
    with open(path) as stream:
        for row in csv.reader(stream):
            if not row or not row[0].strip()[:1].isdigit():
                continue
            if len(row) != 5:
                raise ValueError(f"{path}: unparsed line {','.join(row)}")
            bins.append(tuple(float(value) for value in row))
    if not bins:
        raise ValueError(f"{path}: no bins")
    return bins


def read_outlines(def_path, lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    boxes = []
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            boxes.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map", help="drop map of one layer: x0,y0,x1,y1,value in mV")
    parser.add_argument("out")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--top-mv", type=float, required=True, help="drop drawn in the scale's last colour")
    parser.add_argument("--pixels", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--def", dest="def_file", help="layout whose partitions are outlined")
    parser.add_argument("--lef", action="append", default=[], help="abstract giving a partition's size")
    parser.add_argument("--sources", action="append", default=[], help="feed points: layer x y a line")
    args = parser.parse_args()

    try:
        bins = read_map(args.map)
        outlines = read_outlines(args.def_file, args.lef) if args.def_file else []
        points = []
        for path in args.sources:
            points += [tuple(float(value) for value in line.split()[1:3])
                       for line in Path(path).read_text().splitlines() if line.strip()]
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL ir picture: {error}")
        return 1

    # the map, with a scale beside it
    margin = 40
    width = round(args.width * args.pixels)
    height = round(args.height * args.pixels)
    image_width = width + margin + 60
    image_height = height + 2 * margin
    pixels = [(255, 255, 255)] * (image_width * image_height)

    def put(x, y, value):
        if 0 <= x < image_width and 0 <= y < image_height:
            pixels[y * image_width + x] = value

    def place(x_um, y_um):
        return margin // 2 + round(x_um * args.pixels), margin + height - 1 - round(y_um * args.pixels)

    # the die without wires of the layer stays grey
    left, top = place(0, args.height)
    right, bottom = place(args.width, 0)
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            put(x, y, (225, 225, 225))

    for x0, y0, x1, y1, value in bins:
        shade = colour(value / args.top_mv)
        left, top = place(x0, min(y1, args.height))
        right, bottom = place(min(x1, args.width), y0)
        for y in range(top, bottom + 1):
            for x in range(left, right):
                put(x, y, shade)

    for x0, y0, x1, y1 in outlines:
        left, top = place(x0, y1)
        right, bottom = place(x1, y0)
        for x in range(left, right + 1):
            put(x, top, (255, 255, 255))
            put(x, bottom, (255, 255, 255))
        for y in range(top, bottom + 1):
            put(left, y, (255, 255, 255))
            put(right, y, (255, 255, 255))

    for x_um, y_um in points:
        x, y = place(x_um, y_um)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                put(x + dx, y + dy, (0, 0, 0))

    # scale: a bar from no drop at the bottom to the top figure, labelled every fifth
    bar_left = margin // 2 + width + 12
    for y in range(height):
        shade = colour(1 - y / (height - 1))
        for x in range(bar_left, bar_left + 12):
            put(x, margin + y, shade)
    for step in range(6):
        label = f"{args.top_mv * step / 5:g}"
        y = margin + height - 1 - round((height - 1) * step / 5)
        for x in range(bar_left + 12, bar_left + 16):
            put(x, y, (0, 0, 0))
        for index, character in enumerate(label):
            for bit, on in enumerate(DIGITS.get(character, "")):
                if on == "1":
                    for sx in range(2):
                        for sy in range(2):
                            put(bar_left + 18 + index * 8 + (bit % 3) * 2 + sx, y - 5 + (bit // 3) * 2 + sy, (0, 0, 0))

    write_png(args.out, pixels, image_width, image_height)
    print(f"ir picture: {args.out}, {len(bins)} bins, scale 0 to {args.top_mv:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
