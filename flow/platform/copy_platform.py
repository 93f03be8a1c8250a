#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram7_64x256"


def read_bytes(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def drop_list_entries(text):
    # The kit's generator lists give one {...} object per macro, separated by commas.
    entry = r'\{[^{}]*"name"\s*:\s*"' + WITHDRAWN + r'"[^{}]*\}'
    text = re.sub(r",\s*" + entry, "", text)
    text = re.sub(entry + r"\s*,?", "", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--dest", required=True)
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    dest = os.path.abspath(args.dest)
    if not os.path.isfile(os.path.join(source, "config.mk")):
        sys.exit(f"error: {source} is not a platform (no config.mk)")

    staging = dest + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    removed = []
    edited = []

    # COPY WITHOUT THE WITHDRAWN VIEWS
    for root, dirs, files in os.walk(source):
        dirs.sort()
        relative = os.path.relpath(root, source)
        target_dir = os.path.join(staging, relative)
        os.makedirs(target_dir, exist_ok=True)
        for name in sorted(files):
            path = os.path.join(root, name)
            target = os.path.join(target_dir, name)
            if WITHDRAWN in name:
                removed.append(os.path.normpath(os.path.join(relative, name)))
                continue
            shutil.copy2(path, target)

    # EDIT LISTS THAT NAME IT
    for root, _, files in os.walk(staging):
        for name in files:
            path = os.path.join(root, name)
            if name.endswith(".gz") or WITHDRAWN.encode() not in read_bytes(path):
                continue
            if not name.endswith(".cfg"):
                sys.exit(f"error: {os.path.relpath(path, staging)} names {WITHDRAWN} "
                         "in a format this script does not edit")
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(drop_list_entries(text))
            edited.append(os.path.relpath(path, staging))

    # VERIFY THE COPY
    left = []
    for root, _, files in os.walk(staging):
        for name in files:
            path = os.path.join(root, name)
            if WITHDRAWN.encode() in read_bytes(path):
                left.append(os.path.relpath(path, staging))
    if left:
        sys.exit(f"error: {WITHDRAWN} still named in: " + ", ".join(sorted(left)))
    if not removed:
        sys.exit(f"error: the source platform has no {WITHDRAWN} view; check --source")

    with open(os.path.join(staging, "WITHDRAWN.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"copied from {source}\n")
        for path in removed:
            handle.write(f"removed {path}\n")
        for path in edited:
            handle.write(f"edited {path}\n")

    shutil.rmtree(dest, ignore_errors=True)
    os.rename(staging, dest)
    for path in removed:
        print(f"removed {path}")
    for path in edited:
        print(f"edited {path}")
    print(f"platform copy at {dest}")


if __name__ == "__main__":
    main()
