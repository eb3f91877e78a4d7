#!/usr/bin/env bash
# bad inputs for the ECO stage's own checks: run.sh DEF WORK_FOLDER
set -u
def=$1
work=$2
lef=${TECH_LEF:-/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$work/$name.out"; }; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $work/$name.out)"
    failed=$((failed + 1))
  fi
}

# one supply strap moved up by a micron
awk '!moved && /^SPECIALNETS/ {inside = 1}
  !moved && inside && /SHAPE STRIPE/ {
    for (i = 1; i < NF; i++) if ($i == "(") $(i + 2) += 1000
    moved = 1
  }
  {print}' "$def" > "$work/strap_moved.def"
expect supply_same pass "" python3 scripts/eco/supply_shapes.py "$def" "$def"
expect supply_strap_moved fail "^FAIL VDD" python3 scripts/eco/supply_shapes.py "$def" "$work/strap_moved.def"

# one filler moved east by a site
awk '!moved && /^    - FILLER_[^ ]+ FILLER[^ ]* .*PLACED \(/ {
    for (i = 1; i < NF; i++) if ($i == "(") $(i + 1) += 54
    sub(/^-/, "    -")
    moved = 1
  }
  {print}' "$def" > "$work/filler_moved.def"
: > "$work/no_nets.txt"
expect compare_same pass "" python3 flow/eco_def.py compare --start "$def" --final "$def" --nets "$work/no_nets.txt" \
  --tech-lef "$lef" --top-layer M4
expect compare_filler_moved fail "^FAIL outside NETS" python3 flow/eco_def.py compare --start "$def" \
  --final "$work/filler_moved.def" --nets "$work/no_nets.txt" --tech-lef "$lef" --top-layer M4

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
