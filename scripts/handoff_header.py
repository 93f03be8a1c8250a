#!/usr/bin/env python3
"""Copies generated views into a hand-off folder with a header.

Each copy starts with a comment that names the make target that made it and
the file it was copied from, in the file's own comment syntax (# for LEF,
/* */ for Liberty). The header holds no date, so that a rebuilt view equals
the committed one when its content is the same. With --strip, committed
copies are written back without their header, as the slice flow wrote them.
An unknown file kind, a missing file or a copy without the header fails.

Usage: handoff_header.py --target TARGET --out FOLDER FILE...
       handoff_header.py --strip --out FOLDER FILE...
"""

import argparse
import os
import sys

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--target")
    parser.add_argument("--strip", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if not args.strip and not args.target:
        sys.exit("handoff_header: give --target or --strip")

    os.makedirs(args.out, exist_ok=True)
    for name in args.files:
        kind = os.path.splitext(name)[1]
        if kind not in COMMENTS:
            sys.exit(f"handoff_header: no comment syntax for {name}")
        if not os.path.isfile(name):
            sys.exit(f"handoff_header: {name} is missing")
        start, end = COMMENTS[kind]
        with open(name) as handle:
            body = handle.read()
        target = os.path.join(args.out, os.path.basename(name))
        if args.strip:
            first, _, rest = body.partition("\n")
            if not (first.startswith(f"{start}Generated file: written by ") and first.endswith(end)):
                sys.exit(f"handoff_header: {name} has no hand-off header")
            with open(target, "w") as handle:
                handle.write(rest)
            print(f"handoff_header: {target}")
            continue
        with open(target, "w") as handle:
            handle.write(f"{start}Generated file: written by '{args.target}' from {os.path.basename(name)}, "
                         f"a view of the routed slice; do not edit.{end}\n")
            handle.write(body)
        print(f"handoff_header: {target}")


if __name__ == "__main__":
    main()
