#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: with scan_en and test_mode at 1 and both clocks at 100 MHz, a
random pattern is shifted through every chain, and each chain's output must repeat it exactly as many cycles later
as the chain has flops (inverted when the chain has an odd number of inversions)."""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(8)] + [("scan_apb_in", "scan_apb_out")]
SCAN_MASTER = re.compile(r"SDFH")
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
EXTRA_CYCLES = 256
SEED = 20241
VTS = ("LVT", "RVT", "SLVT")

# The kit's Liberty gives the clock gates no function, so read_liberty leaves them out. The latch opens while
# the clock is low, as in the cell.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

BENCH = """`timescale 1ns/1ps
module scan_tb;
{declarations}
  reg [{top}:0] pattern [0:{last}];
  integer cycle;
  integer log;

  ghaghara dut (
{connections}
  );

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("shift.txt", "w");
{setup}
    {drive} = pattern[0];
    for (cycle = 1; cycle <= {last}; cycle = cycle + 1) begin
      @(posedge clk);
      #2;
      $fwrite(log, "%b\\n", {sample});
      {drive} = pattern[cycle];
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    print("scan check: FAIL")
    sys.exit(1)


def run(command, log, cwd, seconds):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        tail = "\n  ".join((result.stdout + result.stderr).strip().splitlines()[-8:])
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  {tail}")
    return result.stdout


def write_netlist(odb, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {pathlib.Path(odb).resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], work / "write_netlist.log", ROOT, 900)


def parse_netlist(text):
    """Ports with their widths, and instances with their master and pin-to-net map. Escaped names lose their
    backslash, so that a port bit written as a scalar reads as scan_in[0]."""
    header = re.search(r"\bmodule\s+ghaghara\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        fail("the netlist has no module ghaghara")
    body = header.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    assigns = [(target.strip().lstrip("\\"), source.strip().lstrip("\\"))
               for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;",
                                                body, re.M)]
    return ports, instances, assigns


def trace(instances, assigns):
    """Each chain's flops in order, its inversion count and whether it reaches its output. An assign between two
    nets counts as a buffer."""
    instances = dict(instances)
    for index, (target, source) in enumerate(assigns):
        instances[f"assign {index}"] = ("BUF assign", {"A": source, "Y": target})
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI") and net:
                loads.setdefault(net, []).append((name, master, pin))
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append(name)

    def reach(net):
        found = [(net, 0)]
        for item, inverted in found:
            for name, master, pin in loads.get(item, []):
                if pin != "A":
                    continue
                output = instances[name][1].get("Y")
                if output and PASS_CELLS.match(master):
                    found.append((output, inverted))
                elif output and INVERT_CELLS.match(master):
                    found.append((output, inverted + 1))
        return found

    chains = []
    seen = set()
    for head, tail in CHAINS:
        net = head
        flops = []
        inversions = 0
        ended = False
        while True:
            reached = reach(net)
            if any(item == tail for item, _ in reached):
                inversions += next(count for item, count in reached if item == tail)
                ended = len(drivers.get(tail, [])) == 1
                break
            following = [(name, count) for item, count in reached for name, master, pin in loads.get(item, [])
                         if pin == "SI" and SCAN_MASTER.match(master)]
            if len(following) != 1:
                break
            name, count = following[0]
            if name in seen:
                break
            seen.add(name)
            flops.append(name)
            inversions += count + 1
            net = instances[name][1].get("QN")
        chains.append((head, tail, flops, inversions, ended))
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_MASTER.match(master)}
    return chains, scan_flops - seen, drivers


def cell_models(masters, work):
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                       "platforms", "asap7")))
    libraries = []
    for vt in VTS:
        for group in (f"AO_{vt}_SS_nldm_211120.lib.gz", f"INVBUF_{vt}_SS_nldm_220122.lib.gz",
                      f"OA_{vt}_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                      f"SEQ_{vt}_SS_nldm_220123.lib"):
            libraries.append(platform / "lib" / "NLDM" / f"asap7sc7p5t_{group}")
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        fail("missing Liberty files: " + ", ".join(missing))
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in libraries)
                      + "write_verilog -noattr cells_all.v\n")
    run(["yosys", "-q", "-l", "cells.log", "cells.ys"], work / "cells.out", work, 600)
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", (work / "cells_all.v").read_text(), re.M | re.S):
        modules[re.match(r"module\s+(\S+?)\s*\(", block).group(1)] = block
    text = []
    for master, pins in sorted(masters.items()):
        if master.startswith("ICG"):
            text.append(CLOCK_GATE.format(name=master))
        elif PHYSICAL_CELLS.match(master) and not pins:
            text.append(f"module {master} ();\nendmodule\n")
        elif master in modules:
            text.append(modules[master])
        elif not master.startswith("fake"):
            fail(f"no simulation model of the cell {master}")
    (work / "cells.v").write_text("\n".join(text))


def write_bench(ports, length, work):
    buses = {}
    connections = []
    for name, (direction, width) in ports.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            size = max(buses.get(base, (direction, 0))[1], index + 1)
            buses[base] = (direction, size)
            connections.append(f"    .\\{name} ({base}[{index}])")
            continue
        size = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 0
        buses[name] = (direction, size)
        connections.append(f"    .{name}({name})")
    declarations = []
    setup = []
    for name, (direction, size) in buses.items():
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {f'[{size - 1}:0] ' if size else ''}{name}" + (" = 0;" if name in ("clk", "pclk") else ";"))
        if direction == "input" and name not in ("clk", "pclk", "scan_in", "scan_apb_in"):
            value = "'1" if name in ("scan_en", "test_mode", "rst_n", "presetn") else "'0"
            setup.append(f"    {name} = {value};")
    for name in ("scan_in", "scan_apb_in", "scan_out", "scan_apb_out", "clk", "pclk"):
        if name not in buses:
            fail(f"the netlist has no port {name}")
    bench = BENCH.format(declarations="\n".join(declarations), connections=",\n".join(connections),
                         setup="\n".join(setup), top=len(CHAINS) - 1, last=length,
                         drive="{scan_apb_in, scan_in}", sample="{scan_apb_out, scan_out}")
    (work / "scan_tb.sv").write_text(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="placed or later database")
    parser.add_argument("--netlist", help="simulate this netlist in place of one written from the database")
    parser.add_argument("--out", default="build/scan", help="work folder")
    args = parser.parse_args()
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    work = (ROOT / args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist and chains
    netlist = work / "netlist.v"
    if args.netlist:
        shutil.copyfile(args.netlist, netlist)
    else:
        if not pathlib.Path(args.odb).is_file():
            fail(f"{args.odb}: no such database")
        write_netlist(args.odb, netlist, work)
    ports, instances, assigns = parse_netlist(netlist.read_text())
    for head, tail in CHAINS:
        if not {head, head.split("[")[0]} & ports.keys() or not {tail, tail.split("[")[0]} & ports.keys():
            fail(f"the netlist has no port {head} or {tail}")
    chains, loose, drivers = trace(instances, assigns)
    faults = []
    for head, tail, flops, inversions, ended in chains:
        if len(drivers.get(tail, [])) > 1:
            faults.append(f"{tail} has {len(drivers[tail])} drivers: {', '.join(sorted(drivers[tail])[:4])}")
        elif not flops or not ended:
            faults.append(f"the chain from {head} does not reach {tail} ({len(flops)} flops traced)")
    if loose:
        faults.append(f"{len(loose)} scan flops lie on no chain, such as {sorted(loose)[0]}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("scan check: FAIL")
        return 1

    # models and bench
    masters = {}
    for master, pins in instances.values():
        masters.setdefault(master, set()).update(pins)
    cell_models(masters, work)
    length = max(len(flops) for _, _, flops, _, _ in chains) + EXTRA_CYCLES
    generator = random.Random(SEED)
    rows = ["".join(generator.choice("01") for _ in CHAINS) for _ in range(length + 1)]
    (work / "pattern.txt").write_text("\n".join(rows) + "\n")
    write_bench(ports, length, work)

    # simulation
    models = sorted(str(path) for path in (ROOT / "rtl" / "sim").glob("*.sv"))
    threads = os.environ.get("THREADS", "4")
    run(["verilator", "--binary", "--timing", "-j", threads, "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--x-assign", "unique",
         "--x-initial", "unique", "-Mdir", "obj", "cells.v", *models, "netlist.v", "scan_tb.sv"],
        work / "verilator.log", work, 3600)
    run([str(work / "obj" / "Vscan_tb")], work / "simulation.log", work, 1800)
    samples = (work / "shift.txt").read_text().split()
    if len(samples) != length:
        fail(f"the simulation wrote {len(samples)} of {length} cycles")

    # every chain repeats the pattern after its length
    # Bit 0 of each row is scan_in[0]; the rows are written with the last chain first.
    width = len(CHAINS)
    print(f"{'chain':26} {'flops':>6} {'inversions':>10} {'arrives after':>14}  verdict")
    for index, (head, tail, flops, inversions, _) in enumerate(chains):
        bit = width - 1 - index
        sent = [row[bit] for row in rows]
        seen = [row[bit] for row in samples]
        invert = inversions % 2

        def matches(delay, flip):
            # the sample after posedge p holds the bit sent p - delay cycles before
            checked = 0
            for cycle in range(delay, length + 1):
                want = sent[cycle - delay]
                if flip:
                    want = "1" if want == "0" else "0"
                if seen[cycle - 1] != want:
                    return False
                checked += 1
            return checked >= EXTRA_CYCLES

        expected = len(flops)
        observed = next((delay for delay in range(1, length - EXTRA_CYCLES + 2) if matches(delay, invert)), None)
        verdict = "PASS" if observed == expected else "FAIL"
        arrival = f"{observed} cycles" if observed is not None else "never"
        print(f"{head + ' to ' + tail:26} {expected:6} {inversions:10} {arrival:>14}  {verdict}")
        if verdict == "FAIL":
            when = f"after {observed} cycles" if observed is not None else "never"
            faults.append(f"the pattern from {head} arrives at {tail} {when}, not after {expected} cycles")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan check: {'FAIL' if faults else 'PASS'} ({len(chains)} chains, "
          f"{sum(len(flops) for _, _, flops, _, _ in chains)} flops)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
