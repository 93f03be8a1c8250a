#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_idle_power as idle  # noqa: E402
from check_idle_power import CheckError, need, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
ANNOTATED_PCT = 95.0
BALANCE = 1e-3
CLOCK_PORTS = ("clk_dsp", "cfg_clk")
SLICE_MODULE = "cr_slice"
# The bench compiles this view of the clock gate in place of the kit's UDP model.
CELL_MODELS = ("tb/ICGx1_ASAP7_75t_R.sv",)

SLICE_UNITS = (
    ("u_ctx_store.", "context store logic"),
    ("u_phase_gen.", "phase ramp and sin/cos"),
    ("g_lane", "rotators"),
    ("u_slicer_pd.", "slicer, phase detector and loop filter"),
    ("u_pilot_check.", "pilot check"),
    ("u_symbol_queue.", "symbol queue logic"),
    ("u_ctrl.", "slice control"),
    ("", "stage registers"),
)
TOP_UNITS = (
    ("u_in_dist.", "input distribution"),
    ("u_out_merge.", "output merge"),
    ("u_stats.", "statistics"),
    ("u_cmd_bus.", "command bus"),
    ("u_regs.", "register port"),
    ("u_regs_dsp.", "register port"),
    ("u_dsp_reset_sync.", "reset distribution"),
    ("u_cfg_reset_sync.", "reset distribution"),
    ("column_reset_n_q", "reset distribution"),
    ("bus_reset_n_q", "reset distribution"),
    ("stats_reset_n_q", "reset distribution"),
    ("north_reset_n_q", "reset distribution"),
    ("south_reset_n_q", "reset distribution"),
)
CLOCK_TREE = "clock tree"

# Cells that the flow and its ECO scripts insert, by instance name
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(place|wire|input|output|rebuffer|clone|max_length|load_slew|split)\d+$"
                         r"|eco_detour_buffer_\d+$|eco_slew_buffer\d+$|scan_(in|out)_buffer_\d+$|scan_out_\d+_buffer$")

KINDS = (
    "clock buffers and inverters",
    "clock gates",
    "clock net switching, wire",
    "clock net switching, sink pins",
    "register clock pins",
    "register data and internal",
    "combinational logic",
    "hold buffers",
    "repair buffers",
    "leakage",
)


def unit_of(level, name):
    table = SLICE_UNITS if level == SLICE_MODULE else TOP_UNITS
    for prefix, unit in table:
        if name.startswith(prefix):
            return unit
    return "other top logic"


