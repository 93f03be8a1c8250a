#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SKEW_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 595.0
SLICE_INSTANCES = 8
# The releases that the flow's platform lists. The kit also ships a later SIMPLE RVT FF.
LIB_PARTS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
             "SIMPLE": "211120.lib.gz"}
MACRO_LIBS = ("fakeregfile_32x46.lib", "fakeram7_128x64.lib")
# Sign-off names its SPEF files by corner, the slice views by their Liberty corner.
VIEW_OF = {"SS": "slow", "FF": "fast", "TT": "typical"}
SCRIPTS = Path(__file__).resolve().parent

# Lines of an sta session that carry no result. Anything else that is not
# one of the tagged lines below fails the check.
QUIET = re.compile(r"^(Warning\b|OpenROAD |Features included|This program is licensed|Components of this program|"
                   r"\[WARNING |\[INFO |$)")


class CheckError(Exception):
    pass


def libraries(platform, corner):
    found = []
    for part, release in LIB_PARTS.items():
        for vt in ("LVT", "RVT", "SLVT"):
            path = f"{platform}/lib/NLDM/asap7sc7p5t_{part}_{vt}_{corner}_nldm_{release}"
            if not Path(path).is_file():
                raise CheckError(f"no Liberty file {path}")
            found.append(path)
    for name in MACRO_LIBS:
        path = f"{platform}/lib/NLDM/{name}"
        if not Path(path).is_file():
            raise CheckError(f"no {path}")
        found.append(path)
    return found


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"no {what}: {path or 'none given'}")
    try:
        with open(path, "rb") as handle:
            handle.read(1)
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error}")
    return str(Path(path).resolve())


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def run_session(args, script, corner, mode, out):
    name = f"{args.check}_{mode}_{corner}"
    spefs = []
    netlists = []
    top = ""
    if not args.odb:
        if args.slice_netlist:
            netlists.append(need(args.slice_netlist, "slice netlist"))
        if args.top_netlist:
            netlists.append(need(args.top_netlist, "top netlist"))
        top = "sarabande_cr" if args.top_netlist else "cr_slice"
        if not netlists:
            raise CheckError("give a top or slice netlist, or an .odb for an estimate")
        if not args.no_parasitics:
            if args.top_netlist:
                spefs.append("{" + need(args.top_spef.format(corner=corner, view=VIEW_OF[corner]), f"top SPEF at {corner}") + "} {}")
            if args.slice_netlist:
                master = "cr_slice" if args.top_netlist else ""
                spefs.append("{" + need(args.slice_spef.format(corner=corner, view=VIEW_OF[corner]), f"slice SPEF at {corner}") + "} {" + master + "}")
    prelude = [
        f"set check_libs {tcl_list(libraries(args.platform, corner))}",
        f"set check_netlists {tcl_list(netlists)}",
        f"set check_top {{{top}}}",
        f"set check_spefs {{{' '.join('{' + entry + '}' for entry in spefs)}}}",
        f"set check_sdc {{{need(args.sdc, 'SDC')}}}",
        f"set check_mode {mode}",
        f"set check_odb {{{need(args.odb, 'database') if args.odb else ''}}}",
        f"set check_rc {{{need(args.platform + '/setRC.tcl', 'RC settings') if args.odb else ''}}}",
        f"set check_report {{{out / name}}}",
        f"source {{{SCRIPTS / script}}}",
    ]
    session = out / f"{name}.tcl"
    session.write_text("\n".join(prelude) + "\n")
    tool = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)] if args.odb \
        else ["sta", "-no_splash", "-exit", "-threads", str(args.threads)]
    start = time.time()
    try:
        result = subprocess.run(tool + [str(session)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: {tool[0]} ran past {args.timeout} s")
    log = result.stdout + result.stderr
    (out / f"{name}.log").write_text(log)
    lines = log.splitlines()
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors or "END" not in lines:
        shown = "\n  ".join((errors or lines)[-8:])
        raise CheckError(f"{name}: {tool[0]} failed (exit {result.returncode}), see {out / name}.log:\n  {shown}")
    print(f"note  {name}: {time.time() - start:.0f} s")
    return lines


# CLOCK TREE
def judge_clock_tree(lines, label):
    results = {"unclocked": set(), "spef": []}
    for line in lines:
        if QUIET.match(line) or line == "END":
            continue
        words = line.split()
        if words[0] == "SINKS" and len(words) == 3:
            results["sinks"] = (int(words[1]), int(words[2]))
        elif words[0] in ("LATEST", "EARLIEST") and len(words) == 3:
            results[words[0]] = (float(words[1]), words[2])
        elif words[0] == "UNCLOCKED" and len(words) == 2:
            results["unclocked"].add(words[1])
        elif words[0] == "SPEF":
            results["spef"].append(line)
        elif words[0] == "NOTE":
            print(f"note  {label}: {line[5:]}")
        else:
            raise CheckError(f"{label}: unparsed line: {line}")
    if "sinks" not in results or "LATEST" not in results or "EARLIEST" not in results:
        raise CheckError(f"{label}: the session gave no latencies")

    passed = True
    sinks, macro_pins = results["sinks"]
    latest, latest_pin = results["LATEST"]
    earliest, earliest_pin = results["EARLIEST"]
    skew = latest - earliest
    print(f"note  {label}: {sinks:,} clk_dsp sinks, {macro_pins} of them macro clock pins")
    print(f"note  {label}: latest {latest:.1f} ps at {latest_pin}, earliest {earliest:.1f} ps at {earliest_pin}")
    if results["unclocked"]:
        passed = False
        print(f"FAIL  {label}: {len(results['unclocked'])} register clock pins without a clock edge, "
              f"such as {sorted(results['unclocked'])[0]}")
    ok = skew <= SKEW_LIMIT_PS
    passed &= ok
    print(f"{'PASS' if ok else 'FAIL'}  {label}: skew {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f})")
    ok = latest <= INSERTION_LIMIT_PS
    passed &= ok
    print(f"{'PASS' if ok else 'FAIL'}  {label}: insertion delay {latest:.1f} ps (at most {INSERTION_LIMIT_PS:.0f})")
    return passed


# FLAT TIMING
def judge_timing(lines, label, estimate):
    results = {"unclocked": set(), "unannotated": [], "counts": [], "unloaded": None}
    for line in lines:
        if QUIET.match(line) or line == "END":
            continue
        words = line.split()
        match = re.match(r"^(worst slack|tns) (max|min) (\S+)$", line)
        if match:
            results[(match.group(1), match.group(2))] = float(match.group(3))
        elif words[0] == "UNCLOCKED" and len(words) == 2:
            results["unclocked"].add(words[1])
        elif words[0] == "UNANNOTATED" and len(words) == 2:
            results["unannotated"].append(words[1])
        elif words[0] == "ANNOTATION_COUNT" and len(words) == 2:
            results["counts"].append(int(words[1]))
        elif words[0] == "UNLOADED" and len(words) == 2:
            results["unloaded"] = int(words[1])
        elif words[0] == "SPEF":
            continue
        elif words[0] == "RESET_COPY" and len(words) in (3, 4):
            if words[2] == "none":
                print(f"note  {label}: reset copy {words[1]} starts no timed path")
            else:
                print(f"note  {label}: reset copy {words[1]}: worst slack {float(words[2]):.2f} ps at {words[3]}")
        elif words[0] == "NOTE":
            print(f"note  {label}: {line[5:]}")
        else:
            raise CheckError(f"{label}: unparsed line: {line}")
    keys = [("worst slack", "max"), ("tns", "max"), ("worst slack", "min"), ("tns", "min")]
    if any(key not in results for key in keys):
        raise CheckError(f"{label}: the session gave no slack")

    passed = True
    for side, check in (("max", "setup"), ("min", "hold")):
        slack = results[("worst slack", side)]
        ok = slack >= 0
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {check} WNS {slack:.2f} ps, TNS {results[('tns', side)]:.2f} ps")
    if results["unclocked"]:
        passed = False
        print(f"FAIL  {label}: {len(results['unclocked'])} register clock pins without a clock edge, "
              f"such as {sorted(results['unclocked'])[0]}")
    if estimate:
        print(f"note  {label}: parasitics estimated from placement, annotation not judged")
        return passed
    if len(results["counts"]) != 2 or results["unloaded"] is None \
            or sum(results["counts"]) != len(results["unannotated"]) + results["unloaded"]:
        raise CheckError(f"{label}: cannot read the annotation report")
    names = results["unannotated"]
    ok = not names
    passed &= ok
    print(f"{'PASS' if ok else 'FAIL'}  {label}: {len(names)} loaded drivers without parasitics"
          + (f", such as {names[0]}" if names else "") + f" ({results['unloaded']} drivers with no load)")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["clock-tree", "timing"], required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=None)
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="one file, or a name with {corner} (SS) or {view} (slow)")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef", help="one file, or a name with {corner} (SS) or {view} (slow)")
    parser.add_argument("--sdc", default="flow/sarabande_cr/sarabande_cr.sdc")
    parser.add_argument("--odb", help="one placed level, timed with parasitics estimated from placement")
    parser.add_argument("--no-parasitics", action="store_true", help="try the script on netlists alone; never passes")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    modes = args.modes or (["func"] if args.check == "clock-tree" else ["func", "shift"])
    if args.check == "clock-tree" and modes != ["func"]:
        parser.error("the clock tree is measured in func mode, where every clock gate follows its enable")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    passed = True
    try:
        if args.top_netlist and not args.slice_netlist:
            raise CheckError("the top netlist needs the slice netlist for its eight instances")
        for corner in args.corners:
            for mode in modes:
                label = f"{mode} {corner}"
                if args.check == "clock-tree":
                    lines = run_session(args, "check_clock_tree.tcl", corner, mode, out)
                    passed &= judge_clock_tree(lines, label)
                else:
                    lines = run_session(args, "check_flat_timing.tcl", corner, mode, out)
                    passed &= judge_timing(lines, label, bool(args.odb))
                if args.top_netlist:
                    instances = [line for line in lines if line.startswith("SPEF ") and line.endswith(" cr_slice")]
                    if not args.no_parasitics and (len(instances) != 1 or int(instances[0].split()[-2]) != SLICE_INSTANCES):
                        raise CheckError(f"{label}: the slice SPEF did not reach {SLICE_INSTANCES} instances: {instances}")
    except CheckError as error:
        print(f"FAIL  {args.check}: {error}")
        sys.exit(1)

    if args.odb:
        print(f"note  {args.check}: an estimate from {args.odb}, not a sign-off result")
    if args.no_parasitics:
        print(f"FAIL  {args.check}: no parasitics were read, so this run only tries the script")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
