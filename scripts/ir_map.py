#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drop(path, supply, ground):
    """Drop of every cell pin in mV, with its place in um."""
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000.0 * (volts if ground else supply - volts))
    if not drops:
        sys.exit(f"ir_map: no pins in {path}")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = np.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each bin of a rail.")
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--scale-mv", type=float, default=21.0, help="drop drawn in red, mV")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size, um")
    parser.add_argument("--zoom", type=int, default=6, help="pixels a bin")
    args = parser.parse_args()

    xs, ys, drops = read_drop(args.voltages, args.supply, args.ground)
    print(f"ir_map: {len(drops)} pins, worst drop {drops.max():.2f} mV "
          f"({100 * drops.max() / (1000 * args.supply):.2f}%), mean {drops.mean():.2f} mV")

    # Keep the worst drop of each bin
    columns = int(np.ceil(xs.max() / args.bin)) + 1
    rows = int(np.ceil(ys.max() / args.bin)) + 1
    worst = np.full((rows, columns), np.nan)
    column = (xs / args.bin).astype(int)
    row = (ys / args.bin).astype(int)
    order = np.argsort(drops)
    worst[row[order], column[order]] = drops[order]

    # Colour the bins, north up, with a scale bar below
    pixels = colour(np.nan_to_num(worst, nan=0.0) / args.scale_mv)
    pixels[np.isnan(worst)] = 0
    pixels = pixels[::-1].repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
    bar = colour(np.linspace(0.0, 1.0, pixels.shape[1]))[None].repeat(3 * args.zoom, axis=0)
    gap = np.zeros((args.zoom, pixels.shape[1], 3), dtype=np.uint8)
    write_png(args.png, np.concatenate([pixels, gap, bar]))
    print(f"ir_map: wrote {args.png}, red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
