#!/usr/bin/env python3
"""Clock insertion delay and skew of clk and pclk at the registers, the memories and the port registers, at SS,
FF and TT, from a database with a built clock tree, with the count of its hold buffers. Every port register must
lie within 5% of the period or 30 ps, whichever is wider, of the mean arrival at its clock's registers, and every
clock pin must see at most 60 ps of slew at TT."""

import argparse
import os
import pathlib
import statistics
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIODS = {"clk": 888.889, "pclk": 10000.0}
SHARE = 0.05
FLOOR_PS = 30.0
CORNERS = ("ss", "ff", "tt")
SLEW_CORNER = "tt"
SLEW_LIMIT_PS = 60.0
UNTIMED_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"}

# Arrivals are midway between the early and the late arrival of the rising edge at each clock pin, as the port
# budgets count them.
SESSION = r"""
source flow/setup.tcl
source scripts/corner.tcl
# scripts/corner.tcl has no typical corner, so TT is read here the same way
if {"{CORNER}" eq "tt"} {
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners tt
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach file [list AO_${name}_TT_nldm_211120.lib.gz INVBUF_${name}_TT_nldm_220122.lib.gz \
                    OA_${name}_TT_nldm_211120.lib.gz SIMPLE_${name}_TT_nldm_211120.lib.gz \
                    SEQ_${name}_TT_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} else {
  read_corner_liberty {CORNER}
}
read_db {ODB}
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
load_parasitics {SPEF}
set block [ord::get_db_block]
set tree 0
set hold 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree
  }
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts "TREE $tree"
puts "HOLD $hold"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "register"}]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {![llength $clocks]} {
    set clocks -
  }
  puts "ARRIVAL [string map {\\ {}} $name] $kind [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {@UNTIMED@}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
puts "INPUTS"
report_checks -from $inputs -group_path_count 100000 -endpoint_path_count 1 -format end
puts "OUTPUTS"
report_checks -to $outputs -group_path_count 100000 -endpoint_path_count 1 -format summary
puts END
"""


