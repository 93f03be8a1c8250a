#!/usr/bin/env python3
"""Copies a SPEF file with some pins renamed in their nets' sections.

The ECO's routed clock balance puts a delay cell in front of a clock tap,
beside it: the tap's input pin leaves its routed net and the new cell's
input pin takes its place, a few um away. The round reads the routed
extraction again after each edit, and the net's section still names the
tap's pin, so the new pin was timed with no wire at all (run
sarabande_cr-6: the first delay cell of clktap_gate_3 saw the driver's own
arrival, 28.7 ps before the tap had seen it). In the copy, the section
names the new pin where it named the old one, so the routed wire reaches
the new pin.

Each line of the moves file is: NET OLD_PIN NEW_PIN, pins as
INSTANCE/TERMINAL in the database's names. A line that holds a net alone
leaves that net's section out of the copy, for a net whose pins an edit
changed otherwise (a split or a new load), so that it keeps the placement
estimate that the round gives it. Names in the file are matched after
removing SPEF's escapes. A move whose net or old pin is not in the file
fails, as does a file without a name map. A net to leave out that the file
does not hold is no error, since a net that an edit made has no section.

Usage: spef_pin_move.py IN.spef OUT.spef MOVES.txt   (NET OLD_PIN NEW_PIN, or NET, a line)
"""

import os
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.split("Usage: ")[1].strip())
    source, target, move_list = sys.argv[1:]
    moves = {}
    drops = set()
    with open(move_list) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1:
                drops.add(fields[0])
                continue
            if len(fields) != 3:
                sys.exit(f"spef_pin_move: {move_list}:{number}: expected NET OLD_PIN NEW_PIN or NET")
            net, old, new = fields
            moves.setdefault(net, {})[old] = new
    if drops & set(moves):
        sys.exit(f"spef_pin_move: {move_list}: a net both moves a pin and is left out")

    names = {}
    in_map = False
    saw_map = False
    section = None
    found = set()
    dropped = 0
    skipping = False
    with open(source) as spef, open(target + ".partial", "w") as out:
        for line in spef:
            if skipping:
                skipping = not line.startswith("*END")
                continue
            if line.startswith("*NAME_MAP"):
                in_map = saw_map = True
            elif in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1].strip())
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                net = names.get(token, unescape(token))
                if net in drops:
                    skipping = True
                    dropped += 1
                    continue
                section = moves.get(net)
                if section is not None:
                    section = (net, section)
            elif line.startswith("*END"):
                section = None
            elif section is not None and ":" in line:
                net, pins = section
                words = line.split(" ")
                for index, word in enumerate(words):
                    bare = word.rstrip("\n")
                    if ":" not in bare:
                        continue
                    instance, _, terminal = bare.rpartition(":")
                    pin = f"{names.get(instance, unescape(instance))}/{terminal}"
                    if pin in pins:
                        new_instance, _, new_terminal = pins[pin].rpartition("/")
                        words[index] = word.replace(bare, f"{escape(new_instance)}:{new_terminal}")
                        found.add((net, pin))
                line = " ".join(words)
            out.write(line)
    if not saw_map:
        sys.exit(f"spef_pin_move: {source} has no name map")
    missing = [(net, old) for net, pins in moves.items() for old in pins if (net, old) not in found]
    if missing:
        os.remove(target + ".partial")
        sys.exit(f"spef_pin_move: {len(missing)} pins not found in their nets' sections, such as "
                 f"{missing[0][1]} on {missing[0][0]}")
    os.replace(target + ".partial", target)
    print(f"spef_pin_move: {sum(len(pins) for pins in moves.values())} pins moved and {dropped} nets left out "
          f"in {target}")


if __name__ == "__main__":
    main()
