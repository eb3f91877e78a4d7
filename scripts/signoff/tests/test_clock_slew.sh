#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# the tiny design with a clock gate in front of the top register and an SRAM on the tile clock, limited to $2 ps
gated_design() {
  local folder=$1 limit=$2
  tiny_design "$folder" 0
  sed -i 's/top_leaf_buffer (.A(late_0)/top_leaf_buffer (.A(gated)/; s/^endmodule/  wire gated;\n  ICGx1_ASAP7_75t_L top_gate (.CLK(late_0), .ENA(d), .SE(d), .GCLK(gated));\n  fakeram7_128x64 u_sram (.clk(late_0));\n&/' \
    "$folder/top.v"
  echo "set_max_transition -clock_path $limit [all_clocks]" >> "$folder/func.sdc"
}

gated_design "$TEST_DIR/loose" 500
expect_success clock_slew_under "$TEST_DIR/loose.log" tiny_check "$TEST_DIR/loose" clock_slew.tcl "SS FF TT"
for pattern in "ports 1," "macro clock pins 1," "register clock pins 5" "tile clock pin loads 2," "cell inputs 6," \
  "pass clock_slew/func/SS" "pass clock_slew/func/FF" "pass clock_slew/func/TT" "func.sdc:4"; do
  grep -q "$pattern" "$TEST_DIR/loose.log" || { echo "FAIL clock_slew_under: no '$pattern'"; failures=$((failures + 1)); }
done

# listed spares with tied clock pins stay out of the trees, and every real register is still traced;
# unlisted, their clock pins lie on no tree and the check stops
gated_design "$TEST_DIR/spares" 500
spare_cells "$TEST_DIR/spares"
expect_success clock_slew_spares "$TEST_DIR/spares.log" tiny_check "$TEST_DIR/spares" clock_slew.tcl "SS FF TT"
for pattern in "register clock pins 5" "5 clock pins of listed spare flip-flops and clock gates left out, 0 of them on a traced tree"; do
  grep -q "$pattern" "$TEST_DIR/spares.log" || { echo "FAIL clock_slew_spares: no '$pattern'"; failures=$((failures + 1)); }
done
head -n 1 "$TEST_DIR/spares/tile_spares.txt" > "$TEST_DIR/spares/unlisted.txt"
expect_failure clock_slew_spares_unlisted "register or tile clock pins lie on no traced clock tree" "$TEST_DIR/unlisted.log" \
  tiny_check "$TEST_DIR/spares" clock_slew.tcl TT TILE_SPARES="$TEST_DIR/spares/unlisted.txt" TOP_SPARES="$TEST_DIR/spares/unlisted.txt"

gated_design "$TEST_DIR/spares_clocked" 500
spare_cells "$TEST_DIR/spares_clocked" clocked
expect_success clock_slew_spares_clocked "$TEST_DIR/spares_clocked.log" tiny_check "$TEST_DIR/spares_clocked" clock_slew.tcl TT
for pattern in "register clock pins 5" "left out, 2 of them on a traced tree"; do
  grep -q "$pattern" "$TEST_DIR/spares_clocked.log" || { echo "FAIL clock_slew_spares_clocked: no '$pattern'"; failures=$((failures + 1)); }
done

# the lowered limit written over two lines
gated_design "$TEST_DIR/tight" 10
sed -i 's/^set_max_transition -clock_path/set_max_transition \\\n  -clock_path/' "$TEST_DIR/tight/func.sdc"
expect_failure clock_slew_over "FAIL clock_slew/func/FF" "$TEST_DIR/tight.log" tiny_check "$TEST_DIR/tight" clock_slew.tcl "SS FF TT"

tiny_design "$TEST_DIR/free" 0
expect_failure clock_slew_no_limit "no SDC sets a clock-path max transition" "$TEST_DIR/free.log" \
  tiny_check "$TEST_DIR/free" clock_slew.tcl TT

# a limit in another level's SDC only
cp "$TEST_DIR/loose/func.sdc" "$TEST_DIR/free/tile.sdc"
expect_failure clock_slew_mode_free "func.sdc sets no clock-path max transition" "$TEST_DIR/mode_free.log" \
  tiny_check "$TEST_DIR/free" clock_slew.tcl TT CLOCK_SLEW_SDCS="$TEST_DIR/free/tile.sdc"

tiny_design "$TEST_DIR/variable" 0
echo 'set_max_transition $limit -clock_path [all_clocks]' >> "$TEST_DIR/variable/func.sdc"
expect_failure clock_slew_unparsed "unparsed line" "$TEST_DIR/variable.log" tiny_check "$TEST_DIR/variable" clock_slew.tcl SS

finish