def group_of(name):
    """A register's RTL name without bit indices and the synthesis suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    if re.fullmatch(r"_\d+_", name):
        return "unnamed registers"
    return re.sub(r"\[\d+\]", "", name)


def sta_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# LIBERTY
def liberty_cells(paths, wanted):
    """Pin directions, clock pins, functions and the kind of every wanted cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, head in enumerate(heads):
                section = body[head.end():heads[number + 1].start() if number + 1 < len(heads) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
                if direction is None:
                    raise CheckError(f"{path}: pin {head.group(2)} of {name} has no direction")
                pins[head.group(2)] = {"direction": direction.group(1),
                                       "clock": re.search(r"\bclock\s*:\s*true", section) is not None,
                                       "function": function.group(1).replace(" ", "") if function else None}
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "register"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or "fakeram" in name or "fakeregfile" in name:
                kind = "macro"
            else:
                inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
                outputs = [data for data in pins.values() if data["direction"] == "output"]
                kind = "logic"
                if len(inputs) == 1 and len(outputs) == 1:
                    function = outputs[0]["function"]
                    if function in (inputs[0], f"({inputs[0]})"):
                        kind = "buffer"
                    elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                        kind = "inverter"
            cells[name] = {"pins": pins, "kind": kind}
    missing = set(wanted) - set(cells)
    if missing:
        raise CheckError(f"no Liberty cell for {len(missing)} master(s), such as {sorted(missing)[0]}")
    return cells


# NETLISTS
STATEMENT = re.compile(r"(\\\S+\s|[^;\\]+)+;|\s+", re.S)
NET = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.aliases = []


def net_list(expression, module, where):
    """The bit nets of a connection: one net, a constant or a concatenation, MSB first."""
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    bits = []
    position = 0
    while position < len(text):
        if text[position] in " \t\n,":
            position += 1
            continue
        match = NET.match(text + " ", position)
        if match is None or match.end() == position:
            raise CheckError(f"{where}: unparsed connection {expression.strip()[:80]}")
        position = match.end()
        if match.group(1):
            bits.append(match.group(1))
        elif match.group(5):
            bits.append(None)
        elif match.group(3) is not None and match.group(4) is not None:
            high, low = int(match.group(3)), int(match.group(4))
            step = -1 if high >= low else 1
            bits.extend(f"{match.group(2)}[{bit}]" for bit in range(high, low + step, step))
        elif match.group(3) is not None:
            bits.append(f"{match.group(2)}[{match.group(3)}]")
        elif match.group(2) in module.ranges:
            high, low = module.ranges[match.group(2)]
            step = -1 if high >= low else 1
            bits.extend(f"{match.group(2)}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(match.group(2))
    return bits


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(found.group(1))
        body = found.group(3)
        for statement in re.finditer(r"((?:\\\S+\s|[^;\\])+);", body):
            words = statement.group(1).strip()
            where = f"{path}: module {module.name}"
            declaration = re.match(r"(input|output|inout|wire|supply0|supply1)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                                   words, re.S)
            if declaration:
                names = [name.strip() for name in declaration.group(4).split(",")]
                for name in names:
                    name = name[1:] if name.startswith("\\") else name
                    if declaration.group(2) is not None:
                        module.ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if declaration.group(1) in ("input", "output", "inout"):
                        module.ports[name] = declaration.group(1)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", words, re.S)
            if assign:
                left = net_list(assign.group(1), module, where)
                right = net_list(assign.group(2), module, where)
                if len(left) != len(right):
                    raise CheckError(f"{where}: assign of unequal widths: {words[:80]}")
                module.aliases.extend(zip(left, right))
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", words, re.S)
            if instance is None:
                raise CheckError(f"{where}: unparsed statement {words[:80]}")
            master = instance.group(1).lstrip("\\")
            name = instance.group(2).strip().lstrip("\\")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", instance.group(3)):
                pins[pin.group(1)] = net_list(pin.group(2), module, where) if pin.group(2).strip() else []
            module.cells.append((master, name, pins))
        modules[module.name] = module
    return modules


def expand_ports(module):
    """Each port bit with its direction."""
    bits = {}
    for name, direction in module.ports.items():
        if name in module.ranges:
            high, low = module.ranges[name]
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


# STRUCTURE
class Level:
    """One netlist module: the role of each cell, its clock network and the units that its logic serves."""

    def __init__(self, module, liberty, modules):
        self.name = module.name
        self.cells = module.cells
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        self.role = []
        directions = []
        for master, name, pins in self.cells:
            if master in modules:
                ports = modules[master].ports
                self.role.append("slice")
                directions.append({pin: ports.get(pin) for pin in pins})
                continue
            data = liberty[master]
            self.role.append(data["kind"])
            directions.append({pin: data["pins"][pin]["direction"] if pin in data["pins"] else None for pin in pins})
            if None in directions[-1].values():
                raise CheckError(f"{module.name}: {name} connects a pin that {master} does not have")
        self.clock_pin = [{pin for pin in pins if self.role[index] != "slice"
                           and liberty[self.cells[index][0]]["pins"][pin]["clock"]}
                          for index, (_, _, pins) in enumerate(self.cells)]

        # Drivers and loads of every net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for bit, direction in expand_ports(module).items():
            if direction == "input":
                self.driver[find(bit)] = ("port", bit)
            else:
                self.loads[find(bit)].append(("port", bit))
        self.inputs = []
        self.outputs = []
        for index, (_, _, pins) in enumerate(self.cells):
            inputs, outputs = [], []
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if directions[index][pin] == "output":
                        self.driver[net] = (index, pin)
                        outputs.append((pin, net))
                    else:
                        self.loads[net].append((index, pin))
                        inputs.append((pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)

        self.trace_clocks()
        self.assign_shares()

    def trace_clocks(self):
        """Clock cells from the clock ports to the register, gate and macro clock pins, with the gate above each."""
        self.clock_cells = set()
        self.gate_of = {}
        self.clock_of = {}
        self.clock_data_loads = []
        queue = [(net, None, origin[1]) for net, origin in self.driver.items()
                 if origin[0] == "port" and origin[1] in CLOCK_PORTS]
        seen = set()
        while queue:
            net, gate, port = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, ()):
                if index == "port":
                    continue
                role = self.role[index]
                if role == "slice":
                    continue
                clock = pin in self.clock_pin[index]
                if role in ("register", "latch", "macro") and clock:
                    self.gate_of[index] = gate
                    self.clock_of[index] = port
                elif role == "gate" and clock:
                    self.clock_cells.add(index)
                    self.clock_of[index] = port
                    queue.extend((out, self.cells[index][1], port) for _, out in self.outputs[index])
                elif role in ("buffer", "inverter"):
                    self.clock_cells.add(index)
                    queue.extend((out, gate, port) for _, out in self.outputs[index])
                else:
                    self.clock_data_loads.append((self.cells[index][1], pin))
        self.unclocked = [self.cells[index][1] for index, role in enumerate(self.role)
                          if role in ("register", "latch") and index not in self.clock_of]

    def endpoint(self, index, pin):
        """The share that a load pin takes, or None where the pin leads on into logic or out of the level."""
        role = self.role[index]
        name = self.cells[index][1]
        if role in ("register", "latch"):
            return {group_of(name): 1.0}
        if role == "gate":
            return {re.sub(r"\[\d+\]", "[*]", name) + " enable": 1.0}
        if role == "macro":
            return {re.sub(r"_\d+\.", "_*.", name) + " pins": 1.0}
        return None

    def assign_shares(self):
        """Split each logic cell over the register groups and macros that its output reaches through logic.

        Every load pin of the output counts once: a register or macro pin for
        its own group, a logic cell for that cell's split. A cell that reaches
        none of them (only ports) takes the split of the cells and registers
        that drive its inputs."""
        logic = [index for index, role in enumerate(self.role)
                 if role in ("logic", "buffer", "inverter") and index not in self.clock_cells]
        is_logic = set(logic)
        successors = collections.defaultdict(set)
        predecessors = collections.defaultdict(set)
        for index in logic:
            for _, net in self.outputs[index]:
                for load, _ in self.loads.get(net, ()):
                    if load in is_logic:
                        successors[index].add(load)
                        predecessors[load].add(index)

        # Sinks first
        pending = {index: len(successors[index]) for index in logic}
        order = [index for index in logic if pending[index] == 0]
        for index in order:
            for driver in predecessors[index]:
                pending[driver] -= 1
                if pending[driver] == 0:
                    order.append(driver)
        self.looped = len(logic) - len(order)
        self.share = {}
        self.scan_share = {}
        for index in order:
            total = collections.Counter()
            weight = 0
            scan = 0.0
            for _, net in self.outputs[index]:
                for load, pin in self.loads.get(net, ()):
                    if load == "port":
                        continue
                    if load in is_logic:
                        split = self.share.get(load)
                        if split:
                            total.update(split)
                            weight += 1
                            scan += self.scan_share[load]
                        continue
                    split = self.endpoint(load, pin)
                    if split:
                        total.update(split)
                        weight += 1
                        scan += pin in ("SI", "SE")
            if weight:
                self.share[index] = {key: value / weight for key, value in total.items()}
                self.scan_share[index] = scan / weight

        # Sources first, for the cells that reach no register or macro
        self.fallback = set()
        for index in reversed(order):
            if index in self.share:
                continue
            total = collections.Counter()
            weight = 0
            for _, net in self.inputs[index]:
                origin = self.driver.get(net)
                if origin is None or origin[0] == "port":
                    continue
                driver = origin[0]
                if self.role[driver] in ("register", "latch"):
                    total.update({group_of(self.cells[driver][1]): 1.0})
                    weight += 1
                elif driver in self.share:
                    total.update(self.share[driver])
                    weight += 1
            if weight:
                self.share[index] = {key: value / weight for key, value in total.items()}
                self.scan_share[index] = 0.0
                self.fallback.add(index)

    def kind(self, index):
        role = self.role[index]
        name = self.cells[index][1]
        if index in self.clock_cells:
            return "clock gates" if role == "gate" else "clock buffers and inverters"
        if role in ("register", "latch"):
            return "register"
        if role == "macro":
            return "macro"
        if HOLD_NAME.fullmatch(name):
            return "hold buffers"
        if REPAIR_NAME.fullmatch(name):
            return "repair buffers"
        return "combinational logic"


# WRITE ENABLES
# The RTL is elaborated as synthesis reads it, and Yosys folds each
# register's feedback multiplexer into an enable. Every enable, clock and
# macro access pin gets a wire of its own, and a bench wrapper counts, at
# each edge of the register's own clock inside the window, how often the
# enable was active.
RTL_SCRIPT = """read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {top} {blackboxes} {files}
hierarchy -top {top}
proc
opt_clean
memory
opt_clean
opt_dff
opt_clean
write_json {json}
"""

REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
                  "$dffsre"}
MACRO_ACCESS = {
    "fakeram7_128x64": (("clk", "ce_in", "we_in"),),
    "fakeregfile_32x46": (("rclk", "ren_in", None), ("wclk", None, "wen_in")),
}

COUNT_WRAPPER = """`timescale 1ns/1ps
module power_count_top;
  sarabande_cr_tb bench ();

  longint from_ns;
  longint to_ns;
  bit counting = 1'b0;
  longint clock_edges [{clocks}];
  longint enable_edges [{enables}];
  longint read_edges [{macros}];
  longint write_edges [{macros}];
  int handle;

  initial begin
    if ($value$plusargs("power_from_ns=%d", from_ns) && $value$plusargs("power_to_ns=%d", to_ns)) begin
      #(from_ns);
      counting = 1'b1;
      #(to_ns - from_ns);
      counting = 1'b0;
      handle = $fopen("{counts}", "w");
      for (int index = 0; index < {clocks}; index++) $fwrite(handle, "clock %0d %0d\\n", index, clock_edges[index]);
      for (int index = 0; index < {enables}; index++) $fwrite(handle, "enable %0d %0d\\n", index, enable_edges[index]);
      for (int index = 0; index < {macros}; index++) $fwrite(handle, "macro %0d %0d %0d\\n", index, read_edges[index], write_edges[index]);
      $fwrite(handle, "end\\n");
      $fclose(handle);
      $finish;
    end
  end

{blocks}
endmodule
"""


def rtl_registers(design, out):
    """Add a wire for every register enable, clock and macro access pin; return what each counts."""
    module = design["modules"][next(name for name, data in design["modules"].items()
                                    if data.get("attributes", {}).get("top"))]
    names = collections.defaultdict(list)
    for name, data in module["netnames"].items():
        if name.startswith("$") or data.get("hide_name"):
            continue
        for position, bit in enumerate(data["bits"]):
            names[bit].append(name)
    clocks = {}
    registers = []
    macros = []

    def clock_index(bit, positive):
        key = (bit, positive)
        if key not in clocks:
            clocks[key] = len(clocks)
        return clocks[key]

    added = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        ports = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in REGISTER_TYPES:
            positive = int(parameters.get("CLK_POLARITY", "1"), 2) == 1
            clock = clock_index(ports["CLK"][0], positive)
            enable = None
            if "EN" in ports:
                enable = (ports["EN"][0], int(parameters.get("EN_POLARITY", "1"), 2) == 1)
            # A bit can carry several names (port connections), and the
            # netlist keeps one of them, so the bit counts under each.
            bits = collections.Counter()
            for bit in ports["Q"]:
                bits.update({group_of(owner) for owner in names.get(bit, [])} or {"unnamed registers"})
            registers.append({"cell": name, "clock": clock, "enable": enable, "groups": dict(bits)})
        elif kind in MACRO_ACCESS:
            for clock_pin, read_pin, write_pin in MACRO_ACCESS[kind]:
                macros.append({"cell": name, "master": kind, "clock": clock_index(ports[clock_pin][0], True),
                               "read": ports[read_pin][0] if read_pin else None,
                               "write": ports[write_pin][0] if write_pin else None,
                               "single_port": read_pin is not None and write_pin is not None})
    if not registers:
        raise CheckError("Yosys found no register in the RTL")

    def wire(bit, prefix):
        if isinstance(bit, str):
            return f"1'b{bit}" if bit in "01" else "1'bx"
        if bit not in added:
            added[bit] = f"power_{prefix}_{len(added)}"
            module["netnames"][added[bit]] = {"bits": [bit], "attributes": {"keep": "00000000000000000000000000000001"}}
        return f"bench.dut.{added[bit]}"

    blocks = collections.defaultdict(list)
    for (bit, positive), index in clocks.items():
        blocks[(wire(bit, "clock"), positive)].append(f"clock_edges[{index}]++;")
    for number, register in enumerate(registers):
        clock = next(key for key, index in clocks.items() if index == register["clock"])
        if register["enable"]:
            bit, active = register["enable"]
            condition = wire(bit, "enable") if active else f"!{wire(bit, 'enable')}"
        else:
            condition = "1'b1"
        blocks[(wire(clock[0], "clock"), clock[1])].append(f"if ({condition}) enable_edges[{number}]++;")
    for number, macro in enumerate(macros):
        clock = next(key for key, index in clocks.items() if index == macro["clock"])
        read = wire(macro["read"], "access") if macro["read"] is not None else None
        write = wire(macro["write"], "access") if macro["write"] is not None else None
        if macro["single_port"]:
            blocks[(wire(clock[0], "clock"), True)] += [f"if ({read} && !{write}) read_edges[{number}]++;",
                                                          f"if ({read} && {write}) write_edges[{number}]++;"]
        elif read:
            blocks[(wire(clock[0], "clock"), True)].append(f"if ({read}) read_edges[{number}]++;")
        else:
            blocks[(wire(clock[0], "clock"), True)].append(f"if ({write}) write_edges[{number}]++;")
    text = []
    for (signal, positive), lines in blocks.items():
        text.append(f"  always @({'posedge' if positive else 'negedge'} {signal}) begin")
        text.append("    if (counting) begin")
        text.extend(f"      {line}" for line in lines)
        text.append("    end")
        text.append("  end")
        text.append("")
    wrapper = COUNT_WRAPPER.format(clocks=len(clocks), enables=len(registers), macros=max(len(macros), 1),
                                   counts=out / "rtl_counts.txt", blocks="\n".join(text))
    return wrapper, clocks, registers, macros


def rtl_write_duty(args, out, window_ns):
    source = Path(args.source).resolve()
    design = json.loads((source / "design.json").read_text())
    top = design["top"]
    signoff = tomllib.loads((source / f"signoff/{top}.toml").read_text())
    models = [str(source / name) for macro in signoff.get("macro", []) for name in macro.get("model", [])]
    cell_models = [str(source / name) for name in CELL_MODELS]
    blackboxes = []
    for name in models + cell_models:
        blackboxes += re.findall(r"^\s*module\s+(\w+)", Path(name).read_text(), re.M)
    files = [str(source / name) for name in design["files"]]
    work = out / "rtl"
    work.mkdir(exist_ok=True)

    script = work / "elaborate.ys"
    script.write_text(RTL_SCRIPT.format(top=top, blackboxes=" ".join(f"--blackboxed-module {name}" for name in blackboxes),
                                        files=" ".join(models + cell_models + files), json=work / "elaborated.json"))
    result = run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(script)], args.timeout, "RTL elaboration")
    if result.returncode != 0 or not (work / "elaborated.json").is_file():
        raise CheckError(f"yosys could not elaborate the RTL; see {work / 'elaborate.log'}")
    elaborated = json.loads((work / "elaborated.json").read_text())
    wrapper, clocks, registers, macros = rtl_registers(elaborated, work)
    (work / "counted.json").write_text(json.dumps(elaborated))
    (work / "power_count_top.sv").write_text(wrapper)
    result = run(["yosys", "-q", "-l", str(work / "write.log"), "-p",
                  f"read_json {work / 'counted.json'}; write_verilog -noattr {work / 'counted.v'}"],
                 args.timeout, "RTL netlist with counted wires")
    if result.returncode != 0:
        raise CheckError(f"yosys could not write the counted RTL; see {work / 'write.log'}")

    bench = [str(source / name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "2000",
               "--top-module", "power_count_top", "-Mdir", str(work / "obj"), "-o", "power_count",
               str(work / "counted.v"), *models, *cell_models, *bench, str(work / "power_count_top.sv")]
    result = run(command, args.timeout, "verilator build of the counted RTL", log=work / "build.log")
    binary = work / "obj" / "power_count"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError("verilator could not build the counted RTL bench:\n  " + "\n  ".join(errors[:10]))

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_dsp")
    base = [str(binary), f"+test={args.test}", f"+period_ns={period}"]
    result = run(base, args.timeout, f"RTL run {args.test}", log=work / f"{args.test}.log", cwd=source)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        raise CheckError(f"the {args.test} run does not pass on the elaborated RTL; see {work / args.test}.log")
    figures = dict(re.findall(r"^FIGURE (steady_from_ns|steady_to_ns) (\d+)$", result.stdout, re.M))
    if len(figures) != 2:
        raise CheckError(f"the {args.test} run printed no steady window")
    start, end = int(figures["steady_from_ns"]), int(figures["steady_to_ns"])
    if abs((end - start) - window_ns) > 0.5:
        raise CheckError(f"the SAIF covers {window_ns:.1f} ns but the {args.test} run's steady window is "
                         f"{start} to {end} ns ({end - start} ns); the SAIF is not this run's window")

    counts = work / "rtl_counts.txt"
    counts.unlink(missing_ok=True)
    result = run(base + [f"+power_from_ns={start}", f"+power_to_ns={end}"], args.timeout, "RTL counting run",
                 log=work / "count.log", cwd=source)
    if result.returncode != 0 or not counts.is_file():
        raise CheckError(f"the counting run wrote no counts; see {work / 'count.log'}")
    found = {"clock": {}, "enable": {}, "macro": {}}
    text = counts.read_text().splitlines()
    if not text or text[-1] != "end":
        raise CheckError(f"{counts} ends early")
    for line in text[:-1]:
        fields = line.split()
        if fields[0] not in found or not all(field.isdigit() for field in fields[1:]):
            raise CheckError(f"{counts}: unparsed line {line}")
        found[fields[0]][int(fields[1])] = [int(field) for field in fields[2:]]
    if len(found["clock"]) != len(clocks) or len(found["enable"]) != len(registers):
        raise CheckError(f"{counts} lacks counts")

    # clk_dsp is the clock whose edges are most numerous in the window
    cycles = max(value[0] for value in found["clock"].values())
    groups = collections.defaultdict(lambda: {"bits": 0, "clocked": 0.0, "written": 0.0})
    for number, register in enumerate(registers):
        clocked = found["clock"][register["clock"]][0] / cycles
        written = found["enable"][number][0] / cycles
        for name, bits in register["groups"].items():
            level, group = split_level(name)
            entry = groups[(level, group)]
            entry["bits"] += bits
            entry["clocked"] += bits * clocked
            entry["written"] += bits * written
    access = {}
    for number, macro in enumerate(macros):
        reads, writes = found["macro"][number]
        entry = access.setdefault(macro["cell"], {"master": macro["master"], "reads": 0.0, "writes": 0.0})
        entry["reads"] += reads / cycles
        entry["writes"] += writes / cycles
    duty = {key: {"bits": value["bits"], "clocked": value["clocked"] / value["bits"],
                  "written": value["written"] / value["bits"]} for key, value in groups.items()}
    return {"window_ns": [start, end], "cycles": cycles, "groups": duty, "macros": access}


def split_level(name):
    """The slice instance of a flattened RTL name, and the name inside it."""
    found = re.match(r"(u_slice_\d+)\.(.*)$", name)
    return (found.group(1), found.group(2)) if found else ("top", name)


# POWER SESSION
def saif_window(path):
    """Length of the SAIF's window in ns, from its header."""
    header = ""
    with open(path) as handle:
        for line in handle:
            header += line
            if line.startswith("(INSTANCE"):
                break
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", header)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    if scale is None or duration is None:
        raise CheckError(f"{path}: no TIMESCALE or DURATION in the header")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def parse_instances(path):
    powers = {}
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or "Internal" not in lines[0] or not lines[2].startswith("---"):
        raise CheckError(f"{path}: not an instance power report")
    for line in lines[3:]:
        fields = line.split()
        if not fields:
            continue
        try:
            values = tuple(float(field) for field in fields[:4])
        except ValueError:
            raise CheckError(f"{path}: unparsed line {line[:100]}")
        if len(fields) != 5:
            raise CheckError(f"{path}: unparsed line {line[:100]}")
        powers[fields[4].replace("\\", "")] = values
    return powers


def read_table(path, width):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != width + 1:
            raise CheckError(f"{path}: unparsed line {line[:100]}")
        rows[fields[-1].replace("\\", "")] = fields[:-1]
    return rows


def placements(levels, top):
    """Each netlist level's instances in the session: (level, label, path prefix)."""
    found = [(levels[top.name], "top", "")]
    found += [(levels[master], name, f"{name}/") for master, name, _ in top.cells if master in levels]
    return found


def sta_session(args, levels, placed, out):
    clock_pins, activity_pins, register_pins, registers = [], [], [], []
    for level, _, prefix in placed:
        for index, (master, name, pins) in enumerate(level.cells):
            path = prefix + sta_name(name)
            role = level.role[index]
            if index in level.clock_cells:
                clock_pins.append(f"{path}/{level.outputs[index][0][0]}")
            if role == "gate":
                activity_pins.append(f"{path}/ENA")
            elif role == "macro":
                activity_pins += [f"{path}/{pin}" for pin in ("ce_in", "we_in", "ren_in", "wen_in") if pin in pins]
            elif role in ("register", "latch"):
                registers.append(path)
                register_pins += [f"{path}/{pin}" for pin, nets in pins.items()
                                  if pin not in level.clock_pin[index] and any(net is not None for net in nets)]
    lists = {"clock_pins": clock_pins, "activity_pins": activity_pins, "register_pins": register_pins,
             "registers": registers}
    for name, lines in lists.items():
        (out / f"{name}.list").write_text("\n".join(lines) + "\n")

    libraries = idle.libraries(args.platform)
    libraries += [need(f"{args.platform}/lib/NLDM/{name}", name) for name in idle.MACRO_LIBS]
    settings = {
        "libraries": libraries,
        "netlists": [need(args.slice, "slice netlist"), need(args.top, "top netlist")],
        "design": args.design,
        "top_spef": need(args.top_spef, "top SPEF"),
        "slice_spef": need(args.slice_spef, "slice SPEF"),
        "slice_master": SLICE_MODULE,
        "sdc": need(args.sdc, "SDC"),
        "saif": need(args.saif, "window SAIF"),
        "scope": args.scope,
        "out": str(out),
    }
    settings.update({name: str(out / f"{name}.list") for name in lists})
    session = out / "session.tcl"
    session.write_text("".join(f"set {name} {{{' '.join(value) if isinstance(value, list) else value}}}\n"
                               for name, value in settings.items())
                       + f"source {ROOT / 'scripts/power_breakdown.tcl'}\n")
    for name in ("instances.txt", "clock_nets.txt", "enable_activity.txt", "register_pins.txt", "registers_held.txt"):
        (out / name).unlink(missing_ok=True)
    result = run(["sta", "-no_splash", "-exit", "-threads", str(args.threads), str(session)], args.timeout,
                 "power session", log=out / "session.log")
    text = result.stdout
    if result.returncode != 0 or "\nEND" not in text or re.search(r"^(Error|\[ERROR)", text + result.stderr, re.M):
        raise CheckError(f"the power session failed; see {out / 'session.log'}")

    groups = {}
    for name in idle.STANDARD_GROUPS + ("Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)", text, re.M)
        if match is None:
            raise CheckError(f"no {name} row in report_power")
        groups[name] = [float(value) for value in match.groups()]
    annotated = idle.annotation(text, "power session")
    if annotated < ANNOTATED_PCT:
        raise CheckError(f"only {annotated:.1f}% of pins have activity from the SAIF (at least {ANNOTATED_PCT:.0f}%)")
    return {
        "groups": groups,
        "annotated_pct": annotated,
        "instances": parse_instances(out / "instances.txt"),
        "held": parse_instances(out / "registers_held.txt"),
        "clock_nets": {name: [float(value) for value in fields]
                       for name, fields in read_table(out / "clock_nets.txt", 2).items()},
        "enables": read_table(out / "enable_activity.txt", 3),
        "register_pins": read_table(out / "register_pins.txt", 3),
    }


# BREAKDOWN
def breakdown(levels, placed, session, rtl, periods):
    """Power of every cell by unit, by kind and by register group. periods gives each clock port's period in ns."""
    instances = session["instances"]
    held = session["held"]
    period = periods["clk_dsp"] * 1e-9
    kinds = collections.defaultdict(lambda: collections.defaultdict(float))
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    endpoints = collections.defaultdict(float)
    masters = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))
    registers = {}
    macros = []
    unplaced = collections.defaultdict(float)
    missing = []
    seen = set()
    slices = sum(1 for level, _, _ in placed if level.name == SLICE_MODULE)

    for level, label, prefix in placed:
        side = "slices" if level.name == SLICE_MODULE else "top"
        for index, (master, name, pins) in enumerate(level.cells):
            path = prefix + name
            if level.role[index] == "slice":
                continue
            if path not in instances:
                missing.append(path)
                continue
            seen.add(path)
            internal, switching, leakage, total = instances[path]
            kind = level.kind(index)
            if kind == "macro":
                macros.append(macro_row(path, master, level.cells[index][2], instances[path], session, rtl))
                continue
            kinds[side]["leakage"] += leakage
            if index in level.clock_cells:
                pin_cap, wire_cap = session["clock_nets"][f"{path}/{level.outputs[index][0][0]}"]
                wire = wire_cap / (wire_cap + pin_cap) if wire_cap + pin_cap > 0 else 0.0
                kinds[side][kind] += internal
                kinds[side]["clock net switching, wire"] += switching * wire
                kinds[side]["clock net switching, sink pins"] += switching * (1 - wire)
                units[(level.name, CLOCK_TREE)]["clock"] += total
                count(masters["clock"][master], total, internal, switching, leakage)
            elif kind == "register":
                if path not in held:
                    missing.append(path + " (held)")
                    continue
                clock_pin = held[path][0]
                kinds[side]["register clock pins"] += clock_pin
                kinds[side]["register data and internal"] += internal - clock_pin + switching
                group = group_of(name)
                units[(level.name, unit_of(level.name, group))]["registers"] += total
                entry = registers.setdefault((level.name, group), {
                    "flops": 0, "power": 0.0, "clock_pin": 0.0, "changed": 0.0, "clocked": 0.0, "gates": set(),
                    "written_rtl": 0.0, "clocked_rtl": 0.0, "rtl_flops": 0, "unannotated": 0, "enabled": False})
                entry["enabled"] |= re.search(r"\$_\w*E_\w*$", name) is not None
                entry["flops"] += 1
                entry["power"] += total
                entry["clock_pin"] += clock_pin
                output = session["register_pins"].get(f"{path}/{level.outputs[index][0][0]}")
                if output is None or output[2] != "saif":
                    entry["unannotated"] += 1
                else:
                    entry["changed"] += float(output[0]) * period
                gate = level.gate_of.get(index)
                rate = periods["clk_dsp"] / periods[level.clock_of[index]]
                if gate is None:
                    entry["clocked"] += rate
                    entry["gates"].add("none")
                else:
                    entry["clocked"] += rate * float(session["enables"][f"{prefix}{gate}/ENA"][1])
                    entry["gates"].add(re.sub(r"\[\d+\]", "[*]", gate))
                measured = rtl["groups"].get((label, group))
                if measured:
                    entry["written_rtl"] += measured["written"]
                    entry["clocked_rtl"] += measured["clocked"]
                    entry["rtl_flops"] += 1
            else:
                kinds[side][kind] += internal + switching
                if kind == "hold buffers":
                    count(masters["hold"][master], total, internal, switching, leakage)
                    masters["hold"][master][4] += total * level.scan_share.get(index, 0.0)
                share = level.share.get(index)
                if share is None:
                    unplaced[(level.name, name)] += total
                    continue
                for key, part in share.items():
                    units[(level.name, unit_of(level.name, key))]["logic"] += total * part
                    endpoints[(level.name, key)] += total * part

    extra = set(instances) - seen
    if missing or extra:
        raise CheckError(f"{len(missing)} netlist cells without power (such as {missing[:1]}) and {len(extra)} "
                         f"reported instances not in the netlists (such as {sorted(extra)[:1]})")
    standard = sum(session["groups"][name][3] for name in idle.STANDARD_GROUPS)
    counted = sum(sum(side.values()) for side in kinds.values())
    if abs(counted - standard) > BALANCE * standard:
        raise CheckError(f"the cells add to {counted * 1e3:.3f} mW but report_power gives {standard * 1e3:.3f} mW")
    placed_power = sum(sum(entry.values()) for entry in units.values()) + sum(unplaced.values())
    if abs(placed_power - standard) > BALANCE * standard:
        raise CheckError(f"the units add to {placed_power * 1e3:.3f} mW against {standard * 1e3:.3f} mW")

    for entry in registers.values():
        entry["changed_of_8"] = 8 * entry["changed"] / max(entry["flops"] - entry["unannotated"], 1)
        entry["clocked_of_8"] = 8 * entry["clocked"] / entry["flops"]
        entry["written_of_8"] = 8 * entry["written_rtl"] / entry["rtl_flops"] if entry["rtl_flops"] else None
        # A register that synthesis made without an enable, where the RTL
        # holds no register of its name, is written at every clock edge.
        entry["written_from"] = "rtl" if entry["rtl_flops"] else None
        if entry["written_of_8"] is None and not entry["enabled"]:
            entry["written_of_8"] = entry["clocked_of_8"]
            entry["written_from"] = "netlist"
        entry["clocked_rtl_of_8"] = 8 * entry["clocked_rtl"] / entry["rtl_flops"] if entry["rtl_flops"] else None
        entry["gates"] = sorted(entry["gates"])
    return {
        "slices": slices,
        "standard_mW": standard * 1e3,
        "macro_mW": session["groups"]["Macro"][3] * 1e3,
        "groups_mW": {name: session["groups"][name][3] * 1e3 for name in idle.STANDARD_GROUPS + ("Macro",)},
        "kinds": kinds,
        "units": units,
        "endpoints": endpoints,
        "masters": masters,
        "registers": registers,
        "macros": macros,
        "unplaced": unplaced,
    }


