#!/usr/bin/env python3
"""Reports the placed standard-cell count against the planned 50,000 and the core utilisation against 53%. Both
are reported, not judged: the check fails only when a figure cannot be found."""

import sys

import layout_dump

PLANNED_CELLS = 50000
PLANNED_UTILISATION = 53.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main(odb):
    core = None
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    areas = dict.fromkeys(counts, 0.0)
    for fields in layout_dump.run(odb):
        if fields[0] == "CORE":
            core = layout_dump.box(fields[1:5])
        if fields[0] != "INST":
            continue
        group = layout_dump.group(fields)
        counts[group] += 1
        areas[group] += area(layout_dump.box(fields[6:10]))
    faults = []
    if core is None or area(core) <= 0:
        faults.append("the database has no core area")
    if not counts["cells"]:
        faults.append("the database has no standard cells")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("size check: FAIL")
        return 1

    core_area = area(core)
    print(f"{'group':8} {'count':>7} {'area um2':>10}")
    for group in counts:
        print(f"{group:8} {counts[group]:7} {areas[group]:10.1f}")
    print(f"core     {core_area:18.1f}")
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilisation = 100.0 * used / core_area
    print(f"placed standard cells {counts['cells']}, planned {PLANNED_CELLS} "
          f"({counts['cells'] / PLANNED_CELLS:.2f} of plan)")
    print(f"utilisation {utilisation:.1f}% (cells, taps and macros over the core), planned {PLANNED_UTILISATION:.0f}%")
    print("size check: PASS (figures reported, not judged)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_size.py DATABASE.odb")
    sys.exit(main(sys.argv[1]))
