#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram7_64x256"

ODB_QUERY = """
read_db {path}
set name {withdrawn}
set masters 0
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    incr masters
    if {{[$master getName] eq $name}} {{ puts "FOUND master $name in library [$lib getName]" }}
  }}
}}
set block [ord::get_db_block]
if {{$block eq "NULL"}} {{ error "no block in the database" }}
set insts 0
foreach inst [$block getInsts] {{
  incr insts
  if {{[[$inst getMaster] getName] eq $name}} {{ puts "FOUND instance [$inst getName] of $name" }}
}}
puts "SCANNED $masters masters $insts instances"
"""


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def check_verilog(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = strip_verilog_comments(handle.read())
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise ValueError("no module in the file")
    found = []
    for match in re.finditer(r"\b(module|macromodule)\s+\\?" + WITHDRAWN + r"\b", text):
        found.append(f"master {WITHDRAWN} (module definition)")
    instance = re.compile(r"(?<![\w$.\\])\\?" + WITHDRAWN + r"\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for match in instance.finditer(text):
        found.append(f"instance {match.group(2)} of {WITHDRAWN}")
    mentions = len(re.findall(r"(?<![\w$])" + WITHDRAWN + r"(?![\w$])", text))
    if mentions > len(found):
        found.append(f"{mentions - len(found)} other mention(s) of {WITHDRAWN}")
    return found


def check_def(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section or not re.search(r"^\s*END\s+DESIGN", text, re.M):
        raise ValueError("no COMPONENTS section or no END DESIGN")
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1)):
        if match.group(2) == WITHDRAWN:
            found.append(f"instance {match.group(1)} of {WITHDRAWN}")
    mentions = text.count(WITHDRAWN)
    if mentions > len(found):
        found.append(f"{mentions - len(found)} other mention(s) of {WITHDRAWN}")
    return found


def check_odb(path, timeout):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise ValueError("openroad is not on PATH")
    with open(path, "rb") as handle:
        handle.read(1)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_QUERY.format(path="{" + os.path.abspath(path) + "}", withdrawn=WITHDRAWN))
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=timeout)
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("SCANNED ") for line in lines):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise ValueError(f"openroad could not read the database (exit {result.returncode}):\n{tail}")
    scanned = next(line for line in lines if line.startswith("SCANNED "))
    if " 0 instances" in scanned:
        raise ValueError("the database has no instances")
    return [line[len("FOUND "):] for line in lines if line.startswith("FOUND ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v), DEF or OpenDB (.odb)")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            if not os.path.isfile(path):
                raise ValueError("no such file")
            if path.endswith((".v", ".sv")):
                found = check_verilog(path)
            elif path.endswith(".def"):
                found = check_def(path)
            elif path.endswith(".odb"):
                found = check_odb(path, args.timeout)
            else:
                raise ValueError("unknown kind of file (expected .v, .sv, .def or .odb)")
        except (OSError, UnicodeDecodeError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {path}: cannot be checked: {error}")
            failed = True
            continue
        for item in found:
            print(f"FAIL {path}: {item}")
        if found:
            failed = True
        else:
            print(f"PASS {path}: no {WITHDRAWN}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
