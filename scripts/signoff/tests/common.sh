set -u
cd "$(dirname "$0")/../../.."
TEST_DIR=build/checks/tests/$(basename "$0" .sh)
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"
failures=0

# $1 name, $2 text the failure must print, $3 log, then the command
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: a bad input passed, see $log"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: failed without '$pattern', see $log"
    failures=$((failures + 1))
  else
    echo "pass $name: $(grep -m 1 -- "$pattern" "$log")"
  fi
}

expect_success() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "pass $name"
  else
    echo "FAIL $name: a good input failed, see $log"
    failures=$((failures + 1))
  fi
}

# $1 name, $2 text the run must print, $3 log, then the command
expect_output() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if ! "$@" > "$log" 2>&1; then
    echo "FAIL $name: a good input failed, see $log"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: passed without '$pattern', see $log"
    failures=$((failures + 1))
  else
    echo "pass $name: $(grep -m 1 -- "$pattern" "$log")"
  fi
}

finish() {
  exit $((failures > 0))
}

# two copies of a two-flop tile behind a top flop, clocked alike, with $2 extra clock buffers in front of u_tile_1
tiny_design() {
  local folder=$1 delay=$2
  mkdir -p "$folder"
  cat > "$folder/tile.v" <<'VERILOG'
module tiny_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_root;
  wire first_q;
  wire between;
  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_root), .D(d), .QN(first_q));
  INVx1_ASAP7_75t_L invert (.A(first_q), .Y(between));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_root), .D(between), .QN(q));
endmodule
VERILOG
  {
    echo "module tiny_top (clk, d, q);"
    echo "  input clk;"
    echo "  input d;"
    echo "  output q;"
    echo "  wire clk_root;"
    echo "  wire top_q;"
    echo "  wire link;"
    echo "  wire late_0;"
    echo "  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));"
    echo "  BUFx2_ASAP7_75t_L late_buffer_0 (.A(clk_root), .Y(late_0));"
    for step in $(seq 1 "$delay"); do
      echo "  wire late_$step;"
      echo "  BUFx2_ASAP7_75t_L late_buffer_$step (.A(late_$((step - 1))), .Y(late_$step));"
    done
    echo "  wire top_leaf;"
    echo "  BUFx4_ASAP7_75t_L top_leaf_buffer (.A(late_0), .Y(top_leaf));"
    echo "  DFFHQNx1_ASAP7_75t_L capture (.CLK(top_leaf), .D(d), .QN(top_q));"
    echo "  tiny_tile u_tile_0 (.clk(late_0), .d(top_q), .q(link));"
    echo "  tiny_tile u_tile_1 (.clk(late_$delay), .d(link), .q(q));"
    echo "endmodule"
  } > "$folder/top.v"
  cat > "$folder/func.sdc" <<'SDC'
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 150 -clock clk [get_ports d]
set_output_delay 150 -clock clk [get_ports q]
SDC
  echo "# instance master x_um y_um orient tied_inputs" > "$folder/tile_spares.txt"
  echo "# instance master x_um y_um orient tied_inputs" > "$folder/top_spares.txt"
}

# A spare cluster in the tiny tile and a spare flop in its top, all listed, with every clock pin on
# the cluster's low tie. With $2 = clocked, the tile's spare flop hangs on the tile's clock instead.
spare_cells() {
  local folder=$1 clock=spare_c0_r00_low
  [ "${2:-}" = clocked ] && clock=clk_root
  sed -i "s/^endmodule/  wire spare_c0_r00_low;\n  TIELOx1_ASAP7_75t_L spare_c0_r00_tielo (.L(spare_c0_r00_low));\n\
  DFFHQNx1_ASAP7_75t_L spare_c0_r00_dffhqn_1 (.CLK($clock), .D(spare_c0_r00_low), .QN());\n\
  ICGx1_ASAP7_75t_L spare_c0_r00_icg_1 (.CLK(spare_c0_r00_low), .ENA(spare_c0_r00_low), .SE(spare_c0_r00_low), .GCLK());\n&/" \
    "$folder/tile.v"
  sed -i "s/^endmodule/  wire spare_c0_r00_low;\n  TIELOx1_ASAP7_75t_L spare_c0_r00_tielo (.L(spare_c0_r00_low));\n\
  DFFHQNx1_ASAP7_75t_L spare_c0_r00_dffhqn_1 (.CLK(spare_c0_r00_low), .D(spare_c0_r00_low), .QN());\n&/" "$folder/top.v"
  cat >> "$folder/tile_spares.txt" <<'LIST'
spare_c0_r00_tielo TIELOx1_ASAP7_75t_L 1.000 1.000 R0 -
spare_c0_r00_dffhqn_1 DFFHQNx1_ASAP7_75t_L 1.162 1.000 R0 CLK=spare_c0_r00_low,D=spare_c0_r00_low
spare_c0_r00_icg_1 ICGx1_ASAP7_75t_L 2.242 1.000 R0 ENA=spare_c0_r00_low,SE=spare_c0_r00_low,CLK=spare_c0_r00_low
LIST
  sed -n 2,3p "$folder/tile_spares.txt" >> "$folder/top_spares.txt"
}

