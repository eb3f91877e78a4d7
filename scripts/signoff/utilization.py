#!/usr/bin/env python3
import argparse
import sys

from layout_common import Verdict, component_box, flow_settings, level_lef, netlist_area, placed_cells, read_layout

TILE_LIMIT = 58.0
TOP_LIMIT = 52.0
CHANNEL_LIMIT = 10.0
KEEPOUT_UM = 20.0


def core_box(lef, layout):
    return [min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
            max(row[1] + row[3] for row in layout.rows), max(row[2] + lef.sites[row[0]][1] for row in layout.rows)]


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def tile(verdict, lef, layout, netlist):
    core = core_box(lef, layout)
    keepouts = [box for layer, box in layout.blockages if layer == "PLACEMENT"
                and abs(box[2] - box[0] - KEEPOUT_UM) < 0.1 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.1]
    if len(keepouts) != 1:
        verdict.error(f"tile_keepout: {len(keepouts)} placement blockages of {KEEPOUT_UM:g} um found, one expected")
        return
    free = (core[2] - core[0]) * (core[3] - core[1]) - overlap_area(core, keepouts[0])

    synthesized = netlist_area(lef, netlist)
    if synthesized <= 0:
        verdict.error(f"tile_synthesis: no cell of {netlist} has a LEF macro")
        return
    share = 100.0 * synthesized / free
    verdict.at_most("tile_synthesis", share, TILE_LIMIT,
                    f"{synthesized:.1f} um2 synthesized over {free:.1f} um2 of core less keep-out, {share:.1f}%")
    placed = sum(lef.area(component["master"]) for component in placed_cells(lef, layout).values())
    print(f"note tile_placed: {placed:.1f} um2 placed over the same area, {100.0 * placed / free:.1f}% (no taps, fill or decap)")


def top(verdict, lef, layout, netlist, tiles, channel):
    boxes = []
    for name in tiles:
        component = layout.components.get(name)
        if component is None or component["placed"] is None:
            verdict.error(f"top_tiles: {name} is not placed")
            return
        boxes.append(component_box(lef, component))
    boxes.sort()

    # the channel west of tile 0 is the floorplan's own width, the others are measured
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    strip = layout.die[2] - boxes[-1][2]
    widths = gaps + [channel, strip]
    verdict.at_most("channels", max(widths), CHANNEL_LIMIT,
                    f"widths {', '.join(f'{width:.2f}' for width in widths)} um (between tiles, west of tile 0, east strip)")
    if min(gaps) < 0:
        verdict.error(f"channels: tiles overlap by {-min(gaps):.2f} um")

    west_end = boxes[0][0] - channel
    region = (west_end - layout.die[0]) * (layout.die[3] - layout.die[1])
    synthesized = netlist_area(lef, netlist, skip=("bce_tile",))
    if synthesized <= 0:
        verdict.error(f"top_synthesis: no cell of {netlist} has a LEF macro")
        return
    share = 100.0 * synthesized / region
    verdict.at_most("top_synthesis", share, TOP_LIMIT,
                    f"{synthesized:.1f} um2 of cells and SRAMs synthesized over the west region of {region:.1f} um2, {share:.1f}%")
    placed = sum(lef.area(component["master"]) for component in placed_cells(lef, layout).values()
                 if component_box(lef, component)[0] < west_end)
    placed += sum(lef.area(component["master"]) for component in layout.components.values()
                  if lef.macros[component["master"]]["class"].startswith("BLOCK") and component["master"] != "bce_tile")
    print(f"note top_placed: {placed:.1f} um2 of cells and SRAMs placed in the west region, {100.0 * placed / region:.1f}%")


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
        settings = flow_settings("bce_top", ["TILE_INSTANCES", "CHANNEL_WIDTH"])
        lef = level_lef("bce_top", args.tile_lef)
        top(verdict, lef, read_layout(args.top_def), args.top_netlist,
            settings["TILE_INSTANCES"].split(), float(settings["CHANNEL_WIDTH"]))
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        verdict.error(f"cannot run: {error}")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
