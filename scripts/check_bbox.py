#!/usr/bin/env python3
"""Reports the bounding boxes of the two register files and of the logic that reads them, and fails unless each
file's box overlaps its readers' boxes."""

import fnmatch
import sys

import layout_dump

# Synthesis keeps the names of registers only, so each box is drawn around the unit's registers; the read
# multiplexers between them carry no unit name.
GROUPS = {
    "pair_rf": ["u_pair_path.u_pair_rf.*"],
    "pair_rf R1 operand registers (split_fwd)": ["u_pair_path.u_split_fwd.read_*"],
    "pair_rf R0 operand registers (ifft64 input)": ["u_pair_path.ifft_re*", "u_pair_path.ifft_im*"],
    "solver register file": ["u_solver.u_solver_rf.*"],
    "solver datapath": ["u_solver.*"],
}
EXCLUDE = {"solver datapath": ["u_solver.u_solver_rf.*"]}
PAIRS = [
    ("pair_rf", "pair_rf R1 operand registers (split_fwd)"),
    ("pair_rf", "pair_rf R0 operand registers (ifft64 input)"),
    ("solver register file", "solver datapath"),
]


def main(odb):
    boxes = {}
    counts = {}
    for fields in layout_dump.run(odb):
        if fields[0] != "INST" or fields[3] != "cell":
            continue
        name = fields[1]
        box = layout_dump.box(fields[6:10])
        for group, patterns in GROUPS.items():
            if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
                continue
            if any(fnmatch.fnmatch(name, pattern) for pattern in EXCLUDE.get(group, [])):
                continue
            counts[group] = counts.get(group, 0) + 1
            old = boxes.get(group, box)
            boxes[group] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    faults = []
    print(f"{'group':46} {'cells':>6} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}")
    for group in GROUPS:
        if group not in boxes:
            faults.append(f"no placed cell matches {group}")
            continue
        print(f"{group:46} {counts[group]:6} " + " ".join(f"{value:8.2f}" for value in boxes[group]))
    for first, second in PAIRS:
        if first in boxes and second in boxes:
            verdict = "overlap" if layout_dump.overlaps(boxes[first], boxes[second]) else "apart"
            print(f"{first} and {second}: {verdict}")
            if verdict == "apart":
                faults.append(f"{first} and {second} do not overlap")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"bounding-box check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_bbox.py PLACED.odb")
    sys.exit(main(sys.argv[1]))
