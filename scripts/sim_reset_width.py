#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_four_state import strip_assertions  # noqa: E402

LIST = "tests/reset_width_registers.txt"
BENCH = "tests/reset_width_tb.sv"
CELL_MODELS = ["tb/ICGx1_ASAP7_75t_R.sv"]
RESET_PORTS = {"rst_dsp_n": "dsp", "cfg_rst_n": "cfg"}
CLOCKS = {"dsp": "clk_dsp", "cfg": "cfg_clk"}
LOW_INPUTS = ("test_mode", "scan_en")
MAX_LEVEL = 8
MAX_CHECK_BITS = 1024

# What the specification's reset paragraph calls each unit. A register of
# cr_slice_ctrl or cr_stats is named by its own item where it has one.
SPEC_ITEMS = {
    ("cr_slice_ctrl", "enable"): "enable and reacquisition bits",
    ("cr_slice_ctrl", "reacq"): "enable and reacquisition bits",
    ("cr_stats", "flags_q"): "sticky flags",
    ("cr_stats", None): "statistics",
    ("cr_regs_dsp", None): "held register access",
    ("cr_cmd_bus", None): "held register access",
    ("cr_regs", None): "register port",
    ("fakeregfile_32x46", None): "context words",
    ("fakeram7_128x64", None): "symbol queue",
}
CLEARED_BY_DSP = ("datapath", "enable and reacquisition bits", "statistics", "sticky flags")
CLEARED_BY_CFG = ("register port",)

# Icarus 13 notes that an always_comb with a constant part select becomes
# sensitive to the whole vector, which changes no result.
SENSITIVITY_NOTICE = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL reset-width: {message}")
    sys.exit(1)


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


# DESIGN FILES
def design_files(root):
    try:
        design = json.loads((root / "design.json").read_text())
        files = list(design["files"])
        macros = set(design["macros"])
        top = design["top"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        raise CheckError(f"design.json has no usable file list: {error}")
    try:
        with open(root / "signoff/sarabande_cr.toml", "rb") as handle:
            config = tomllib.load(handle)
        models = [name for macro in config.get("macro", []) for name in macro.get("model", [])]
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"signoff/sarabande_cr.toml cannot be read: {error}")
    if not models:
        raise CheckError("signoff/sarabande_cr.toml names no macro model")
    for name in files + models + CELL_MODELS:
        if not (root / name).is_file():
            raise CheckError(f"{name} is missing")
    model_units = {Path(name).stem for name in models}
    if not model_units <= macros:
        raise CheckError(f"macro models {sorted(model_units - macros)} are not macros of design.json")
    return top, files, models, model_units


# NETLIST
# Yosys elaborates the RTL with the macro and clock-gate models and flattens
# it without optimization, so that every register keeps its name and the
# next-state logic that the RTL gives it. opt_clean only removes logic
# without loads, such as the counters that hold the assertions off.
def elaborate(root, top, files, models, out, timeout):
    netlist = out / "design.json"
    script = out / "derive.ys"
    sources = " ".join(files + models + CELL_MODELS)
    script.write_text(f"read_slang --ignore-assertions --top {top} {sources}\n"
                      f"hierarchy -top {top}\n"
                      "proc\n"
                      "flatten\n"
                      "opt_clean\n"
                      f"write_json {netlist}\n")
    netlist.unlink(missing_ok=True)
    log = out / "derive.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=root,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {timeout} s")
    if result.returncode != 0 or not netlist.is_file():
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "error" in line]
        raise CheckError(f"yosys could not elaborate the design ({log}): " + "; ".join(lines[:5]))
    try:
        return json.loads(netlist.read_text())["modules"][top]
    except (KeyError, json.JSONDecodeError) as error:
        raise CheckError(f"{netlist} cannot be read: {error}")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.inputs = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for bit in info["bits"]:
                    self.inputs[bit] = 0 if port in LOW_INPUTS else None
        self.port_bits = {port: info["bits"] for port, info in module["ports"].items()}

        # PUBLIC NAMES
        self.names = {}
        self.variables = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            path = tuple(net["attributes"].get("hdlname", name).split(" "))
            if "upto" in net:
                raise CheckError(f"{name} is declared with an ascending range, which the check does not read")
            self.variables[path] = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((path, index))

    # A register is named by the variable of the scope that holds its
    # always_ff. Slang names the flop cell after one variable of that block.
    def name_of(self, bit, cell_name):
        candidates = self.names.get(bit, [])
        if not candidates:
            raise CheckError(f"register bit {bit} of {cell_name} has no public name")
        if not cell_name.startswith("$driver$"):
            return max(candidates, key=lambda item: len(item[0]))
        driven = cell_name[len("$driver$"):]
        for path, index in candidates:
            joined = ".".join(path)
            if driven == joined or driven.startswith(joined + "["):
                return path, index
        in_scope = [(path, index) for path, index in candidates
                    if not path[:-1] or driven.startswith(".".join(path[:-1]) + ".")]
        if not in_scope:
            raise CheckError(f"register bit {bit} of {cell_name} has no name in the scope of its flop")
        deepest = max(len(path) for path, _ in in_scope)
        named = sorted((path, index) for path, index in in_scope if len(path) == deepest)
        if len(named) > 1:
            raise CheckError(f"register bit {bit} of {cell_name} has several names: "
                             + ", ".join(".".join(path) for path, _ in named))
        return named[0]


