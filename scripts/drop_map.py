#!/usr/bin/env python3
"""Static IR drop map of one rail from the sign-off's VOLTAGE file, as a PNG.

usage: drop_map.py NET.voltage.csv SUPPLY_VOLTS DIE_UM SCALE_MV OUT.png [BLOCK_PREFIX]

Each pixel is a 1 um square of the die and shows the largest drop of any instance terminal in it,
from no drop (dark blue) to SCALE_MV or more (red). Squares without a terminal are black. The
analysis gives a hardened block one terminal, at its centre: instances whose names start with
BLOCK_PREFIX are drawn there as squares of 15 um.
"""
import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0
BLOCK_UM = 15.0


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.33, (30, 160, 200)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    source, volts, die, scale, target = sys.argv[1:6]
    block_prefix = sys.argv[6] if len(sys.argv) > 6 else None
    volts, die, scale = float(volts), float(die), float(scale) / 1000.0
    size = int(die / PIXEL_UM) + 1
    worst = [None] * (size * size)
    count = 0
    with open(source) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{source}: unexpected header {header}")
        for row in reader:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            # A ground rail rises from 0 V, a supply falls from its voltage.
            drop = voltage if volts == 0.0 else volts - voltage
            reach = BLOCK_UM / 2.0 if block_prefix and row[0].startswith(block_prefix) else 0.0
            steps = int(reach / PIXEL_UM)
            for dy in range(-steps, steps + 1):
                for dx in range(-steps, steps + 1):
                    column = int(x / PIXEL_UM) + dx
                    line = size - 1 - int(y / PIXEL_UM) - dy
                    if 0 <= column < size and 0 <= line < size:
                        index = line * size + column
                        if worst[index] is None or drop > worst[index]:
                            worst[index] = drop
            count += 1
    if count == 0:
        sys.exit(f"{source}: no terminals")
    pixels = []
    for drop in worst:
        pixels.extend((0, 0, 0) if drop is None else colour(drop / scale))
    write_png(target, pixels, size, size)
    print(f"{target}: {count} terminals, worst drop {max(d for d in worst if d is not None) * 1000:.2f} mV")


if __name__ == "__main__":
    main()
