#!/usr/bin/env python3
# IR drop map of a sign-off run, as a PNG
"""Draw the static drop of each supply net from the sign-off run's node voltages.

Each net's NET.voltage.csv lists the voltage of every grid node and cell supply pin. The drop of a VDD node is
the supply less its voltage, that of a VSS node its voltage. The map has one panel a net, VDD above VSS, each
scaled to the die, with each square of the map (10 um by default) showing the largest drop of the nodes in it on a scale from dark blue (no
drop) through green and yellow to red (the limit or more). The scale and the worst node are printed.
"""
import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"FAIL IR map: {message}", flush=True)
    sys.exit(1)


def read_nodes(path):
    xs, ys, volts = [], [], []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                fail(f"{path}:{line} cannot be read: {row}")
    if not volts:
        fail(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(volts)


def colour(fraction):
    """Dark blue to green, yellow and red, for fractions of the limit from 0 to 1."""
    stops = np.array([[0.0, 20, 20, 110], [0.33, 0, 170, 90], [0.66, 240, 220, 0], [1.0, 220, 0, 0]])
    fraction = np.clip(fraction, 0.0, 1.0)
    rgb = np.empty(fraction.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        rgb[..., channel] = np.interp(fraction, stops[:, 0], stops[:, channel + 1]).astype(np.uint8)
    return rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the IR drop map of a sign-off run")
    parser.add_argument("ir_folder", help="the run's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage (V)")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="drop limit, percent of the supply")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--bin", type=float, default=10.0, help="square of die that one map cell covers, in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a map cell")
    args = parser.parse_args()

    folder = pathlib.Path(args.ir_folder)
    limit = args.supply * args.limit_pct / 100.0
    die_width, die_height = args.die
    if die_width <= 0 or die_height <= 0:
        fail("the die size must be positive")
    if args.bin <= 0 or args.scale < 1:
        fail("the bin must be positive and the scale at least 1")
    columns = max(1, int(np.ceil(die_width / args.bin)))
    rows = max(1, int(np.ceil(die_height / args.bin)))
    gap = 8
    panels = []
    for net in ("VDD", "VSS"):
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"missing {path}")
        xs, ys, volts = read_nodes(path)
        drop = args.supply - volts if net == "VDD" else volts
        if net == "VDD" and np.median(volts) < args.supply / 2:
            fail(f"{path}: VDD nodes sit near 0 V, so they are not the supply's voltages")
        if net == "VSS" and np.median(volts) > args.supply / 2:
            fail(f"{path}: VSS nodes sit near the supply, so they are not ground's voltages")
        outside = (xs < 0) | (ys < 0) | (xs > die_width) | (ys > die_height)
        if outside.any():
            fail(f"{path}: {int(outside.sum())} nodes lie outside the {die_width} x {die_height} um die")
        column = np.minimum((xs / args.bin).astype(int), columns - 1)
        row = np.minimum(((die_height - ys) / args.bin).astype(int), rows - 1)
        grid = np.full((rows, columns), -1.0)
        np.maximum.at(grid, (row, column), drop)
        empty = grid < 0
        image = colour(np.where(empty, 0.0, grid) / limit)
        image[empty] = (235, 235, 235)
        panels.append(np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1))
        worst = int(np.argmax(drop))
        print(f"{net}: {len(drop)} nodes, worst drop {drop[worst] * 1000:.2f} mV "
              f"({100 * drop[worst] / args.supply:.2f}% of {args.supply} V) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
              f"mean {drop.mean() * 1000:.2f} mV")
    separator = np.full((gap, columns * args.scale, 3), 255, dtype=np.uint8)
    write_png(pathlib.Path(args.output), np.concatenate([panels[0], separator, panels[1]]))
    print(f"Wrote {args.output}: VDD above VSS, dark blue 0 mV to red {limit * 1000:.1f} mV "
          f"({args.limit_pct}% of {args.supply} V) or more, grey where no node lies")


if __name__ == "__main__":
    main()