# TERNARY EVALUATION
# Values are 0, 1 or None (unknown). A register output is unknown unless the
# state gives it, so a next state that comes out known is forced whatever
# the rest of the design holds.
class Evaluator:
    def __init__(self, netlist, state):
        self.netlist = netlist
        self.state = state
        self.memo = {}
        self.cell_memo = {}

    def bit(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.state:
            return self.state[bit]
        if bit in self.memo:
            return self.memo[bit]
        driver = self.netlist.driver.get(bit)
        if driver is None:
            value = self.netlist.inputs.get(bit)
        else:
            name, port, index = driver
            cell = self.netlist.cells[name]
            if cell["type"] in ("$dff", "$aldff", "$adff", "$dlatch", "$memrd_v2", "$memrd"):
                value = None
            else:
                value = self.output(name, cell, index)
        self.memo[bit] = value
        return value

    def operand(self, cell, port, width):
        bits = list(cell["connections"][port])
        signed = number(cell["parameters"].get(f"{port}_SIGNED", "0"))
        if len(bits) >= width:
            return bits[:width]
        fill = bits[-1] if signed and bits else "0"
        return bits + [fill] * (width - len(bits))

    def reduce_bool(self, bits):
        unknown = False
        for bit in bits:
            value = self.bit(bit)
            if value == 1:
                return 1
            if value is None:
                unknown = True
        return None if unknown else 0

    def agree(self, bits):
        values = {self.bit(bit) for bit in bits}
        return values.pop() if len(values) == 1 else None

    def output(self, name, cell, index):
        kind = cell["type"]
        parameters = cell["parameters"]
        connections = cell["connections"]
        if index > 0 and kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_or", "$reduce_bool",
                                  "$reduce_and", "$reduce_xor", "$eq", "$ne", "$eqx", "$nex",
                                  "$lt", "$le", "$gt", "$ge"):
            return 0
        if kind in ("$and", "$or", "$xor", "$xnor", "$not", "$pos"):
            width = number(parameters["Y_WIDTH"])
            a = self.bit(self.operand(cell, "A", width)[index])
            if kind == "$not":
                return None if a is None else 1 - a
            if kind == "$pos":
                return a
            if kind == "$and" and a == 0:
                return 0
            if kind == "$or" and a == 1:
                return 1
            b = self.bit(self.operand(cell, "B", width)[index])
            if kind == "$and":
                return 0 if b == 0 else (1 if a == 1 and b == 1 else None)
            if kind == "$or":
                return 1 if b == 1 else (0 if a == 0 and b == 0 else None)
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$xor" else 1 - (a ^ b)
        if kind == "$mux":
            select = self.bit(connections["S"][0])
            if select == 0:
                return self.bit(connections["A"][index])
            if select == 1:
                return self.bit(connections["B"][index])
            return self.agree([connections["A"][index], connections["B"][index]])
        if kind == "$pmux":
            width = number(parameters["WIDTH"])
            selects = [self.bit(bit) for bit in connections["S"]]
            chosen = [position for position, value in enumerate(selects) if value == 1]
            maybe = [position for position, value in enumerate(selects) if value is None]
            if len(chosen) > 1:
                return None
            candidates = [connections["B"][position * width + index] for position in chosen + maybe]
            if not chosen:
                candidates.append(connections["A"][index])
            return self.agree(candidates)
        if kind == "$bmux":
            width = number(parameters["WIDTH"])
            selects = [self.bit(bit) for bit in connections["S"]]
            unknown = [position for position, value in enumerate(selects) if value is None]
            if len(unknown) > 6:
                return None
            candidates = []
            for pattern in range(1 << len(unknown)):
                word = 0
                for position, value in enumerate(selects):
                    if value is None:
                        value = (pattern >> unknown.index(position)) & 1
                    word |= value << position
                candidates.append(connections["A"][word * width + index])
            return self.agree(candidates)
        if kind == "$shiftx":
            shift = self.known_int(connections["B"], number(parameters["B_SIGNED"]))
            if shift is None:
                return None
            position = shift + index
            bits = connections["A"]
            return self.bit(bits[position]) if 0 <= position < len(bits) else None
        if kind == "$logic_not":
            value = self.reduce_bool(connections["A"])
            return None if value is None else 1 - value
        if kind in ("$logic_and", "$logic_or"):
            a = self.reduce_bool(connections["A"])
            if kind == "$logic_and" and a == 0:
                return 0
            if kind == "$logic_or" and a == 1:
                return 1
            b = self.reduce_bool(connections["B"])
            if kind == "$logic_and":
                return 0 if b == 0 else (1 if a == 1 and b == 1 else None)
            return 1 if b == 1 else (0 if a == 0 and b == 0 else None)
        if kind in ("$reduce_or", "$reduce_bool"):
            return self.reduce_bool(connections["A"])
        if kind == "$reduce_and":
            values = [self.bit(bit) for bit in connections["A"]]
            return 0 if 0 in values else (None if None in values else 1)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(number(parameters["A_WIDTH"]), number(parameters["B_WIDTH"]))
            equal = 1
            for a_bit, b_bit in zip(self.operand(cell, "A", width), self.operand(cell, "B", width)):
                a, b = self.bit(a_bit), self.bit(b_bit)
                if a is not None and b is not None and a != b:
                    equal = 0
                    break
                if a is None or b is None:
                    equal = None
            if equal is None:
                return None
            return equal if kind in ("$eq", "$eqx") else 1 - equal
        return self.arithmetic(name, cell)[index]

    def known_int(self, bits, signed):
        values = [self.bit(bit) for bit in bits]
        if None in values:
            return None
        value = sum(bit << position for position, bit in enumerate(values))
        if signed and values and values[-1]:
            value -= 1 << len(values)
        return value

    # Arithmetic is evaluated only with every input bit known.
    def arithmetic(self, name, cell):
        if name in self.cell_memo:
            return self.cell_memo[name]
        kind = cell["type"]
        parameters = cell["parameters"]
        width = number(parameters["Y_WIDTH"])
        unknown = [None] * width
        signed = number(parameters.get("A_SIGNED", "0")) and number(parameters.get("B_SIGNED", "1"))
        if kind in ("$add", "$sub", "$mul", "$neg", "$shl", "$sshl", "$shr", "$sshr"):
            a = self.known_int(self.operand(cell, "A", max(width, number(parameters["A_WIDTH"]))),
                               number(parameters.get("A_SIGNED", "0")))
            b = None
            if "B" in cell["connections"]:
                b_width = width if kind in ("$add", "$sub", "$mul") else number(parameters["B_WIDTH"])
                b_signed = number(parameters.get("B_SIGNED", "0")) if kind in ("$add", "$sub", "$mul") else 0
                b = self.known_int(self.operand(cell, "B", b_width), b_signed)
            if a is None or (b is None and kind != "$neg"):
                result = unknown
            else:
                value = {"$add": lambda: a + b, "$sub": lambda: a - b, "$mul": lambda: a * b, "$neg": lambda: -a,
                         "$shl": lambda: a << b, "$sshl": lambda: a << b, "$shr": lambda: (a % (1 << width)) >> b,
                         "$sshr": lambda: a >> b}[kind]()
                result = [(value >> position) & 1 for position in range(width)]
        elif kind in ("$lt", "$le", "$gt", "$ge"):
            operand_width = max(number(parameters["A_WIDTH"]), number(parameters["B_WIDTH"]))
            a = self.known_int(self.operand(cell, "A", operand_width), signed)
            b = self.known_int(self.operand(cell, "B", operand_width), signed)
            if a is None or b is None:
                result = unknown
            else:
                value = {"$lt": a < b, "$le": a <= b, "$gt": a > b, "$ge": a >= b}[kind]
                result = [int(value)] + [0] * (width - 1)
        else:
            raise CheckError(f"cell {name} of type {kind} cannot be evaluated")
        self.cell_memo[name] = result
        return result


