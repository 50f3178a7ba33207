#!/usr/bin/env python3
"""Map of a rail's static drop, drawn from the voltage of every instance supply pin."""

import argparse
import csv
import re
import struct
import sys
import zlib

SCALE = 2.0          # pixels per um
LEGEND_HEIGHT = 24


def colour(fraction):
    # blue, through green and yellow, to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="CSV with Instance, Layer, X location, Y location, Voltage")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage at the feed, V (0 for ground)")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop shown in full red, mV")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that gives the die area")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"ir_picture: FAIL, no units or die area in {arguments.def_path}")
    left, bottom, right, top = (int(value) / int(units.group(1)) for value in die.groups())
    columns = round((right - left) * SCALE)
    rows = round((top - bottom) * SCALE)
    worst = [0.0] * (columns * rows)
    count = 0
    with open(arguments.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(arguments.supply - float(row["Voltage"])) * 1000
            except (KeyError, ValueError):
                sys.exit(f"ir_picture: FAIL, unreadable row in {arguments.voltages}: {row}")
            column = min(max(int(x * SCALE), 0), columns - 1)
            line = min(max(rows - 1 - int(y * SCALE), 0), rows - 1)
            index = line * columns + column
            worst[index] = max(worst[index], drop)
            count += 1
    if count == 0:
        sys.exit(f"ir_picture: FAIL, no pin in {arguments.voltages}")

    # Spread each pin over its neighbourhood, so the rows read as areas
    spread = [0.0] * (columns * rows)
    reach = 3
    for line in range(rows):
        for column in range(columns):
            value = worst[line * columns + column]
            if value == 0.0:
                continue
            for other_line in range(max(line - reach, 0), min(line + reach + 1, rows)):
                base = other_line * columns
                for other_column in range(max(column - reach, 0), min(column + reach + 1, columns)):
                    if spread[base + other_column] < value:
                        spread[base + other_column] = value

    height = rows + LEGEND_HEIGHT
    pixels = bytearray(columns * height * 3)
    for index, value in enumerate(spread):
        rgb = colour(value / arguments.limit_mv) if value > 0 else (255, 255, 255)
        pixels[index * 3:index * 3 + 3] = bytes(rgb)
    for line in range(rows + 6, height - 4):
        for column in range(columns):
            rgb = colour(column / (columns - 1))
            start = (line * columns + column) * 3
            pixels[start:start + 3] = bytes(rgb)
    for line in range(rows, rows + 6):
        for column in range(columns):
            start = (line * columns + column) * 3
            pixels[start:start + 3] = b"\xff\xff\xff"
    write_png(arguments.out, columns, height, pixels)
    print(f"ir_picture: {count} pins, worst drop {max(worst):.1f} mV, scale 0 to {arguments.limit_mv:.1f} mV, {arguments.out}")


if __name__ == "__main__":
    main()
