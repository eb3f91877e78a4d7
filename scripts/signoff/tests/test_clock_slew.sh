#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

tiny_design "$TEST_DIR/free" 0
expect_success clock_slew_no_limit "$TEST_DIR/free.log" tiny_check "$TEST_DIR/free" clock_slew.tcl TT
grep -q "no SDC sets a clock-path max transition" "$TEST_DIR/free.log" || { echo "FAIL clock_slew_no_limit: no note"; failures=$((failures + 1)); }

tiny_design "$TEST_DIR/tight" 0
echo "set_max_transition 1 -clock_path [all_clocks]" >> "$TEST_DIR/tight/func.sdc"
expect_failure clock_slew_over "FAIL clock_slew/func/SS" "$TEST_DIR/tight.log" tiny_check "$TEST_DIR/tight" clock_slew.tcl SS

tiny_design "$TEST_DIR/loose" 0
echo "set_max_transition 500 -clock_path [all_clocks]" >> "$TEST_DIR/loose/func.sdc"
expect_success clock_slew_under "$TEST_DIR/loose.log" tiny_check "$TEST_DIR/loose" clock_slew.tcl SS

tiny_design "$TEST_DIR/variable" 0
echo 'set_max_transition $limit -clock_path [all_clocks]' >> "$TEST_DIR/variable/func.sdc"
expect_failure clock_slew_unparsed "unparsed line" "$TEST_DIR/variable.log" tiny_check "$TEST_DIR/variable" clock_slew.tcl SS

finish