def session(odb, corner, work):
    script = work / f"clocks_{corner}.tcl"
    text = SESSION.replace("{CORNER}", corner).replace("{ODB}", str(pathlib.Path(odb).resolve()))
    text = text.replace("{SPEF}", str(work / f"clocks_{corner}.spef"))
    text = text.replace("@UNTIMED@", " ".join(sorted(UNTIMED_PORTS)))
    script.write_text(text)
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", os.path.join(environment.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7"))
    environment.setdefault("BUILD_DIR", "build/flow")
    environment.setdefault("THREADS", "4")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", environment["THREADS"],
                                 str(script)], capture_output=True, text=True, timeout=1800, cwd=ROOT,
                                env=environment)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"clock check: openroad timed out at {corner}")
    (work / f"clocks_{corner}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode or "END" not in lines:
        raise SystemExit(f"clock check: openroad failed at {corner} (exit {result.returncode}), see "
                         f"{work}/clocks_{corner}.log:\n{result.stderr[-1500:]}")
    return lines


def parse(lines):
    arrivals = []
    tree = None
    hold = None
    starts = set()
    ends = set()
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "TREE" and len(fields) == 2:
            tree = int(fields[1])
        elif fields[0] == "HOLD" and len(fields) == 2:
            hold = int(fields[1])
        elif fields[0] == "ARRIVAL":
            if len(fields) != 7:
                raise SystemExit(f"clock check: unparsed arrival line: {line}")
            name, kind, clocks, early, late, slew = fields[1:7]
            arrivals.append((name, kind, clocks.split(","), float(early), float(late), float(slew)))
        elif fields[0] in ("INPUTS", "OUTPUTS", "END"):
            section = fields[0]
        elif section == "INPUTS" and "/" in fields[0] and fields[-1] in ("(MET)", "(VIOLATED)"):
            # endpoint (cell) required arrival slack (verdict)
            ends.add(fields[0])
        elif section == "OUTPUTS" and "/" in fields[0] and len(fields) >= 5:
            # startpoint (cell) endpoint (direction) slack
            starts.add(fields[0])
    if tree is None or hold is None:
        raise SystemExit("clock check: the session reported no buffer counts")
    return arrivals, starts, ends, tree, hold


def instance(pin):
    return pin.rsplit("/", 1)[0]


def judge(corner, arrivals, starts, ends):
    faults = []
    port_instances = {instance(pin) for pin in starts | ends}
    print(f"  {'clock':5} {'group':15} {'count':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    for clock, period in PERIODS.items():
        limit = max(SHARE * period, FLOOR_PS)
        groups = {"registers": [], "memories": [], "port registers": []}
        for name, kind, clocks, early, late, _ in arrivals:
            if clock not in clocks:
                continue
            time = (early + late) / 2
            if kind == "macro":
                groups["memories"].append((time, name))
                continue
            groups["registers"].append((time, name))
            if instance(name) in port_instances:
                groups["port registers"].append((time, name))
        registers = groups["registers"]
        if not registers:
            faults.append(f"{corner}: no register is clocked by {clock}")
            continue
        mean = statistics.fmean(time for time, _ in registers)
        for group, members in groups.items():
            if not members:
                continue
            times = [time for time, _ in members]
            print(f"  {clock:5} {group:15} {len(members):6} {min(times):8.1f} {statistics.fmean(times):8.1f} "
                  f"{max(times):8.1f} {max(times) - min(times):8.1f}")
        if max(time for time, _ in registers) <= 0.0:
            faults.append(f"{corner}: {clock} has no insertion delay, so no clock tree was found")
            continue
        ports = groups["port registers"]
        if not ports:
            faults.append(f"{corner}: no port register is clocked by {clock}")
            continue
        worst_time, worst_name = max(ports, key=lambda entry: abs(entry[0] - mean))
        offset = worst_time - mean
        verdict = "within" if abs(offset) <= limit else "beyond"
        print(f"  {clock:5} port registers: worst {worst_name} at {worst_time:.1f} ps, {offset:+.1f} ps from the "
              f"mean {mean:.1f} ps, {verdict} the limit of {limit:.1f} ps")
        outside = [(time, name) for time, name in ports if abs(time - mean) > limit]
        if outside:
            faults.append(f"{corner}: {len(outside)} of {len(ports)} {clock} port registers lie more than "
                          f"{limit:.1f} ps from the mean, such as {outside[0][1]}")
    return faults


def judge_slew(corner, arrivals):
    slews = sorted(((slew, name) for name, _, _, _, _, slew in arrivals), reverse=True)
    worst, name = slews[0]
    over = [entry for entry in slews if entry[0] > SLEW_LIMIT_PS]
    verdict = "within" if not over else "beyond"
    print(f"  clock pin slew: worst {name} at {worst:.1f} ps, {verdict} the limit of {SLEW_LIMIT_PS:.0f} ps")
    if over:
        return [f"{corner}: {len(over)} clock pins see more than {SLEW_LIMIT_PS:.0f} ps of slew, such as {name}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="database with a clock tree")
    parser.add_argument("--out", default="build/checks/clocks", help="work folder")
    args = parser.parse_args()
    if not pathlib.Path(args.odb).is_file():
        raise SystemExit(f"clock check: {args.odb}: no such database")
    work = (ROOT / args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)

    faults = []
    for corner in CORNERS:
        arrivals, starts, ends, tree, hold = parse(session(args.odb, corner, work))
        print(f"corner {corner}: {tree} clock tree buffers, {hold} hold buffers")
        if not tree:
            faults.append(f"{corner}: the database has no clock tree buffers (clkbuf_*)")
        if not arrivals:
            faults.append(f"{corner}: no register clock pin was reported")
            continue
        if not starts or not ends:
            faults.append(f"{corner}: no path from an input port or to an output port was reported")
        faults += judge(corner, arrivals, starts, ends)
        if corner == SLEW_CORNER:
            faults += judge_slew(corner, arrivals)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"clock check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
