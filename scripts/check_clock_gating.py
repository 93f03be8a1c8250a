#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = "0.9412"
SLICES = 8
WINDOW_RUN = "workload"
TABLE_RUN = "gap_break"

# At full rate the correction of every block leaves stage 12 in the cycle in
# which the next block of its subcarrier forms its write-back at stage 4, so
# no table entry is written in the steady window.
TABLE_WINDOW_EDGES = 0

WRAPPER_FILES = ("tests/clock_gating_probe.sv", "tests/clock_gating_tb.sv")
CELL_FILES = ("tb/ICGx1_ASAP7_75t_R.sv",)
COUNTS = ("slice_edges", "table_edges", "table_enabled", "table_stray", "steal_edges", "steal_enabled", "steal_stray")
GATES = (("table", "table_write"), ("steal", "steal_start"))
LINE = re.compile(r"^GATING \S*\.u_slice_(\d)\.u_gating_probe\S* (run|window (\d+) (\d+)) "
                  + " ".join(rf"{name}=(\d+)" for name in COUNTS) + "$")


class CheckError(Exception):
    pass


def run(command, timeout, log, cwd=None):
    """The finished process, or None when it runs past its time-out."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired as expired:
        Path(log).write_text(f"{' '.join(command)}\nstopped after {timeout} s\n{expired.stdout or ''}")
        return None
    Path(log).write_text(result.stdout + result.stderr)
    return result


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what}: {path}")
    return str(path)


# BUILD
# The bench is built as tb/rules.mk builds it, with the probes bound into
# every slice. RTL comes from source, everything else from the checkout.
def build(source, out, threads, timeout, label):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on the PATH")
    design = json.loads(Path(need(ROOT / "design.json", "design.json")).read_text())
    config = tomllib.loads(Path(need(ROOT / "signoff/sarabande_cr.toml", "sign-off configuration")).read_text())
    rtl = [need(source / name, "RTL file") for name in design["files"]]
    models = [need(ROOT / name, "macro model") for macro in config.get("macro", []) for name in macro.get("model", [])]
    bench = [need(ROOT / name, "bench file") for name in (*CELL_FILES, *design["bench"]["files"], *WRAPPER_FILES)]
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "clock_gating_tb",
               "-Mdir", str(out / "obj"), "-o", "clock_gating_sim", *rtl, *models, *bench]
    start = time.time()
    result = run(command, timeout, out / "build.log")
    binary = out / "obj" / "clock_gating_sim"
    if result is None:
        raise CheckError(f"the verilator build ran past {timeout} s; see {out / 'build.log'}")
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError("verilator could not build the bench:\n  " + "\n  ".join(errors[:10] or ["see " + str(out / "build.log")]))
    print(f"note  build of {label}: {time.time() - start:.0f} s")
    return binary


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    return [entry.split() for entry in design["bench"]["plusargs"]]


# SIMULATION
def simulate(binary, plusargs, out, timeout):
    """The bench verdict of one run and the probes' lines."""
    name = ",".join(argument.lstrip("+") for argument in plusargs).replace("test=", "")
    result = run([str(binary), *plusargs, f"+period_ns={PERIOD_NS}"], timeout, out / f"{name}.log", cwd=ROOT)
    if result is None:
        return name, "hangs", []
    lines = result.stdout.splitlines()
    probes = [line for line in lines if line.startswith("GATING ")]
    bench = [line for line in lines if not line.startswith(("GATING ", "- "))]
    passed = (result.returncode == 0 and bench and bench[-1] == "BENCH PASS"
              and not re.search(r"BENCH FAIL|%Error", result.stdout + result.stderr))
    return name, "passes" if passed else "fails", probes


def parse(name, lines):
    """Counts by (scope, slice), and the steady window if the run printed one."""
    counts = {}
    window = None
    for line in lines:
        found = LINE.match(line)
        if found is None:
            raise CheckError(f"{name}: unparsed probe line: {line}")
        scope = found.group(2).split()[0]
        if scope == "window":
            window = (int(found.group(3)), int(found.group(4)))
        counts[(scope, int(found.group(1)))] = dict(zip(COUNTS, map(int, found.groups()[4:])))
    for scope in ("run", "window") if window else ("run",):
        missing = [index for index in range(SLICES) if (scope, index) not in counts]
        if missing:
            raise CheckError(f"{name}: no probe counts of the {scope} for slices {missing}")
    return counts, window


# RULES
def judge(results):
    """The broken rules, from the parsed workload and gap runs."""
    faults = []
    for name, (counts, _) in results.items():
        for (scope, index), count in sorted(counts.items()):
            for gate, enable in GATES:
                edges = count[f"{gate}_edges"]
                enabled = count[f"{gate}_enabled"]
                stray = count[f"{gate}_stray"]
                if stray or edges != enabled:
                    faults.append(f"{name} {scope}, slice {index}: {edges} {gate} clock edges against {enabled} cycles "
                                  f"with {enable} high, {stray} of the edges with it low")

    counts, window = results[WINDOW_RUN]
    if window is None:
        faults.append(f"{WINDOW_RUN}: the bench printed no steady window")
    else:
        for index in range(SLICES):
            count = counts[("window", index)]
            if count["slice_edges"] == 0:
                faults.append(f"{WINDOW_RUN} window, slice {index}: the slice clock has no edge")
            if count["table_edges"] > TABLE_WINDOW_EDGES:
                faults.append(f"{WINDOW_RUN} window, slice {index}: {count['table_edges']} table clock edges in "
                              f"{count['slice_edges']} slice clock edges (at most {TABLE_WINDOW_EDGES})")
    for index in range(SLICES):
        if counts[("run", index)]["steal_enabled"] == 0:
            faults.append(f"{WINDOW_RUN}, slice {index}: no steal starts, so the steal gate is not judged")

    counts, _ = results[TABLE_RUN]
    for index in range(SLICES):
        if counts[("run", index)]["table_edges"] == 0:
            faults.append(f"{TABLE_RUN}, slice {index}: the table clock never runs, though the gaps leave corrections in the table")
    return faults


