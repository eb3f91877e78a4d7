#!/usr/bin/env python3
"""Marks each spare cluster of a DEF on a picture of its whole die."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--image", required=True, help="picture of the die area, drawn with -area of the whole die")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef-widths", required=True, help="file of 'master width_um' lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    widths = {}
    for line in open(args.lef_widths):
        master, width = line.split()
        widths[master] = float(width)

    clusters = defaultdict(list)
    pattern = re.compile(r"^\s*- (" + re.escape(args.prefix) + r"(c\d+_r\d+)_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(text):
        x = int(match.group(4)) / units
        y = int(match.group(5)) / units
        clusters[match.group(2)].append((x, y, x + widths[match.group(3)], y + 0.27))
    if not clusters:
        sys.exit(f"spare_image: no instance named {args.prefix}* in {args.layout}")

    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale = width / ((die[2] - die[0]) / units)

    # a box a little larger than each cluster, so that it shows at the picture's scale
    draw = []
    for boxes in clusters.values():
        x0 = min(box[0] for box in boxes) - 0.8
        y0 = min(box[1] for box in boxes) - 0.8
        x1 = max(box[2] for box in boxes) + 0.8
        y1 = max(box[3] for box in boxes) + 0.8
        draw.append(f"rectangle {x0 * scale:.0f},{height - y1 * scale:.0f} {x1 * scale:.0f},{height - y0 * scale:.0f}")
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "red", "-strokewidth", "3",
                    "-draw", " ".join(draw), args.output], check=True)
    print(f"spare_image: {len(clusters)} clusters marked on {args.output}")


if __name__ == "__main__":
    main()
