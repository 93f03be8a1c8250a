#!/usr/bin/env python3
import argparse

import numpy as np

# Track pitches of the signal layers, um
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

parser = argparse.ArgumentParser(description="Guide demand per gcell against the layer's tracks, as a character map")
parser.add_argument("guides")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size, um")
parser.add_argument("--gcell", type=float, default=0.57, help="gcell edge, um")
parser.add_argument("--block", type=int, default=10, help="gcells per map character")
args = parser.parse_args()

# DEMAND
# Each guide rectangle takes one track of its layer in every gcell it covers.
# Power straps and pin blockages are not taken off the tracks, so a ratio
# above 1 always overflows and one a little below can.
dbu = 1000
gcell = round(args.gcell * dbu)
columns = int(args.die[0] * dbu) // gcell + 1
rows = int(args.die[1] * dbu) // gcell + 1
usage = {layer: np.zeros((rows, columns)) for layer in PITCH}
with open(args.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x1, y1, x2, y2 = map(int, fields[:4])
        usage[fields[4]][y1 // gcell:(y2 - 1) // gcell + 1, x1 // gcell:(x2 - 1) // gcell + 1] += 1

# MAP
# One character per block of gcells, north up: blank below 0.5 of the
# tracks, '.' below 0.8, 'o' below 1, 'X' below 1.5, '#' above.
for layer, pitch in PITCH.items():
    ratio = usage[layer] / (args.gcell / pitch)
    print(f"{layer} gcells over capacity: {int((ratio > 1.0).sum())}  max ratio {ratio.max():.2f}")
    for row in range(rows // args.block - 1, -1, -1):
        text = ""
        for column in range(columns // args.block):
            peak = ratio[row * args.block:(row + 1) * args.block, column * args.block:(column + 1) * args.block].max()
            text += " " if peak < 0.5 else "." if peak < 0.8 else "o" if peak < 1.0 else "X" if peak < 1.5 else "#"
        print(text)
