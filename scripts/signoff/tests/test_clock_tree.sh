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

# listed spares with tied clock pins stay out, and the five real registers are all still counted
tiny_design "$TEST_DIR/spares" 0
spare_cells "$TEST_DIR/spares"
expect_success clock_tree_spares "$TEST_DIR/spares.log" tiny_check "$TEST_DIR/spares" clock_tree.tcl SS
for pattern in "5 clock pins of listed spare flip-flops and clock gates left out, 0 of them on a clock" \
  "latest of 5 registers" "1 top registers"; do
  grep -q "$pattern" "$TEST_DIR/spares.log" || { echo "FAIL clock_tree_spares: no '$pattern'"; failures=$((failures + 1)); }
done

# a listed spare flop on the tile's clock is left out as well, and named as on a clock
tiny_design "$TEST_DIR/spares_clocked" 0
spare_cells "$TEST_DIR/spares_clocked" clocked
expect_success clock_tree_spares_clocked "$TEST_DIR/spares_clocked.log" tiny_check "$TEST_DIR/spares_clocked" clock_tree.tcl SS
for pattern in "left out, 2 of them on a clock" "latest of 5 registers"; do
  grep -q "$pattern" "$TEST_DIR/spares_clocked.log" || { echo "FAIL clock_tree_spares_clocked: no '$pattern'"; failures=$((failures + 1)); }
done

echo "spare_c9_r99_inv_1 INVx2_ASAP7_75t_L 9.000 9.000 R0 A=spare_c9_r99_low" >> "$TEST_DIR/spares/top_spares.txt"
expect_failure clock_tree_spare_absent "listed spare spare_c9_r99_inv_1 is not in the netlist" "$TEST_DIR/spare_absent.log" \
  tiny_check "$TEST_DIR/spares" clock_tree.tcl SS

expect_failure clock_tree_ideal "clocks are ideal" "$TEST_DIR/ideal.log" tiny_check "$TEST_DIR/good" clock_tree.tcl SS CLOCK_TREE_BUILT=0
expect_failure clock_tree_typical "read at SS or FF" "$TEST_DIR/typical.log" tiny_check "$TEST_DIR/good" clock_tree.tcl TT

finish
