#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus 13 warns about the kit's specify blocks, which a zero-delay run
# ignores, and makes an always_comb with a constant part select sensitive to
# the whole vector, which changes no result.
KIT_NOTICE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
SENSITIVITY_NOTICE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# ASSERTIONS
# Icarus 13 cannot parse the implication of a concurrent assertion, so each
# "assert property (...);" is blanked in a run-time copy of the RTL. Newlines
# are kept so that messages still give the committed line numbers.
ASSERTION = re.compile(r"(?:\b[A-Za-z_]\w*\s*:\s*)?\b(?:assert|assume|cover)\s+property\s*\(")


def blank(text):
    return re.sub(r"[^\n]", " ", text)


def strip_assertions(text, path):
    stripped = []
    position = 0
    count = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        end = text.find(";", index)
        if depth or end < 0 or text[index:end].strip() not in ("", "else"):
            raise CheckError(f"{path}: cannot find the end of the assertion at offset {match.start()}")
        stripped.append(text[position:match.start()])
        stripped.append(blank(text[match.start():end + 1]))
        position = end + 1
        count += 1
    stripped.append(text[position:])
    return "".join(stripped), count


def design_files(root, replacements):
    try:
        design = json.loads(read_text(root / "design.json"))
        files = [root / name for name in design["files"]]
    except (KeyError, TypeError, json.JSONDecodeError) as error:
        raise CheckError(f"design.json has no usable file list: {error}")
    try:
        with open(root / "signoff/sarabande_cr.toml", "rb") as handle:
            config = tomllib.load(handle)
        models = [root / name for macro in config.get("macro", []) for name in macro.get("model", [])]
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"signoff/sarabande_cr.toml cannot be read: {error}")
    if not models:
        raise CheckError("signoff/sarabande_cr.toml names no macro model")
    by_name = {path.name: path for path in replacements}
    unused = set(by_name) - {path.name for path in files}
    if unused:
        raise CheckError(f"no RTL file of design.json is called {', '.join(sorted(unused))}")
    return [by_name.get(path.name, path) for path in files], models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--bench", default="tests/four_state_tb.sv")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--replace", action="append", default=[],
                        help="an RTL file that stands in for the design.json file of the same name")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--short-dsp-cycles", type=int, default=35,
                        help="rst_dsp_n width of the short power-up, in clk_dsp cycles")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    flow_home = os.environ.get("FLOW_HOME")
    try:
        if not flow_home:
            raise CheckError("FLOW_HOME is not set, so the kit's clock-gate model cannot be found")
        kit_cells = Path(flow_home) / KIT_CELLS
        if not kit_cells.is_file():
            raise CheckError(f"no kit cell models at {kit_cells}")
        files, models = design_files(root, [Path(name).resolve() for name in args.replace])
        for name in args.replace:
            print(f"note  {Path(name).name} replaced by {name}")

        # RTL COPIES
        copies = out / "rtl"
        copies.mkdir(parents=True, exist_ok=True)
        sources = []
        removed = 0
        for path in files + models + [root / args.bench]:
            text, count = strip_assertions(read_text(path), path)
            removed += count
            copy = copies / path.name
            copy.write_text(text)
            sources.append(copy)
        print(f"note  {removed} concurrent assertions blanked in the run-time copies for Icarus")

        # COMPILE
        binary = out / "four_state.vvp"
        binary.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-I", str(root / "tests"), "-o", str(binary), "-s", "four_state_tb", *map(str, sources), str(kit_cells)]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        other = [line for line in messages if not (line.startswith(str(kit_cells)) and KIT_NOTICE.search(line))
                 and not SENSITIVITY_NOTICE.search(line)]
        (out / "compile.log").write_text("\n".join(messages) + "\n")
        if result.returncode != 0 or other or not binary.is_file():
            raise CheckError("iverilog did not compile the design cleanly:\n  " + "\n  ".join(other[:20]))

        # RUNS
        # The power-up with both resets held long, and the one at the shortest
        # legal widths: cfg_rst_n for 16 cycles and rst_dsp_n for four cfg_clk
        # cycles, the overlap in which the register port must drop what it holds.
        sessions = [("held", []),
                    ("short", ["+cfg_reset_cycles=16", f"+dsp_reset_cycles={args.short_dsp_cycles}"])]
        results = []
        for name, plusargs in sessions:
            result = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True,
                                    timeout=args.timeout, cwd=out)
            log = result.stdout + result.stderr
            (out / f"run_{name}.log").write_text(log)
            results.append((name, result.returncode, log))
    except subprocess.TimeoutExpired as error:
        fail(f"{error.cmd[0]} ran past {args.timeout} s")
    except (CheckError, OSError) as error:
        fail(str(error))

    failures = []
    for name, code, log in results:
        lines = [line for line in log.splitlines() if line.strip()]
        verdicts = [line for line in lines if line.startswith("FOUR_STATE ")]
        print(f"power-up {name}:")
        for line in lines:
            if line.startswith(("UNKNOWN", "HUNG", "judged", "resets released", "status read", "cfg_rst_n held")):
                print(f"  {line}")
        if code != 0 or len(verdicts) != 1:
            failures.append(f"{name}: the simulation gave no single verdict (exit {code}); see {out / f'run_{name}.log'}")
        elif verdicts[0] != "FOUR_STATE PASS":
            failures.append(f"{name}: " + verdicts[0][len("FOUR_STATE FAIL: "):])
    if failures:
        fail("; ".join(failures))
    print("PASS four-state: no unknown output after reset has acted, in both power-ups")


if __name__ == "__main__":
    main()