# CLASSIFICATION
class Design:
    def __init__(self, module, macros, root):
        self.root = root
        self.netlist = Netlist(module)
        self.macros = macros
        self.registers = {}
        self.clock_memo = {}
        self.memory_ports = {}
        self.memories = {}
        for name, cell in self.netlist.cells.items():
            kind = cell["type"]
            if kind in ("$dff", "$aldff", "$adff"):
                unit = Path(cell["attributes"].get("src", "?")).name.split(".")[0]
                for index, bit in enumerate(cell["connections"]["Q"]):
                    path, position = self.netlist.name_of(bit, name)
                    clock, gated = self.clock_of(cell["connections"]["CLK"][0])
                    self.registers[bit] = {"cell": name, "index": index, "path": path, "position": position,
                                           "unit": unit, "kind": kind, "clock": clock, "gated": gated}
            elif kind in ("$dffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$adffe", "$aldffe", "$sr"):
                raise CheckError(f"cell {name} of type {kind} was not expected without optimization")
            elif kind == "$memwr_v2":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                self.memory_ports.setdefault(memory, []).append(name)
        for name, memory in module.get("memories", {}).items():
            path = tuple(memory["attributes"].get("hdlname", name).split(" "))
            unit = Path(memory["attributes"].get("src", "?")).name.split(".")[0]
            ports = self.memory_ports.get(name, [])
            if not ports:
                raise CheckError(f"memory {name} has no write port")
            clocks = {self.clock_of(self.netlist.cells[port]["connections"]["CLK"][0]) for port in ports}
            if len(clocks) != 1:
                raise CheckError(f"memory {name} is written on more than one clock")
            clock, gated = clocks.pop()
            self.memories[name] = {"path": path, "unit": unit, "width": memory["width"], "size": memory["size"],
                                   "src": memory["attributes"].get("src", ""), "clock": clock, "gated": gated}

    # The clock port behind a register's clock pin, through the clock gates.
    def clock_of(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        ports = {self.netlist.port_bits[port][0]: port for port in CLOCKS.values()}
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, int):
                continue
            seen.add(current)
            if current in ports:
                found.add(ports[current])
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell = self.netlist.cells[driver[0]]
            if cell["type"] in ("$dff", "$aldff", "$adff", "$dlatch", "$memrd_v2"):
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(bits)
        if len(found) != 1:
            raise CheckError(f"clock bit {bit} comes from {sorted(found) or 'no clock port'}")
        result = (found.pop(), bit not in ports)
        self.clock_memo[bit] = result
        return result

    def seeds(self):
        found = {}
        for bit, register in self.registers.items():
            cell = self.netlist.cells[register["cell"]]
            if register["kind"] == "$aldff":
                load = cell["connections"]["ALOAD"][0]
                value = cell["connections"]["AD"][register["index"]]
            elif register["kind"] == "$adff":
                load = cell["connections"]["ARST"][0]
                value = str((number(cell["parameters"]["ARST_VALUE"]) >> register["index"]) & 1)
            else:
                continue
            for port, domain in RESET_PORTS.items():
                if load in self.netlist.port_bits[port]:
                    if value not in ("0", "1"):
                        raise CheckError(f"{'.'.join(register['path'])} loads a value other than a constant from {port}")
                    found[bit] = (domain, int(value))
        return found

    def next_state(self, evaluator, bit):
        register = self.registers[bit]
        cell = self.netlist.cells[register["cell"]]
        return evaluator.bit(cell["connections"]["D"][register["index"]])

    # The reset tree: flops that only copy the asserted reset, starting from
    # the synchronizer flops that the reset port loads asynchronously.
    def reset_tree(self):
        tree = {bit: {"domain": domain, "asserted": value} for bit, (domain, value) in self.seeds().items()}
        if {entry["domain"] for entry in tree.values()} != set(RESET_PORTS.values()):
            raise CheckError("no synchronizer flop is loaded by each reset port")
        changed = True
        while changed:
            changed = False
            for domain in RESET_PORTS.values():
                asserted = {bit: entry["asserted"] for bit, entry in tree.items() if entry["domain"] == domain}
                released = {bit: 1 - value for bit, value in asserted.items()}
                on = Evaluator(self.netlist, asserted)
                off = Evaluator(self.netlist, released)
                for bit, register in self.registers.items():
                    if bit in tree or register["kind"] != "$dff":
                        continue
                    value_on = self.next_state(on, bit)
                    if value_on is None:
                        continue
                    value_off = self.next_state(off, bit)
                    if value_off is not None and value_on != value_off:
                        tree[bit] = {"domain": domain, "asserted": value_on}
                        changed = True

        # Depth counts the flops from the reset port, which is the order in
        # which the tree releases.
        def depth(bit):
            entry = tree[bit]
            if "depth" not in entry:
                register = self.registers[bit]
                source = self.netlist.cells[register["cell"]]["connections"]["D"][register["index"]]
                feeding = self.feeding_tree_bit(source, tree)
                entry["depth"] = 1 + (depth(feeding) if feeding is not None else 0)
            return entry["depth"]

        for bit in tree:
            depth(bit)
        return tree

    def feeding_tree_bit(self, bit, tree):
        seen = set()
        while isinstance(bit, int) and bit not in tree and bit not in seen:
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                return None
            cell = self.netlist.cells[driver[0]]
            if cell["type"] != "$mux":
                return None
            select = Evaluator(self.netlist, {}).bit(cell["connections"]["S"][0])
            if select is None:
                return None
            bit = cell["connections"]["B" if select else "A"][driver[2]]
        return bit if bit in tree else None

    # Registers whose next state is known while the reset tree is asserted.
    # Level n needs n edges of reset: level 1 follows the tree alone, level 2
    # also the level-1 registers at their reset values, and so on.
    def cleared(self, tree, domain, asserted_bits, released_bits, candidates=None):
        state = {bit: tree[bit]["asserted"] for bit in asserted_bits}
        state.update({bit: 1 - tree[bit]["asserted"] for bit in released_bits})
        found = {}
        words = {}
        for level in range(1, MAX_LEVEL + 1):
            evaluator = Evaluator(self.netlist, state)
            new = {}
            for bit, register in self.registers.items():
                if bit in tree or bit in found or (candidates is not None and bit not in candidates):
                    continue
                if register["kind"] != "$dff" or register["clock"] != CLOCKS[domain]:
                    continue
                value = self.next_state(evaluator, bit)
                if value is not None:
                    new[bit] = value
            for memory, info in self.memories.items():
                if info["clock"] != CLOCKS[domain]:
                    continue
                for word, value in enumerate(self.memory_reset(evaluator, memory)):
                    if value is not None and (memory, word) not in words:
                        words[(memory, word)] = (level, value)
            if not new:
                break
            for bit, value in new.items():
                found[bit] = (level, value)
                state[bit] = value
        return found, words

    def memory_reset(self, evaluator, memory):
        info = self.memories[memory]
        width, size = info["width"], info["size"]
        values = [[None] * width for _ in range(size)]
        written = [[False] * width for _ in range(size)]
        ports = sorted(self.memory_ports.get(memory, []),
                       key=lambda name: number(self.netlist.cells[name]["parameters"]["PORTID"]))
        for name in ports:
            connections = self.netlist.cells[name]["connections"]
            address = evaluator.known_int(connections["ADDR"], 0)
            for word in range(size):
                if address is not None and address != word:
                    continue
                for position in range(width):
                    enable = evaluator.bit(connections["EN"][position])
                    if enable == 0:
                        continue
                    data = evaluator.bit(connections["DATA"][position])
                    if enable == 1 and address == word:
                        values[word][position] = data
                        written[word][position] = data is not None
                    elif data is None or data != values[word][position]:
                        values[word][position] = None
                        written[word][position] = False
        return [sum(bit << position for position, bit in enumerate(row)) if all(done) else None
                for row, done in zip(values, written)]

    # The tree flop whose release ends a register's reset: one that alone
    # gives the register its reset value. Of several, the deepest releases
    # last. A flop that alone gives another constant does not count, since
    # the register then leaves its reset value while that flop is asserted.
    def sources(self, tree, domain, found, words):
        tree_bits = [bit for bit, entry in tree.items() if entry["domain"] == domain]
        chosen = {}
        for bit in tree_bits:
            others = [other for other in tree_bits if other != bit]
            alone, alone_words = self.cleared(tree, domain, [bit], others, candidates=set(found))
            matching = [item for item, (_, value) in alone.items() if value == found[item][1]]
            matching += [item for item, (_, value) in alone_words.items() if value == words[item][1]]
            for item in matching:
                best = chosen.get(item)
                if best is None or tree[bit]["depth"] > tree[best]["depth"]:
                    chosen[item] = bit
        missing = [item for item in list(found) + list(words) if item not in chosen]
        if missing:
            raise CheckError(f"{len(missing)} registers are cleared only by several reset flops together, "
                             f"for example {self.describe(missing[0])}")
        return chosen

    def describe(self, item):
        if isinstance(item, tuple):
            return f"{'.'.join(self.memories[item[0]]['path'])} word {item[1]}"
        register = self.registers[item]
        return f"{'.'.join(register['path'])} bit {register['position']}"


