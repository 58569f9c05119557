#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import subprocess
import sys
import tempfile
import tkinter
import tomllib
from pathlib import Path

TOLERANCE = 1e-4

faults = []
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def fault(text):
    faults.append(text)
    say(f"FAULT {text}")


def plain(name):
    return name.replace("\\", "")


def base_and_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def bit_ranges(bits):
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else str(low) for low, high in reversed(spans))


def group_names(names):
    groups = {}
    for name in names:
        base, bit = base_and_bit(name)
        groups.setdefault(base, []).append(bit)
    return " ".join(base if None in bits else f"{base}[{bit_ranges(bits)}]" for base, bits in groups.items())


# lef

def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", path.read_text()).split()
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(owner):
        nonlocal position
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                numbers = [float(word) for word in words[1:] if word != "MASK"][1 if "MASK" in words else 0:]
                xs, ys = numbers[0::2], numbers[1::2]
                owner.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
            else:
                raise ValueError(f"unparsed statement {' '.join(words)}")
        position += 1

    macros = {}
    while position < len(tokens):
        word = tokens[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            position = tokens.index("UNITS", position + 1) + 1
        elif word == "END" and tokens[position + 1] == "LIBRARY":
            break
        elif word == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = macros[name] = {"pins": {}, "obstructions": {}}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PIN":
                    pin_name = plain(tokens[position + 1])
                    position += 2
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "shapes": {}}
                    while not (tokens[position] == "END" and plain(tokens[position + 1]) == pin_name):
                        if tokens[position] == "PORT":
                            position += 1
                            shapes(pin["shapes"])
                            continue
                        words = statement()
                        if words[0] in ("DIRECTION", "USE"):
                            pin[words[0].lower()] = words[1]
                        elif words[0] != "SHAPE" and not words[0].startswith("ANTENNA"):
                            raise ValueError(f"unparsed statement in pin {pin_name}: {' '.join(words)}")
                    position += 2
                elif tokens[position] == "OBS":
                    position += 1
                    shapes(macro["obstructions"])
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                        raise ValueError(f"unparsed statement in macro {name}: {' '.join(words)}")
            position += 2
        else:
            raise ValueError(f"unparsed statement {' '.join(tokens[position:position + 4])}")
    return macros


def edges_of(rects, width, height):
    found = set()
    for x1, y1, x2, y2 in rects:
        if x1 <= TOLERANCE:
            found.add("west")
        if x2 >= width - TOLERANCE:
            found.add("east")
        if y1 <= TOLERANCE:
            found.add("south")
        if y2 >= height - TOLERANCE:
            found.add("north")
    return found


def inside(rect, others):
    return any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3] for o in others)


