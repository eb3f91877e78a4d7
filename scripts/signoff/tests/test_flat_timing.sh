#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tiny_design "$TEST_DIR/good" 0
expect_success flat_timing_good "$TEST_DIR/good.log" tiny_check "$TEST_DIR/good" flat_timing.tcl "SS FF"

tiny_design "$TEST_DIR/fast" 0
sed -i 's/-period 909/-period 5/' "$TEST_DIR/fast/func.sdc"
expect_failure flat_timing_setup "FAIL setup/func/SS" "$TEST_DIR/fast.log" tiny_check "$TEST_DIR/fast" flat_timing.tcl "SS FF"

expect_failure flat_timing_spef "missing input" "$TEST_DIR/spef.log" \
  tiny_check "$TEST_DIR/good" flat_timing.tcl "SS FF" TILE_PARASITICS="$TEST_DIR/none/CORNER.spef" TOP_PARASITICS="$TEST_DIR/none/CORNER.spef"

finish