# REGISTER LIST
LIST_HEADER = """\
# Written by scripts/sim_reset_width.py --write-list from the RTL in design.json.
#
# status    cleared: the next state is a constant while the reset tree is
#             asserted (checked by the bench)
#           tree: a flop of the reset tree
#           no-reset: no reset, or one that depends on other state
#           kept: macro contents, which no reset touches
#           macro: a register of a macro model
# kind      reg: a bit range counts from the least significant bit of the
#             whole variable; array: an unpacked array, [] for every element
# source    the reset tree flop whose release ends the register's reset
# level     clock edges of asserted reset the register needs (its inputs
#           must be reset first above 1); for a tree flop, the flops from
#           the reset port to it
# gated     yes when a clock gate sits between the clock port and the register
"""
COLUMNS = ("status", "domain", "kind", "register", "value", "source", "level", "clock", "gated", "unit", "item")


def sv_value(width, value):
    return f"{width}'h{value:x}"


def ranged(path, position, width, total):
    name = ".".join(path)
    if position == 0 and width == total:
        return name
    if width == 1:
        return f"{name}[{position}]"
    return f"{name}[{position + width - 1}:{position}]"


def spec_item(instance_units, path, unit):
    name = path[-1]
    for depth in range(len(path) - 1, -1, -1):
        owner = unit if depth == len(path) - 1 else instance_units.get(path[:depth + 1])
        if owner is None:
            continue
        for key in ((owner, name), (owner, None)):
            if key in SPEC_ITEMS:
                return SPEC_ITEMS[key]
    return "datapath"


