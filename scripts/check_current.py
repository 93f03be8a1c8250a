#!/usr/bin/env python3
"""Refuses a check's inputs unless they describe the current build.

A check that reads files derived from a database (a netlist and SPEF that
sign-off extracted, a level's sign-off report, the slice views) must read
those of the database that the build holds now. Each --database is given
with its describing record (--record DATABASE RECORD): a sign-off
report.json, whose 'inputs' list the SHA-256 of every file that sign-off
read, or a stage stamp, whose lines give the hash and path of each input of
the stage.
The check fails when a record or a derived file (--files) is missing, when
the record holds another content for the database, or when a derived file
is older than the database it describes.

Usage: check_current.py [--record DATABASE RECORD ...] [--files FILE ...]

With --files alone it asks only that the files be there.
"""

import argparse
import json
import os
import sys

from filehash import file_hash


def recorded_hash(record, kind, database):
    """The hash that a record holds for the database, or an error text."""
    if not os.path.isfile(record):
        return None, f"{record} is missing"
    if kind == "report":
        try:
            with open(record) as handle:
                inputs = json.load(handle).get("inputs", {})
        except (OSError, ValueError) as error:
            return None, f"{record} cannot be read: {error}"
        if not isinstance(inputs, dict):
            return None, f"{record} has no 'inputs' table"
        value = inputs.get(database)
        return (value, None) if value else (None, f"{record} does not list {database}")
    with open(record) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                return None, f"{record} line {number} cannot be read: '{line.strip()}'"
            if words[1] == database:
                return words[0], None
    return None, f"{record} does not list {database}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", nargs=2, action="append", default=[], metavar=("DATABASE", "RECORD"))
    parser.add_argument("--files", nargs="*", default=[])
    args = parser.parse_args()

    failures = []
    newest = 0.0
    for database, record in args.record:
        # Records name their files relative to the project's root
        database = os.path.relpath(database)
        kind = "report" if record.endswith(".json") else "stamp"
        if not os.path.isfile(database):
            failures.append(f"{database} is missing")
            continue
        newest = max(newest, os.path.getmtime(database))
        value, error = recorded_hash(record, kind, database)
        if error:
            failures.append(error)
        elif value != file_hash(database):
            failures.append(f"{record} describes another {database} than the build holds; rerun the step that writes it")
        else:
            print(f"PASS  {record} describes the current {database}")
    for name in args.files:
        if not os.path.isfile(name):
            failures.append(f"{name} is missing")
        elif os.path.getmtime(name) < newest:
            failures.append(f"{name} is older than the database it describes")
        else:
            print(f"PASS  {name} is present and not older than its database")
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
