import argparse
import os
import re
import sys

import odb

SLICE_UTILIZATION = 52.0
UTILIZATION_BELOW = 2.0  # core side rounded up to 2.16 um
UTILIZATION_ABOVE = 6.0  # taps, ties and placement buffers
MAX_CHAIN_LENGTH = 1500
MAX_CHANNEL = 12.0
MID_HEIGHT_TOLERANCE = 2.16

failures = []


def report(passed, message):
    print(("ok    " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def read_settings(path, names):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report(False, f"{path}: {error.strerror}")
        return {}
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    # one level of $(NAME), where NAME has a plain value in the same file
    for name, value in values.items():
        values[name] = re.sub(r"\$\(([A-Z0-9_]+)\)",
                              lambda match: values.get(match.group(1), match.group(0)), value)
    settings = {}
    for name in names:
        value = values.get(name, "")
        if value == "" or "$" in value:
            report(False, f"{path}: {name} is unset or not a plain value ({value!r})")
        else:
            settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        report(False, f"setting {name} is not a number")
        return None


def load(path):
    if not os.path.isfile(path):
        report(False, f"{path}: no such database")
        return None
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        report(False, f"{path}: cannot be read ({error})")
        return None
    if db.getChip() is None or db.getChip().getBlock() is None:
        report(False, f"{path}: holds no design")
        return None
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros(block, master=None):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and (master is None or inst.getMaster().getName() == master):
            found.append(inst)
    return found


# UTILIZATION
def check_utilization(block, label):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / core_area
    low = SLICE_UTILIZATION - UTILIZATION_BELOW
    high = SLICE_UTILIZATION + UTILIZATION_ABOVE
    report(low <= utilization <= high,
           f"{label} utilization {utilization:.1f}% (cells, taps and macros over the core; {low:.0f} to {high:.0f}%)")


# KEEP-OUTS
def check_keepouts(block, label, halo_x, halo_y):
    dbu = block.getDbUnitsPerMicron()
    margin_x = int(halo_x * dbu) - 1
    margin_y = int(halo_y * dbu) - 1
    zones = []
    for inst in macros(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - margin_x, box.yMin() - margin_y,
                      box.xMax() + margin_x, box.yMax() + margin_y))
    if not zones:
        report(False, f"{label} has no macros to keep out")
        return

    def overlaps(x0, y0, x1, y1):
        return [zone[0] for zone in zones if x0 < zone[3] and zone[1] < x1 and y0 < zone[4] and zone[2] < y1]

    rows = [row.getName() for row in block.getRows() if overlaps(*rect(row.getBBox()))]
    report(not rows, f"{label}: no row within the {halo_x} x {halo_y} um keep-out of {len(zones)} macros"
           + (f" ({len(rows)} rows, such as {rows[0]})" if rows else ""))
    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if overlaps(*rect(inst.getBBox())):
            cells.append(inst.getName())
    report(not cells, f"{label}: no cell within a macro keep-out"
           + (f" ({len(cells)}, such as {cells[0]})" if cells else ""))


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# PIN SIDES
def pin_side(block, term):
    die = block.getDieArea()
    sides = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def check_pins(block, label, expected_side):
    wrong = []
    unplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        sides = pin_side(block, term)
        if not sides:
            unplaced.append(name)
        elif sides != {expected_side(name)}:
            wrong.append(f"{name} on {'/'.join(sorted(sides))}")
    report(not unplaced, f"{label}: every signal pin on the die edge"
           + (f" ({len(unplaced)} not, such as {unplaced[0]})" if unplaced else ""))
    report(not wrong, f"{label}: pin sides as planned" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))

    clock = block.findBTerm("clk_dsp")
    die = block.getDieArea()
    if clock is None or not clock.getBPins():
        report(False, f"{label}: no placed clk_dsp pin")
        return
    box = clock.getBPins()[0].getBBox()
    offset = microns(block, abs((box.yMin() + box.yMax()) - (die.yMin() + die.yMax())) / 2)
    report(offset <= MID_HEIGHT_TOLERANCE,
           f"{label}: clk_dsp {offset:.2f} um from mid-height of the west edge (at most {MID_HEIGHT_TOLERANCE})")


