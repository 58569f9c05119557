#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan targets."""

import fnmatch
import re
import sys

import layout_dump

# utilisation counts cells, taps and macros over the core; the clock tree and hold repair still add up to 14%.
# Fill and decap cells are left out by name, as in scripts/check_size.py, so that the check reads a placed and a
# finished database alike.
UTILISATION_MAX = 53.0
UTILISATION_MIN = 53.0 / 1.14
FILL = re.compile(r"^(FILLER|DECAP)")
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
HALO = 2.0
# a memory flush with an edge may stand off it by less than one M4 track pitch, since its origin lies on that grid
FLUSH = 0.048
WEST = ["clk", "rst_n", "in_*", "pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*",
        "pready", "pslverr", "scan_en", "test_mode", "scan_in*", "scan_apb_in", "scan_apb_out"]
EAST = ["out_even_*", "out_odd_*", "scan_out*"]
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 8


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def main(odb):
    records = layout_dump.run(odb)
    settings = layout_dump.settings()
    faults = []
    die = core = None
    rows = []
    blockages = []
    insts = {}
    pins = {}
    drivers = {}
    swires = []
    wires = []
    ports = []
    for fields in records:
        tag = fields[0]
        if tag == "DIE":
            die = layout_dump.box(fields[1:5])
        elif tag == "CORE":
            core = layout_dump.box(fields[1:5])
        elif tag == "ROW":
            rows.append(layout_dump.box(fields[1:5]))
        elif tag == "BLOCKAGE":
            blockages.append((layout_dump.box(fields[1:5]), fields[5] == "1"))
        elif tag == "INST":
            insts[fields[1]] = {"master": fields[2], "kind": fields[3], "orient": fields[4], "status": fields[5],
                                "box": layout_dump.box(fields[6:10])}
        elif tag == "PIN":
            pins.setdefault(fields[1], {})[fields[2]] = fields[3]
        elif tag == "DRIVER":
            drivers[fields[1]] = fields[2]
        elif tag == "SWIRE":
            swires.append((fields[1], fields[2]))
        elif tag == "WIRE":
            wires.append(fields[1])
        elif tag == "PORT":
            ports.append(fields[1:])

    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    # outline
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    used = sum(area(inst["box"]) for inst in insts.values() if not FILL.match(inst["master"]))
    utilisation = 100.0 * used / area(core)
    print(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, utilisation {utilisation:.2f}%")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f}, not {ASPECT} within {ASPECT_TOLERANCE:.0%}")
    if not UTILISATION_MIN <= utilisation <= UTILISATION_MAX:
        faults.append(f"utilisation {utilisation:.2f}% outside {UTILISATION_MIN:.1f} to {UTILISATION_MAX:.1f}%")
    unplaced = [name for name, inst in insts.items() if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # macros
    macros = {name: inst for name, inst in insts.items() if inst["kind"] == "macro"}
    centre = (core[0] + core[2]) / 2
    third = width / 3
    expected = {"coef_mem_a": "north", "coef_mem_b": "south", "pilot_mem": None, "out_mem": "east"}
    for key, edge in expected.items():
        found = [name for name in macros if key in name]
        if len(found) != 1:
            faults.append(f"{len(found)} macros named like {key}")
            continue
        name = found[0]
        macro = macros[name]
        box = macro["box"]
        middle = (box[0] + box[2]) / 2
        print(f"macro {name} {macro['master']} {macro['orient']} at {box[0]:.3f} {box[1]:.3f}")
        if macro["orient"] not in ("R0", "MY"):
            faults.append(f"{name} is {macro['orient']}, not R0 or MY")
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED"):
            faults.append(f"{name} is {macro['status']}, not fixed")
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            faults.append(f"{name} leaves the core")
        flush = {"north": abs(box[3] - core[3]) < FLUSH, "south": abs(box[1] - core[1]) < FLUSH,
                 "east": abs(box[2] - core[2]) < FLUSH}
        if key.startswith("coef_mem"):
            if not core[0] + third <= box[0] and box[2] <= core[2] - third:
                faults.append(f"{name} is outside the centre third")
            facing = "MY" if middle < centre else "R0"
            if macro["orient"] != facing:
                faults.append(f"{name} has its pins away from the centre")
        if key == "pilot_mem" and not box[2] <= core[0] + third:
            faults.append(f"{name} is outside the west third")
        if key == "pilot_mem" and not (flush["north"] or flush["south"]):
            faults.append(f"{name} is flush with neither long edge")
        if key == "out_mem" and macro["orient"] != "R0":
            faults.append(f"{name} does not face west")
        if edge and not flush[edge]:
            faults.append(f"{name} is not flush with the {edge} edge")
    for first in macros:
        for second in macros:
            if first < second and layout_dump.overlaps(macros[first]["box"], macros[second]["box"]):
                faults.append(f"{first} overlaps {second}")

    # keep-outs: no row and no cell in a macro's halo, and a soft blockage in front of its pins
    for name, macro in macros.items():
        box = macro["box"]
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        if any(layout_dump.overlaps(halo, row) for row in rows):
            faults.append(f"a row runs into the halo of {name}")
        crowding = [other for other, inst in insts.items()
                    if inst["kind"] != "macro" and layout_dump.overlaps(halo, inst["box"])]
        if crowding:
            faults.append(f"{len(crowding)} cells in the halo of {name}, such as {crowding[0]}")
        pin_x = box[2] if macro["orient"] == "MY" else box[0]
        if not any(strip[0] <= pin_x <= strip[2] and strip[1] <= box[1] + 1 and box[3] - 1 <= strip[3] and soft
                   for strip, soft in blockages):
            faults.append(f"{name} has no soft blockage in front of its pins")

    # pins
    for name, kind, net, layer, *shape in ports:
        if layer == "-":
            faults.append(f"port {name} has no pin")
            continue
        pin = layout_dump.box(shape)
        if kind in ("POWER", "GROUND"):
            if layer != "M9":
                faults.append(f"supply pin {name} on {layer}, not M9")
            continue
        side = "west" if abs(pin[0] - die[0]) < FLUSH else "east" if abs(pin[2] - die[2]) < FLUSH else \
               "south" if abs(pin[1] - die[1]) < FLUSH else "north" if abs(pin[3] - die[3]) < FLUSH else "no"
        base = name.split("[")[0]
        wanted = "west" if any(fnmatch.fnmatch(base, pattern) for pattern in WEST) else \
                 "east" if any(fnmatch.fnmatch(base, pattern) for pattern in EAST) else None
        if wanted is None:
            faults.append(f"port {name} is not in the port table")
        elif side != wanted:
            faults.append(f"port {name} is on the {side} edge, not {wanted}")
        if layer_number(layer) > layer_number(SIGNAL_TOP):
            faults.append(f"port {name} on {layer}, above {SIGNAL_TOP}")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        if not top.startswith("M") or layer_number(top) > layer_number(SIGNAL_TOP):
            faults.append(f"flow setting {key} = {settings.get(key)} reaches above {SIGNAL_TOP}")
    for net, layer in swires:
        if layer in SUPPLY_LAYERS and net not in ("VDD", "VSS"):
            faults.append(f"{net} has special wiring on {layer}")
    supply_layers = {layer for net, layer in swires if net in ("VDD", "VSS")}
    if not SUPPLY_LAYERS <= supply_layers:
        faults.append(f"the grid has no straps on {sorted(SUPPLY_LAYERS - supply_layers)}")

    # scan
    scan_master = settings.get("scan_master")
    plain_flop = settings.get("plain_flop")
    unscanned = settings.get("unscanned_flops", "").split()
    scan_flops = {name for name, inst in insts.items() if inst["master"] == scan_master}
    # enables and chains are followed through the buffers that repair puts on long nets
    buffered = {}
    for name, inst in insts.items():
        if inst["master"].startswith("BUF") and "A" in pins.get(name, {}) and "Y" in pins.get(name, {}):
            buffered.setdefault(pins[name]["A"], []).append(pins[name]["Y"])

    def reach(net):
        found = [net]
        for item in found:
            found.extend(buffered.get(item, []))
        return found

    scan_enable = set(reach("scan_en"))
    test_enable = set(reach("test_mode"))
    for name, inst in insts.items():
        if inst["master"] == plain_flop and not any(fnmatch.fnmatch(name, pattern) for pattern in unscanned):
            faults.append(f"{name} is not scanned")
        if inst["master"].startswith("ICG") and pins.get(name, {}).get("SE") not in test_enable:
            faults.append(f"clock gate {name} has its test pin off test_mode")
    for name in scan_flops:
        if pins.get(name, {}).get("SE") not in scan_enable:
            faults.append(f"{name} has its scan enable off scan_en")
    by_input = {}
    for name in scan_flops:
        by_input.setdefault(pins.get(name, {}).get("SI"), []).append(name)

    port_nets = {fields[0]: fields[2] for fields in ports}
    net_ports = {fields[2]: fields[0] for fields in ports}

    # clock port of a flop, through the tree's buffers and the clock gates
    def clock_port(flop):
        net = pins.get(flop, {}).get("CLK")
        for _ in range(64):
            if net is None or net in net_ports:
                break
            driver = drivers.get(net)
            master = insts.get(driver, {}).get("master", "")
            net = pins[driver].get("CLK") if master.startswith("ICG") else \
                pins[driver].get("A") if master.startswith(("BUF", "CKINV", "INV")) else None
        return net_ports.get(net)

    visited = set()
    heads = [f"scan_in[{chain}]" for chain in range(CHAINS)] + ["scan_apb_in"]
    tails = [f"scan_out[{chain}]" for chain in range(CHAINS)] + ["scan_apb_out"]
    domains = ["clk"] * CHAINS + ["pclk"]
    for head, tail, domain in zip(heads, tails, domains):
        net = port_nets.get(head)
        length = 0
        strangers = []
        while True:
            following = [flop for item in reach(net) for flop in by_input.get(item, [])]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in visited:
                faults.append(f"chain from {head} loops at {flop}")
                break
            visited.add(flop)
            if clock_port(flop) != domain:
                strangers.append(flop)
            length += 1
            net = pins[flop].get("QN")
        print(f"chain {head} to {tail}: {length} flops")
        if port_nets.get(tail) not in reach(net):
            faults.append(f"chain from {head} does not end at {tail}")
        if length == 0:
            faults.append(f"chain from {head} is empty")
        if strangers:
            faults.append(f"{len(strangers)} flops on the {domain} chain from {head} are not clocked by {domain}, "
                          f"such as {strangers[0]} ({clock_port(strangers[0])})")
    # A net that keeps a port's name after the port moved to another net is written as that port in a netlist,
    # which then has two drivers on it.
    named_nets = {net for connections in pins.values() for net in connections.values()}
    for name, kind, net, *_ in ports:
        if net not in ("-", name) and name in named_nets:
            faults.append(f"port {name} is on net {net}, but another net named {name} remains")
    missing = scan_flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py PLACED.odb")
    sys.exit(main(sys.argv[1]))
