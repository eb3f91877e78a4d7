#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tiny_design "$TEST_DIR/good" 0
expect_success clock_tree_good "$TEST_DIR/good.log" tiny_check "$TEST_DIR/good" clock_tree.tcl SS
expect_success clock_tree_good_fast "$TEST_DIR/good_fast.log" tiny_check "$TEST_DIR/good" clock_tree.tcl FF
grep -q "^pass top_registers/FF" "$TEST_DIR/good_fast.log" || { echo "FAIL clock_tree_good_fast: top registers not judged"; failures=$((failures + 1)); }

tiny_design "$TEST_DIR/late" 12
expect_failure clock_tree_late_tile "FAIL tile_pins/SS" "$TEST_DIR/late.log" tiny_check "$TEST_DIR/late" clock_tree.tcl SS

# the top register behind eight more buffers, well after the tiles' mean at either corner
tiny_design "$TEST_DIR/late_top" 0
chain=""
for step in $(seq 1 8); do
  chain+="  wire top_late_$step;\n  BUFx2_ASAP7_75t_L top_late_buffer_$step (.A(top_late_$((step - 1))), .Y(top_late_$step));\n"
done
sed -i "s/top_leaf_buffer (.A(late_0)/top_leaf_buffer (.A(top_late_8)/; s/^endmodule/  wire top_late_0;\n  assign top_late_0 = late_0;\n$chain&/" \
  "$TEST_DIR/late_top/top.v"
expect_failure clock_tree_late_top_fast "FAIL top_registers/FF" "$TEST_DIR/late_top_fast.log" \
  tiny_check "$TEST_DIR/late_top" clock_tree.tcl FF

expect_failure clock_tree_ideal "clocks are ideal" "$TEST_DIR/ideal.log" tiny_check "$TEST_DIR/good" clock_tree.tcl SS CLOCK_TREE_BUILT=0
expect_failure clock_tree_typical "read at SS or FF" "$TEST_DIR/typical.log" tiny_check "$TEST_DIR/good" clock_tree.tcl TT

finish
