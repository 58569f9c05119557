#!/usr/bin/env python3
"""Draws the static IR drop of each supply net from the voltage files of sign-off's ir check (NET.voltage.csv, one
row per pin and wire node with its place and voltage), one strip per net, against the specification's 3% limit."""

import argparse
import csv
import pathlib
import re
import sys

import numpy

import layout_dump
import picture

LIMIT_PCT = 3.0
TILE = 2.0
LEVELS = 10
TEXT = 3.4
GROUND = re.compile(r"^(VSS|GND)", re.I)


def column(header, patterns, path):
    for index, name in enumerate(header):
        if any(re.fullmatch(pattern, name.strip(), re.I) for pattern in patterns):
            return index
    raise SystemExit(f"{path}: no column named like {patterns[0]} in the header {header}")


def read_voltages(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header:
            raise SystemExit(f"{path}: empty")
        x = column(header, [r"x", r"x[ _]?(location|um|position)?.*"], path)
        y = column(header, [r"y", r"y[ _]?(location|um|position)?.*"], path)
        voltage = column(header, [r"v", r"voltage.*"], path)
        points = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                points.append((float(row[x]), float(row[y]), float(row[voltage])))
            except (ValueError, IndexError):
                raise SystemExit(f"{path}:{number}: unreadable row {row}")
    if not points:
        raise SystemExit(f"{path}: no rows")
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="database that the drop was computed on, for the outline and the macros")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv of each supply net")
    parser.add_argument("--supply", type=float, help="supply in volts (default: the highest node of a power net)")
    parser.add_argument("--width", type=int, default=1200, help="width in pixels")
    args = parser.parse_args()

    records = layout_dump.run(args.odb, cells=False)
    die = next((layout_dump.box(fields[1:5]) for fields in records if fields[0] == "DIE"), None)
    if die is None:
        raise SystemExit(f"{args.odb}: no die")
    nets = []
    for path in args.voltages:
        net = pathlib.Path(path).name.split(".")[0]
        points = read_voltages(path)
        outside = (points[:, 0] < die[0] - 1) | (points[:, 0] > die[2] + 1) | \
                  (points[:, 1] < die[1] - 1) | (points[:, 1] > die[3] + 1)
        if outside.any():
            raise SystemExit(f"{path}: {int(outside.sum())} nodes lie outside the die, such as "
                             f"{points[outside][0][:2]}; the coordinates are not in um")
        nets.append((net, points))
    supply = args.supply
    if supply is None:
        powered = [points[:, 2].max() for net, points in nets if not GROUND.match(net)]
        if not powered:
            raise SystemExit("no power net among the files, so --supply is needed")
        supply = max(powered)

    # worst drop per tile, one strip per net from the top down
    drawing = picture.Picture()
    columns = numpy.arange(die[0], die[2] + TILE, TILE)
    rows = numpy.arange(die[1], die[3] + TILE, TILE)
    gap = 4.0 * TEXT
    summary = []
    for index, (net, points) in enumerate(nets):
        shift = -index * (die[3] - die[1] + gap)
        reference = points[:, 2].min() if GROUND.match(net) else points[:, 2].max()
        drop = 100.0 * numpy.abs(points[:, 2] - reference) / supply
        worst = numpy.zeros((len(rows) - 1, len(columns) - 1))
        column_index = numpy.clip(numpy.searchsorted(columns, points[:, 0], "right") - 1, 0, len(columns) - 2)
        row_index = numpy.clip(numpy.searchsorted(rows, points[:, 1], "right") - 1, 0, len(rows) - 2)
        numpy.maximum.at(worst, (row_index, column_index), drop)
        levels = numpy.minimum(numpy.floor(worst / LIMIT_PCT * LEVELS).astype(int), LEVELS)
        for level in range(1, LEVELS + 1):
            boxes = [(columns[column], rows[row] + shift, columns[column + 1], rows[row + 1] + shift)
                     for row, column in zip(*numpy.nonzero(levels == level))]
            if boxes:
                drawing.boxes(boxes, picture.heat((level + 0.5) / LEVELS if level < LEVELS else 1.5))
        picture.outline(drawing, records, TEXT, shift)
        place = points[numpy.argmax(drop)]
        drawing.text(f"{net}: worst {drop.max():.2f}% ({1000 * drop.max() * supply / 100:.1f} mV) at "
                     f"{place[0]:.1f}, {place[1]:.1f} um", die[0], die[3] + shift + 2.5, TEXT, picture.LEFT)
        summary.append((net, len(points), drop.max(), place))
        drawing.extent += picture.kdb.DBox(die[0], die[3] + shift, die[2], die[3] + shift + 2.5 + TEXT)

    step = LIMIT_PCT / LEVELS
    legend = [(f"{level * step:.1f}-{(level + 1) * step:.1f}%", picture.heat((level + 0.5) / LEVELS))
              for level in range(1, LEVELS)]
    legend.append((f"over {LIMIT_PCT:.0f}%", picture.heat(1.5)))
    bottom = die[1] - (len(nets) - 1) * (die[3] - die[1] + gap)
    drawing.legend(legend, die[0], bottom - 3.0, TEXT, die[2] - die[0])
    width_px, height_px = drawing.save(args.png, args.width)

    print(f"{args.png}: {width_px} x {height_px} px, supply {supply:.3f} V, tiles of {TILE} um")
    for net, count, worst, place in summary:
        print(f"  {net}: {count} nodes, worst drop {worst:.2f}% at {place[0]:.1f}, {place[1]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
