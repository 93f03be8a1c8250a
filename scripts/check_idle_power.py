#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
import time
from pathlib import Path

LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
CORNER = "TT"
# The releases that the flow's platform lists. The kit also ships a later SIMPLE RVT FF.
LIB_PARTS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
             "SIMPLE": "211120.lib.gz"}
MACRO_LIBS = ("fakeregfile_32x46.lib", "fakeram7_128x64.lib")
RUNS = ("workload", "idle")
ROOT = Path(__file__).resolve().parent.parent

# Standard cells are every group of report_power but the macros and pads.
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")

WRAPPER = """`timescale 1ns/1ps
module check_power_top;
  sarabande_cr_tb bench ();

  string saif;
  longint stop_ns;

  // The bench runs as written. A traced run stops at +power_stop_ns, and
  // two such runs give the activity of the window between their stops.
  initial begin
    if ($value$plusargs("power_saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("power_stop_ns=%d", stop_ns)) begin
      #(stop_ns);
      $finish;
    end
  end
endmodule
"""

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
"""

WRITE_NETLIST = """
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP}} || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
puts "DESIGN [[ord::get_db_block] getName]"
"""


class CheckError(Exception):
    pass


def run(command, timeout, what, log=None, cwd=None):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s")
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    print(f"note  {what}: {time.time() - start:.0f} s")
    return result


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"no {what}: {path or 'none given'}")
    return str(Path(path).resolve())


def libraries(platform):
    found = []
    for part, release in LIB_PARTS.items():
        for vt in ("LVT", "RVT", "SLVT"):
            path = Path(platform, f"lib/NLDM/asap7sc7p5t_{part}_{vt}_{CORNER}_nldm_{release}")
            if not path.is_file():
                raise CheckError(f"no Liberty file {path}")
            found.append(str(path.resolve()))
    return found


# NETLISTS
def netlist_of(path, out, timeout):
    """A Verilog netlist and its module name, written from a database where needed."""
    need(path, "netlist or database")
    if path.endswith(".v"):
        text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        return str(Path(path).resolve()), modules[0]
    netlist = out / f"{Path(path).stem}.v"
    script = out / f"{Path(path).stem}_write.tcl"
    script.write_text(WRITE_NETLIST.format(database=Path(path).resolve(), netlist=netlist))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], timeout, f"netlist of {path}")
    design = re.search(r"^DESIGN (\S+)$", result.stdout, re.M)
    if result.returncode != 0 or design is None or not netlist.is_file():
        raise CheckError(f"openroad could not write a netlist from {path}:\n  " + result.stderr[-500:])
    return str(netlist), design.group(1)


# CELL MODELS
# Functions come from Liberty through Yosys, as sign-off simulates them.
# Yosys leaves the clock gates out, so they get a latch model of their own.
def cell_models(platform, out, timeout, replaced):
    path = out / "cells.v"
    libs = libraries(platform)
    script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs) + f"; write_verilog -noattr {path}"
    result = run(["yosys", "-q", "-p", script], timeout, "cell models from Liberty", log=out / "cells.log")
    if result.returncode != 0 or not path.is_file():
        raise CheckError(f"yosys could not read the Liberty files; see {out / 'cells.log'}")
    gates = set()
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            gates |= set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read()))
    if not gates:
        raise CheckError("no clock-gate cell in the Liberty files")
    with open(path, "a") as handle:
        for name in sorted(gates - replaced):
            handle.write(ICG_MODEL.format(name=name))
    return path


# SIMULATION
def build(args, netlists, modules, out):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = []
    for name in design["files"]:
        module = Path(name).stem
        if module not in modules:
            rtl.append(str(ROOT / name))
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    models = sorted(str(path) for path in (ROOT / "sim").glob("*.sv"))
    wrapper = out / "check_power_top.sv"
    wrapper.write_text(WRAPPER)
    replaced = set()
    for name in args.cell_model:
        found = set(re.findall(r"^\s*module\s+(ICG\w+)", Path(name).read_text(), re.M))
        if not found:
            raise CheckError(f"{name} defines no clock-gate cell")
        replaced |= found
    cells = cell_models(args.platform, out, args.timeout, replaced)

    # Tracing stops below any file that turns it off, so it is turned off only
    # in leaves: the cell and macro models and the RTL that holds no netlist.
    # Signals inside 46,000 cell models would multiply the build time.
    leaves = [name for name in rtl if Path(name).stem != design["top"]] + models + [str(cells)]
    control = out / "trace.vlt"
    control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{name}"\n' for name in leaves))
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "--x-initial", "unique", "--x-assign", "unique", "--trace-saif", "--trace-underscore",
               "--output-split-cfuncs", "2000", "--output-groups", "64",
               "--top-module", "check_power_top", "-Mdir", str(out / "obj"), "-o", "power_sim",
               str(control), *rtl, *netlists, *models, str(cells), *map(str, args.cell_model), *bench, str(wrapper)]
    result = run(command, args.timeout, "verilator build", log=out / "build.log")
    binary = out / "obj" / "power_sim"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError("verilator could not build the gate-level bench:\n  " + "\n  ".join(errors[:10]))
    return binary


def simulate(binary, test, out, timeout, stop_ns=None):
    name = f"{test}_{stop_ns}" if stop_ns is not None else test
    command = [str(binary), f"+test={test}", "+period_ns=0.9412"]
    saif = out / f"{name}.saif"
    if stop_ns is not None:
        saif.unlink(missing_ok=True)
        command += [f"+power_saif={saif}", f"+power_stop_ns={stop_ns}"]
    result = run(command, timeout, f"run {name}", log=out / f"{name}.log", cwd=ROOT)
    if stop_ns is None:
        lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
        if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
            raise CheckError(f"the {test} run does not pass on the netlist; see {out / name}.log")
        figures = dict(re.findall(r"^FIGURE (steady_from_ns|steady_to_ns) (\d+)$", result.stdout, re.M))
        if len(figures) != 2:
            raise CheckError(f"the {test} run printed no steady window")
        return int(figures["steady_from_ns"]), int(figures["steady_to_ns"])
    if result.returncode != 0 or not saif.is_file():
        raise CheckError(f"the traced {test} run to {stop_ns} ns wrote no SAIF; see {out / name}.log")
    return saif


# SAIF WINDOW
# Verilator writes the activity of nets, and OpenSTA takes the activity of
# pins. Each cell of a netlist is therefore written as an instance of its own
# whose pins carry the activity of the nets on them.
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def parse_saif(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    tokens = TOKEN.findall(text)
    position = 0

    def node():
        nonlocal position
        if tokens[position] != "(":
            raise CheckError(f"{path}: unparsed SAIF at token {position}: {tokens[position]}")
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(node())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    try:
        return node()
    except IndexError:
        raise CheckError(f"{path}: the SAIF file ends early")


def saif_net(name):
    if name.startswith("\\"):
        return name[1:].strip()
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    return f"{bit.group(1)}\\[{bit.group(2)}\\]" if bit else name


def saif_instance(name):
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def netlist_cells(paths):
    """The instances of each netlist module: master, SAIF name, and the SAIF name of the net on each pin."""
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
            cells = []
            for statement in module.group(2).split(";"):
                found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
                if found is None or found.group(1) in KEYWORDS:
                    continue
                pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", found.group(3))
                cells.append((found.group(1), saif_instance(found.group(2)), [(pin, saif_net(net)) for pin, net in pins]))
            modules[module.group(1)] = cells
    return modules


def window(early, late, path, levels, modules):
    """A SAIF file for the time between two runs' stops: each count of the later less the earlier.

    levels maps a SAIF instance path to the netlist module there. Only those
    instances are written; the wrapper's own settings differ between the runs."""
    first = parse_saif(early)
    second = parse_saif(late)

    def walk(tree, scope, found):
        for item in tree:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], scope + [item[1]], found)
            elif item[0] == "NET":
                for net in item[1:]:
                    found[tuple(scope + [net[0]])] = {entry[0]: int(entry[1]) for entry in net[1:]}
        return found

    before = walk(first, [], {})
    after = walk(second, [], {})
    if set(before) != set(after):
        raise CheckError(f"{early} and {late} name different nets")
    duration = int(next(item[1] for item in second if isinstance(item, list) and item[0] == "DURATION")) \
        - int(next(item[1] for item in first if isinstance(item, list) and item[0] == "DURATION"))
    if duration <= 0:
        raise CheckError("the traced runs give no window")

    def counts(key):
        if key not in after:
            return None
        found = {name: after[key][name] - before[key].get(name, 0) for name in after[key]}
        if min(found.values()) < 0:
            raise CheckError(f"net {'/'.join(key)} counts down between the runs")
        return " ".join(f"({name} {value})" for name, value in found.items())

    lines = ["(SAIFILE"]
    for item in second:
        if isinstance(item, list) and item[0] in ("SAIFVERSION", "DIRECTION", "DIVIDER", "TIMESCALE"):
            lines.append("(" + " ".join(item) + ")")
    lines.append(f"(DURATION {duration})")
    # A SAIF file holds one instance tree, so each slice level is written
    # inside the top level that holds it.
    written = 0
    emitted = []

    def emit(level):
        nonlocal written
        emitted.append(level)
        lines.append(f"(INSTANCE {level[-1]}")
        lines.append("(NET")
        lines.extend(f"({key[-1]} {counts(key)})" for key in after if key[:-1] == level)
        lines.append(")")
        for master, instance, pins in modules[levels[level]]:
            if master in modules:
                continue
            annotated = [(pin, counts(level + (net,))) for pin, net in pins]
            annotated = [(pin, value) for pin, value in annotated if value is not None]
            if annotated:
                lines.append(f"(INSTANCE {instance} (NET " + " ".join(f"({pin} {value})" for pin, value in annotated) + "))")
                written += len(annotated)
        for child in sorted(key for key in levels if key[:-1] == level):
            emit(child)
        lines.append(")")

    root = min(levels, key=len)
    lines.extend(f"(INSTANCE {name}" for name in root[:-1])
    emit(root)
    lines.extend([")"] * (len(root) - 1))
    lines.append(")")
    if len(emitted) != len(levels):
        raise CheckError(f"{late}: levels outside the scope {'/'.join(root)}")
    if written == 0:
        raise CheckError(f"{late} gives no activity to any cell pin")
    Path(path).write_text("\n".join(lines) + "\n")
    return duration