def derive(design):
    tree = design.reset_tree()
    cleared = {}
    memory_words = {}
    sources = {}
    for domain in RESET_PORTS.values():
        asserted = [bit for bit, entry in tree.items() if entry["domain"] == domain]
        found, words = design.cleared(tree, domain, asserted, [])
        for bit, (level, value) in found.items():
            cleared[bit] = (domain, level, value)
        for word, (level, value) in words.items():
            memory_words[word] = (domain, level, value)
        sources.update(design.sources(tree, domain, found, words))

    instance_units = {}
    for register in design.registers.values():
        instance_units.setdefault(register["path"][:-1], register["unit"])

    def source_name(bit):
        register = design.registers[bit]
        return ranged(register["path"], register["position"], 1, design.netlist.variables[register["path"]])

    # Registers, bit by bit, grouped into runs of one variable
    by_variable = {}
    for bit, register in design.registers.items():
        clock = (register["clock"], "yes" if register["gated"] else "no")
        unit = register["unit"]
        item = spec_item(instance_units, register["path"], unit)
        if bit in tree:
            entry = tree[bit]
            key = ("tree", entry["domain"], "-", str(entry["depth"])) + clock + (unit, "reset tree")
            value = entry["asserted"]
        elif unit in design.macros:
            key = ("macro", "-", "-", "-") + clock + (unit, item)
            value = None
        elif bit in cleared:
            domain, level, value = cleared[bit]
            key = ("cleared", domain, source_name(sources[bit]), str(level)) + clock + (unit, item)
        else:
            key = ("no-reset", "-", "-", "-") + clock + (unit, item)
            value = None
        by_variable.setdefault(register["path"], {})[register["position"]] = (key, value)

    lines = []
    for path in sorted(by_variable, key=lambda item: ".".join(item)):
        bits = by_variable[path]
        total = design.netlist.variables[path]
        positions = sorted(bits)
        start = 0
        while start < len(positions):
            end = start
            while (end + 1 < len(positions) and positions[end + 1] == positions[end] + 1
                   and bits[positions[end + 1]][0] == bits[positions[start]][0]):
                end += 1
            key = bits[positions[start]][0]
            low = positions[start]
            width = end - start + 1
            if key[0] in ("cleared", "tree"):
                value = sum(bits[low + offset][1] << offset for offset in range(width))
                shown = sv_value(width, value)
            else:
                shown = "-"
            lines.append((key[0], key[1], "reg", ranged(path, low, width, total), shown) + key[2:])
            start = end + 1

    # Unpacked arrays, as one line when every word has the same reset
    for memory, info in sorted(design.memories.items()):
        name = ".".join(info["path"])
        clock = (info["clock"], "yes" if info["gated"] else "no")
        item = spec_item(instance_units, info["path"], info["unit"])
        owner = instance_units.get(info["path"][:-1], info["unit"])
        cleared_words = {word: value for (name_, word), value in memory_words.items() if name_ == memory}
        if owner in design.macros or info["unit"] in design.macros:
            if cleared_words:
                raise CheckError(f"a reset writes the contents of macro memory {name}")
            lines.append(("kept", "-", "array", name + "[]", "-", "-", "-") + clock + (info["unit"], item))
            continue
        if not cleared_words:
            lines.append(("no-reset", "-", "array", name + "[]", "-", "-", "-") + clock + (info["unit"], item))
            continue
        inner = "[]" if unpacked_dimensions(design.root, info) == 2 else ""
        keys = {}
        for word in range(info["size"]):
            if word in cleared_words:
                domain, level, value = cleared_words[word]
                if inner and value != 0:
                    raise CheckError(f"{name} has two unpacked dimensions and a reset value other than zero")
                keys[word] = ("cleared", domain, sv_value(info["width"], value),
                              source_name(sources[(memory, word)]), str(level))
            else:
                keys[word] = ("no-reset", "-", "-", "-", "-")
        if len(set(keys.values())) == 1:
            key = keys[0]
            lines.append(key[:2] + ("array", name + "[]" + inner) + key[2:] + clock + (info["unit"], item))
        else:
            for word, key in keys.items():
                lines.append(key[:2] + ("array", f"{name}[{word}]{inner}") + key[2:] + clock + (info["unit"], item))
    return lines


