#!/usr/bin/env python3
# IR hot spots of a sign-off run, as boxes
"""Find the hot spots of each supply net in a sign-off run's node voltages.

A node is hot when its drop is at least a fraction (0.8 by default) of the worst drop on its net. The drop of a
VDD node is the supply less its voltage, that of a VSS node its voltage. Hot nodes are binned in square tiles
(20 um by default), and tiles that touch, corners included, form one hot spot. Its box is the bounding box of its
hot nodes. A hot spot with fewer nodes than --min-nodes is left out. The boxes go to a tab-separated file, one line
a box, with the net, the box in um, its node count and its worst drop in mV.
"""
import argparse
import csv
import pathlib
import sys

NETS = ("VDD", "VSS")
COLUMNS = ("X location", "Y location", "Voltage")


def fail(message):
    print(f"FAIL IR hot spots: {message}", flush=True)
    sys.exit(1)


def read_drops(path, net, supply):
    nodes = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {list(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = (float(row[column]) for column in COLUMNS)
            except (TypeError, ValueError):
                fail(f"{path}:{line} cannot be read: {row}")
            nodes.append((x, y, supply - volts if net == "VDD" else volts))
    if not nodes:
        fail(f"{path} holds no nodes")
    drops = sorted(node[2] for node in nodes)
    median = drops[len(drops) // 2]
    if not 0.0 <= median < supply / 2:
        fail(f"{path}: the median drop is {median * 1000:.1f} mV, so these are not {net}'s voltages")
    return nodes


def cluster(nodes, tile):
    tiles = {}
    for node in nodes:
        tiles.setdefault((int(node[0] // tile), int(node[1] // tile)), []).append(node)
    seen = set()
    groups = []
    for start in tiles:
        if start in seen:
            continue
        seen.add(start)
        queue = [start]
        members = []
        while queue:
            column, row = queue.pop()
            members.extend(tiles[(column, row)])
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in tiles and neighbour not in seen:
                        seen.add(neighbour)
                        queue.append(neighbour)
        groups.append(members)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Write the IR hot spots of a sign-off run as boxes")
    parser.add_argument("ir_folder", help="the run's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("output", help="box file to write")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage (V)")
    parser.add_argument("--fraction", type=float, default=0.8,
                        help="share of the net's worst drop that makes a node hot")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size for clustering, in um")
    parser.add_argument("--min-nodes", type=int, default=20, help="fewest hot nodes in a hot spot")
    args = parser.parse_args()
    if not 0.0 < args.fraction < 1.0:
        fail("the fraction must lie between 0 and 1")
    if args.tile <= 0 or args.min_nodes < 1:
        fail("the tile must be positive and the node count at least 1")

    folder = pathlib.Path(args.ir_folder)
    lines = [f"# hot: drop at least {args.fraction:g} of the net's worst; tiles of {args.tile:g} um; "
             f"at least {args.min_nodes} nodes",
             "net\tx_min\ty_min\tx_max\ty_max\tnodes\tworst_mv"]
    for net in NETS:
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"missing {path}")
        print(f"Reading {path}", flush=True)
        nodes = read_drops(path, net, args.supply)
        worst = max(node[2] for node in nodes)
        if worst <= 0:
            fail(f"{path}: no node has any drop")
        hot = [node for node in nodes if node[2] >= args.fraction * worst]
        spots = [group for group in cluster(hot, args.tile) if len(group) >= args.min_nodes]
        spots.sort(key=lambda group: -max(node[2] for node in group))
        print(f"{net}: {len(nodes)} nodes, worst drop {worst * 1000:.2f} mV, {len(hot)} at "
              f"{args.fraction * worst * 1000:.2f} mV or more, {len(spots)} hot spots", flush=True)
        lines.append(f"# {net} worst {worst * 1000:.3f} mV, threshold {args.fraction * worst * 1000:.3f} mV")
        for group in spots:
            xs = [node[0] for node in group]
            ys = [node[1] for node in group]
            peak = max(node[2] for node in group) * 1000
            box = (min(xs), min(ys), max(xs), max(ys))
            print(f"  {net} box ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, "
                  f"{len(group)} nodes, worst {peak:.2f} mV", flush=True)
            lines.append(f"{net}\t{box[0]:.3f}\t{box[1]:.3f}\t{box[2]:.3f}\t{box[3]:.3f}\t{len(group)}\t{peak:.3f}")
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"Wrote {output}")


if __name__ == "__main__":
    main()
