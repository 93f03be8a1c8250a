#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 10
PATTERN_BITS = 96
KIT_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
             "SIMPLE_RVT_TT_201020")
CLOCK_PORTS = ("clk_dsp", "cfg_clk")
HIGH_PORTS = ("scan_en", "test_mode", "rst_n", "rst_dsp_n", "cfg_rst_n")

# Icarus warns about the kit's specify blocks, which a zero-delay run ignores.
KIT_NOTICE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")

# Written by openroad -python: the netlist, the ports and each chain as the
# database wires it. A chain runs from scan_in[c] through scan flop SI pins,
# buffers, inverters, lockup latches and slice chains to scan_out[c].
TRACE = r"""
import json
import sys
from openroad import Design, Tech

database_path, netlist_path, slice_json, result_path, top = sys.argv[1:6]
tech = Tech()
design = Design(tech)
if database_path.endswith(".v"):
    for lef in sys.argv[6:]:
        tech.readLef(lef)
    design.readVerilog(database_path)
    design.link(top)
else:
    design.readDb(database_path)
block = design.getBlock()
slice_lengths = json.loads(slice_json)

def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")

def passes(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV", "DLL", "DHL"))

def successors(net, seen):
    found = []
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            found.append(("port", term.getName(), None))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append(("flop", inst.getName(), inst))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
            found.append(("level", pin, inst))
        elif passes(inst) and pin in ("A", "D") and inst.getName() not in seen:
            seen.add(inst.getName())
            outputs = [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]
            for output in outputs:
                found += successors(output.getNet(), seen)
    return found

def trace(chain):
    term = block.findBTerm(f"scan_in[{chain}]")
    if term is None or term.getNet() is None:
        return None, "no scan_in port or net", []
    net = term.getNet()
    length = 0
    seen = set()
    flops = []
    while True:
        steps = successors(net, seen)
        if len(steps) != 1:
            return None, f"{len(steps)} scan successors after {length} flops", flops
        kind, name, inst = steps[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"ends at {name}", flops
            return length, "", flops
        if kind == "flop":
            if name in seen:
                return None, "loops", flops
            seen.add(name)
            flops.append(name)
            length += 1
            output = inst.findITerm("QN") or inst.findITerm("Q")
        else:
            index = name[len("scan_in["):-1]
            if index not in slice_lengths:
                return None, f"enters {inst.getName()} chain {index}, whose length is not known", flops
            length += slice_lengths[index]
            output = inst.findITerm(f"scan_out[{index}]")
        net = output.getNet() if output is not None else None
        if net is None:
            return None, f"open after {length} flops", flops

ports = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    base, _, index = name.partition("[")
    width = int(index[:-1]) + 1 if index else 0
    direction = term.getIoType()
    known = ports.get(base, [direction, 0])
    ports[base] = [direction, max(known[1], width)]

chains = {}
on_chains = set()
count = len([term for term in block.getBTerms() if term.getName().startswith("scan_in")])
for chain in range(count):
    length, problem, flops = trace(chain)
    chains[chain] = {"length": length, "problem": problem}
    on_chains.update(flops)
scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
off_chains = [name for name in scan_flops if name not in on_chains]

physical = [master.getName() for lib in tech.getDB().getLibs() for master in lib.getMasters()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
design.evalTclString("write_verilog -remove_cells {" + " ".join(physical) + "} " + netlist_path)
with open(result_path, "w") as handle:
    json.dump({"design": block.getName(), "ports": ports, "chains": chains, "scan_flops": len(scan_flops),
               "off_chains": off_chains[:5], "off_chain_count": len(off_chains)}, handle)
"""


class CheckError(Exception):
    pass


def run(command, timeout, what, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {timeout} s")
    return result


# KIT CELL MODELS
# The kit models only the R flavour, so L and SL copies are made by name.
# Flip-flop outputs get 20 ps, because with zero delays a register behind a
# deeper clock buffer would take its neighbour's new value.
def cell_models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    parts = []
    for name in KIT_FILES:
        path = Path(flow_home) / f"platforms/asap7/verilog/stdcell/asap7sc7p5t_{name}.v"
        try:
            text = path.read_text()
        except OSError as error:
            raise CheckError(f"cannot read the kit's models: {error}")
        if name.startswith("SEQ"):
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);",
                                  text, flags=re.M)
            if count == 0:
                raise CheckError(f"{path.name}: no register output found to delay")
        parts.append(text)
    library = "\n".join(parts)
    flavours = [library] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", library) for vt in ("L", "SL")]
    path = out / "asap7_cells.v"
    path.write_text("\n".join(flavours))
    return path