# POWER
def power(args, session_name, saif, scope, netlists, design, out):
    prelude = [f"read_liberty {lib}" for lib in libraries(args.platform)]
    prelude += [f"read_liberty {need(f'{args.platform}/lib/NLDM/{name}', name)}" for name in MACRO_LIBS]
    if args.odb:
        tool = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)]
        prelude += [f"read_db {need(args.odb, 'database')}", f"source {need(args.platform + '/setRC.tcl', 'RC settings')}"]
    else:
        tool = ["sta", "-no_splash", "-exit", "-threads", str(args.threads)]
        prelude += [f"read_verilog {netlist}" for netlist in netlists]
        prelude += [f"link_design {design}"]
        for spef, instances in args.spefs:
            if instances:
                prelude += [f"foreach instance [get_cells -hierarchical -filter \"ref_name == {instances}\"] "
                            f"{{ read_spef -path [get_full_name $instance] {spef} }}"]
            else:
                prelude += [f"read_spef {spef}"]
    prelude += [
        "set ::clock_tree_built 1",
        "set ::env(SIGNOFF_MODE) func",
        f"read_sdc {need(args.sdc, 'SDC')}",
        "set_propagated_clock [all_clocks]",
    ]
    if args.odb:
        prelude += ["estimate_parasitics -placement"]
    prelude += [
        f"read_saif -scope {scope} {saif}",
        "report_activity_annotation",
        "report_power -digits 6",
        "puts END",
    ]
    session = out / f"{session_name}.tcl"
    session.write_text("\n".join(prelude) + "\n")
    result = run(tool + [str(session)], args.timeout, f"power {session_name}", log=out / f"{session_name}.power.log")
    text = result.stdout
    if result.returncode != 0 or "\nEND" not in text or re.search(r"^(Error|\[ERROR)", text + result.stderr, re.M):
        raise CheckError(f"{session_name}: the power session failed; see {out / session_name}.power.log")
    groups = {}
    for name in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)", text, re.M)
        if match is None:
            raise CheckError(f"{session_name}: no {name} row in report_power")
        groups[name] = float(match.group(4))
    if abs(sum(groups[name] for name in STANDARD_GROUPS + ("Macro", "Pad")) - groups["Total"]) > 1e-3 * max(groups["Total"], 1e-12):
        raise CheckError(f"{session_name}: the groups of report_power do not add to its total")
    annotated = annotation(text, session_name)
    return 1e3 * sum(groups[name] for name in STANDARD_GROUPS), 1e3 * groups["Macro"], annotated


