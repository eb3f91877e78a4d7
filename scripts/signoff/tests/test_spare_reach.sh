#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tile_def=build/bce_tile/3_place/bce_tile.def
top_def=build/bce_top/3_place/bce_top.def
tile_lef=build/bce_tile/3_place/views/bce_tile.lef

# the placed tile without the cluster at grid point (1, 5), and the placed top with one of its cells
# moved beside the SRAM column's south end
awk '!($1 == "-" && index($2, "spare_c1_r05_") == 1 && $5 ~ /^(PLACED|FIXED)$/)' $tile_def > "$TEST_DIR/removed.def"
removed=$(($(grep -c '^ *- ' $tile_def) - $(grep -c '^ *- ' "$TEST_DIR/removed.def")))
[ "$removed" -gt 0 ] || { echo "FAIL spare_reach_removed: no cell of spare_c1_r05 in $tile_def"; failures=$((failures + 1)); }
awk '!moved && $1 == "-" && $2 ~ /^_[0-9]+_$/ && $4 == "+" && $5 == "PLACED" {$7 = 1080; $8 = 1080; moved = $2} {print}' \
  $top_def > "$TEST_DIR/moved.def"

reach() {
  python3 scripts/signoff/spare_reach.py --tile-lef $tile_lef "$@"
}

expect_success spare_reach_placed "$TEST_DIR/placed.log" reach --tile-def $tile_def --top-def $top_def
expect_failure spare_reach_removed "FAIL reach/bce_tile" "$TEST_DIR/removed.log" \
  reach --tile-def "$TEST_DIR/removed.def" --top-def $top_def
expect_failure spare_reach_moved "FAIL reach/bce_top" "$TEST_DIR/moved.log" \
  reach --tile-def $tile_def --top-def "$TEST_DIR/moved.def"
expect_failure spare_reach_missing "missing layout" "$TEST_DIR/missing.log" \
  reach --tile-def "$TEST_DIR/none.def" --top-def $top_def

finish
