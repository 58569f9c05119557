#!/usr/bin/env python3
"""Builds and runs every unit bench of tests/units/ on the RTL of design.json, each against its generated vectors in
tests/cases/units/. A bench passes when it ends on its own, prints a PASS line and no FAIL line."""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run_bench(bench, sources, out, jobs):
    work = out / bench.stem
    work.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "--top-module", bench.stem, "--Mdir", str(work / "obj"), "-o", "bench"]
    command += [str(path) for path in sources + [bench]]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        return bench.stem, False, "verilator timed out"
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        return bench.stem, False, f"verilator failed (exit {result.returncode}), see {work / 'build.log'}"

    try:
        result = subprocess.run([str(work / "obj" / "bench")], cwd=ROOT, capture_output=True, text=True, timeout=600)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = "timed out\n", -1
    (work / "run.log").write_text(text)
    lines = text.splitlines()
    failed = [line for line in lines if line.startswith(("FAIL", "%Error"))]
    passed = code == 0 and not failed and any(line.startswith("PASS") for line in lines)
    summary = next((line for line in reversed(lines) if line.startswith(("PASS", "FAIL"))), f"exit {code}")
    return bench.stem, passed, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/units", help="work folder")
    parser.add_argument("-j", type=int, default=2, help="benches built and run side by side")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("unit benches: verilator not found on PATH\nFAIL")
        return 1
    design = json.loads((ROOT / "design.json").read_text())
    sources = sorted((ROOT / "rtl" / "sim").glob("*.sv")) + [ROOT / name for name in design["files"]]
    benches = sorted((ROOT / "tests" / "units").glob("*_tb.sv"))
    if not benches:
        print("unit benches: none found in tests/units\nFAIL")
        return 1

    out = (ROOT / args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    with concurrent.futures.ThreadPoolExecutor(args.j) as pool:
        results = list(pool.map(lambda bench: run_bench(bench, sources, out, 2), benches))
    for name, passed, summary in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:14} {summary}")
    failed = [name for name, passed, _ in results if not passed]
    print(f"unit benches: {len(results) - len(failed)} of {len(results)} passed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
