#!/usr/bin/env python3
"""Runs the model's self-test, then writes every file in tests/cases/: the top-level bench runs from the reference
model and the unit vectors from their generators in tests/units/. With --top, only the top-level runs."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", action="store_true", help="skip the unit generators")
    args = parser.parse_args()
    unit_generators = sorted(path.relative_to(ROOT) for path in (ROOT / "tests" / "units").glob("gen_*.py"))
    if not unit_generators:
        raise SystemExit("regenerate: no unit generator found in tests/units/")
    steps = [["tests/model_test.py"], ["model/gen_cases.py"], ["tests/gen_edges.py"]]
    if not args.top:
        steps += [[str(path)] for path in unit_generators]
    for step in steps:
        result = subprocess.run([sys.executable, *step], cwd=ROOT)
        if result.returncode:
            raise SystemExit(f"regenerate: {' '.join(step)} failed (exit {result.returncode})")


if __name__ == "__main__":
    main()
