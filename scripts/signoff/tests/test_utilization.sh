#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# the placed levels, with tile 3 of the top moved 20 um east
tile_def=build/bce_tile/3_place/bce_tile.def
top_def=build/bce_top/3_place/bce_top.def
tile_lef=build/bce_tile/3_place/views/bce_tile.lef
python3 - "$top_def" "$TEST_DIR/wide.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = lambda match: f"{match.group(1)}{int(match.group(2)) + 20 * dbu}{match.group(3)}"
text, count = re.subn(r"(- u_tile_3 bce_tile .*?\( )(-?\d+)( -?\d+ \))", shift, text, count=1)
assert count == 1, "u_tile_3 not found"
open(sys.argv[2], "w").write(text)
PYTHON

expect_success utilization_placed "$TEST_DIR/placed.log" \
  python3 scripts/signoff/utilization.py --tile-def $tile_def --top-def $top_def --tile-lef $tile_lef
expect_failure utilization_channel "FAIL channels" "$TEST_DIR/wide.log" \
  python3 scripts/signoff/utilization.py --tile-def $tile_def --top-def "$TEST_DIR/wide.def" --tile-lef $tile_lef
expect_failure utilization_missing "missing layout" "$TEST_DIR/missing.log" \
  python3 scripts/signoff/utilization.py --tile-def "$TEST_DIR/none.def" --top-def $top_def --tile-lef $tile_lef

finish
