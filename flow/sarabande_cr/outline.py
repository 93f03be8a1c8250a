import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def slice_size(lef_path):
    try:
        text = open(lef_path).read()
    except OSError:
        sys.exit(f"outline.py: cannot read {lef_path}")
    match = re.search(r"MACRO\s+cr_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"outline.py: no SIZE for cr_slice in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--column", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--strip", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--print", choices=["die", "core"], required=True)
    args = parser.parse_args()

    width, height = slice_size(args.lef)

    # column, four slices and three channels across; two strips, two rows and the middle channel up
    core_width = snap_up(args.column + 4 * width + 3 * args.channel, SITE_WIDTH)
    core_height = snap_up(2 * args.strip + 2 * height + args.channel, ROW_HEIGHT)
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)

    if args.print == "die":
        print(f"0 0 {core_width + 2 * margin_x:.3f} {core_height + 2 * margin_y:.3f}")
    else:
        print(f"{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}")


if __name__ == "__main__":
    main()
