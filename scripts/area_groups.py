#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "signoff"))

from layout_common import level_lef, placed_cells, read_layout  # noqa: E402

SPARE_PREFIX = "spare_"
HOLD_NAME = re.compile(r"hold\d+$")

# first match wins
GROUPS = (
    ("spares", None),
    ("hold cells", re.compile(r"HB\d")),
    ("flip-flops", re.compile(r"(SDF|DFF)")),
    ("clock gates", re.compile(r"ICG")),
    ("full adders", re.compile(r"(FA|HA)")),
    ("single INVx1", re.compile(r"INVx1$")),
    ("other buffers and inverters", re.compile(r"(BUF|INV)")),
    ("ties", re.compile(r"TIE")),
    ("logic gates", re.compile(r"")),
)


def group_of(name, master):
    if name.rsplit("/", 1)[-1].startswith(SPARE_PREFIX):
        return "spares"
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if HOLD_NAME.fullmatch(name.rsplit("/", 1)[-1]):
        return "hold cells"
    for group, pattern in GROUPS[1:]:
        if pattern.match(base):
            return group
    raise ValueError(f"no group for {master}")


def main():
    parser = argparse.ArgumentParser(description="cell count and area by group of a placed or routed level")
    parser.add_argument("level", choices=("bce_tile", "bce_top"))
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", action="append", default=[], help="abstract of the tile for the top")
    args = parser.parse_args()

    lef = level_lef(args.level, args.tile_lef if args.level == "bce_top" else ())
    cells = placed_cells(lef, read_layout(args.def_file))
    counts = {group: [0, 0.0] for group, _ in GROUPS}
    for name, component in cells.items():
        master = component["master"]
        if lef.macros[master]["class"].startswith("BLOCK") or not lef.macros[master]["class"].startswith("CORE"):
            continue
        group = group_of(name, master)
        counts[group][0] += 1
        counts[group][1] += lef.area(master)
    total_cells = sum(count for count, _ in counts.values())
    total_area = sum(area for _, area in counts.values())
    if total_cells == 0:
        print(f"{args.def_file}: no standard cell")
        return 1
    print(f"{'group':30s} {'cells':>7s} {'um2':>9s} {'share':>7s}")
    for group, (count, area) in counts.items():
        print(f"{group:30s} {count:7d} {area:9.1f} {100.0 * area / total_area:6.1f}%")
    print(f"{'total':30s} {total_cells:7d} {total_area:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
