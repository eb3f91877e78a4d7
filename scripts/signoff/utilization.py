#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

from layout_common import Verdict, component_box, flow_settings, level_lef, netlist_area, placed_cells, read_layout

TILE_TARGET = 58.0
TOP_TARGET = 52.0
BELOW_TARGET = 3.0
CHANNEL_LIMIT = 10.0
KEEPOUT_UM = 20.0

# fill and decap are the only cells left out, so taps count
FILL_CLASSES = ("CORE SPACER",)


def core_box(lef, layout):
    return [min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
            max(row[1] + row[3] for row in layout.rows), max(row[2] + lef.sites[row[0]][1] for row in layout.rows)]


def clipped_area(box, region):
    return max(0.0, min(box[2], region[2]) - max(box[0], region[0])) * max(0.0, min(box[3], region[3]) - max(box[1], region[1]))


# the synthesized figure is a note, so a missing netlist is only reported
def synthesized_area(lef, netlist, skip=()):
    if not Path(netlist).is_file():
        print(f"note: no synthesized netlist {netlist}")
        return 0.0
    area = netlist_area(lef, netlist, skip)
    if area <= 0:
        print(f"note: no cell of {netlist} has a LEF macro")
    return area


def die_note(level, layout):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    goals = tomllib.loads(open(f"signoff/{level}.limits.toml").read()).get("goal", [])
    goal = [entry["max"] for entry in goals if entry.get("figure") == "die_area_um2"]
    text = f"sign-off goal {goal[0]:,} um2" if goal else "no die-area goal in the sign-off limits"
    print(f"note die/{level}: {width:.3f} x {height:.3f} um, {width * height:,.0f} um2, {text}")


def tile(verdict, lef, layout, netlist):
    die_note("bce_tile", layout)
    core = core_box(lef, layout)
    keepouts = [box for layer, box in layout.blockages if layer == "PLACEMENT"
                and abs(box[2] - box[0] - KEEPOUT_UM) < 0.1 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.1]
    if len(keepouts) != 1:
        verdict.error(f"tile_keepout: {len(keepouts)} placement blockages of {KEEPOUT_UM:g} um found, one expected")
        return
    keepout = (keepouts[0][2] - keepouts[0][0]) * (keepouts[0][3] - keepouts[0][1])
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout

    others = [name for name, component in layout.components.items()
              if not lef.macros.get(component["master"], {"class": "CORE"})["class"].startswith("CORE")]
    if others:
        verdict.error(f"tile: {len(others)} instances are not standard cells, such as {others[:3]}")
    cells = placed_cells(lef, layout, skipped=FILL_CLASSES)
    placed = sum(lef.area(component["master"]) for component in cells.values())
    share = 100.0 * placed / free
    verdict.within("tile", share, TILE_TARGET - BELOW_TARGET, TILE_TARGET,
                   f"{len(cells)} placed cells of {placed:,.1f} um2 over {free:,.1f} um2 of core less the keep-out's "
                   f"{keepout:.0f} um2, {share:.1f}%")

    synthesized = synthesized_area(lef, netlist)
    if synthesized:
        print(f"note tile_synthesis: {synthesized:,.1f} um2 synthesized over the same area, {100.0 * synthesized / free:.1f}%")


def top(verdict, lef, layout, netlist, tiles):
    die_note("bce_top", layout)
    boxes = []
    for name in tiles:
        component = layout.components.get(name)
        if component is None or component["placed"] is None:
            verdict.error(f"top_tiles: {name} is not placed")
            return
        boxes.append(component_box(lef, component))
    boxes.sort()

    # the west region ends where its rows do, short of the channel's own row piece before tile 0
    ends = [row[1] + row[3] for row in layout.rows if row[1] + row[3] < boxes[0][0] - 0.001]
    if not ends:
        verdict.error("top: no row ends west of tile 0")
        return
    west_end = max(ends)
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    strip = layout.die[2] - boxes[-1][2]
    widths = gaps + [boxes[0][0] - west_end, strip]
    verdict.at_most("channels", max(widths), CHANNEL_LIMIT,
                    f"widths {', '.join(f'{width:.2f}' for width in widths)} um (between tiles, west of tile 0, east strip)")
    if min(gaps) < 0:
        verdict.error(f"channels: tiles overlap by {-min(gaps):.2f} um")

    # and spans its rows, which stop a core margin inside the south and north edges
    west_rows = [row for row in layout.rows if row[1] + row[3] < boxes[0][0] - 0.001]
    region = [layout.die[0], min(row[2] for row in west_rows), west_end,
              max(row[2] + lef.sites[row[0]][1] for row in west_rows)]
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    cells = placed_cells(lef, layout, skipped=FILL_CLASSES)
    placed = sum(clipped_area(component_box(lef, component), region) for component in cells.values())
    srams = [component for component in layout.components.values()
             if lef.macros[component["master"]]["class"].startswith("BLOCK") and component["master"] != "bce_tile"]
    if any(component["placed"] is None for component in srams):
        verdict.error("top: an SRAM is not placed")
        return
    sram_area = sum(lef.area(component["master"]) for component in srams)
    outside = sum(lef.area(component["master"]) - clipped_area(component_box(lef, component), region) for component in srams)
    if outside > 0.001:
        verdict.error(f"top: {outside:.1f} um2 of SRAM lies outside the west region")
    share = 100.0 * (placed + sram_area) / region_area
    verdict.within("top", share, TOP_TARGET - BELOW_TARGET, TOP_TARGET,
                   f"{placed:,.1f} um2 of placed cells and {len(srams)} SRAMs of {sram_area:,.1f} um2 over the west region "
                   f"of {region[2] - region[0]:.3f} x {region[3] - region[1]:.3f} um, {share:.1f}%")

    synthesized = synthesized_area(lef, netlist, skip=("bce_tile",))
    if synthesized:
        print(f"note top_synthesis: {synthesized:,.1f} um2 of cells and SRAMs synthesized over the same region, "
              f"{100.0 * synthesized / region_area:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default="build/bce_tile/6_final/bce_tile.def")
    parser.add_argument("--top-def", default="build/bce_top/6_final/bce_top.def")
    parser.add_argument("--tile-netlist", default="build/bce_tile/1_synth/bce_tile.v")
    parser.add_argument("--top-netlist", default="build/bce_top/1_synth/bce_top.v")
    parser.add_argument("--tile-lef", action="append", default=[], help="abstract of the tile for the top")
    args = parser.parse_args()

    verdict = Verdict("utilization and channels")
    try:
        lef = level_lef("bce_tile")
        tile(verdict, lef, read_layout(args.tile_def), args.tile_netlist)
        settings = flow_settings("bce_top", ["TILE_INSTANCES"])
        lef = level_lef("bce_top", args.tile_lef)
        top(verdict, lef, read_layout(args.top_def), args.top_netlist, settings["TILE_INSTANCES"].split())
    except (OSError, ValueError, KeyError, RuntimeError, tomllib.TOMLDecodeError) as error:
        verdict.error(f"cannot run: {error}")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