def count(entry, total, internal, switching, leakage):
    entry[0] += 1
    entry[1] += total
    entry[2] += internal
    entry[3] += switching + leakage


def macro_row(path, master, pins, power, session, rtl):
    duty = {}
    for pin in ("ce_in", "we_in", "ren_in", "wen_in"):
        if pin in pins:
            fields = session["enables"].get(f"{path}/{pin}")
            if fields is None or fields[2] != "saif":
                raise CheckError(f"{path}/{pin} has no activity from the SAIF")
            duty[pin] = 8 * float(fields[1])
    access = rtl["macros"].get(path.replace("/", "."))
    if access is None:
        raise CheckError(f"the RTL run has no macro {path}")
    return {"path": path, "master": master, "internal_mW": power[0] * 1e3, "leakage_mW": power[2] * 1e3,
            "total_mW": power[3] * 1e3, "reads_of_8": 8 * access["reads"], "writes_of_8": 8 * access["writes"],
            "enable_high_of_8": duty}


# TABLES
def table(title, header, rows):
    cells = [header] + [[value if isinstance(value, str) else format_value(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = [title, ""]
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(widths[column]) if column < 2 else value.rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n\n"


def format_value(value):
    if value is None:
        return "-"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:.3f}" if abs(value) < 10 else f"{value:.2f}"


def write_report(result, rtl, args, out):
    standard = result["standard_mW"]
    slices = result["slices"]
    text = [f"Window {rtl['window_ns'][0]} to {rtl['window_ns'][1]} ns of the {args.test} run, {rtl['cycles']} clk_dsp "
            f"cycles. Standard cells {standard:.3f} mW, macros {result['macro_mW']:.3f} mW (estimate) at TT.\n\n"]

    rows = []
    for level, names in ((SLICE_MODULE, SLICE_UNITS), ("top", TOP_UNITS)):
        module = SLICE_MODULE if level == SLICE_MODULE else args.design
        order = list(dict.fromkeys(unit for _, unit in names)) + ["other top logic", CLOCK_TREE]
        subtotal = 0.0
        for unit in order:
            entry = result["units"].get((module, unit))
            if not entry:
                continue
            total = sum(entry.values()) * 1e3
            subtotal += total
            rows.append([module, unit, entry["registers"] * 1e3, entry["logic"] * 1e3, entry["clock"] * 1e3, total,
                         total / slices if level == SLICE_MODULE else None, 100 * total / standard])
        lost = sum(power for (name, _), power in result["unplaced"].items() if name == module) * 1e3
        subtotal += lost
        rows.append([module, "not placed by the rule", None, lost, None, lost, None, 100 * lost / standard])
        rows.append([module, "level total", None, None, None, subtotal,
                     subtotal / slices if level == SLICE_MODULE else None, 100 * subtotal / standard])
    rows.append(["", "standard cells", None, None, None, standard, None, 100.0])
    text.append(table("Standard-cell power by level and unit (mW; slice rows are all eight slices)",
                      ["level", "unit", "registers", "logic", "clock tree", "total", "per slice", "share %"], rows))

    rows = []
    for kind in KINDS:
        slice_power = result["kinds"]["slices"].get(kind, 0.0) * 1e3
        top_power = result["kinds"]["top"].get(kind, 0.0) * 1e3
        rows.append(["", kind, slice_power, top_power, slice_power + top_power,
                     100 * (slice_power + top_power) / standard])
    rows.append(["", "standard cells", sum(result["kinds"]["slices"].values()) * 1e3,
                 sum(result["kinds"]["top"].values()) * 1e3, standard, 100.0])
    text.append(table("Standard-cell power by kind (mW)", ["", "kind", "eight slices", "top", "total", "share %"], rows))

    rows = []
    for (module, group), entry in sorted(result["registers"].items(), key=lambda item: -item[1]["power"]):
        flops = entry["flops"] // slices if module == SLICE_MODULE else entry["flops"]
        rows.append([module, group, flops, ", ".join(entry["gates"]), entry["clocked_of_8"], entry["written_of_8"],
                     entry["changed_of_8"], entry["power"] * 1e3, entry["clock_pin"] * 1e3])
    text.append(table("Register groups at full load (flops per slice or in the top; cycles of 8; mW over all instances)",
                      ["level", "register group", "flops", "clock gate", "clocked", "written", "changed", "power",
                       "clock pins"], rows))

    rows = [[row["path"], row["master"], row["reads_of_8"], row["writes_of_8"],
             " ".join(f"{pin} {value:.2f}" for pin, value in row["enable_high_of_8"].items()),
             row["internal_mW"], row["leakage_mW"], row["total_mW"]] for row in result["macros"]]
    text.append(table("Macro access at full load (cycles of 8) and Liberty power (mW, estimate)",
                      ["macro", "master", "reads", "writes", "enable pins high", "internal", "leakage", "total"], rows))

    rows = [[module, key, power * 1e3, 100 * power * 1e3 / standard]
            for (module, key), power in sorted(result["endpoints"].items(), key=lambda item: -item[1])[:40]]
    text.append(table("Logic power by the register group or macro that it feeds, largest 40 (mW, all instances)",
                      ["level", "fed group", "logic", "share %"], rows))

    for name, title in (("clock", "Clock buffers, inverters and gates by master (mW)"),
                        ("hold", "Hold buffers by master (mW)")):
        rows = [["", master, entry[0], entry[1] * 1e3, entry[2] * 1e3, entry[3] * 1e3]
                + ([entry[4] * 1e3] if name == "hold" else [])
                for master, entry in sorted(result["masters"][name].items(), key=lambda item: -item[1][1])]
        header = ["", "master", "cells", "total", "internal", "switching and leakage"]
        text.append(table(title, header + (["on scan paths"] if name == "hold" else []), rows))

    rows = [[module, name, power * 1e3] for (module, name), power in
            sorted(result["unplaced"].items(), key=lambda item: -item[1])[:20]]
    text.append(table("Cells that the rule could not place, largest 20 (mW)", ["level", "cell", "power"], rows))
    (out / "power_breakdown.txt").write_text("".join(text))

    def plain(value):
        if isinstance(value, dict):
            return {(" / ".join(key) if isinstance(key, tuple) else key): plain(item) for key, item in value.items()}
        if isinstance(value, (list, tuple)):
            return [plain(item) for item in value]
        if isinstance(value, set):
            return sorted(value)
        return value

    summary = dict(result)
    summary["rtl"] = {"window_ns": rtl["window_ns"], "cycles": rtl["cycles"]}
    summary["inputs"] = {name: str(Path(getattr(args, name)).resolve())
                         for name in ("slice", "top", "slice_spef", "top_spef", "sdc", "saif", "source")}
    (out / "power_breakdown.json").write_text(json.dumps(plain(summary), indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="cr_slice netlist of the slice views")
    parser.add_argument("--top", required=True, help="sarabande_cr netlist from sign-off")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--saif", required=True, help="the window SAIF that check-idle-power leaves")
    parser.add_argument("--sdc", default="flow/sarabande_cr/sarabande_cr.sdc")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--scope", default="check_power_top/bench/dut", help="the design's instance in the SAIF")
    parser.add_argument("--test", default="workload", help="the bench run that the SAIF comes from")
    parser.add_argument("--source", default=str(ROOT),
                        help="checkout whose RTL, bench and cases the netlists were built from")
    parser.add_argument("--out", default="build/checks/power_breakdown")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        modules = read_netlist(need(args.slice, "slice netlist"))
        if SLICE_MODULE not in modules:
            raise CheckError(f"{args.slice} holds no module {SLICE_MODULE}")
        top_modules = read_netlist(need(args.top, "top netlist"))
        if len(top_modules) != 1:
            raise CheckError(f"{args.top}: expected one module, found {len(top_modules)}")
        args.design = next(iter(top_modules))
        modules.update(top_modules)
        libraries = idle.libraries(args.platform)
        libraries += [need(f"{args.platform}/lib/NLDM/{name}", name) for name in idle.MACRO_LIBS]
        masters = {master for module in modules.values() for master, _, _ in module.cells} - set(modules)
        liberty = liberty_cells(libraries, masters)
        levels = {name: Level(modules[name], liberty, modules) for name in (SLICE_MODULE, args.design)}
        for level in levels.values():
            if level.unclocked or level.clock_data_loads:
                raise CheckError(f"{level.name}: {len(level.unclocked)} registers that no clock port reaches and "
                                 f"{len(level.clock_data_loads)} clock nets into logic")
        placed = placements(levels, modules[args.design])
        if len(placed) < 2:
            raise CheckError(f"{args.design} holds no {SLICE_MODULE}")

        window = saif_window(need(args.saif, "window SAIF"))
        rtl = rtl_write_duty(args, out, window)
        session = sta_session(args, levels, placed, out)
        design = json.loads((Path(args.source) / "design.json").read_text())
        periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        result = breakdown(levels, placed, session, rtl, periods)
        write_report(result, rtl, args, out)
    except (CheckError, OSError, KeyError) as error:
        print(f"FAIL  power-breakdown: {error}")
        sys.exit(1)

    lost = sum(result["unplaced"].values()) * 1e3
    print(f"note  {len(placed) - 1} slices and the top, {session['annotated_pct']:.1f}% of pins annotated, "
          f"{lost:.3f} mW of logic not placed by the rule, {time.time() - start:.0f} s")
    print(f"power-breakdown: standard cells {result['standard_mW']:.3f} mW, macros {result['macro_mW']:.3f} mW "
          f"(estimate); tables in {out / 'power_breakdown.txt'}")


if __name__ == "__main__":
    main()