def slice_side(name):
    if name.startswith("in_"):
        return "north"
    if name.startswith("out_"):
        return "south"
    return "west"


def top_side(name):
    return slice_side(name)


# ORIENTATION
def check_context_pairs(block):
    regfiles = macros(block, "fakeregfile_32x46")
    plain = [inst for inst in regfiles if inst.getOrient() == "R0"]
    mirrored = [inst for inst in regfiles if inst.getOrient() == "MY"]
    report(len(regfiles) == 4 and len(plain) == 2 and len(mirrored) == 2,
           f"slice: context store has {len(plain)} R0 and {len(mirrored)} MY of {len(regfiles)} fakeregfile_32x46 (2, 2 of 4)")
    for inst in plain:
        box = inst.getBBox()
        partners = [other for other in mirrored
                    if abs(other.getBBox().yMin() - box.yMin()) <= block.getDbUnitsPerMicron() // 2
                    and 0 <= other.getBBox().xMin() - box.xMax() <= 2 * block.getDbUnitsPerMicron()]
        report(len(partners) == 1, f"slice: {inst.getName()} (R0) has an MY partner back to back on its east side")


def check_slice_orientation(block):
    slices = macros(block, "cr_slice")
    wrong = [inst.getName() for inst in slices if inst.getOrient() != "R0"]
    report(len(slices) == 8 and not wrong, f"top: {len(slices)} cr_slice instances, all R0"
           + (f" (not: {', '.join(wrong)})" if wrong else ""))


def check_channels(block):
    dbu = block.getDbUnitsPerMicron()
    boxes = [inst.getBBox() for inst in macros(block, "cr_slice")]
    if len(boxes) != 8:
        return
    gaps = []
    for box in boxes:
        east = [other.xMin() - box.xMax() for other in boxes if other.xMin() > box.xMax()
                and other.yMin() < box.yMax() and box.yMin() < other.yMax()]
        north = [other.yMin() - box.yMax() for other in boxes if other.yMin() > box.yMax()
                 and other.xMin() < box.xMax() and box.xMin() < other.xMax()]
        gaps += [min(east)] if east else []
        gaps += [min(north)] if north else []
    widest = max(gaps) / dbu
    report(widest <= MAX_CHANNEL, f"top: channels between slices at most {widest:.3f} um ({MAX_CHANNEL})")


# ROUTING LAYERS
def check_layers(block, label, settings, top_layer):
    report(settings.get("MAX_ROUTING_LAYER") == top_layer,
           f"{label}: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} ({top_layer})")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.append(term.getName())
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.append(net.getName())
                break
    report(not high, f"{label}: no signal pin or wire above {top_layer} ({wired} routed nets)"
           + (f" ({len(high)}, such as {high[0]})" if high else ""))


def check_supply_pins(block):
    layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
    report(layers == {"M6"}, f"slice: supply pins on {', '.join(sorted(layers)) or 'no layer'} (M6)")