def annotation(text, label):
    """Share of pins with activity, from report_activity_annotation: one row a source, then the unannotated."""
    table = text[text.find("Annotated "):text.find("Group ")]
    rows = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", table, re.M))
    if "unannotated" not in rows or len(rows) < 2:
        raise CheckError(f"{label}: cannot read report_activity_annotation")
    total = sum(rows.values())
    return 100.0 * (total - rows["unannotated"]) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="cr_slice netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="sarabande_cr netlist (.v) or database (.odb)")
    parser.add_argument("--slice-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--estimate", action="store_true",
                        help="the slice alone from its placed database, with parasitics estimated from placement")
    parser.add_argument("--sdc", default=None)
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--reuse", action="store_true", help="keep a gate-level bench already built in --out")
    parser.add_argument("--cell-model", action="append", default=[], help="clock-gate models in place of the generated ones")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.estimate and (args.top or not args.slice.endswith(".odb")):
            raise CheckError("an estimate takes the slice alone, from a placed .odb")
        args.odb = args.slice if args.estimate else None
        slice_netlist, slice_module = netlist_of(args.slice, out, args.timeout)
        netlists = [slice_netlist]
        modules = {slice_module}
        if args.top:
            top_netlist, top_module = netlist_of(args.top, out, args.timeout)
            netlists.append(top_netlist)
            modules.add(top_module)
            design = top_module
            scope = "check_power_top/bench/dut"
            args.sdc = args.sdc or "flow/sarabande_cr/sarabande_cr.sdc"
            args.spefs = [(need(args.top_spef, "top SPEF"), ""), (need(args.slice_spef, "slice SPEF"), slice_module)]
        else:
            design = slice_module
            scope = "check_power_top/bench/dut/u_slice_0"
            args.sdc = args.sdc or "flow/cr_slice/cr_slice.sdc"
            args.spefs = [] if args.estimate else [(need(args.slice_spef, "slice SPEF"), "")]
        cells = netlist_cells(netlists)
        levels = {tuple(scope.split("/")): design}
        if args.top:
            levels.update({tuple(scope.split("/")) + (instance,): master for master, instance, _ in cells[design]
                           if master in cells})
        binary = out / "obj" / "power_sim"
        if not (args.reuse and binary.is_file()):
            binary = build(args, netlists, modules, out)

        figures = {}
        for test in RUNS:
            start, end = simulate(binary, test, out, args.timeout)
            early = simulate(binary, test, out, args.timeout, start)
            late = simulate(binary, test, out, args.timeout, end)
            saif = out / f"{test}_window.saif"
            duration = window(early, late, saif, levels, cells)
            standard, macro, annotated = power(args, test, saif, scope, netlists, design, out)
            print(f"note  {test}: window {start} to {end} ns ({duration / 1000:.0f} ns), standard cells {standard:.3f} mW, "
                  f"macros {macro:.3f} mW, {annotated:.1f}% of pins annotated")
            if annotated < ANNOTATED_PCT:
                raise CheckError(f"{test}: only {annotated:.1f}% of pins have activity from the run (at least {ANNOTATED_PCT:.0f}%)")
            figures[test] = standard
    except (CheckError, OSError) as error:
        print(f"FAIL  idle-power: {error}")
        sys.exit(1)

    share = 100.0 * figures["idle"] / figures["workload"]
    passed = share <= LIMIT_PCT
    where = f"{design}" + (" (estimate: placement parasitics)" if args.estimate else "")
    print(f"{'PASS' if passed else 'FAIL'}  {where}: idle standard-cell power {figures['idle']:.3f} mW is {share:.1f}% "
          f"of the workload's {figures['workload']:.3f} mW (at most {LIMIT_PCT:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
