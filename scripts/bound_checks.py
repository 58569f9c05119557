#!/usr/bin/env python3
"""Top-level bench runs with the checks of tb/bound/ bound to the memory models and units.

Sign-off's bench may not bind into the design, so these checks of the memory enables and the clock-gating intent
run in a build of their own, on the RTL as written. Every run of design.json is repeated in it.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"bound checks: {message}")
    print("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ (default rtl)")
    parser.add_argument("--out", default="build/bound", help="work folder")
    parser.add_argument("-j", type=int, default=2, help="compile jobs")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")

    # sources
    design = json.loads((ROOT / "design.json").read_text())
    rtl = (ROOT / args.rtl).resolve()
    files = sorted((rtl / "sim").glob("*.sv"))
    for name in design["files"]:
        path = pathlib.PurePosixPath(name)
        files.append(rtl.joinpath(*path.parts[1:]) if path.parts[0] == "rtl" else ROOT / name)
    files += sorted((ROOT / "tb" / "bound").glob("*.sv"))
    files += [ROOT / name for name in design["bench"]["files"]]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        fail("missing sources: " + ", ".join(missing))

    out = (ROOT / args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # build
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.j),
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench"]
    command += [str(f) for f in files]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        fail("verilator timed out")
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"verilator failed (exit {result.returncode}), see {out / 'build.log'}")

    # runs
    period = design["clocks"][0]["period_ns"]
    failed = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",").replace("/", "_")
        log = out / f"{name}.log"
        run = [str(out / "obj" / "bench")] + plusargs.split() + ["+verilator+rand+reset+1",
                                                                 f"+period_ns={period}"]
        try:
            result = subprocess.run(run, cwd=ROOT, capture_output=True, text=True, timeout=120)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            text, code = "timed out\n", -1
        log.write_text(text)
        passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text
        reason = ""
        if not passed:
            errors = [line for line in text.splitlines() if "BENCH FAIL" in line or "%Error" in line]
            reason = errors[0] if errors else text.strip().splitlines()[-1]
            failed.append(name)
        print(f"{'PASS' if passed else 'FAIL'}  {name}  {reason}")
    if failed:
        fail(f"{len(failed)} of {len(design['bench']['plusargs'])} runs failed")
    print(f"bound checks: {len(design['bench']['plusargs'])} runs passed")
    print("PASS")


if __name__ == "__main__":
    main()
