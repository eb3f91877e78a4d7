#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tiny_design "$TEST_DIR/good" 0
expect_success clock_tree_good "$TEST_DIR/good.log" tiny_check "$TEST_DIR/good" clock_tree.tcl SS

tiny_design "$TEST_DIR/late" 12
expect_failure clock_tree_late_tile "FAIL tile_pins" "$TEST_DIR/late.log" tiny_check "$TEST_DIR/late" clock_tree.tcl SS

expect_failure clock_tree_ideal "clocks are ideal" "$TEST_DIR/ideal.log" tiny_check "$TEST_DIR/good" clock_tree.tcl SS CLOCK_TREE_BUILT=0

finish