def check_lef(path, limits):
    macros = read_lef(path)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} macros, expected one")
    (top, macro), = macros.items()
    width, height = macro["size"]
    say(f"lef {path}: macro {top}, {width:g} x {height:g} um")

    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    rows = {}
    for name, pin in signals.items():
        rects = [rect for layer_rects in pin["shapes"].values() for rect in layer_rects]
        edges = edges_of(rects, width, height)
        edge = "/".join(sorted(edges)) or "none"
        if edges & {"north", "south"} or not edges:
            fault(f"lef pin {name} on edge {edge}, only west and east carry pins")
        key = (edge, pin["direction"], "/".join(sorted(pin["shapes"])))
        rows.setdefault(key, []).append(name)
    for (edge, direction, layers), names in sorted(rows.items()):
        say(f"  {edge:5} {direction.lower():6} {layers:5} {len(names):3}  {group_names(names)}")
    for edge in ("west", "east"):
        count = sum(len(names) for key, names in rows.items() if key[0] == edge)
        say(f"  {edge} edge: {count} pins")

    routing = int(limits["routing"]["top_layer"].lstrip("M"))
    required = [f"M{index}" for index in range(1, routing + 1)]
    present = sorted(macro["obstructions"], key=lambda layer: (not layer.startswith("M"), layer))
    say(f"  obstructions on {' '.join(present)}")
    extents = {}
    for layer in present:
        rects = macro["obstructions"][layer]
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        extents.setdefault(box, []).append(layer)
    for (x1, y1, x2, y2), layers in extents.items():
        say(f"    x {x1:g} to {x2:g}, y {y1:g} to {y2:g} um on {len(layers)} layers")
    for layer in required:
        if layer not in macro["obstructions"]:
            fault(f"lef obstruction missing on {layer}, the routing layers are M1 to M{routing}")
    covered = sum(1 for pin in signals.values() for layer, rects in pin["shapes"].items()
                  for rect in rects if inside(rect, macro["obstructions"].get(layer, [])))
    say(f"  signal pin shapes lying inside the obstruction of their own layer: {covered}")

    supply_layer = limits["routing"]["top_supply_layer"]
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            fault(f"lef has no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = sorted(pin["shapes"])
        count = sum(len(rects) for rects in pin["shapes"].values())
        say(f"  supply {name} {pin['use'].lower()} on {' '.join(layers)}, {count} shapes")
        if layers != [supply_layer]:
            fault(f"lef supply {name} on {' '.join(layers)}, expected {supply_layer} only")
    return top, {name: pin["direction"].lower() for name, pin in macro["pins"].items()}


# constraints
# The SDC is evaluated in a plain Tcl interpreter whose constraint commands only record their arguments.
# at_mean_arrival names the clock alone, because the mean arrival comes from the integration notes.

def read_constraints(path):
    tcl = tkinter.Tcl()
    found = {"clocks": {}, "input": {}, "output": {}, "max_delay": {}, "case": {}, "load": None}

    def options(arguments, flags):
        values, rest, index = {}, [], 0
        while index < len(arguments):
            word = arguments[index]
            if word in flags:
                values[word] = True
            elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                values[word] = arguments[index + 1]
                index += 1
            else:
                rest.append(word)
            index += 1
        return values, rest

    def objects(kind, *arguments):
        patterns = tcl.splitlist(arguments[-1]) if arguments else []
        return " ".join(f"{kind}:{pattern}" for pattern in patterns)

    def names(text, kind):
        return [item.split(":", 1)[1] for item in tcl.splitlist(text) if item.startswith(kind + ":")]

    def create_clock(*arguments):
        values, rest = options(arguments, ())
        found["clocks"][values["-name"]] = {"period": float(values["-period"]), "ports": names(rest[0], "port")}

    def set_clock_uncertainty(*arguments):
        values, rest = options(arguments, ("-setup", "-hold"))
        for clock in names(rest[1], "clock"):
            for side in ("setup", "hold"):
                if f"-{side}" in values:
                    found["clocks"][clock][side] = float(rest[0])

    def port_delay(kind):
        def command(*arguments):
            values, rest = options(arguments, ("-max", "-min", "-add_delay"))
            sides = [side for side in ("max", "min") if f"-{side}" in values] or ["max", "min"]
            for port in names(rest[1], "port"):
                entry = found[kind].setdefault(port, {"clock": values["-clock"]})
                if entry["clock"] != values["-clock"]:
                    raise ValueError(f"{port} has delays against two clocks")
                for side in sides:
                    entry[side] = float(rest[0])
        return command

    def set_max_delay(*arguments):
        values, rest = options(arguments, ("-ignore_clock_latency",))
        for port in names(values.get("-from", ""), "port"):
            found["max_delay"][port] = float(rest[0])

    def set_case_analysis(value, ports):
        for port in names(ports, "port"):
            found["case"][port] = value

    def set_load(value, ports):
        found["load"] = float(value)

    def source(file):
        if not file.endswith("/signoff/sdc.tcl"):
            raise ValueError(f"unexpected source {file}")

    commands = {
        "get_ports": lambda *a: objects("port", *a),
        "get_clocks": lambda *a: objects("clock", *a),
        "all_inputs": lambda: "port:*",
        "all_outputs": lambda: "port:*",
        "get_lib_cells": lambda *a: "",
        "at_mean_arrival": lambda clock: f"-clock {clock}",
        "create_clock": create_clock,
        "set_clock_uncertainty": set_clock_uncertainty,
        "set_input_delay": port_delay("input"),
        "set_output_delay": port_delay("output"),
        "set_max_delay": set_max_delay,
        "set_case_analysis": set_case_analysis,
        "set_load": set_load,
        "set_driving_cell": lambda *a: "",
        "set_timing_derate": lambda *a: "",
        "set_false_path": lambda *a: "",
        "source": source,
    }
    for name, command in commands.items():
        tcl.createcommand(name, command)
    tcl.eval("rename unknown {}")
    tcl.evalfile(str(path))
    return found


def port_delay(table, port):
    for pattern, entry in table.items():
        if fnmatch.fnmatchcase(port, pattern):
            return entry
    return None


def limit_for(limits, port, key):
    base = base_and_bit(port)[0]
    for entry in limits["timing"].get("port", []):
        if "func" in entry.get("modes", []) and key in entry:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in entry["name"]):
                return entry[key]
    return None


