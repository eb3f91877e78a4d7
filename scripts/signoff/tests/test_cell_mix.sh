#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# the placed tile with every LVT cell swapped for its SLVT twin, and with its first 6,000 cells named as hold buffers
tile_def=build/bce_tile/3_place/bce_tile.def
top_def=build/bce_top/3_place/bce_top.def
tile_lef=build/bce_tile/3_place/views/bce_tile.lef
sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $tile_def > "$TEST_DIR/slvt.def"
python3 - $tile_def "$TEST_DIR/hold.def" <<'PYTHON'
import itertools
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, tail = rest.split("END COMPONENTS", 1)
numbers = itertools.count(1)
def rename(match):
    number = next(numbers)
    return f"- hold{number} {match.group(2)} " if number <= 6000 else match.group(0)
components = re.sub(r"- (\S+) ((?!TAPCELL)\w+_ASAP7_75t_S?L) ", rename, components)
open(sys.argv[2], "w").write(head + "\nCOMPONENTS " + components + "END COMPONENTS" + tail)
PYTHON

# The same tile with 100 port buffers made delay cells under their own names and 100 other cells named
# hold<N> and made delay cells, which must count 200 hold cells, and with its first 6,000 cells made
# HB4xp67 under their own names, which must fail on the master alone.
python3 - $tile_def "$TEST_DIR/mixed.def" "$TEST_DIR/delay.def" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, tail = rest.split("END COMPONENTS", 1)
cell = re.compile(r"- (\S+) ((?!TAPCELL)\w+_ASAP7_75t_S?L) ")
counts = {"input": 0, "hold": 0}
def mix(match):
    name = match.group(1)
    kind = "input" if re.fullmatch(r"input\d+", name) else "hold"
    if counts[kind] == 100:
        return match.group(0)
    counts[kind] += 1
    if kind == "input":
        return f"- {name} HB1xp67_ASAP7_75t_L "
    return f"- hold{counts[kind]} HB2xp67_ASAP7_75t_L "
mixed = cell.sub(mix, components)
if counts != {"input": 100, "hold": 100}:
    sys.exit(f"only {counts} cells changed")
open(sys.argv[2], "w").write(head + "\nCOMPONENTS " + mixed + "END COMPONENTS" + tail)
delay = cell.sub(lambda match: f"- {match.group(1)} HB4xp67_ASAP7_75t_L ", components, count=6000)
open(sys.argv[3], "w").write(head + "\nCOMPONENTS " + delay + "END COMPONENTS" + tail)
PYTHON

expect_success cell_mix_placed "$TEST_DIR/placed.log" \
  python3 scripts/signoff/cell_mix.py --tile-def $tile_def --top-def $top_def --tile-lef $tile_lef
expect_failure cell_mix_slvt "FAIL slvt/bce_tile" "$TEST_DIR/slvt.log" \
  python3 scripts/signoff/cell_mix.py --tile-def "$TEST_DIR/slvt.def" --top-def $top_def --tile-lef $tile_lef
expect_failure cell_mix_hold "FAIL hold/bce_tile" "$TEST_DIR/hold.log" \
  python3 scripts/signoff/cell_mix.py --tile-def "$TEST_DIR/hold.def" --top-def $top_def --tile-lef $tile_lef
expect_output cell_mix_counted_once "pass hold/bce_tile: 200 hold cells (100 by master only)" "$TEST_DIR/mixed.log" \
  python3 scripts/signoff/cell_mix.py --tile-def "$TEST_DIR/mixed.def" --top-def $top_def --tile-lef $tile_lef
expect_failure cell_mix_delay "FAIL hold/bce_tile" "$TEST_DIR/delay.log" \
  python3 scripts/signoff/cell_mix.py --tile-def "$TEST_DIR/delay.def" --top-def $top_def --tile-lef $tile_lef

finish