# SCAN CHAINS
def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def passes_through(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB", "INV", "DLL"))


def scan_successors(block, net, seen):
    found = []
    for term in net.getBTerms():
        if term.getName().startswith("scan_out"):
            found.append(("port", term.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if scan_flop(inst) and pin == "SI":
            found.append(("flop", inst))
        elif inst.getMaster().getName() == "cr_slice" and pin.startswith("scan_in"):
            found.append(("slice", iterm))
        elif passes_through(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [it for it in inst.getITerms() if it.isOutputSignal()]
            if output and output[0].getNet() is not None:
                found += scan_successors(block, output[0].getNet(), seen)
    return found


def trace_chain(block, chain, slice_lengths):
    term = block.findBTerm(f"scan_in[{chain}]")
    if term is None or term.getNet() is None:
        return None, "no scan_in port or net"
    net = term.getNet()
    length = 0
    seen = set()
    while True:
        steps = scan_successors(block, net, seen)
        if len(steps) != 1:
            return None, f"{len(steps)} scan successors after {length} flops"
        kind, item = steps[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                return None, f"ends at {item}"
            return length, ""
        if kind == "flop":
            length += 1
            if item.getName() in seen:
                return None, "loops"
            seen.add(item.getName())
            output = item.findITerm("QN") or item.findITerm("Q")
            net = output.getNet() if output else None
        else:
            index = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
            if index not in slice_lengths:
                return None, f"enters {item.getInst().getName()} chain {index}, which is not traced"
            length += slice_lengths[index]
            output = item.getInst().findITerm(f"scan_out[{index}]")
            net = output.getNet() if output else None
        if net is None:
            return None, f"open after {length} flops"


def check_chains(block, label, expected, slice_lengths=None):
    lengths = {}
    for chain in range(expected):
        length, problem = trace_chain(block, chain, slice_lengths or {})
        if length is None:
            report(False, f"{label}: scan chain {chain} {problem}")
        else:
            lengths[chain] = length
    ports = len([term for term in block.getBTerms() if term.getName().startswith("scan_in")])
    report(ports == expected, f"{label}: {ports} scan chains ({expected})")
    if lengths:
        longest = max(lengths.values())
        report(longest <= MAX_CHAIN_LENGTH,
               f"{label}: {len(lengths)} chains traced, {sum(lengths.values())} flops, longest {longest} ({MAX_CHAIN_LENGTH})")
    flops = len([inst for inst in block.getInsts() if scan_flop(inst)])
    plain = len([inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")])
    print(f"note  {label}: {flops} scan flops, {plain} flops without scan")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="placed cr_slice database")
    parser.add_argument("--slice-config")
    parser.add_argument("--top", help="placed sarabande_cr database")
    parser.add_argument("--top-config")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice, --top or both")

    slice_lengths = {}
    if args.slice:
        settings = read_settings(args.slice_config or "", ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                                                           "CR_SLICE_UTILIZATION", "CR_SCAN_CHAINS", "CR_SCAN_MAX_LENGTH"])
        block = load(args.slice)
    if args.slice and block is not None and len(settings) == 6:
        planned = number(settings, "CR_SLICE_UTILIZATION")
        report(planned is not None and abs(100 * planned - SLICE_UTILIZATION) < 0.01,
               f"slice: CR_SLICE_UTILIZATION {settings['CR_SLICE_UTILIZATION']} ({SLICE_UTILIZATION / 100})")
        chains = int(number(settings, "CR_SCAN_CHAINS") or 0)
        report(chains == 4 and number(settings, "CR_SCAN_MAX_LENGTH") <= MAX_CHAIN_LENGTH,
               f"slice: CR_SCAN_CHAINS {chains} (4), CR_SCAN_MAX_LENGTH {settings['CR_SCAN_MAX_LENGTH']}")
        check_utilization(block, "slice")
        check_keepouts(block, "slice", number(settings, "MACRO_ROWS_HALO_X"), number(settings, "MACRO_ROWS_HALO_Y"))
        check_pins(block, "slice", slice_side)
        check_context_pairs(block)
        check_layers(block, "slice", settings, "M6")
        check_supply_pins(block)
        slice_lengths = check_chains(block, "slice", chains)

    if args.top:
        settings = read_settings(args.top_config or "", ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X",
                                                         "MACRO_ROWS_HALO_Y", "TOP_CHANNEL_WIDTH"])
        block = load(args.top)
        if block is not None and len(settings) == 4:
            channel = number(settings, "TOP_CHANNEL_WIDTH")
            report(channel is not None and channel <= MAX_CHANNEL,
                   f"top: TOP_CHANNEL_WIDTH {settings['TOP_CHANNEL_WIDTH']} ({MAX_CHANNEL})")
            check_slice_orientation(block)
            check_channels(block)
            check_keepouts(block, "top", number(settings, "MACRO_ROWS_HALO_X"), number(settings, "MACRO_ROWS_HALO_Y"))
            check_pins(block, "top", top_side)
            check_layers(block, "top", settings, "M7")
            check_chains(block, "top", 34, slice_lengths if len(slice_lengths) == 4 else None)

    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
