#!/usr/bin/env python3
"""Collects a release of Sarabande-CR and writes its manifest.

The release is made from a clean checkout only: a tree with uncommitted
changes is refused. The script reads each level's sign-off report
(build/signoff/LEVEL/report.json) and the verdict of every step of the last
make signoff (its results.txt), copies the hand-off views of both levels
(make views) into one folder, and writes manifest.json and manifest.txt:
every file with its size and SHA-256, the commit, each level's verdict with
its main figures, each step's verdict, and every row still in
signoff/pending. A release is signed off only when both levels gave SIGNOFF
PASS and every step passed; otherwise the manifest says "not signed off" and
lists why. A missing view, report or result fails the script, and so does a
report that describes another final database than the build holds.

Usage: release.py --version V --views build/views --out FOLDER --checks results.txt
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

from filehash import file_hash

LEVELS = ("cr_slice", "sarabande_cr")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
LIBERTY = ("slow", "typical", "fast")
# The final database of each level: the slice's ECO, the top's hold round
FINAL = {"cr_slice": "build/cr_slice/results/asap7/cr_slice/eco/6_final.odb",
         "sarabande_cr": "build/sarabande_cr/results/asap7/sarabande_cr/eco_hold/6_final.odb"}
# Steps of make signoff whose verdicts the release needs
STEPS = ("slice-views", "slice-handoff", "signoff-slice", "top-hold", "signoff-top", "check-four-state",
         "check-slvt", "check-ir-sum", "check-scan-shift", "check-clock-tree", "check-flat-timing",
         "check-idle-power", "check-floorplan", "check-withdrawn")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "cell_area_um2", "placed_cells", "die_area_um2",
           "ir_drop_pct", "clock_skew_ns", "port_skew_ns", "clock_latency_ns")


class ReleaseError(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReleaseError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def expected_views(views):
    files = []
    for level in LEVELS:
        folder = os.path.join(views, level)
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
        names += [f"{level}_{corner}.lib" for corner in LIBERTY]
        names += [f"{level}_{corner}.spef" for corner in CORNERS]
        names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
        files += [os.path.join(folder, name) for name in names]
    return files


def level_report(level):
    path = os.path.join("build", "signoff", level, "report.json")
    if not os.path.isfile(path):
        raise ReleaseError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise ReleaseError(f"cannot read {path}: {error}")
    for key in ("verdict", "figures", "inputs", "checks"):
        if key not in report:
            raise ReleaseError(f"{path} has no '{key}'")
    database = FINAL[level]
    if not os.path.isfile(database):
        raise ReleaseError(f"no final database {database}")
    if report["inputs"].get(database) != file_hash(database):
        raise ReleaseError(f"{path} describes another {database} than the build holds")
    return path, report


def step_results(path):
    if not os.path.isfile(path):
        raise ReleaseError(f"no results of make signoff at {path}")
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("PASS", "FAIL"):
                raise ReleaseError(f"{path} line {number} cannot be read: '{line.strip()}'")
            results[words[1]] = words[0]
    missing = [step for step in STEPS if step not in results]
    if missing:
        raise ReleaseError(f"{path} has no verdict for {', '.join(missing)}")
    return results


def pending_rows():
    rows = []
    with open(os.path.join("signoff", "pending")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition("  ")
                rows.append({"item": name, "reason": reason.strip()})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--version", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--checks", required=True)
    args = parser.parse_args()

    try:
        if git("status", "--porcelain").strip():
            raise ReleaseError("the tree has uncommitted changes; release from a clean checkout")
        commit = git("rev-parse", "HEAD").strip()
        views = expected_views(args.views)
        missing = [name for name in views if not os.path.isfile(name)]
        if missing:
            raise ReleaseError(f"{len(missing)} views missing, such as {missing[0]} (run make views)")
        reports = {level: level_report(level) for level in LEVELS}
        steps = step_results(args.checks)
    except ReleaseError as error:
        print(f"FAIL  release: {error}")
        sys.exit(1)

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    files = []
    for name in views:
        level = os.path.basename(os.path.dirname(name))
        target = os.path.join(args.out, level, os.path.basename(name))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)
        files.append({"file": os.path.relpath(target, args.out), "bytes": os.path.getsize(target),
                      "sha256": file_hash(target)})
    for level, (path, _) in reports.items():
        target = os.path.join(args.out, level, "signoff_report.json")
        shutil.copyfile(path, target)
        files.append({"file": os.path.relpath(target, args.out), "bytes": os.path.getsize(target),
                      "sha256": file_hash(target)})

    reasons = []
    levels = {}
    for level, (_, report) in reports.items():
        verdict = report["verdict"]
        levels[level] = {"verdict": f"SIGNOFF {verdict}",
                         "figures": {key: report["figures"][key] for key in FIGURES if key in report["figures"]}}
        if verdict != "PASS":
            failed = [name for name, check in report.get("checks", {}).items()
                      if check.get("status") not in ("pass", "n/a")]
            reasons.append(f"{level}: SIGNOFF {verdict}" + (f" ({', '.join(failed)})" if failed else ""))
    for step in STEPS:
        if steps[step] != "PASS":
            reasons.append(f"make signoff step {step} failed")
    pending = pending_rows()
    for row in pending:
        reasons.append(f"pending: {row['item']}")
    signed_off = not reasons
    manifest = {"release": args.version, "commit": commit, "signed_off": signed_off,
                "status": "signed off" if signed_off else "not signed off", "why_not": reasons,
                "levels": levels, "steps": {step: steps[step] for step in STEPS}, "pending": pending,
                "files": files}
    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    lines = [f"Sarabande-CR release {args.version} at commit {commit}: {manifest['status']}", ""]
    for level, entry in levels.items():
        figures = ", ".join(f"{key} {value}" for key, value in entry["figures"].items())
        lines.append(f"{level}: {entry['verdict']}; {figures}")
    lines.append("")
    lines += [f"{steps[step]:4}  {step}" for step in STEPS]
    if reasons:
        lines += ["", "Not signed off because:"] + [f"- {reason}" for reason in reasons]
    lines += ["", "Files (bytes, SHA-256):"]
    lines += [f"{entry['bytes']:>11}  {entry['sha256']}  {entry['file']}" for entry in files]
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release {args.version}: {manifest['status']}, {len(files)} files in {args.out}")
    for reason in reasons:
        print(f"  not signed off: {reason}")


if __name__ == "__main__":
    main()
