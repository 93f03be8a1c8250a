#!/usr/bin/env python3
"""Writes the run-time copy of a slice timing view that the top's flow reads
from floorplan to finish: the view without the max_transition limits of its
input pins.

The slice's views carry the kit's 320 ps slew limit on each data input
(flow/cr_slice/view_inputs.tcl), which the top's ECO and sign-off hold the top
to. Read by the timing-driven global placement, the same limits made the
placer's repair buffer about 40 more nets across the 10 um channels, and the
placement came out so different that setup at placement fell from -21.2 to
-472.5 ps and at global routing from +15.1 to -288.2 ps (trials of the top to
global routing, the same RTL and floorplan, outside make). The flow therefore
places and routes against the views without the limits, and the ECO, which
reads the views as written, repairs the few slice inputs over the limit.

A view with no such limit fails, so that a view written some other way does
not pass unchanged.

Usage: flow_views.py VIEW COPY
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    kept = []
    dropped = 0
    direction = None
    for line in lines:
        if re.match(r'\s*(pin|bus)\("[^"]+"\)\s*\{', line):
            direction = None
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            direction = match.group(1)
        if direction == "input" and re.match(r"\s*max_transition\s*:\s*[0-9.]+\s*;\s*$", line):
            dropped += 1
            continue
        kept.append(line)
    if dropped == 0:
        sys.exit(f"flow_views: {source} has no max_transition on an input pin")
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    print(f"flow_views: {target}, {dropped} input slew limits left out")


if __name__ == "__main__":
    main()
