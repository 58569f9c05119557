#!/usr/bin/env python3
"""Four-state reset check of ghaghara in Icarus Verilog: no output is X or Z once the resets have acted.

Icarus does not take the unpacked array parameters of the RTL, so the RTL is first elaborated by Yosys
(read_slang, proc) and written out as plain Verilog, which keeps every register and its reset as written.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"xcheck: {message}")
    print("FAIL")
    sys.exit(1)


def run(command, log, cwd, seconds):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        fail(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ (default rtl)")
    parser.add_argument("--bench", default="tests/xcheck_tb.sv", help="four-state bench (default tests/xcheck_tb.sv)")
    parser.add_argument("--out", default="build/cov/xcheck", help="work folder")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    # sources
    design = json.loads((ROOT / "design.json").read_text())
    rtl = (ROOT / args.rtl).resolve()
    files = []
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        if path.parts[0] == "rtl":
            files.append(rtl.joinpath(*path.parts[1:]))
        else:
            files.append(ROOT / name)
    files += sorted((rtl / "sim").glob("*.sv"))
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        fail("missing sources: " + ", ".join(missing))
    bench = (ROOT / args.bench).resolve()
    if not bench.is_file():
        fail(f"missing bench {bench}")

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # elaboration
    # The assertions are removed because Icarus reads no $check cells, and
    # $bwmux is mapped because Icarus has no model of it.
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        "read_slang " + " ".join(str(f) for f in files) + f" --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "proc",
        "chformal -remove",
        "bwmuxmap",
        "opt_clean",
        "write_verilog -noattr elaborated.v",
    ]) + "\n")
    run(["yosys", "-q", "-l", "yosys.log", "elaborate.ys"], out / "yosys.out", out, 600)

    # simulation
    run(["iverilog", "-g2012", "-o", "xcheck.vvp", "-s", "xcheck_tb", "elaborated.v", str(bench)],
        out / "iverilog.log", out, 600)
    output = run(["vvp", "-n", "xcheck.vvp"], out / "vvp.log", out, 600)

    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("xcheck:"):
            print(line)
    if "XCHECK FAIL" in lines or "XCHECK PASS" not in lines:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
