#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# a tiny sign-off run folder: a clock buffer feeding a clock gate and two registers, one of them behind the
# gate, with a logic cell, a hold cell, an input buffer and an output inverter, and fill and a tap that only
# the layout holds
tiny_run() {
  local folder=$1
  mkdir -p "$folder/power" "$folder/layout"
  cat > "$folder/layout/final.v" <<'VERILOG'
module tiny (clk,
    d,
    en,
    q);
 input clk;
 input [1:0] d;
 input en;
 output q;

 wire clk_root;
 wire gclk;
 wire a_q;
 wire b_q;
 wire x;
 wire hold_d;
 wire d_buf;

 BUFx4_ASAP7_75t_L clock_root (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.ENA(en),
    .GCLK(gclk),
    .SE(1'b0),
    .CLK(clk_root));
 SDFHx1_ASAP7_75t_L \u_core.a$_DFF_P_  (.CLK(gclk),
    .QN(a_q),
    .D(d_buf),
    .SE(en),
    .SI(d[1]));
 DFFHQNx1_ASAP7_75t_L \u_core.b$_DFF_P_  (.CLK(clk_root),
    .QN(b_q),
    .D(x));
 NAND2x1_ASAP7_75t_L \u_core.logic  (.A(a_q),
    .B(b_q),
    .Y(x));
 HB1xp67_ASAP7_75t_L hold1 (.A(d[0]),
    .Y(hold_d));
 BUFx2_ASAP7_75t_L input1 (.A(hold_d),
    .Y(d_buf));
 INVx1_ASAP7_75t_L output1 (.A(b_q),
    .Y(q));
endmodule
VERILOG
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' \
    instance cell internal_w switching_w leakage_w total_w \
    clock_root BUFx4_ASAP7_75t_L 0.00006 0.00004 0.0 0.0001 \
    'u_core.u_gate.u_icg' ICGx1_ASAP7_75t_L 0.00001 0.00001 0.0 0.00002 \
    'u_core.a$_DFF_P_' SDFHx1_ASAP7_75t_L 0.00003 0.00001 0.00001 0.00005 \
    'u_core.b$_DFF_P_' DFFHQNx1_ASAP7_75t_L 0.0002 0.00009 0.00001 0.0003 \
    'u_core.logic' NAND2x1_ASAP7_75t_L 0.00003 0.00007 0.0 0.0001 \
    hold1 HB1xp67_ASAP7_75t_L 0.000004 0.000006 0.0 0.00001 \
    input1 BUFx2_ASAP7_75t_L 0.00001 0.00003 0.0 0.00004 \
    output1 INVx1_ASAP7_75t_L 0.00001 0.00002 0.0 0.00003 \
    FILLER_0_1 DECAPx10_ASAP7_75t_L 0.0 0.0 0.0 0.0 \
    TAP_0 TAPCELL_ASAP7_75t_L 0.0 0.0 0.0 0.0 > "$folder/power/instances.tsv"
  cat > "$folder/power/mode.sdc" <<'SDC'
create_clock -name clk -period 0.909000039 [get_ports {clk}]
create_clock -name virtual -period 5.000000000
SDC
  cat > "$folder/report.json" <<'JSON'
{"name": "tiny", "top": "tiny", "figures": {"power_mw": 0.65}, "checks": {"power": {"notes": []}}}
JSON
}

# $1 name, $2 log of the good run, $3 line the log must hold (a regular expression)
expect_line() {
  expect_success "$1" "$TEST_DIR/$1.log" grep -E -q -- "$3" "$2"
}

breakdown() {
  python3 scripts/signoff/power_breakdown.py --run "$@"
}

tiny_run "$TEST_DIR/good"
good_log=$TEST_DIR/good.log
expect_success power_breakdown_good "$good_log" breakdown "$TEST_DIR/good"
expect_line power_breakdown_clock_tree "$good_log" "^Clock tree \(buffers and inverters on clock nets\) +1 +0\.100 "
expect_line power_breakdown_gated "$good_log" "^Registers behind a gate +1 +0\.050 "
expect_line power_breakdown_every_cycle "$good_log" "^Registers clocked every cycle +1 +0\.300 "
expect_line power_breakdown_buffers "$good_log" "^Buffers and inverters \(not on clock nets\) +2 +0\.070 "
expect_line power_breakdown_hold "$good_log" "^Hold cells \(named hold<N> by hold repair\) +1 +0\.010 "
expect_line power_breakdown_physical "$good_log" "^Physical cells \(fill, decap, tap, tie\) +2 +0\.000 "
expect_line power_breakdown_total "$good_log" "^Instance rows +10 +0\.650 +100\.0%"
expect_line power_breakdown_leakage "$good_log" "^Leakage \(inside the groups above\) +0\.020 "
expect_line power_breakdown_module "$good_log" "^u_core +2 +1 +0\.350 +0\.300$"

# one corrupted line in a copy of the run folder
cp -r "$TEST_DIR/good" "$TEST_DIR/corrupt"
sed -i '4s/0\.00005$/0.0000S/' "$TEST_DIR/corrupt/power/instances.tsv"
expect_failure power_breakdown_corrupt "instances.tsv:4: a power field is not a number" "$TEST_DIR/corrupt.log" \
  breakdown "$TEST_DIR/corrupt"

cp -r "$TEST_DIR/good" "$TEST_DIR/column"
sed -i '1s/leakage_w/leak_w/' "$TEST_DIR/column/power/instances.tsv"
expect_failure power_breakdown_column "instances.tsv:1: missing column leakage_w" "$TEST_DIR/column.log" \
  breakdown "$TEST_DIR/column"

cp -r "$TEST_DIR/good" "$TEST_DIR/netlist"
sed -i 's/\.B(b_q),/.B(b_q) @/' "$TEST_DIR/netlist/layout/final.v"
line=$(grep -n '@' "$TEST_DIR/netlist/layout/final.v" | cut -d: -f1)
expect_failure power_breakdown_netlist "final.v:$line: cannot read '@" "$TEST_DIR/netlist.log" breakdown "$TEST_DIR/netlist"

cp -r "$TEST_DIR/good" "$TEST_DIR/missing"
rm "$TEST_DIR/missing/layout/final.v"
expect_failure power_breakdown_missing "final.v: missing file" "$TEST_DIR/missing.log" breakdown "$TEST_DIR/missing"

finish
