#!/usr/bin/env python3
"""Writes a stage's input stamp: one line for each input file's content hash and for each setting. The stamp is
rewritten only when a line changes, so make rebuilds a stage on new content and never on a new date alone."""

import argparse
import hashlib
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to keep")
    parser.add_argument("files", nargs="*", help="input files whose content counts")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that counts, such as a make variable or a tool version")
    args = parser.parse_args()

    lines = []
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {args.stamp}: input {name} does not exist")
        lines.append(f"file {hashlib.sha256(path.read_bytes()).hexdigest()} {name}")
    for setting in args.value:
        if "=" not in setting:
            sys.exit(f"stamp: {args.stamp}: setting {setting!r} is not NAME=VALUE")
        lines.append("value " + " ".join(setting.split()))
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    old = stamp.read_text() if stamp.is_file() else ""
    if old == text:
        return
    before = set(old.splitlines())
    changed = [line.split(" ", 2)[-1] if line.startswith("file") else line.split(" ", 1)[1]
               for line in lines if line not in before] or ["an input was removed"]
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_name(stamp.name + ".new")
    temporary.write_text(text)
    # A first stamp takes the date of its newest input, so that outputs built before stamps existed are judged
    # by date once, as make judged them before.
    if not old and args.files:
        newest = max(pathlib.Path(name).stat().st_mtime for name in args.files)
        os.utime(temporary, (newest, newest))
    temporary.replace(stamp)
    if not old:
        print(f"stamp {stamp.name}: new")
    else:
        more = f" and {len(changed) - 8} more" if len(changed) > 8 else ""
        print(f"stamp {stamp.name}: changed: {', '.join(changed[:8])}{more}")


if __name__ == "__main__":
    main()