# TESTBENCH
def testbench(ports, chains):
    connections = []
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "OUTPUT":
            wire = f"unused_{name}"
            declarations.append(f"  wire {'[%d:0] ' % (width - 1) if width else ''}{wire};")
            connections.append(f".{name}({wire})")
        elif name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name in HIGH_PORTS:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({max(width, 1)}'d0)")
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS + 4
    count = len(chains)
    return f"""`timescale 1ns/1ps
module scan_tb;
  reg clock = 1'b0;
  reg [{count - 1}:0] scan_in = {count}'d0;
  wire [{count - 1}:0] scan_out;
  reg [31:0] state;
  integer cycle;
  integer chain;
{chr(10).join(declarations)}

  dut_top dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  // Each line gives scan_out as sampled before a rising edge and the
  // scan_in bits that the edge takes.
  initial begin
    state = 32'h6b8b4567;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < {count}; chain = chain + 1) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        scan_in[chain] = state[17];
      end
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""


# JUDGING
def delay_of(inputs, outputs, chain):
    """The shift delay and polarity that explain every known output bit."""
    known = [index for index, row in enumerate(outputs) if row[chain] in "01"]
    found = []
    for delay in range(0, len(inputs)):
        compared = [index for index in known if index >= delay]
        if len(compared) < PATTERN_BITS // 2:
            break
        for inverted in (False, True):
            if all((outputs[index][chain] == "1") == ((inputs[index - delay][chain] == "1") != inverted)
                   for index in compared):
                found.append((delay, inverted, len(compared)))
    return found


def lefs(platform):
    found = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    found += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    found += [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_32x46", "fakeram7_128x64")]
    missing = [path for path in found if not Path(path).is_file()]
    if missing:
        raise CheckError(f"no LEF {missing[0]}")
    return found


def check_level(name, database, out, slice_lengths, timeout, extra_netlists, platform):
    level_out = out / name
    level_out.mkdir(parents=True, exist_ok=True)
    if not Path(database).is_file():
        raise CheckError(f"{name}: no database {database}")
    script = level_out / "trace.py"
    script.write_text(TRACE)
    netlist = level_out / f"{name}.v"
    result_path = level_out / "trace.json"
    result_path.unlink(missing_ok=True)
    result = run(["openroad", "-python", "-no_init", "-no_splash", "-exit", str(script), str(Path(database).resolve()),
                  str(netlist), json.dumps({str(key): value for key, value in slice_lengths.items()}), str(result_path),
                  Path(database).stem, *(lefs(platform) if database.endswith(".v") else [])],
                 timeout, f"{name}: openroad")
    (level_out / "trace.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not result_path.is_file():
        tail = "\n  ".join((result.stdout + result.stderr).splitlines()[-6:])
        raise CheckError(f"{name}: openroad could not trace the chains of {database}:\n  {tail}")
    trace = json.loads(result_path.read_text())
    name = trace["design"]
    chains = {int(key): value for key, value in trace["chains"].items()}
    if not chains:
        raise CheckError(f"{name}: {database} has no scan_in port")
    for chain, entry in sorted(chains.items()):
        if entry["length"] is None:
            raise CheckError(f"{name}: chain {chain} cannot be traced: {entry['problem']}")
    print(f"note  {name}: {len(chains)} chains traced, {trace['scan_flops']:,} scan flops in the level, "
          f"longest chain {max(entry['length'] for entry in chains.values()):,}")

    # Simulation
    top_netlist = netlist.read_text()
    top_netlist = re.sub(rf"\bmodule\s+{trace['design']}\b", "module dut_top", top_netlist, count=1)
    renamed = level_out / f"{name}_dut.v"
    renamed.write_text(top_netlist)
    bench = level_out / "scan_tb.v"
    bench.write_text(testbench(trace["ports"], chains))
    cells = cell_models(out)
    macros = sorted(str(path) for path in (Path(__file__).resolve().parent.parent / "sim").glob("*.sv"))
    binary = level_out / "scan.vvp"
    binary.unlink(missing_ok=True)
    result = run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_tb", str(bench), str(renamed),
                  *map(str, extra_netlists), *macros, str(cells)], timeout, f"{name}: iverilog")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    (level_out / "compile.log").write_text("\n".join(messages) + "\n")
    other = [line for line in messages if not KIT_NOTICE.search(line) and "warning: Some modules have no timescale" not in line
             and "inherits timescale" not in line and not line.startswith("       :")]
    if result.returncode != 0 or other or not binary.is_file():
        raise CheckError(f"{name}: iverilog did not compile the netlist cleanly:\n  " + "\n  ".join(other[:10]))
    result = run(["vvp", "-n", str(binary)], timeout, f"{name}: vvp", cwd=level_out)
    (level_out / "run.log").write_text(result.stdout + result.stderr)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("SHIFT ")]
    if result.returncode != 0 or not rows or rows[-1] != ["SHIFT", "END"]:
        raise CheckError(f"{name}: the shift simulation did not finish; see {level_out / 'run.log'}")
    rows = rows[:-1]
    if any(len(row) != 4 or len(row[2]) != len(chains) for row in rows):
        raise CheckError(f"{name}: unparsed line in {level_out / 'run.log'}")
    outputs = [row[2][::-1] for row in rows]
    inputs = [row[3][::-1] for row in rows]

    passed = True
    lengths = {}
    for chain, entry in sorted(chains.items()):
        found = delay_of(inputs, outputs, chain)
        expected = entry["length"]
        lengths[chain] = expected
        if len(found) == 1 and found[0][0] == expected:
            delay, inverted, compared = found[0]
            print(f"PASS  {name} chain {chain}: {compared} bits arrive {delay} cycles later"
                  + (", inverted" if inverted else ""))
        else:
            passed = False
            seen = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted, _ in found) or "none"
            print(f"FAIL  {name} chain {chain}: traced {expected} flops, the pattern arrives after {seen}")
    if trace["off_chain_count"]:
        passed = False
        print(f"FAIL  {name}: {trace['off_chain_count']} scan flops on no chain, such as {trace['off_chains'][0]}")
    return passed, lengths, renamed, trace["design"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True,
                        help="placed or routed cr_slice database, or a netlist whose top module is named as the file")
    parser.add_argument("--top", help="placed or routed sarabande_cr database")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        passed, lengths, slice_netlist, _ = check_level("cr_slice", args.slice, out, {}, args.timeout, [], args.platform)
        if args.top:
            # The top instantiates the slice by its own name, so the slice netlist goes in as written.
            original = out / "cr_slice" / "cr_slice.v"
            top_passed, _, _, _ = check_level("sarabande_cr", args.top, out, lengths, args.timeout, [original],
                                               args.platform)
            passed &= top_passed
    except CheckError as error:
        print(f"FAIL  scan-shift: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