def summary(results):
    counts, window = results[WINDOW_RUN]
    if window is not None:
        print(f"note  {WINDOW_RUN} window {window[0]} to {window[1]} ns, by slice: edges of the slice, table and "
              f"steal clocks, and cycles with steal_start high")
        for index in range(SLICES):
            count = counts[("window", index)]
            print(f"note    slice {index}: {count['slice_edges']} {count['table_edges']} {count['steal_edges']} "
                  f"{count['steal_enabled']}")
    counts, _ = results[TABLE_RUN]
    edges = [counts[("run", index)]["table_edges"] for index in range(SLICES)]
    print(f"note  {TABLE_RUN}: table clock edges by slice {edges}")


def check_design(source, out, args, runs, label):
    """Bench verdicts of the runs, and the parsed probe counts or why they cannot be read."""
    binary = build(source, out, args.threads, args.timeout, label)
    verdicts = {}
    probes = {}
    for plusargs in runs:
        name, verdict, lines = simulate(binary, plusargs, out, args.run_timeout)
        verdicts[name] = verdict
        probes[name] = lines
    try:
        results = {name: parse(name, probes[name]) for name in (WINDOW_RUN, TABLE_RUN)}
    except CheckError as error:
        return verdicts, None, str(error)
    return verdicts, results, None


# MUTANTS
# A patch applies to a copy of the RTL files, never to rtl/.
def patched_copy(patch, copy):
    shutil.rmtree(copy, ignore_errors=True)
    design = json.loads((ROOT / "design.json").read_text())
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(need(ROOT / name, "RTL file"), copy / name)
    log = copy.parent / f"{copy.name}.patch.log"
    result = run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())], 60, log)
    if result is None or result.returncode != 0:
        raise CheckError(f"{patch} does not apply to the RTL; see {log}")
    return copy


# Each patch names the check that must catch it in a line "Caught by: bench"
# or "Caught by: gating" above the diff.
def mutant(patch, out, args, runs):
    expected = re.search(r"^Caught by: (bench|gating)$", patch.read_text(), re.M)
    if expected is None:
        raise CheckError(f"{patch}: no 'Caught by:' line")
    copy = patched_copy(patch, out / patch.stem)
    verdicts, results, unjudged = check_design(copy, copy / "sim", args, runs, patch.stem)
    failed = [name for name, verdict in verdicts.items() if verdict != "passes"]
    bench = "passes" if not failed else ", ".join(f"{name} {verdicts[name]}" for name in failed)
    faults = judge(results) if results else []
    if unjudged:
        gating = unjudged
    elif faults:
        gating = f"{faults[0]} ({len(faults)} broken rules in all)"
    else:
        gating = "passes"
    caught = {"bench": bool(failed), "gating": bool(faults)}
    return expected.group(1), caught, bench, gating


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/clock_gating")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for a verilator build")
    parser.add_argument("--run-timeout", type=int, default=120, help="seconds for a bench run")
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--mutants", help="folder of mutant patches, each of which must be caught")
    choice.add_argument("--patch", help="judge a copy of the RTL with this patch applied")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        # Mutants are judged on every run of the bench, and so is the design
        # before them. The rules alone need only two runs.
        runs = bench_runs()
        if not args.mutants:
            runs = [plusargs for plusargs in runs if plusargs[0] in (f"+test={WINDOW_RUN}", f"+test={TABLE_RUN}")]
        if len(runs) < 2:
            raise CheckError(f"design.json has no {WINDOW_RUN} or no {TABLE_RUN} run")
        source = patched_copy(args.patch, out / "patched") if args.patch else ROOT
        label = Path(args.patch).stem if args.patch else "the design"
        verdicts, results, unjudged = check_design(source, out / "design", args, runs, label)
        failed = [name for name, verdict in verdicts.items() if verdict != "passes"]
        if failed:
            raise CheckError(f"the bench does not pass on {label}: " + ", ".join(f"{name} {verdicts[name]}" for name in failed))
        if unjudged:
            raise CheckError(unjudged)
        summary(results)
        faults = judge(results)
        for fault in faults:
            print(f"FAIL  {fault}")
        if faults:
            sys.exit(1)
        print(f"PASS  clock gating: no table clock edge in the {WINDOW_RUN} window, the table clock runs in every slice "
              f"in {TABLE_RUN}, and both gates clock exactly the cycles of their enables")

        if args.mutants:
            patches = sorted(Path(args.mutants).glob("*.patch"))
            if not patches:
                raise CheckError(f"no mutant patches in {args.mutants}")
            survivors = []
            for patch in patches:
                start = time.time()
                expected, caught, bench, gating = mutant(patch, out / "mutants", args, runs)
                verdict = "caught" if caught[expected] else "not caught"
                if not caught[expected]:
                    survivors.append(patch.stem)
                print(f"note  {patch.stem}: {verdict} by {expected} ({time.time() - start:.0f} s)")
                print(f"note    bench: {bench}")
                print(f"note    gating: {gating}")
            if survivors:
                print(f"FAIL  clock gating mutants: {', '.join(survivors)} not caught by the check named in the patch")
                sys.exit(1)
            print(f"PASS  clock gating mutants: {len(patches)} of {len(patches)} caught by the check named in the patch")
    except (CheckError, OSError) as error:
        print(f"FAIL  clock gating: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