def derive_budgets(sdc_path, limits_path, limits, ports):
    sdc = read_constraints(sdc_path)
    say(f"budgets from {sdc_path}, each checked against {limits_path}")
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if "func" in entry["modes"]:
            for name in entry["name"]:
                clocks[name] = entry
    for name, clock in sdc["clocks"].items():
        spec = clocks.get(name)
        if not spec:
            fault(f"clock {name} has no functional entry in the limits")
            continue
        expected = (spec["period_ns"] * 1000, spec["uncertainty_ns"][1] * 1000, spec["uncertainty_ns"][0] * 1000)
        actual = (clock["period"], clock.get("setup", 0.0), clock.get("hold", 0.0))
        say(f"  {name}: period {actual[0]:g} ps, uncertainty {actual[1]:g} ps setup and {actual[2]:g} ps hold")
        if any(abs(a - e) > 0.5 for a, e in zip(actual, expected)):
            fault(f"clock {name} in the SDC {actual} differs from the limits {expected}")

    budgets, mismatches = {}, {}
    for port, direction in ports.items():
        kind = direction if direction in ("input", "output") else None
        entry = port_delay(sdc[kind], port) if kind else None
        if entry:
            spec = limit_for(limits, port, f"{kind}_ns")
            if spec is None or abs(spec[1] * 1000 - entry["max"]) > 0.5 or abs(spec[0] * 1000 - entry["min"]) > 0.5:
                key = f"{kind} delay {entry['min']:g}/{entry['max']:g} ps in the SDC, {spec} ns in the limits"
                mismatches.setdefault(key, []).append(port)
            budgets[port] = dict(entry, kind=kind)
        elif port_delay(sdc["max_delay"], port) is not None:
            bound = port_delay(sdc["max_delay"], port)
            if abs(bound - limits["timing"]["max_delay_ns"] * 1000) > 0.5:
                key = f"max delay {bound:g} ps in the SDC, {limits['timing']['max_delay_ns']} ns in the limits"
                mismatches.setdefault(key, []).append(port)
            budgets[port] = {"kind": "max_delay", "bound": bound}
    for key, names in mismatches.items():
        fault(f"{group_names(names)}: {key}")
    held = [port for port in ports if port_delay(sdc["case"], port) is not None]
    load = sdc["load"]
    spec_load = next((entry["load_ff"] for entry in limits["timing"]["port"] if "load_ff" in entry), None)
    if load is None or spec_load is None or abs(load - spec_load) > 1e-6:
        fault(f"output load {load} fF in the SDC, {spec_load} fF in the limits")
    say(f"  output load {load:g} fF; held by case analysis: {group_names(held) or 'none'}")
    for kind, label in (("input", "setup at most"), ("output", "clock to output at most")):
        seen = {}
        for port, budget in budgets.items():
            if budget["kind"] == kind:
                clock = sdc["clocks"][budget["clock"]]
                limit = clock["period"] - clock["setup"] - budget["max"]
                seen.setdefault((budget["clock"], budget["max"], budget["min"], limit), []).append(port)
        for (clock, high, low, limit), names in seen.items():
            say(f"  {kind} {high:g}/{low:g} ps against {clock}: {label} {sdc['clocks'][clock]['period']:g} - "
                f"{sdc['clocks'][clock]['setup']:g} - {high:g} = {limit:g} ps from the mean arrival, "
                f"{len(names)} port{'s' if len(names) > 1 else ''}")
    for port, budget in budgets.items():
        if budget["kind"] == "max_delay":
            say(f"  {port}: at most {budget['bound']:g} ps to its synchroniser (set_max_delay)")
    return sdc, budgets, held