def unpacked_dimensions(root, info):
    match = re.match(r"(.+):(\d+)\.(\d+)", info["src"])
    if not match:
        raise CheckError(f"no declaration is recorded for {'.'.join(info['path'])}")
    try:
        line = (root / match.group(1)).read_text().splitlines()[int(match.group(2)) - 1]
    except (OSError, IndexError) as error:
        raise CheckError(f"cannot read the declaration of {'.'.join(info['path'])}: {error}")
    declaration = re.match(r"\s*\w+\s*((?:\[[^\]]*\]\s*)*)", line[int(match.group(3)) - 1:])
    count = declaration.group(1).count("[") if declaration else 0
    if count not in (1, 2):
        raise CheckError(f"{'.'.join(info['path'])} has {count} unpacked dimensions, which the bench cannot read")
    return count


def format_list(lines):
    widths = [max(len(line[column]) for line in lines + [COLUMNS]) for column in range(len(COLUMNS) - 1)]
    heading = "  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)) + "  " + COLUMNS[-1]
    text = [LIST_HEADER, "# " + heading]
    for line in lines:
        text.append("  ".join(field.ljust(width) for field, width in zip(line, widths)) + "  " + line[-1])
    return "\n".join(text) + "\n"


def read_list(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the register list {path}: {error}")
    lines = []
    for line_number, raw in enumerate(text.splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = tuple(raw.split(None, len(COLUMNS) - 1))
        if len(fields) != len(COLUMNS) or fields[0] not in ("cleared", "tree", "no-reset", "kept", "macro"):
            raise CheckError(f"{path} line {line_number} cannot be read: {raw.strip()}")
        lines.append(fields)
    return lines


# SPECIFICATION
# The specification's reset paragraph: a clk_dsp reset clears the datapath,
# the enable and reacquisition bits, the statistics and the sticky flags,
# context words keep their contents, and a cfg_clk reset clears only the
# register port.
def compare_with_specification(lines):
    problems = []
    cleared = {}
    for line in lines:
        if line[0] == "cleared":
            cleared.setdefault((line[1], line[-1]), []).append(line[3])
    for item in CLEARED_BY_DSP:
        if ("dsp", item) not in cleared:
            problems.append(f"the specification says a clk_dsp reset clears the {item}, but no register of it is cleared")
    for item in CLEARED_BY_CFG:
        if ("cfg", item) not in cleared:
            problems.append(f"the specification says a cfg_clk reset clears the {item}, but no register of it is cleared")
    for (domain, item), names in sorted(cleared.items()):
        if domain == "cfg" and item not in CLEARED_BY_CFG:
            problems.append(f"the cfg_clk reset clears {names[0]} ({item}), outside the register port")
    for line in lines:
        if line[0] == "kept" and line[1] != "-":
            problems.append(f"macro contents {line[3]} are cleared")
    summary = []
    for domain in RESET_PORTS.values():
        for item in sorted({key[1] for key in cleared if key[0] == domain}):
            summary.append(f"{domain} reset clears {len(cleared[(domain, item)])} registers of the {item}")
    kept = sum(1 for line in lines if line[0] == "kept")
    plain = sum(1 for line in lines if line[0] == "no-reset")
    summary.append(f"{kept} macro memories keep their contents; {plain} registers have no reset")
    return problems, summary


# BENCH REGISTERS
# The bench includes a file written from the list: one call for each
# checked register, grouped by the tree flop whose release ends its reset.
def sv_reference(kind, name):
    if kind == "reg":
        match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?", name)
        path, high, low = match.groups()
        variable = f"dut.{path}"
        if high is None:
            return [], variable, f"0, $bits({variable})"
        low = high if low is None else low
        return [], variable, f"{low}, {int(high) - int(low) + 1}"
    match = re.fullmatch(r"(.+?)((?:\[\d*\])+)", name)
    if not match:
        raise CheckError(f"array {name} is not written as name[index] or name[]")
    path, indices = match.groups()
    variable = f"dut.{path}"
    loops = []
    element = variable
    first = variable
    for dimension, index in enumerate(re.findall(r"\[(\d*)\]", indices), 1):
        if index == "":
            loops.append(f"for (int i{dimension} = 0; i{dimension} < $size({variable}, {dimension}); i{dimension}++)")
            element += f"[i{dimension}]"
            first += "[0]"
        else:
            element += f"[{index}]"
            first += f"[{index}]"
    return loops, element, f"0, $bits({first})"


def tree_bit(name):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    return f"bit_of(dut.{match.group(1)}, {match.group(2) or 0})"


def bench_include(lines):
    checked = [line for line in lines if line[0] == "cleared"]
    tree = {line[3]: line for line in lines if line[0] == "tree"}
    sources = sorted({line[5] for line in checked})
    for name in sources:
        if name not in tree:
            raise CheckError(f"source {name} is not a reset tree flop of the list")
    for line in checked:
        width = re.match(r"(\d+)'h[0-9a-f]+$", line[4])
        if not width:
            raise CheckError(f"reset value {line[4]} of {line[3]} is not written as width'hvalue")
        if int(width.group(1)) > MAX_CHECK_BITS:
            raise CheckError(f"{line[3]} is wider than the {MAX_CHECK_BITS} bits that the bench compares")
    sizes = f"localparam int ENTRIES = {len(checked)};\nlocalparam int SOURCES = {len(sources)};\n"
    out = []

    # NAMES
    out.append("initial begin")
    for index, line in enumerate(checked):
        out.append(f'  entry_name[{index}] = "{line[3]}";')
        out.append(f'  entry_domain[{index}] = "{line[1]}";')
        out.append(f"  entry_source[{index}] = {sources.index(line[5])};")
    for index, name in enumerate(sources):
        out.append(f'  source_name[{index}] = "{name}";')
        out.append(f'  source_domain[{index}] = "{tree[name][1]}";')
    out.append("end")
    out.append("")

    # REGISTERS BY SOURCE
    out.append("task automatic visit(input int source, input bit judge);")
    out.append("  case (source)")
    for source_index, name in enumerate(sources):
        out.append(f"    {source_index}: begin")
        for index, line in enumerate(checked):
            if line[5] == name:
                loops, target, arguments = sv_reference(line[2], line[3])
                force = f"{target} = with_field({target}, {arguments}, ~{line[4]});"
                out.append("      " + " ".join(loops + [f"if (take({index}, judge, {target}, {arguments}, {line[4]})) {force}"]))
        out.append("    end")
    out.append("  endcase")
    out.append("endtask")
    out.append("")

    # TREE FLOPS
    for domain, clock in CLOCKS.items():
        out.append(f"always @(negedge {clock}) begin")
        for index, name in enumerate(sources):
            if tree[name][1] == domain:
                out.append(f"  watch({index}, {tree_bit(name)});")
        out.append("end")
        out.append("")
    return sizes, "\n".join(out)


# SIMULATION
def compile_bench(root, files, models, lines, out, timeout):
    copies = out / "rtl"
    copies.mkdir(parents=True, exist_ok=True)
    sources = []
    for name in files + models + CELL_MODELS + [BENCH]:
        text, _ = strip_assertions((root / name).read_text(), name)
        copy = copies / Path(name).name
        copy.write_text(text)
        sources.append(copy)
    sizes, checks = bench_include(lines)
    (out / "reset_width_sizes.svh").write_text(sizes)
    (out / "reset_width_checks.svh").write_text(checks)
    binary = out / "reset_width.vvp"
    binary.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-I", str(out), "-I", str(root / "tests"), "-o", str(binary), "-s", "reset_width_tb", *map(str, sources)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog ran past {timeout} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    (out / "compile.log").write_text("\n".join(messages) + "\n")
    other = [line for line in messages if not SENSITIVITY_NOTICE.search(line)]
    if result.returncode != 0 or other or not binary.is_file():
        raise CheckError("iverilog did not compile the bench cleanly:\n  " + "\n  ".join(other[:20]))
    return binary


def simulate(binary, domain, cycles, out, timeout):
    log = out / f"{domain}_{cycles}.log"
    command = ["vvp", "-n", str(binary), f"+domain={domain}", f"+cycles={cycles}"]
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=out)
    except FileNotFoundError:
        raise CheckError("vvp is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {domain} run at {cycles} cycles ran past {timeout} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("RESET_WIDTH ")]
    if result.returncode != 0 or len(verdicts) != 1:
        raise CheckError(f"the {domain} run at {cycles} cycles gave no single verdict (exit {result.returncode}); see {log}")
    return {
        "passed": verdicts[0].startswith("RESET_WIDTH PASS"),
        "verdict": verdicts[0],
        "not_reset": [line[len("NOT_RESET "):] for line in lines if line.startswith("NOT_RESET ")],
        "problems": [line for line in lines if line.startswith(("UNJUDGED", "WIDTH", "ACCESS", "HUNG"))],
        "forced": [line.split()[1] for line in lines if line.startswith("FORCED ")],
        "notes": [line for line in lines if line.startswith(("judged", "edges", "slice clocks", "access"))],
        "seconds": time.monotonic() - started,
        "log": log,
    }


def show_run(domain, cycles, run, judged):
    label = "judged" if judged else "probe"
    print(f"{label} {domain} reset held {cycles} cycles: {run['verdict']} ({run['seconds']:.1f} s, {run['log']})")
    for note in run["notes"]:
        print(f"  {note}")
    for problem in run["problems"]:
        print(f"  {problem}")
    for name in run["not_reset"]:
        print(f"  not reset: {name}")
    if run["forced"]:
        shown = ", ".join(run["forced"][:6])
        more = f" and {len(run['forced']) - 6} more" if len(run["forced"]) > 6 else ""
        print(f"  forced away from the reset value: {shown}{more}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--list", default=LIST, help="the committed register list")
    parser.add_argument("--registers", help="simulate this list instead, without comparing it with the design")
    parser.add_argument("--write-list", action="store_true", help="write the derived list to --list and stop")
    parser.add_argument("--cycles", type=int, default=16, help="the judged reset width, in cycles of its own clock")
    parser.add_argument("--probe", type=int, action="append", default=[],
                        help="another width to simulate and report without judging")
    parser.add_argument("--domains", default="dsp,cfg")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default="build/checks/reset_width")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        top, files, models, macros = design_files(root)

        # DERIVED LIST
        started = time.monotonic()
        module = elaborate(root, top, files, models, out, args.timeout)
        result = {}

        def derive_in_thread():
            try:
                result["lines"] = derive(Design(module, macros, root))
            except CheckError as error:
                result["error"] = error

        # The ternary evaluation recurses along the longest logic path.
        sys.setrecursionlimit(1_000_000)
        threading.stack_size(512 * 1024 * 1024)
        worker = threading.Thread(target=derive_in_thread)
        worker.start()
        worker.join()
        if "error" in result:
            raise result["error"]
        derived = result["lines"]
        print(f"note  register list derived from the RTL in {time.monotonic() - started:.1f} s")

        problems, summary = compare_with_specification(derived)
        for line in summary:
            print(f"note  {line}")
        for problem in problems:
            print(f"FAIL reset-width: {problem}")
        failures.extend(problems)

        list_path = root / args.list
        if args.write_list:
            list_path.write_text(format_list(derived))
            print(f"note  wrote {args.list} with {len(derived)} lines")
            sys.exit(1 if failures else 0)

        # LIST UNDER TEST
        if args.registers:
            lines = read_list(args.registers)
            print(f"note  simulating the list {args.registers}, which is not compared with the design")
        else:
            lines = read_list(list_path)
            if lines != derived:
                committed = set(lines)
                fresh = set(derived)
                differences = [f"design has {' '.join(line[:5])}" for line in derived if line not in committed][:3]
                differences += [f"list has {' '.join(line[:5])}" for line in lines if line not in fresh][:3]
                message = (f"{args.list} differs from the RTL; rerun scripts/sim_reset_width.py --write-list "
                           f"after checking the change: " + "; ".join(differences))
                print(f"FAIL reset-width: {message}")
                failures.append(message)

        # RUNS
        binary = compile_bench(root, files, models, lines, out, args.timeout)
        domains = [domain for domain in args.domains.split(",") if domain]
        unknown = [domain for domain in domains if domain not in CLOCKS]
        if unknown:
            raise CheckError(f"unknown domain {', '.join(unknown)}")
        runs = [(domain, cycles, cycles == args.cycles) for domain in domains
                for cycles in [args.cycles] + [probe for probe in args.probe if probe != args.cycles]]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(simulate, binary, domain, cycles, out, args.timeout) for domain, cycles, _ in runs]
            outcomes = [future.result() for future in futures]
        for (domain, cycles, judged), run in zip(runs, outcomes):
            show_run(domain, cycles, run, judged)
            if judged and not run["passed"]:
                failures.append(f"the {domain} reset held {cycles} cycles: {run['verdict']}")
    except (CheckError, OSError) as error:
        fail(str(error))

    if failures:
        fail(f"{len(failures)} failures; the first: {failures[0]}")
    print(f"PASS reset-width: every listed register is reset after {args.cycles} cycles of its own clock")


if __name__ == "__main__":
    main()
