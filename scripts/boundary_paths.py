#!/usr/bin/env python3
import argparse
import math
import statistics
import subprocess
import sys
import time
from pathlib import Path

from check_flat_sta import QUIET, VIEW_OF, CheckError, libraries, need, tcl_list

SLICE_INSTANCES = 8
# Setup is taken at SS and hold at FF, both in func mode.
ANALYSES = (("SS", "max", "setup"), ("FF", "min", "hold"))
CLASSES = (("in", "into a slice"), ("out", "out of a slice"))
SCRIPTS = Path(__file__).resolve().parent


def corner_file(template, corner, what):
    return need(template.format(corner=corner, view=VIEW_OF[corner]), f"{what} at {corner}")


def run_session(args, corner, side, kind, out):
    name = f"{kind}_{corner}_{side}"
    libs = libraries(args.platform, corner)
    netlists = [need(args.top_netlist, "top netlist")]
    spefs = ["{" + corner_file(args.top_spef, corner, "top SPEF") + "} {}"]
    if kind == "view":
        libs.append(corner_file(args.slice_lib, corner, "slice Liberty view"))
    else:
        netlists.insert(0, need(args.slice_netlist, "slice netlist"))
        spefs.append("{" + corner_file(args.slice_spef, corner, "slice SPEF") + "} {cr_slice}")
    prelude = [
        f"set check_libs {tcl_list(libs)}",
        f"set check_netlists {tcl_list(netlists)}",
        f"set check_top {{{args.top}}}",
        f"set check_spefs {{{' '.join('{' + entry + '}' for entry in spefs)}}}",
        f"set check_sdc {{{need(args.sdc, 'SDC')}}}",
        "set check_mode func",
        "set check_odb {}",
        "set check_rc {}",
        f"set boundary_side {side}",
        f"set boundary_view {1 if kind == 'view' else 0}",
        f"source {{{SCRIPTS / 'boundary_paths.tcl'}}}",
    ]
    session = out / f"{name}.tcl"
    session.write_text("\n".join(prelude) + "\n")
    start = time.time()
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(args.threads), str(session)],
                                capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError("no sta on the PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: sta ran past {args.timeout} s")
    log = result.stdout + result.stderr
    (out / f"{name}.log").write_text(log)
    lines = log.splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors or "END" not in lines:
        shown = "\n  ".join((errors or lines)[-8:])
        raise CheckError(f"{name}: sta failed (exit {result.returncode}), see {out / name}.log:\n  {shown}")
    seconds = time.time() - start
    print(f"note  {name}: {seconds:.0f} s")
    return parse_session(lines, name, kind), seconds


def parse_session(lines, label, kind):
    found = {"in": {}, "out": {}, "across": {}, "skipped": {}, "slices": None, "spef": []}
    for line in lines:
        if QUIET.match(line) or line == "END":
            continue
        words = line.split()
        if words[0] == "IN" and len(words) == 5:
            found["in"][words[1]] = {"slack": float(words[2]), "start": words[3], "end": words[4]}
        elif words[0] in ("OUT", "ACROSS") and len(words) == 4:
            found[words[0].lower()][words[1]] = {"slack": float(words[2]), "start": words[3], "end": words[1]}
        elif words[0] == "SKIPPED" and len(words) == 3:
            found["skipped"][words[1]] = int(words[2])
        elif words[0] == "SLICES" and len(words) == 2:
            found["slices"] = int(words[1])
        elif words[0] == "SPEF":
            found["spef"].append(words)
        elif words[0] == "NOTE":
            print(f"note  {label}: {line[5:]}")
        else:
            raise CheckError(f"{label}: unparsed line: {line}")
    if found["slices"] != SLICE_INSTANCES:
        raise CheckError(f"{label}: {found['slices']} cr_slice instances, not {SLICE_INSTANCES}")
    if kind == "flat":
        reached = [words for words in found["spef"] if words[-1] == "cr_slice"]
        if len(reached) != 1 or int(reached[0][-2]) != SLICE_INSTANCES:
            raise CheckError(f"{label}: the slice SPEF did not reach {SLICE_INSTANCES} instances")
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


# SIGN-OFF'S OWN SLACKS
# The view session may differ from the top's sign-off by this much on the same
# path. On release 1.0 output ports read 0.60 ps above sign-off at SS and
# 0.48 ps below at FF, where the budget counts from the mean clock arrival,
# and every other endpoint agreed within 0.001 ps.
SIGNOFF_TOLERANCE_PS = 1.0


