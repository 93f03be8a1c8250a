#!/usr/bin/env python3
"""Sorts sign-off's slew violations of the top into classes.

Run in OpenROAD's Python (openroad -python). For every pin in a max_slew
report marked VIOLATED, the script finds the net in the final database and
gives it:
  kind    clock, reset, scan_enable or signal, by what the net's driver
          tree reaches going back through buffers and inverters (a clock
          net, a register named *reset_n_q*, the scan_en port)
  length  the routed length, in bands of 0-100, 100-200 and over 200 um
  layer   the highest routing layer of the net's wire
  detour  routed length over the half-perimeter of its pins' box, above 1.5
  slice   whether the pins' box overlaps a slice, so that the net must cross
          or pass one
  eco     whether the net's driver or pins changed from the base database
          (given with --base), i.e. the ECO made or touched it
and prints one line per pin and a count per class.

Usage: openroad -python slew_classes.py FINAL.odb MAX_SLEW.rpt [--base BASE.odb]
"""

import argparse
import collections
import re
import sys

import odb


def read_violations(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$", line)
            if match:
                pins[match.group(1)] = float(match.group(3))
    if not pins:
        sys.exit(f"slew_classes: {path} lists no violated pin")
    return pins


def find_iterm(block, name):
    inst_name, _, pin_name = name.rpartition("/")
    inst = block.findInst(inst_name)
    if inst is None:
        # The database keeps the netlist's escapes on bus brackets
        inst = block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        return None
    return inst.findITerm(pin_name)


def wire_facts(net, dbu):
    """Routed length in um and the highest routing layer of a net's wire."""
    wire = net.getWire()
    if wire is None:
        return None, None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    length = 0
    top = 0
    last = None
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = None
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            current = decoder.getLayer()
            if current is not None and current.getRoutingLevel() > top:
                top = current.getRoutingLevel()
    return length / dbu, top


def pin_box(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            xs.append((box.xMin() + box.xMax()) // 2)
            ys.append((box.yMin() + box.yMax()) // 2)
    return min(xs), min(ys), max(xs), max(ys)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def kind_of(net):
    """Walks back through buffers and inverters to what drives the tree."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getSigType() == "CLOCK":
            return "clock"
        driver = driver_of(net)
        if driver is None:
            return "signal"
        if isinstance(driver, odb.dbBTerm):
            name = driver.getName()
            return "scan_enable" if name == "scan_en" else ("reset" if "rst" in name else "signal")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "reset_n_q" in inst.getName():
            return "reset"
        if not re.match(r"^(BUF|INV|HB|CKINV)", master):
            return "signal"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet() if inputs else None
    return "signal"


def net_signature(net):
    driver = driver_of(net)
    name = driver.getName() if isinstance(driver, odb.dbBTerm) else (
        f"{driver.getInst().getName()}/{driver.getMTerm().getName()}" if driver else "")
    pins = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())
    return name, tuple(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("report")
    parser.add_argument("--base")
    args = parser.parse_args()

    violations = read_violations(args.report)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    base_block = None
    if args.base:
        base_db = odb.dbDatabase.create()
        odb.read_db(base_db, args.base)
        base_block = base_db.getChip().getBlock()

    counts = collections.Counter()
    print(f"{'pin':28} {'slew_ps':>7} {'kind':11} {'length':>7} {'layer':>5} {'detour':>6} {'slice':>5} {'eco':>4}  net")
    for pin, slew in sorted(violations.items(), key=lambda item: -item[1]):
        iterm = find_iterm(block, pin)
        if iterm is None or iterm.getNet() is None:
            sys.exit(f"slew_classes: {pin} is not a connected pin of {args.odb}")
        net = iterm.getNet()
        length, top = wire_facts(net, dbu)
        if length is None:
            sys.exit(f"slew_classes: net {net.getName()} of {pin} has no wire in {args.odb}")
        x0, y0, x1, y1 = pin_box(net)
        hpwl = ((x1 - x0) + (y1 - y0)) / dbu
        detour = length / hpwl if hpwl > 0 else 1.0
        over = any(min(x1, box.xMax()) > max(x0, box.xMin()) and min(y1, box.yMax()) > max(y0, box.yMin())
                   for box in slices)
        eco = "-"
        if base_block is not None:
            base_net = base_block.findNet(net.getName())
            eco = "yes" if base_net is None or net_signature(base_net) != net_signature(net) else "no"
        kind = kind_of(net)
        band = "0-100" if length < 100 else ("100-200" if length < 200 else ">200")
        layer = f"M{top}"
        print(f"{pin:28} {slew * 1000:7.1f} {kind:11} {length:7.1f} {layer:>5} {detour:6.2f} "
              f"{'yes' if over else 'no':>5} {eco:>4}  {net.getName()}")
        for key in (f"kind {kind}", f"length {band}", f"layer {layer}",
                    f"detour {'over 1.5' if detour > 1.5 else 'at most 1.5'}",
                    f"slice {'yes' if over else 'no'}", f"eco {eco}"):
            counts[key] += 1
    print(f"slew_classes: {len(violations)} pins")
    for key in sorted(counts):
        print(f"class {key}: {counts[key]}")


if __name__ == "__main__":
    main()