# integration notes

def mean_arrivals(path):
    text = path.read_text().splitlines()
    for start, line in enumerate(text):
        if line.strip() != ".. list-table::":
            continue
        rows = []
        for row_line in text[start + 1:]:
            if row_line.strip() and not row_line.startswith(" "):
                break
            match = re.match(r"\s*(\* )?- (.*)", row_line)
            if match and match[1]:
                rows.append([match[2].strip()])
            elif match and rows:
                rows[-1].append(match[2].strip())
        if rows and rows[0][0] == "clock" and len(rows[0]) > 1 and \
                all(re.fullmatch(r"[A-Z]{2} \(ps\)", cell) for cell in rows[0][1:]):
            corners = [cell.split()[0].lower() for cell in rows[0][1:]]
            return {row[0].strip("`"): dict(zip(corners, map(float, row[1:]))) for row in rows[1:]}
    raise ValueError(f"{path} has no table of mean clock arrivals by corner")


# liberty

def read_liberty(path):
    root = {"kind": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            stack.pop()
            continue
        group = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_attribute = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if group:
            node = {"kind": group[1], "args": group[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif simple:
            stack[-1]["attributes"][simple[1]] = simple[2].strip('"')
        elif complex_attribute:
            stack[-1]["attributes"][complex_attribute[1]] = complex_attribute[2]
        else:
            raise ValueError(f"{path} line {number} not parsed: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path} ends inside a group")
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text.replace('"', " "))]


def table_at(table, templates, load):
    values = numbers(table["attributes"]["values"])
    if table["args"] == "scalar":
        return values[0]
    template = templates[table["args"]]
    if template.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template:
        raise ValueError(f"table template {table['args']} is not indexed by the output load alone")
    index = numbers(table["attributes"].get("index_1", template["index_1"]))
    if len(index) != len(values):
        raise ValueError(f"table {table['kind']} has {len(values)} values for {len(index)} loads")
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    return values[left] + (values[right] - values[left]) * (load - index[left]) / (index[right] - index[left])


ROLES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "Reg Clk to Q",
         "min_clock_tree_path": "min clock tree path", "max_clock_tree_path": "max clock tree path"}
GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def model_arcs(library, load):
    templates = {node["args"]: node["attributes"] for node in library["groups"] if node["kind"] == "lu_table_template"}
    for node in library["groups"]:
        if node["kind"] not in ("lu_table_template", "cell", "operating_conditions", "type"):
            raise ValueError(f"library group {node['kind']} not read")
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")
    pins, arcs = {}, []
    # a bus holds the pins of its bits
    members = []
    for node in cells[0]["groups"]:
        if node["kind"] == "bus":
            for pin in node["groups"]:
                if pin["kind"] != "pin":
                    raise ValueError(f"bus {node['args']} group {pin['kind']} not read")
                members.append(pin)
        else:
            members.append(node)
    for pin in members:
        name = plain(pin["args"])
        if pin["kind"] == "pg_pin":
            pins[name] = f"pg_pin {pin['attributes'].get('pg_type')}"
            continue
        if pin["kind"] != "pin":
            raise ValueError(f"cell group {pin['kind']} not read")
        pins[name] = pin["attributes"]["direction"]
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                raise ValueError(f"pin {name} group {timing['kind']} not read")
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in ROLES:
                raise ValueError(f"pin {name} timing type {kind} not read")
            tables = {}
            for table in timing["groups"]:
                if table["kind"] not in GROUPS:
                    raise ValueError(f"pin {name} table {table['kind']} not read")
                tables[table["kind"]] = table
            if kind in ("setup_rising", "hold_rising"):
                values = [max(numbers(tables[key]["attributes"]["values"])) for key in tables]
            else:
                values = [table_at(tables[key], templates, load) for key in ("cell_rise", "cell_fall") if key in tables]
            if not values:
                raise ValueError(f"pin {name} {kind} arc has no values")
            related = plain(timing["attributes"].get("related_pin", "-"))
            arcs.append({"from": related, "to": name, "role": ROLES[kind], "values": values})
    return cells[0]["args"], pins, arcs


