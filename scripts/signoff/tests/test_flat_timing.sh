#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tiny_design "$TEST_DIR/good" 0
expect_success flat_timing_good "$TEST_DIR/good.log" tiny_check "$TEST_DIR/good" flat_timing.tcl "SS FF"

tiny_design "$TEST_DIR/fast" 0
sed -i 's/-period 909/-period 5/' "$TEST_DIR/fast/func.sdc"
expect_failure flat_timing_setup "FAIL setup/func/SS" "$TEST_DIR/fast.log" tiny_check "$TEST_DIR/fast" flat_timing.tcl "SS FF"

expect_failure flat_timing_spef "missing input" "$TEST_DIR/spef.log" \
  tiny_check "$TEST_DIR/good" flat_timing.tcl "SS FF" FLAT_PARASITICS="$TEST_DIR/none/CORNER.spef"

# both levels merged, then a tile whose parasitics lack one net
tiny_parasitics "$TEST_DIR/tile.spef" "$TEST_DIR/top.spef"
merge() {
  python3 scripts/signoff/merge_spef.py --top "$TEST_DIR/top.spef" --tile "$1" --instances u_tile_0 u_tile_1 \
    --design tiny_top -o "$2"
}
merge "$TEST_DIR/tile.spef" "$TEST_DIR/merged.spef" > "$TEST_DIR/merge.log"
expect_success flat_timing_merged "$TEST_DIR/merged.log" \
  tiny_check "$TEST_DIR/good" flat_timing.tcl SS FLAT_PARASITICS="$TEST_DIR/merged.spef"
grep "drivers without parasitics" "$TEST_DIR/merged.log"
tiny_parasitics "$TEST_DIR/short.spef" "$TEST_DIR/top.spef" between
merge "$TEST_DIR/short.spef" "$TEST_DIR/short_merged.spef" > "$TEST_DIR/merge.log"
expect_failure flat_timing_unannotated "loaded nets have no parasitics" "$TEST_DIR/short.log" \
  tiny_check "$TEST_DIR/good" flat_timing.tcl SS FLAT_PARASITICS="$TEST_DIR/short_merged.spef"

sed '0,/^\*CAP$/s//*CAP\n99 q 0.001/' "$TEST_DIR/merged.spef" > "$TEST_DIR/stray.spef"
expect_failure flat_timing_stray_node "do not fit the netlist" "$TEST_DIR/stray.log" \
  tiny_check "$TEST_DIR/good" flat_timing.tcl SS FLAT_PARASITICS="$TEST_DIR/stray.spef"

sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' "$TEST_DIR/top.spef" > "$TEST_DIR/top_femto.spef"
expect_failure merge_units "units differ" "$TEST_DIR/units.log" \
  python3 scripts/signoff/merge_spef.py --top "$TEST_DIR/top_femto.spef" --tile "$TEST_DIR/tile.spef" \
  --instances u_tile_0 u_tile_1 -o "$TEST_DIR/units.spef"

finish
