#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# small final layouts filled to a given share: $1 tile share, $2 top share, $3 shift of tile 3 in um, $4 folder
layouts() {
  mkdir -p "$4"
  python3 - "$@" <<'PYTHON'
import sys
sys.path.insert(0, "scripts/signoff")
from layout_common import level_lef

tile_share, top_share, shift, folder = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
lef = level_lef("bce_tile")
cell, tap, decap = "DFFHQNx1_ASAP7_75t_L", "TAPCELL_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"
dbu = 1000

def number(value):
    return round(value * dbu)

def layout(design, die, rows, components, blockages):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {number(die[0])} {number(die[1])} ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {number(x)} {number(y)} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - {name} {master} + PLACED ( {number(x)} {number(y)} ) N ;" for name, master, x, y in components]
    lines.append("END COMPONENTS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"    - PLACEMENT RECT ( {number(box[0])} {number(box[1])} ) ( {number(box[2])} {number(box[3])} ) ;" for box in blockages]
    lines += ["END BLOCKAGES", "END DESIGN"]
    return "\n".join(lines) + "\n"

def cells(prefix, area, x, y):
    count = round(area / lef.area(cell))
    return [(f"{prefix}{index}", cell, x, y) for index in range(count)]

# tile: a 39.96 um square core less a 20 um keep-out, whose taps make 2.4 points of the share and whose decap
# would make 96
core = 148 * 0.27 * 740 * 0.054
free = core - 400.0
taps = [(f"tap{index}", tap, 1.08, 1.08) for index in range(1000)]
fill = [(f"decap{index}", decap, 1.08, 1.08) for index in range(3600)]
components = taps + fill + cells("cell", tile_share / 100.0 * free - 1000 * lef.area(tap), 1.08, 1.08)
rows = [(1.08, 1.08 + 0.27 * row, 740) for row in range(148)]
open(f"{folder}/tile.def", "w").write(layout("bce_tile", (42.12, 42.12), rows, components, [(2.16, 22.12, 22.16, 42.12)]))

# top: six SRAMs in a west region 99.9 x 60 um whose rows end at the channel before tile 0, eight tiles of 30 um
# with 5.4 um channels, tie cells in the first channel
height, west, channel, width = 60.0, 1850 * 0.054, 5.4, 30.0
open(f"{folder}/tile.lef", "w").write(
    f"MACRO bce_tile\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\nEND bce_tile\n\nEND LIBRARY\n")
srams = [(f"u_sram_{index}", "fakeram7_128x64", 0.0, 0.0) for index in range(6)]
sram_area = 6 * 16.72 * 21.6
tiles = []
for index in range(8):
    x = west + channel + index * (width + channel) + (shift if index == 3 else 0.0)
    tiles.append((f"u_tile_{index}", "bce_tile", x, 0.0))
ties = [(f"tie{index}", "TIELOx1_ASAP7_75t_L", west + 1.0, 1.0) for index in range(50)]
logic = cells("logic", top_share / 100.0 * west * height - sram_area, 20.0, 1.0)
die = (west + 8 * (width + channel) + channel, height)
rows = [(x, 0.27 * row, round(length / 0.054)) for row in range(222) for x, length in ((0.0, west), (west, channel))]
open(f"{folder}/top.def", "w").write(layout("bce_top", die, rows, srams + tiles + ties + logic, []))
PYTHON
}

# $1 folder, then options
utilization() {
  local folder=$1
  shift
  python3 scripts/signoff/utilization.py --tile-def "$folder/tile.def" --top-def "$folder/top.def" \
    --tile-lef "$folder/tile.lef" --tile-netlist "$folder/none.v" --top-netlist "$folder/none.v" "$@"
}

layouts 56.5 50.5 0 "$TEST_DIR/good"
expect_success utilization_good "$TEST_DIR/good.log" utilization "$TEST_DIR/good"

layouts 58.6 50.5 0 "$TEST_DIR/tile_full"
expect_failure utilization_tile_above "FAIL tile:" "$TEST_DIR/tile_full.log" utilization "$TEST_DIR/tile_full"
layouts 54.5 50.5 0 "$TEST_DIR/tile_sparse"
expect_failure utilization_tile_below "FAIL tile:" "$TEST_DIR/tile_sparse.log" utilization "$TEST_DIR/tile_sparse"
layouts 56.5 52.6 0 "$TEST_DIR/top_full"
expect_failure utilization_top_above "FAIL top:" "$TEST_DIR/top_full.log" utilization "$TEST_DIR/top_full"
layouts 56.5 48.5 0 "$TEST_DIR/top_sparse"
expect_failure utilization_top_below "FAIL top:" "$TEST_DIR/top_sparse.log" utilization "$TEST_DIR/top_sparse"

layouts 56.5 50.5 20 "$TEST_DIR/wide"
expect_failure utilization_channel "FAIL channels" "$TEST_DIR/wide.log" utilization "$TEST_DIR/wide"

expect_failure utilization_missing "missing layout" "$TEST_DIR/missing.log" \
  python3 scripts/signoff/utilization.py --tile-def "$TEST_DIR/none.def" --top-def "$TEST_DIR/good/top.def" \
  --tile-lef "$TEST_DIR/good/tile.lef"

finish
