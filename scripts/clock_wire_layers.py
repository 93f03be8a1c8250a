#!/usr/bin/env python3
"""Clock wire by routing layer in a routed database.

Run in OpenROAD's Python (openroad -python). Sums the routed length of every
net whose signal type is CLOCK, layer by layer, and prints each layer's
length in um and its share. A database with no routed clock wire fails.

Usage: openroad -python clock_wire_layers.py ROUTED.odb
"""

import collections
import sys

import odb


def layer_lengths(net, dbu, totals):
    wire = net.getWire()
    if wire is None:
        return False
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return True
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            last = None
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            layer = decoder.getLayer()
            if last is not None and layer is not None:
                totals[layer.getName()] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    totals = collections.Counter()
    nets = 0
    for net in block.getNets():
        if net.getSigType() == "CLOCK" and not net.isSpecial() and layer_lengths(net, dbu, totals):
            nets += 1
    whole = sum(totals.values())
    if whole == 0:
        sys.exit(f"clock_wire_layers: {sys.argv[1]} has no routed clock wire")
    print(f"clock_wire_layers: {nets} routed clock nets, {whole:.0f} um")
    for layer in sorted(totals, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
        print(f"clock_wire_layers: {layer} {totals[layer]:.0f} um ({100 * totals[layer] / whole:.1f}%)")


if __name__ == "__main__":
    main()
