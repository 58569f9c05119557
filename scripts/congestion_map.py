#!/usr/bin/env python3
"""Draws the global route's usage per GCell from the guides in a database, in the busier direction of M2 to M7,
with the GCells that a congestion report lists as overflowing outlined."""

import argparse
import pathlib
import re
import sys

import numpy

import layout_dump
import picture

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LEVELS = 10
TEXT = 3.4
OVERFLOW = 0x0000ff
REPORT_BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    """The GCells of a congestion report, each with its overflow."""
    cells = []
    overflow = None
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = REPORT_BOX.search(line)
        if found:
            if overflow is None:
                raise SystemExit(f"{path}: a box without an overflow figure: {line.strip()}")
            cells.append((tuple(float(value) for value in found.groups()), overflow))
            overflow = None
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="database with global-route guides")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--report", action="append", default=[], help="congestion report of the global route")
    parser.add_argument("--width", type=int, default=1200, help="width in pixels")
    args = parser.parse_args()

    records = layout_dump.run(args.odb, cells=False, guides=True)
    die = None
    grid = {}
    layers = {}
    guides = []
    for fields in records:
        if fields[0] == "DIE":
            die = layout_dump.box(fields[1:5])
        elif fields[0] in ("GCELLX", "GCELLY"):
            grid[fields[0]] = numpy.array([float(value) for value in fields[1:]])
        elif fields[0] == "LAYER":
            layers[fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "GUIDE" and fields[1] in LAYERS:
            guides.append((fields[1], layout_dump.box(fields[2:6])))
    if die is None or len(grid) != 2 or not guides:
        raise SystemExit(f"{args.odb}: no die, no GCell grid or no global-route guides")

    # edges used and tracks, per GCell and direction
    # A guide that spans n GCells along its layer uses n - 1 edges between them, and each edge is counted in the
    # GCell on its west or south side. A guide of one GCell is a via or a pin access and uses no track.
    columns = numpy.append(grid["GCELLX"], die[2])
    rows = numpy.append(grid["GCELLY"], die[3])
    width = numpy.diff(columns)
    height = numpy.diff(rows)
    usage = {"HORIZONTAL": numpy.zeros((len(height), len(width))), "VERTICAL": numpy.zeros((len(height), len(width)))}
    tracks = {"HORIZONTAL": numpy.zeros((len(height), len(width))), "VERTICAL": numpy.zeros((len(height), len(width)))}
    for name in LAYERS:
        direction, pitch = layers[name]
        if direction == "HORIZONTAL":
            tracks[direction] += numpy.floor(height / pitch)[:, None]
        else:
            tracks[direction] += numpy.floor(width / pitch)[None, :]
    per_layer = dict.fromkeys(LAYERS, 0)
    for name, (x0, y0, x1, y1) in guides:
        direction = layers[name][0]
        first_column = numpy.searchsorted(columns, x0 + 0.001, "right") - 1
        last_column = numpy.searchsorted(columns, x1 - 0.001, "right") - 1
        first_row = numpy.searchsorted(rows, y0 + 0.001, "right") - 1
        last_row = numpy.searchsorted(rows, y1 - 0.001, "right") - 1
        if direction == "HORIZONTAL" and last_column > first_column:
            usage[direction][first_row:last_row + 1, first_column:last_column] += 1
            per_layer[name] += (last_column - first_column) * (last_row - first_row + 1)
        elif direction == "VERTICAL" and last_row > first_row:
            usage[direction][first_row:last_row, first_column:last_column + 1] += 1
            per_layer[name] += (last_row - first_row) * (last_column - first_column + 1)
    share = numpy.maximum(usage["HORIZONTAL"] / tracks["HORIZONTAL"], usage["VERTICAL"] / tracks["VERTICAL"])

    # one layer per level, each row of GCells drawn as runs of equal level
    levels = numpy.minimum(numpy.floor(share * LEVELS).astype(int), LEVELS)
    drawing = picture.Picture()
    for level in range(1, LEVELS + 1):
        boxes = []
        for row in range(levels.shape[0]):
            marked = numpy.flatnonzero(levels[row] == level)
            if not len(marked):
                continue
            breaks = numpy.flatnonzero(numpy.diff(marked) > 1)
            for start, end in zip(numpy.r_[marked[0], marked[breaks + 1]], numpy.r_[marked[breaks], marked[-1]]):
                boxes.append((columns[start], rows[row], columns[end + 1], rows[row + 1]))
        if boxes:
            drawing.boxes(boxes, picture.heat((level + 0.5) / LEVELS if level < LEVELS else 1.5))
    picture.outline(drawing, records, TEXT)

    overflowing = []
    for report in args.report:
        overflowing += read_report(report)
    if overflowing:
        drawing.boxes([box for box, _ in overflowing], OVERFLOW, picture.HOLLOW, 1)

    legend = [(f"{10 * level}-{10 * level + 10}%", picture.heat((level + 0.5) / LEVELS))
              for level in range(1, LEVELS)]
    legend.append(("over 100%", picture.heat(1.5)))
    if args.report:
        legend.append((f"overflow ({len(overflowing)} GCells)", OVERFLOW))
    drawing.legend(legend, die[0], die[1] - 3.0, TEXT, die[2] - die[0])
    drawing.text(f"global-route usage per GCell, busier direction of {LAYERS[0]} to {LAYERS[-1]}, "
                 f"{pathlib.Path(args.odb).name}", die[0], die[3] + 2.5, TEXT, picture.LEFT, 0x606060)
    drawing.extent += picture.kdb.DBox(die[0], die[3], die[2], die[3] + 2.5 + TEXT)
    width_px, height_px = drawing.save(args.png, args.width)

    print(f"{args.png}: {width_px} x {height_px} px, {share.shape[1]} x {share.shape[0]} GCells, "
          f"{len(guides)} guides on {LAYERS[0]} to {LAYERS[-1]}")
    for name in LAYERS:
        print(f"  {name} {layers[name][0].lower():10} {per_layer[name]:9} edges used")
    print(f"  GCells over 90%: {int((share > 0.9).sum())}, over 100%: {int((share > 1.0).sum())}, "
          f"highest {100 * share.max():.0f}%")
    if args.report:
        print(f"  overflowing GCells in the report: {len(overflowing)}, total overflow "
              f"{sum(overflow for _, overflow in overflowing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
