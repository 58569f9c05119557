"""Schedule model of the pair register file ports.

Checks every read and write of the fixed pair sequence for a pipeline of D
cycles from the first read of a pair to the write-back of its second entry,
and prints the largest D that meets every deadline."""

import sys

from numerics import PAIR_SEQUENCE, bitrev6

R1_START = 17


def check(depth):
    written_at = {bitrev6(p): p for p in range(64)}
    faults = []
    writes = {}
    for step, (first, second) in enumerate(PAIR_SEQUENCE):
        for offset, entry in enumerate((first, second)):
            read = R1_START + 2 * step + offset
            write = read + depth - 1
            if read < written_at[entry] + 1:
                faults.append(f"R1 reads entry {entry} at {read} before W0 writes it at {written_at[entry]}")
            if write > written_at[entry] + 63:
                faults.append(f"W1 writes entry {entry} at {write} after R0 reads it at {written_at[entry] + 64}")
            writes[write] = entry
    for cycle, entry in writes.items():
        for frame in (0, 64):
            w0 = cycle - frame
            if 0 <= w0 < 64 and bitrev6(w0) == entry:
                faults.append(f"W0 and W1 meet on entry {entry} at {cycle}")
    return faults


def main():
    planned = int(sys.argv[1]) if len(sys.argv) > 1 else 20
    largest = 0
    for depth in range(1, 64):
        if check(depth):
            break
        largest = depth
    print(f"largest pipeline depth meeting every deadline: {largest}")
    faults = check(planned)
    for fault in faults:
        print(fault)
    if faults or largest < planned:
        print(f"SCHEDULE FAIL at depth {planned}")
        return 1
    print(f"SCHEDULE PASS at depth {planned}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
