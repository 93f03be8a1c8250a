#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

from filehash import file_hash


class StampError(Exception):
    pass




def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


# STAMP CONTENTS
# One line for each input file (its hash and path) and one for the settings,
# so a changed stamp can say which input moved.
def entries(inputs, settings):
    found = {}
    for name in inputs:
        if not os.path.isfile(name):
            raise StampError(f"missing input {shown(name)}")
        found[shown(name)] = file_hash(name)
    found["settings"] = hashlib.sha256(settings.encode()).hexdigest()
    return found


def read_stamp(path):
    if not path.is_file():
        return None
    stored = {}
    for line in path.read_text().splitlines():
        digest, _, name = line.partition(" ")
        if not name:
            raise StampError(f"{path}: unreadable line {line!r}")
        stored[name] = digest
    return stored


def write_stamp(path, found):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_suffix(".partial")
    partial.write_text("".join(f"{digest} {name}\n" for name, digest in sorted(found.items())))
    partial.replace(path)


def differences(stored, found):
    changed = sorted(name for name in found if stored.get(name) != found[name])
    dropped = sorted(name for name in stored if name not in found)
    return changed + [f"{name} (no longer an input)" for name in dropped]


def matches(patterns):
    return sorted({path for pattern in patterns for path in glob.glob(pattern)})


def remove(paths):
    for path in paths:
        if os.path.isdir(path) and not os.path.islink(path):
            shutil.rmtree(path)
        else:
            os.remove(path)


def dry_run():
    # make puts its single-letter flags first in MAKEFLAGS, without a dash
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--results", nargs="+", required=True)
    parser.add_argument("--clean", nargs="*", default=[])
    parser.add_argument("--adopt", action="store_true",
                        help="record the present results as built from the present inputs, and run nothing")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    stamp = Path(args.stamp)
    stage = stamp.name

    try:
        found = entries(args.inputs, args.settings)
        stored = read_stamp(stamp)
        missing = [name for name in args.results if not os.path.isfile(name)]
        present = matches(args.clean)

        if args.adopt:
            if missing:
                raise StampError(f"cannot adopt, {shown(missing[0])} is missing")
            write_stamp(stamp, found)
            print(f"stage {stage}: present results adopted")
            return 0

        if stored == found and not missing:
            print(f"stage {stage}: inputs unchanged, results present")
            return 0

        # Results without a stamp come from outside these rules, so their
        # inputs are unknown. They are kept until an engineer adopts or removes them.
        if stored is None and present:
            raise StampError(f"{len(present)} results but no stamp, such as {shown(present[0])}; "
                             f"adopt them (STAGE_ADOPT=1) or remove them")

        if stored == found:
            print(f"stage {stage}: inputs unchanged, resuming for {shown(missing[0])}")
        else:
            reason = "no stamp" if stored is None else "changed " + ", ".join(differences(stored, found)[:6])
            print(f"stage {stage}: {reason}; removing {len(present)} results of this and later stages")
            if dry_run():
                print(f"stage {stage}: dry run, nothing removed")
            else:
                remove(present)
                write_stamp(stamp, found)
    except (StampError, OSError) as error:
        print(f"stage {stage}: {error}", file=sys.stderr)
        return 1

    if not command:
        return 0
    sys.stdout.flush()
    # The command is usually a sub-make, which needs the jobserver's descriptors.
    code = subprocess.run(command, close_fds=False).returncode
    missing = [name for name in args.results if not os.path.isfile(name)]
    if code == 0 and missing and not dry_run():
        print(f"stage {stage}: the command passed but left no {shown(missing[0])}", file=sys.stderr)
        return 1
    return code


if __name__ == "__main__":
    sys.exit(main())
