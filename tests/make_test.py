#!/usr/bin/env python3
"""Checks that CI and make signoff run the checks of tb/bound/ on the RTL that is handed off, by reading what make
would run (make -n)."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BOUND = "scripts/bound_checks.py --rtl rtl "


def dry_run(target):
    result = subprocess.run(["make", "-n", "--no-print-directory", target], cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    if result.returncode:
        raise SystemExit(f"make -n {target} failed (exit {result.returncode}):\n{result.stderr[-2000:]}")
    return result.stdout.replace("\\\n", " ")


def main():
    faults = []

    # CI calls the script itself
    if BOUND not in dry_run("ci"):
        faults.append("make ci does not run the bound checks on rtl/")

    # make signoff names the target in its sub-make, which -n prints without running
    lines = [line for line in dry_run("signoff").splitlines() if "signoff run" in line and "--record" in line]
    if not lines:
        faults.append("make -n signoff shows no sign-off run")
    elif not any(" bound-checks" in line for line in lines):
        faults.append("make signoff does not run the bound-checks target")
    if BOUND not in dry_run("bound-checks"):
        faults.append("make bound-checks does not check rtl/")

    for fault in faults:
        print(f"FAIL {fault}")
    print("make test: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
