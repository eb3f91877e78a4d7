#!/usr/bin/env python3
import argparse
import re
import sys

from layout_common import LEVELS, Verdict, level_lef, placed_cells, read_layout

SLVT_LIMIT = 25.0
HOLD_LIMIT = 8.0
TILE_COPIES = 8

# hold repair names the cells that it inserts hold<N>. Repair also resizes port buffers (input<N>)
# and others to delay cells, which are counted by master.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"HB\d")


def measure(level, path, tile_lef):
    lef = level_lef(level, tile_lef if level == "bce_top" else ())
    cells = placed_cells(lef, read_layout(path))
    if not cells:
        raise ValueError(f"{path} has no placed standard cell")
    slvt = sum(1 for component in cells.values() if component["master"].endswith("_SL"))
    area = sum(lef.area(component["master"]) for component in cells.values())
    hold = {}
    by_master = 0
    for name, component in cells.items():
        named = HOLD_NAME.fullmatch(name.rsplit("/", 1)[-1]) is not None
        if named or DELAY_CELL.match(component["master"]):
            hold[name] = component["master"]
            by_master += not named
    hold_area = sum(lef.area(master) for master in hold.values())
    masters = sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in hold.values()})
    return {"cells": len(cells), "slvt": slvt, "area": area, "hold": len(hold), "by_master": by_master,
            "hold_area": hold_area, "masters": masters}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default="build/bce_tile/6_final/bce_tile.def")
    parser.add_argument("--top-def", default="build/bce_top/6_final/bce_top.def")
    parser.add_argument("--tile-lef", action="append", default=[], help="abstract of the tile for the top")
    args = parser.parse_args()

    verdict = Verdict("threshold mix and hold buffers")
    figures = {}
    try:
        for level, path in zip(LEVELS, (args.tile_def, args.top_def)):
            figures[level] = measure(level, path, args.tile_lef)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        verdict.error(f"cannot run: {error}")
        return verdict.close()

    chip = {key: figures["bce_top"][key] + TILE_COPIES * figures["bce_tile"][key]
            for key in ("cells", "slvt", "area", "hold", "by_master", "hold_area")}
    for name, counts in list(figures.items()) + [("chip", chip)]:
        share = 100.0 * counts["slvt"] / counts["cells"]
        verdict.at_most(f"slvt/{name}", share, SLVT_LIMIT, f"{counts['slvt']} of {counts['cells']} placed cells, {share:.2f}%")
        share = 100.0 * counts["hold_area"] / counts["area"]
        verdict.at_most(f"hold/{name}", share, HOLD_LIMIT,
                        f"{counts['hold']} hold cells ({counts['by_master']} by master only), "
                        f"{counts['hold_area']:.1f} of {counts['area']:.1f} um2, {share:.2f}%")
    for level, counts in figures.items():
        print(f"note hold_masters/{level}: {', '.join(counts['masters']) or 'none'}")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