def run_sta(script, sta, timeout):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", file.name], capture_output=True,
                                text=True, timeout=timeout)
    output = result.stdout + result.stderr
    if result.returncode:
        raise RuntimeError(f"sta exited with {result.returncode}: {output.strip()[-300:]}")
    return output


STA_ARCS = """\
read_liberty {%s}
foreach cell [get_lib_cells */*] {
  puts [list cell [$cell name]]
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    if {$from ne "NULL"} { set from [$from name] } else { set from - }
    puts [list arc $from [[$set to] name] [$set role]]
  }
}
"""

STA_BIND = """\
read_liberty {%s}
read_verilog {%s}
link_design read_views_parent
foreach pin [get_pins block/*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} { puts [list bound [get_property $pin lib_pin_name]] }
}
puts done
"""


def sta_arcs(path, sta, timeout):
    output = run_sta(STA_ARCS % path, sta, timeout)
    noise = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
    arcs, cells = [], []
    tcl = tkinter.Tcl()
    for line in output.splitlines():
        if line.startswith(("arc ", "cell ")):
            words = tcl.splitlist(line)
            if words[0] == "cell":
                cells.append(words[1])
            else:
                arcs.append((plain(words[1]), plain(words[2]), words[3]))
    return cells, arcs, noise


def sta_binding(path, top, directions, sta, timeout):
    names = [name for name, direction in directions.items() if direction in ("input", "output")]
    with tempfile.NamedTemporaryFile("w", suffix=".v") as file:
        ports = ", ".join(f"p{index}" for index in range(len(names)))
        file.write(f"module read_views_parent ({ports});\n")
        for index, name in enumerate(names):
            file.write(f"  {directions[name]} p{index};\n")
        # bits of a bus are connected as the bus, as an integrator's netlist would
        buses = {}
        for index, name in enumerate(names):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match[1], []).append((int(match[2]), index))
            else:
                buses[name] = None
        terms = []
        for name, bits in buses.items():
            if bits is None:
                terms.append(f".{name} (p{names.index(name)})")
            else:
                terms.append(f".{name} ({{{', '.join(f'p{index}' for _, index in sorted(bits, reverse=True))}}})")
        connections = ", ".join(terms)
        file.write(f"  {top} block ({connections});\nendmodule\n")
        file.flush()
        output = run_sta(STA_BIND % (path, file.name), sta, timeout)
    if not re.search(r"^done$", output, re.M):
        raise RuntimeError(f"binding session did not finish: {output.strip()[-300:]}")
    tcl = tkinter.Tcl()
    bound = {plain(tcl.splitlist(line)[1]) for line in output.splitlines() if line.startswith("bound ")}
    return bound, names


