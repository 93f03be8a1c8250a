#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.5

# signoff writes one item a supply net, such as
#   {"name": "drop/VDD", "status": "pass", "text": "0.41 % (at most 0.7), 2.6 mV at ..."}
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) % \(at most ([0-9.eE+-]+)\)")


class CheckError(Exception):
    pass


def drops(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    name = report.get("name", "?")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path}: the run of {name} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise CheckError(f"{path}: item {item['name']} has no drop figure: {item.get('text', '')!r}")
        found[net] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    if not found:
        raise CheckError(f"{path}: the ir check of {name} has no drop per net (status {check.get('status')})")
    # A check's figures carry their value in a table of their own.
    figure = check.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or abs(figure - max(value for value, _, _ in found.values())) > 1e-3:
        raise CheckError(f"{path}: ir_drop_pct {figure} is not the worst net's drop")
    return name, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="signoff report.json of each level")
    args = parser.parse_args()
    if len(args.reports) < 2:
        print("FAIL  ir-sum: give the report of every level, at least two")
        sys.exit(1)

    levels = []
    try:
        for path in args.reports:
            levels.append(drops(path))
            if levels[-1][0] in [name for name, _ in levels[:-1]]:
                raise CheckError(f"{path}: {levels[-1][0]} is given twice")
        rails = set(levels[0][1])
        for name, found in levels[1:]:
            if set(found) != rails:
                raise CheckError(f"supply nets differ between levels: {levels[0][0]} has {sorted(rails)}, "
                                 f"{name} has {sorted(found)}")
    except CheckError as error:
        print(f"FAIL  ir-sum: {error}")
        sys.exit(1)

    passed = True
    for rail in sorted(rails):
        parts = [f"{name} {found[rail][0]:.3f}% (own limit {found[rail][1]:g}%, {found[rail][2]})" for name, found in levels]
        total = sum(found[rail][0] for _, found in levels)
        ok = total <= LIMIT_PCT
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'}  {rail}: {total:.3f}% ({' + '.join(parts)}), at most {LIMIT_PCT}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
