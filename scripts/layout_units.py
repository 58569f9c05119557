#!/usr/bin/env python3
"""Draws a placed or routed database with every unit in its own colour, the macros outlined and named, and the
ports marked on the west and east edges. Fill and taps are left out."""

import argparse
import collections
import fnmatch
import pathlib
import sys

import layout_dump
import picture

# units in the order of the data flow, each found by the names of its registers and memories
UNITS = [
    ("clock tree", 0x303030, ["clkbuf*", "clkload*", "*_clkbuf"]),
    ("input stage", 0x1f77b4, ["u_in_stage.*"]),
    ("forward FFT", 0x17becf, ["u_fft.*"]),
    ("pair register file", 0xd62728, ["u_pair_path.u_pair_rf.*"]),
    ("pair path", 0xff7f0e, ["u_pair_path.*"]),
    ("coefficient banks", 0xbcbd22, ["u_coef_banks.*", "u_coef_mem_*"]),
    ("inverse FFT", 0x2ca02c, ["u_ifft.*"]),
    ("output stage", 0x9467bd, ["u_out_stage.*", "u_out_mem*"]),
    ("solver register file", 0x8c564b, ["u_solver.u_solver_rf.*"]),
    ("solver", 0xe377c2, ["u_solver.*", "u_pilot_mem*"]),
    ("APB and resets", 0x7f7f7f, ["u_apb_*", "u_core_reset.*", "u_clk_reset_sync.*", "u_pclk_reset_sync.*"]),
]
UNMATCHED = ("not traced", 0xc8c8c8)
SUPPLIES = {"VDD", "VSS"}

PORT_GROUPS = [
    ("clocks, resets", 0x000000, ["clk", "rst_n", "pclk", "presetn"]),
    ("frame input", 0x1f77b4, ["in_*"]),
    ("APB", 0x7f7f7f, ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]),
    ("test", 0x9a6324, ["scan_*", "test_mode"]),
    ("sub-DAC outputs", 0x9467bd, ["out_even_*", "out_odd_*"]),
]
TEXT = 3.4
TICK = 3.0


def unit_of(name):
    for unit, _, patterns in UNITS:
        if any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            return unit
    return None


def trace(cells, macros, pins, drivers):
    """Synthesis keeps the names of registers only, so every other cell takes the unit that most of the cells and
    memories it drives belong to, and failing that the unit of the cells that drive it."""
    units = {name: unit_of(name) for name in list(cells) + macros}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for inst, connections in pins.items():
        for net in connections.values():
            if net in SUPPLIES:
                continue
            driver = drivers.get(net)
            if driver and driver != inst:
                loads[driver].append(inst)
                inputs[inst].append(driver)
    for neighbours in (loads, inputs):
        open_cells = [name for name in cells if units[name] is None]
        while open_cells:
            found = {}
            for name in open_cells:
                votes = collections.Counter(units[other] for other in neighbours[name]
                                            if units.get(other) not in (None, "clock tree"))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            units.update(found)
            open_cells = [name for name in open_cells if name not in found]
    return {name: units[name] for name in cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1200, help="width in pixels")
    args = parser.parse_args()

    records = layout_dump.run(args.odb, fill=False)
    cells = {}
    macros = []
    pins = collections.defaultdict(dict)
    drivers = {}
    ports = []
    die = None
    for fields in records:
        if fields[0] == "DIE":
            die = layout_dump.box(fields[1:5])
        elif fields[0] == "INST" and fields[3] == "cell":
            cells[fields[1]] = layout_dump.box(fields[6:10])
        elif fields[0] == "INST" and fields[3] == "macro":
            macros.append(fields[1])
        elif fields[0] == "PIN":
            pins[fields[1]][fields[2]] = fields[3]
        elif fields[0] == "DRIVER":
            drivers[fields[1]] = fields[2]
        elif fields[0] == "PORT" and fields[2] not in ("POWER", "GROUND") and fields[4] != "-":
            ports.append((fields[1], layout_dump.box(fields[5:9])))
    if die is None or not cells:
        raise SystemExit(f"{args.odb}: no die or no standard cells")

    # cells by unit
    units = trace(cells, macros, pins, drivers)
    drawing = picture.Picture()
    counts = collections.Counter(units.values())
    legend = []
    for unit, colour, _ in UNITS + [(*UNMATCHED, [])]:
        key = None if unit == UNMATCHED[0] else unit
        boxes = [cells[name] for name, found in units.items() if found == key]
        if boxes:
            drawing.boxes(boxes, colour)
            legend.append((unit, colour))
    picture.outline(drawing, records, TEXT)

    # ports on the west and east edges, one tick each
    labels = []
    for group, colour, patterns in PORT_GROUPS:
        for side in ("west", "east"):
            members = []
            for name, box in ports:
                base = name.split("[")[0]
                on_west = abs(box[0] - die[0]) < abs(box[2] - die[2])
                if (side == "west") == on_west and any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
                    members.append(box)
            if not members:
                continue
            middles = [(box[1] + box[3]) / 2 for box in members]
            if side == "west":
                ticks = [(die[0] - TICK, y - 0.15, die[0], y + 0.15) for y in middles]
            else:
                ticks = [(die[2], y - 0.15, die[2] + TICK, y + 0.15) for y in middles]
            drawing.boxes(ticks, colour)
            labels.append((side, sum(middles) / len(middles), group, colour))

    # labels beside the ticks, kept a line apart
    for side in ("west", "east"):
        placed = []
        for _, y, group, colour in sorted(label for label in labels if label[0] == side):
            y = max([y] + [other + 1.3 * TEXT for other in placed])
            placed.append(y)
            if side == "west":
                drawing.text(group, die[0] - TICK - 1.0, y, TEXT, picture.RIGHT, colour)
            else:
                drawing.text(group, die[2] + TICK + 1.0, y, TEXT, picture.LEFT, colour)

    margin = TICK + 1.0 + max(len(group) for group, _, _ in PORT_GROUPS) * TEXT * picture.WIDTH
    drawing.extent += picture.kdb.DBox(die[0] - margin, die[1], die[2] + margin, die[3])
    drawing.legend(legend, die[0] - margin, die[1] - 3.0, TEXT, die[2] - die[0] + 2 * margin)
    drawing.text(pathlib.Path(args.odb).name, die[2] + margin, die[3] + 2.5, TEXT, picture.RIGHT, 0x606060)
    drawing.extent += picture.kdb.DBox(die[2], die[3], die[2] + margin, die[3] + 2.5 + TEXT)
    width, height = drawing.save(args.png, args.width)

    total = len(units)
    print(f"{args.png}: {width} x {height} px, {total} cells")
    for unit, _, _ in UNITS + [(*UNMATCHED, [])]:
        key = None if unit == UNMATCHED[0] else unit
        print(f"  {unit:22} {counts.get(key, 0):7} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
