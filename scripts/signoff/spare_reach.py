#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from collections import Counter

from layout_common import LEVELS, Verdict, component_box, flow_settings, level_lef, placed_cells, read_layout

REACH_LIMIT_UM = 12.0


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def cluster_centres(lef, cells, prefix):
    boxes = {}
    for name, component in cells.items():
        match = re.match(rf"({re.escape(prefix)}c\d+_r\d+)_", name)
        if match:
            boxes.setdefault(match.group(1), []).append(component_box(lef, component))
    return {cluster: centre([min(box[0] for box in group), min(box[1] for box in group),
                             max(box[2] for box in group), max(box[3] for box in group)])
            for cluster, group in boxes.items()}


def reach(verdict, level, path, tile_lef, prefix, tiles):
    lef = level_lef(level, tile_lef if level == "bce_top" else ())
    layout = read_layout(path)
    cells = placed_cells(lef, layout)
    centres = cluster_centres(lef, cells, prefix)
    if not centres:
        verdict.error(f"reach/{level}: no spare cluster named {prefix}* in {path}")
        return

    # The grid covers the logic west of the tile row. Cells between the tiles are listed, not judged.
    row_start = math.inf
    if level == "bce_top":
        boxes = []
        for name in tiles:
            component = layout.components.get(name)
            if component is None or component["placed"] is None:
                raise ValueError(f"tile {name} is not placed in {path}")
            boxes.append(component_box(lef, component))
        row_start = min(box[0] for box in boxes)

    judged = []
    among_tiles = []
    for name, component in cells.items():
        if name.startswith(prefix):
            continue
        x, y = centre(component_box(lef, component))
        distance = min(math.hypot(x - point[0], y - point[1]) for point in centres.values())
        entry = (distance, name, component["master"], x, y)
        (among_tiles if x >= row_start else judged).append(entry)
    if not judged:
        verdict.error(f"reach/{level}: no logic cell in {path}")
        return

    worst = max(judged)
    over = sum(1 for entry in judged if entry[0] > REACH_LIMIT_UM)
    verdict.at_most(f"reach/{level}", worst[0], REACH_LIMIT_UM,
                    f"{len(judged)} cells, {len(centres)} spare clusters, worst {worst[0]:.2f} um at {worst[1]} "
                    f"({worst[2]}) at {worst[3]:.2f} {worst[4]:.2f} um, {over} over")
    if among_tiles:
        kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", entry[2]) for entry in among_tiles)
        print(f"note reach/{level}/tile_row: {len(among_tiles)} cells east of tile 0's west edge, "
              f"{min(among_tiles)[0]:.1f} to {max(among_tiles)[0]:.1f} um from a spare, not judged: "
              f"{', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default="build/bce_tile/6_final/bce_tile.def")
    parser.add_argument("--top-def", default="build/bce_top/6_final/bce_top.def")
    parser.add_argument("--tile-lef", action="append", default=[], help="abstract of the tile for the top")
    args = parser.parse_args()

    verdict = Verdict("spare reach")
    try:
        for level, path in zip(LEVELS, (args.tile_def, args.top_def)):
            settings = flow_settings(level, ["SPARE_PREFIX", "TILE_INSTANCES"])
            if not settings["SPARE_PREFIX"]:
                raise ValueError(f"{level} sets no SPARE_PREFIX")
            reach(verdict, level, path, args.tile_lef, settings["SPARE_PREFIX"], settings["TILE_INSTANCES"].split())
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.CalledProcessError) as error:
        verdict.error(f"cannot run: {error}")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