def check_liberty(corner, path, top, directions, sdc, budgets, held, arrivals, args):
    library = read_liberty(path)
    cell, pins, arcs = model_arcs(library, sdc["load"])
    attributes = library["attributes"]
    say(f"liberty {corner} {path}: cell {cell}, {attributes.get('nom_voltage')} V, "
        f"{attributes.get('nom_temperature')} C, {len(pins)} pins, {len(arcs)} arcs")
    if cell != top:
        fault(f"{corner} model cell {cell} is not the LEF macro {top}")

    cells, arcs_seen, noise = sta_arcs(path, args.sta, args.timeout)
    for line in noise:
        fault(f"{corner} sta while loading: {line}")
    expected = sorted((arc["from"], arc["to"], arc["role"]) for arc in arcs)
    if cells != [top] or sorted(arcs_seen) != expected:
        fault(f"{corner} sta lists cells {cells} and {len(arcs_seen)} arcs, the file holds {len(expected)} arcs")
    else:
        say(f"  sta session: loaded cleanly, {len(arcs_seen)} arcs match the file")

    supplies = [name for name, direction in directions.items() if direction not in ("input", "output")]
    for name in sorted((set(pins) ^ set(directions)) - set(supplies)):
        fault(f"{corner} pin {name} is in {'the model' if name in pins else 'the LEF'} only")
    for name in sorted((set(pins) & set(directions)) - set(supplies)):
        if pins[name] != directions[name]:
            fault(f"{corner} pin {name} is {pins[name]} in the model and {directions[name]} in the LEF")
    listed = " ".join(f"{name} {pins.get(name, 'absent')}" for name in supplies)
    say(f"  supply pins in the model: {listed}")

    bound, wanted = sta_binding(path, top, directions, args.sta, args.timeout)
    say(f"  parent netlist naming every LEF signal pin: {len(bound & set(wanted))} of {len(wanted)} "
        "connections bind to the model")
    unbound = [name for name in wanted if name not in bound]
    if unbound:
        fault(f"{corner} model leaves {len(unbound)} ports of a parent netlist unbound: {group_names(unbound)}")

    tree = {}
    for arc in arcs:
        if "clock tree" in arc["role"]:
            tree.setdefault(arc["to"], []).extend(arc["values"])
    for clock in sdc["clocks"]:
        port = sdc["clocks"][clock]["ports"][0]
        mean = arrivals.get(clock, {}).get(corner)
        if mean is None:
            fault(f"no mean arrival of {clock} at {corner} in the integration notes")
            continue
        low, high = min(tree.get(port, [0])), max(tree.get(port, [0]))
        note = "" if low <= mean <= high else ", outside the model's insertion range"
        say(f"  {clock}: model insertion {low:.1f} to {high:.1f} ps, mean arrival {mean:g} ps (integration notes){note}")

    constraints = {}
    for arc in arcs:
        constraints.setdefault((arc["to"], arc["role"]), []).extend(arc["values"])
    rows = {}
    unchecked = []
    for port in directions:
        budget = budgets.get(port)
        if not budget:
            continue
        setup = constraints.get((port, "setup"))
        hold = constraints.get((port, "hold"))
        delay = constraints.get((port, "Reg Clk to Q"))
        if budget["kind"] == "max_delay":
            if not setup:
                unchecked.append(port)
                continue
            clock_port = next(arc["from"] for arc in arcs if arc["to"] == port and arc["role"] == "setup")
            figure = max(setup) + max(tree[clock_port])
            status = "ok" if figure <= budget["bound"] else "FAIL"
            say(f"  {port}: setup {max(setup):.1f} ps plus the model's largest insertion {max(tree[clock_port]):.1f} ps "
                f"= {figure:.1f} ps, at most {budget['bound']:g} {status}")
            if status == "FAIL":
                fault(f"{corner} {port} reaches its synchroniser in at most {figure:.1f} ps, over {budget['bound']:g}")
            continue
        clock = sdc["clocks"][budget["clock"]]
        mean = arrivals[budget["clock"]][corner]
        period = clock["period"] - clock["setup"] - budget["max"]
        if budget["kind"] == "input":
            if not setup:
                unchecked.append(port)
                continue
            late = max(setup) + mean
            early = max(hold) + clock["hold"] - mean - budget["min"] if hold else None
            margins = [period - late] + ([-early] if early is not None else [])
            figures = (min(setup), max(setup), min(hold or [0]), max(hold or [0]))
        else:
            if not delay:
                unchecked.append(port)
                continue
            margins = [period - (max(delay) - mean), min(delay) - mean - budget["min"] - clock["hold"]]
            figures = (min(delay), max(delay))
        status = "ok" if min(margins) >= 0 else "FAIL"
        key = (budget["kind"], base_and_bit(port)[0], budget["clock"], status)
        rows.setdefault(key, []).append((port, figures, margins))
    for (kind, base, clock, status), entries in sorted(rows.items(), key=lambda item: item[0][:2]):
        names = group_names([entry[0] for entry in entries])
        late = min(entry[2][0] for entry in entries)
        early = min(entry[2][1] for entry in entries) if all(len(entry[2]) > 1 for entry in entries) else None
        spans = [(min(entry[1][index] for entry in entries), max(entry[1][index] for entry in entries))
                 for index in range(len(entries[0][1]))]
        if kind == "input":
            figures = f"setup {spans[0][0]:.1f} to {spans[1][1]:.1f}"
            if early is not None:
                figures += f", hold {spans[2][0]:.1f} to {spans[3][1]:.1f}"
        else:
            figures = f"clock to output {spans[0][0]:.1f} to {spans[1][1]:.1f}"
        early_text = f", hold margin {early:.1f}" if early is not None else ", no hold arc"
        say(f"  {kind:6} {names:24} {clock:4} {figures} ps; setup margin {late:.1f}{early_text} ps  {status}")
        if status == "FAIL":
            fault(f"{corner} {kind} {names} misses its budget against {clock} (setup margin {late:.1f} ps"
                  f"{early_text} ps)")
    if unchecked:
        say(f"  ports with a budget but no arc: {group_names(unchecked)} "
            f"(held by case analysis: {group_names(set(unchecked) & set(held)) or 'none'})")
    return set(unchecked)


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back as an integrator would")
    parser.add_argument("views", nargs="?", default="build/views", type=Path)
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--ss", type=Path)
    parser.add_argument("--ff", type=Path)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/ghaghara.limits.toml"))
    parser.add_argument("--notes", type=Path, default=Path("doc/integration.rst"))
    parser.add_argument("--report", type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    lef = args.lef or args.views / "ghaghara.lef"
    models = {"ss": args.ss or args.views / "ghaghara_ss.lib", "ff": args.ff or args.views / "ghaghara_ff.lib"}

    failures = (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError, StopIteration, RuntimeError,
                subprocess.TimeoutExpired, tkinter.TclError, tomllib.TOMLDecodeError)
    try:
        for path in [lef, args.sdc, args.limits, args.notes]:
            if not path.is_file():
                raise FileNotFoundError(f"{path} is missing")
        limits = tomllib.loads(args.limits.read_text())
        top, directions = check_lef(lef, limits)
        sdc, budgets, held = derive_budgets(args.sdc, args.limits, limits, directions)
        arrivals = mean_arrivals(args.notes)
        say(f"mean clock arrivals from {args.notes}: " +
            ", ".join(f"{clock} {corner} {value:g} ps" for clock, corners in arrivals.items()
                      for corner, value in corners.items() if corner in models))
        say("port checks: setup arc plus mean arrival within the budget, hold arc plus hold uncertainty within the")
        say("  mean arrival plus the minimum input delay, clock to output less mean arrival within the budget and")
        say("  at least the minimum output delay plus hold uncertainty; the model has one delay per output arc,")
        say("  which serves both output checks")
    except failures as error:
        fault(f"could not read the LEF or the budgets, so no model was read: {type(error).__name__}: {error}")
        models = {}

    without = {}
    for corner, path in models.items():
        try:
            if not path.is_file():
                raise FileNotFoundError(f"{path} is missing")
            without[corner] = check_liberty(corner, path, top, directions, sdc, budgets, held, arrivals, args)
        except failures as error:
            fault(f"could not read the {corner} model: {type(error).__name__}: {error}")
    if len(without) == 2 and without["ss"] != without["ff"]:
        fault(f"ports without an arc differ between the corners: {group_names(without['ss'] ^ without['ff'])}")

    say(f"read_views: {len(faults)} faults" if faults else "read_views: no faults")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
