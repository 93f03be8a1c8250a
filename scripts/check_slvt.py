#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

LIMIT_PCT = 25.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram7_\w+|fakeregfile_\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "function", "endfunction"}

ODB_QUERY = """
import odb
import sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit("no block in the database")
block = chip.getBlock()
print("DESIGN", block.getName())
for inst in block.getInsts():
    master = inst.getMaster()
    print("CELL", master.getName(), "block" if master.isBlock() else master.getType())
print("END")
"""


class CheckError(Exception):
    pass


# NETLIST READERS
def read_verilog(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        cells = Counter()
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            words = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not statement or statement.split()[0] in KEYWORDS or statement.startswith(("(", "`")):
                continue
            if words is None:
                raise CheckError(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            cells[words.group(1).lstrip("\\")] += 1
        modules[name] = cells
    if not modules:
        raise CheckError(f"{path}: no module")
    used = {master for cells in modules.values() for master in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    def flatten(name, seen):
        if name in seen:
            raise CheckError(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, number in flatten(master, seen | {name}).items():
                    total[leaf] += count * number
            else:
                total[master] += count
        return total

    return tops[0], {master: ("cell", count) for master, count in flatten(tops[0], set()).items()}


def read_odb(path, timeout):
    if not os.access(path, os.R_OK):
        raise CheckError(f"cannot read {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_QUERY)
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", script.name, path],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not read {path} within {timeout} s")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = "\n  ".join((result.stdout + result.stderr).splitlines()[-5:])
        raise CheckError(f"openroad could not read {path} (exit {result.returncode}):\n  {tail}")
    design = next((line.split()[1] for line in lines if line.startswith("DESIGN ")), None)
    cells = {}
    for line in lines:
        if line.startswith("CELL "):
            _, master, kind = line.split()
            cells[master] = (kind, cells.get(master, (kind, 0))[1] + 1)
    return design, cells


# COUNTS
def classify(path, cells, designs):
    counts = Counter()
    for master, (kind, number) in cells.items():
        if kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or PHYSICAL_ONLY.match(master):
            counts["physical"] += number
        elif STANDARD_CELL.search(master):
            counts["standard"] += number
            if master.endswith("_SL"):
                counts["slvt"] += number
        elif MACROS.match(master):
            counts["macro"] += number
        elif master in designs:
            counts["level:" + master] += number
        else:
            raise CheckError(f"{path}: {number} instance(s) of {master}, which is no kit cell, macro or given level")
    return counts


def judge(label, slvt, standard):
    if standard == 0:
        print(f"FAIL  {label}: no standard cells")
        return False
    share = 100.0 * slvt / standard
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  {label}: {slvt:,} of {standard:,} standard cells are SLVT, "
          f"{share:.1f}% (at most {LIMIT_PCT:.0f}%)")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlists (.v) or databases (.odb), one for each level")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    levels = {}
    try:
        for path in args.netlists:
            if not os.path.isfile(path):
                raise CheckError(f"no such file: {path}")
            if path.endswith(".odb"):
                design, cells = read_odb(path, args.timeout)
            elif path.endswith((".v", ".sv")):
                design, cells = read_verilog(path)
            else:
                raise CheckError(f"{path}: expected a .v or .odb file")
            if design in levels:
                raise CheckError(f"{path}: design {design} is given twice")
            levels[design] = (path, cells)
        counts = {design: classify(path, cells, levels) for design, (path, cells) in levels.items()}
    except CheckError as error:
        print(f"FAIL  slvt: {error}")
        sys.exit(1)

    passed = True
    for design, count in counts.items():
        print(f"note  {design} ({levels[design][0]}): {count['physical']:,} taps and fill left out, "
              f"{count['macro']:,} macros")
        passed &= judge(design, count["slvt"], count["standard"])

    # HIERARCHY
    for design, count in counts.items():
        children = {key[len("level:"):]: number for key, number in count.items() if key.startswith("level:")}
        if not children:
            continue
        slvt = count["slvt"]
        standard = count["standard"]
        for child, number in children.items():
            if any(key.startswith("level:") for key in counts[child]):
                print(f"FAIL  {design}: {child} has levels of its own, which this check does not flatten")
                passed = False
            slvt += number * counts[child]["slvt"]
            standard += number * counts[child]["standard"]
        names = ", ".join(f"{number} x {child}" for child, number in children.items())
        passed &= judge(f"{design} flat, with {names}", slvt, standard)

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
