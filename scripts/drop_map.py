#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_map.py : picture of the static drop that the sign-off IR check wrote
# ------------------------------------------------------------------
#
# A reading aid, not a check: it draws the voltage files of the sign-off
# IR check (ir/VDD.voltage.csv, ir/VSS.voltage.csv) as one picture a rail,
# each pixel the worst drop of the nodes under it. VDD's drop counts from
# SUPPLY_V, the corner's supply, or else from the highest voltage of the
# file, and VSS's from zero. Colours run from blue (no drop) to red (the scale's top).
#
# usage: drop_map.py VOLTAGE_CSV OUTPUT_PNG [SCALE_MV [SUPPLY_V]]

import csv
import struct
import sys
import zlib

import numpy as np

BIN_UM = 1.0      # each bin is 1 x 1 um
ZOOM = 4          # pixels a bin side


def read_nodes(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"drop_map: no nodes in {path}")
    return np.array(xs), np.array(ys), np.array(volts)


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = np.array([[0, 0, 160], [0, 180, 220], [40, 200, 60], [240, 220, 0], [220, 20, 20]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: drop_map.py VOLTAGE_CSV OUTPUT_PNG [SCALE_MV [SUPPLY_V]]")
    source, output = sys.argv[1], sys.argv[2]
    xs, ys, volts = read_nodes(source)
    ground = "VSS" in source.rsplit("/", 1)[-1]
    supply = float(sys.argv[4]) if len(sys.argv) == 5 else volts.max()
    drop_mv = (volts if ground else supply - volts) * 1000.0
    scale = float(sys.argv[3]) if len(sys.argv) >= 4 else drop_mv.max()
    columns = int(np.ceil(xs.max() / BIN_UM)) + 1
    rows = int(np.ceil(ys.max() / BIN_UM)) + 1
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, ((ys / BIN_UM).astype(int), (xs / BIN_UM).astype(int)), drop_mv)
    pixels = colour(worst / scale)
    pixels[worst < 0] = (255, 255, 255)
    pixels = np.repeat(np.repeat(pixels[::-1], ZOOM, axis=0), ZOOM, axis=1)
    write_png(output, pixels.copy())
    print(f"drop_map: {source}: worst {drop_mv.max():.2f} mV, scale {scale:.2f} mV, "
          f"{columns} x {rows} bins of {BIN_UM:g} um, {output}")


if __name__ == "__main__":
    main()