def signoff_slacks(path, side):
    """Sign-off's worst path of each endpoint: slack in ps and startpoint."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise CheckError(f"{path}: unparsed slack line: {line.strip()}")
            slack = 1000.0 * float(fields[4])
            if fields[5] not in slacks or slack < slacks[fields[5]][0]:
                slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        raise CheckError(f"{path}: no {side} slack lines")
    return slacks


def compare_signoff(view, slacks, label):
    """The largest difference from sign-off on the paths that both measured.

    A slice input pin is the endpoint of boundary paths alone, so sign-off's
    worst path there is the one measured here. A top endpoint is compared
    where sign-off's worst path starts at the same slice pin. Elsewhere that
    path starts in the top and can only be worse than the boundary path.
    """
    largest = (0.0, "")
    compared = 0
    for key, _ in CLASSES:
        for end, row in view[key].items():
            if end not in slacks:
                raise CheckError(f"{label}: sign-off has no slack at {end}")
            slack, start = slacks[end]
            if key == "in" or start == row["start"]:
                compared += 1
                if abs(row["slack"] - slack) > abs(largest[0]):
                    largest = (row["slack"] - slack, end)
            elif row["slack"] < slack - SIGNOFF_TOLERANCE_PS:
                raise CheckError(f"{label}: the view session reads {row['slack']:.2f} ps at {end}, "
                                 f"below sign-off's worst path there ({slack:.2f} ps)")
    if abs(largest[0]) > SIGNOFF_TOLERANCE_PS:
        raise CheckError(f"{label}: the view session differs from sign-off by {largest[0]:.2f} ps at {largest[1]}")
    return compared, largest


def pair(view, flat):
    rows = {}
    for key, _ in CLASSES:
        rows[key] = []
        for name in sorted(set(view[key]) & set(flat[key])):
            rows[key].append({"name": name, "view": view[key][name], "flat": flat[key][name],
                              "gap": round(flat[key][name]["slack"] - view[key][name]["slack"], 3)})
    return rows


def write_rows(path, key, rows):
    with open(path, "w") as handle:
        if key == "in":
            handle.write("slice_input_pin\tview_slack_ps\tflat_slack_ps\tflat_minus_view_ps\tstartpoint\tflat_endpoint\n")
            for row in rows:
                handle.write(f"{row['name']}\t{row['view']['slack']:.3f}\t{row['flat']['slack']:.3f}\t{row['gap']:.3f}\t"
                             f"{row['view']['start']}\t{row['flat']['end']}\n")
        else:
            handle.write("endpoint\tview_slack_ps\tflat_slack_ps\tflat_minus_view_ps\tview_slice_pin\tflat_startpoint\n")
            for row in rows:
                handle.write(f"{row['name']}\t{row['view']['slack']:.3f}\t{row['flat']['slack']:.3f}\t{row['gap']:.3f}\t"
                             f"{row['view']['start']}\t{row['flat']['start']}\n")


def summarize(rows, key, check, worst_rows):
    gaps = [row["gap"] for row in rows]
    worst_view = min(rows, key=lambda row: row["view"]["slack"])
    worst_flat = min(rows, key=lambda row: row["flat"]["slack"])
    optimistic = [row for row in rows if row["gap"] < 0]
    lines = [
        f"{key} {check}: {len(rows)} endpoints",
        f"  worst slack, view: {worst_view['view']['slack']:.2f} ps at {worst_view['name']}",
        f"  worst slack, flat: {worst_flat['flat']['slack']:.2f} ps at {worst_flat['name']}"
        + (f" ({worst_flat['flat']['end']})" if key == "in" else ""),
        f"  flat minus view (ps): min {min(gaps):.2f}, median {statistics.median(gaps):.2f}, "
        f"95th percentile {percentile(gaps, 0.95):.2f}, max {max(gaps):.2f}",
        f"  view optimistic (flat worse) at {len(optimistic)} of {len(rows)} endpoints, "
        f"by more than 1 ps at {sum(1 for row in optimistic if row['gap'] < -1)}",
        "  lowest flat minus view:",
    ]
    for row in sorted(rows, key=lambda row: row["gap"])[:worst_rows]:
        detail = f"from {row['view']['start']}, flat to {row['flat']['end']}" if key == "in" \
            else f"through {row['view']['start']}, flat from {row['flat']['start']}"
        lines.append(f"    {row['gap']:8.2f}  {row['name']}  view {row['view']['slack']:.2f}, "
                     f"flat {row['flat']['slack']:.2f}  ({detail})")
    figures = (key, check, len(rows), worst_view["view"]["slack"], worst_flat["flat"]["slack"], min(gaps),
               statistics.median(gaps), percentile(gaps, 0.95), max(gaps), len(optimistic))
    return lines, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="sarabande_cr")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="one file, or a name with {corner} (SS) or {view} (slow)")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="one file, or a name with {corner} or {view}")
    parser.add_argument("--slice-lib", required=True, help="the slice's Liberty view, a name with {view} or {corner}")
    parser.add_argument("--sdc", default="flow/sarabande_cr/sarabande_cr.sdc")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--signoff-sta", help="sign-off's endpoint slacks of the top, a name with {corner}")
    parser.add_argument("--rows", type=int, default=5, help="endpoints named per class")
    parser.add_argument("--out", default="build/checks/boundary_paths")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = []
    table = []
    try:
        for corner, side, check in ANALYSES:
            view, view_seconds = run_session(args, corner, side, "view", out)
            flat, flat_seconds = run_session(args, corner, side, "flat", out)
            label = f"func {corner} {check}"
            report.append(f"{label}: view session {view_seconds:.0f} s, flat session {flat_seconds:.0f} s")
            for kind, found in (("view", view), ("flat", flat)):
                skipped = ", ".join(f"{count} {reason}" for reason, count in sorted(found["skipped"].items()))
                report.append(f"  {kind}: {len(found['in'])} slice input pins timed ({skipped} left out), "
                              f"{len(found['out'])} top endpoints, {len(found['across'])} slice to slice")
            if args.signoff_sta:
                slacks = signoff_slacks(need(args.signoff_sta.format(corner=corner), f"sign-off slacks at {corner}"), side)
                compared, (largest, where) = compare_signoff(view, slacks, label)
                report.append(f"  view session against sign-off: {compared} endpoints on the same path, "
                              f"largest difference {largest:+.2f} ps" + (f" at {where}" if where else ""))
            rows = pair(view, flat)
            for key, _ in CLASSES:
                only_view = sorted(set(view[key]) - set(flat[key]))
                only_flat = sorted(set(flat[key]) - set(view[key]))
                if only_view or only_flat:
                    report.append(f"  {key}: {len(only_view)} endpoints timed only through the views, "
                                  f"{len(only_flat)} only flat")
                    for name in (only_view + only_flat)[:args.rows]:
                        report.append(f"    unpaired {name}")
                    raise CheckError(f"{label}: {key} endpoints that one analysis does not time, "
                                     f"such as {(only_view + only_flat)[0]}")
                if not rows[key]:
                    raise CheckError(f"{label}: no boundary endpoint {dict(CLASSES)[key]}")
                write_rows(out / f"{key}_{check}.tsv", key, rows[key])
                lines, figures = summarize(rows[key], key, check, args.rows)
                table.append(figures)
                report.extend(lines)
    except CheckError as error:
        if report:
            print("\n".join(report))
        print(f"FAIL  boundary-paths: {error}")
        sys.exit(1)

    # SUMMARY
    report.append("")
    report.append(f"{'class':6} {'check':6} {'endpoints':>9} {'worst view':>10} {'worst flat':>10} "
                  f"{'min':>8} {'median':>8} {'95th':>8} {'max':>8} {'optimistic':>10}")
    for key, check, count, worst_view, worst_flat, lowest, median, upper, highest, optimistic in table:
        report.append(f"{key:6} {check:6} {count:9d} {worst_view:10.2f} {worst_flat:10.2f} {lowest:8.2f} "
                      f"{median:8.2f} {upper:8.2f} {highest:8.2f} {optimistic:10d}")
    optimistic_total = sum(figures[-1] for figures in table)
    report.append("Slacks and differences are in ps. Optimistic counts the endpoints where flat is worse than the view.")
    report.append(f"views optimistic at {optimistic_total} of {sum(figures[2] for figures in table)} boundary endpoints"
                  if optimistic_total else "views optimistic at no boundary endpoint")
    (out / "boundary_paths.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"PASS  boundary-paths: measured, tables in {out}")


if __name__ == "__main__":
    main()
