#!/usr/bin/env python3
"""Counts the placed standard cells by threshold voltage and fails when SLVT cells exceed their share. Only the
cells that leak are counted: macros, fill, decap and tap cells are left out, as in the size check."""

import sys

import layout_dump

SLVT_MAX = 0.25
SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def main(odb):
    counts = {}
    left_out = {}
    for fields in layout_dump.run(odb):
        if fields[0] != "INST":
            continue
        group = layout_dump.group(fields)
        if group != "cells":
            left_out[group] = left_out.get(group, 0) + 1
            continue
        flavour = next((vt for suffix, vt in SUFFIXES.items() if fields[2].endswith(suffix)), None)
        if flavour is None:
            raise SystemExit(f"cell {fields[2]} of {fields[1]} has no known threshold voltage")
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if not total:
        raise SystemExit("no standard cells placed")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {counts.get(flavour, 0):7} {100.0 * counts.get(flavour, 0) / total:6.2f}%")
    print("left out: " + ", ".join(f"{left_out.get(group, 0)} {group}" for group in ("macros", "fill", "taps")))
    share = counts.get("SLVT", 0) / total
    verdict = "PASS" if share <= SLVT_MAX else "FAIL"
    print(f"SLVT share {100 * share:.2f}% of {total} standard cells, limit {100 * SLVT_MAX:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_vt.py PLACED.odb")
    sys.exit(main(sys.argv[1]))
