#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 4.0
RAIL_ROWS = {"VDD": 0.0, "VSS": 25.0}


def m9_straps(layout):
    text = Path(layout).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text).group(1)) / dbu
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for entry in section.split("\n    - ")[1:]:
        net = entry.split()[0]
        for x, y0, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", entry):
            straps.setdefault(net, []).append((int(x) / dbu, int(y0) / dbu, int(y1) / dbu))
    return straps, height


def feed_points(straps, height):
    points = {}
    for net, offset in RAIL_ROWS.items():
        rows = []
        y = height / 2 - BUMP_PITCH_UM + offset
        while y - BUMP_PITCH_UM >= 0:
            y -= BUMP_PITCH_UM
        while y <= height:
            rows.append(y)
            y += BUMP_PITCH_UM
        for x, low, high in sorted(straps.get(net, [])):
            for row in rows:
                count = int(PAD_UM / POINT_STEP_UM)
                pad = [(x, round(row - PAD_UM / 2 + step * POINT_STEP_UM, 3)) for step in range(count + 1)]
                pad = [(x, y) for x, y in pad if low <= y <= high]
                if pad:
                    points.setdefault(net, []).append(pad)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default="build/bce_top/3_place/bce_top.def")
    args = parser.parse_args()
    straps, height = m9_straps(args.layout)
    for net, pads in feed_points(straps, height).items():
        print(f"sources.{net} = [")
        for pad in pads:
            print("  " + " ".join(f'["M9", {x:g}, {y:g}],' for x, y in pad))
        print("]")


if __name__ == "__main__":
    main()