# $1 design folder, $2 script, $3 corners, then settings as NAME=VALUE
tiny_check() {
  local folder=$1 script=$2 corners=$3
  shift 3
  env CHECK_CORNERS="$corners" TILE_NETLIST="$folder/tile.v" TOP_NETLIST="$folder/top.v" TOP_DESIGN=tiny_top \
    TILE_INSTANCES="u_tile_0 u_tile_1" TILE_SPARES="$folder/tile_spares.txt" TOP_SPARES="$folder/top_spares.txt" \
    FLAT_PARASITICS= FLAT_PARASITICS_COMPLETE=1 CLOCK_TREE_BUILT=1 CHECK_MODE=func \
    MODE_SDC="$folder/func.sdc" CLOCK_SLEW_SDCS="$folder/func.sdc" REPORT_DIR="$folder/reports" "$@" \
    $CHECK_TIMER "scripts/signoff/$script"
}

# parasitics of the tiny design: $1 tile SPEF, $2 top SPEF, then nets of the tile to leave out
tiny_parasitics() {
  python3 - "$@" <<'PYTHON'
import sys
tile_path, top_path, dropped = sys.argv[1], sys.argv[2], set(sys.argv[3:])

def spef(path, design, ports, nets, capacitance_unit="1 PF", coupling=None):
    names = {}
    def index(name):
        return names.setdefault(name, len(names) + 1)
    def node(pin):
        if ":" not in pin:
            return pin
        instance, port = pin.split(":")
        return f"*{index(instance)}:{port}"
    body = []
    for net, pins in nets:
        body.append(f"*D_NET *{index(net)} {0.001 * len(pins):g}")
        body.append("*CONN")
        for position, pin in enumerate(pins):
            kind = "*I" if ":" in pin else "*P"
            body.append(f"{kind} {node(pin)} {'O' if position == 0 else 'I'}")
        body.append("*CAP")
        body += [f"{number} {node(pin)} 0.001" for number, pin in enumerate(pins, 1)]
        if coupling and net in coupling:
            body.append(f"{len(pins) + 1} {node(coupling[net][0])} {node(coupling[net][1])} 0.0005")
        body.append("*RES")
        body += [f"{number} {node(pins[0])} {node(pin)} 100" for number, pin in enumerate(pins[1:], 1)]
        body.append("*END")
    head = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
            "*T_UNIT 1 NS", f"*C_UNIT {capacitance_unit}", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    head += [f"*{number} {name}" for name, number in names.items()]
    head += ["", "*PORTS"] + [f"{port} {direction}" for port, direction in ports.items()] + [""]
    open(path, "w").write("\n".join(head + body) + "\n")

tile_nets = [("clk", ["clk", "clock_root:A"]), ("clk_root", ["clock_root:Y", "first:CLK", "second:CLK"]),
             ("d", ["d", "first:D"]), ("first_q", ["first:QN", "invert:A"]), ("between", ["invert:Y", "second:D"]),
             ("q", ["second:QN", "q"])]
# the coupling names the other net's node first, as an extractor may
spef(tile_path, "tiny_tile", {"clk": "I", "d": "I", "q": "O"}, [net for net in tile_nets if net[0] not in dropped],
     coupling={"between": ("invert:A", "invert:Y")})
top_nets = [("clk", ["clk", "clock_root:A"]), ("clk_root", ["clock_root:Y", "late_buffer_0:A"]),
            ("late_0", ["late_buffer_0:Y", "top_leaf_buffer:A", "u_tile_0:clk", "u_tile_1:clk"]),
            ("top_leaf", ["top_leaf_buffer:Y", "capture:CLK"]), ("d", ["d", "capture:D"]),
            ("top_q", ["capture:QN", "u_tile_0:d"]), ("link", ["u_tile_0:q", "u_tile_1:d"]), ("q", ["u_tile_1:q", "q"])]
spef(top_path, "tiny_top", {"clk": "I", "d": "I", "q": "O"}, top_nets)
PYTHON
}
