#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - started)) s)" > "$logs/$name.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - started)) s), see $logs/$name.log"
      tail -n 5 "$logs/$name.log" | sed 's/^/      /'
    } > "$logs/$name.result"
  fi
  cat "$logs/$name.result"
}

# the function checks take most of the time, so they run beside the flow; the top's mutants are the
# longest step and get the most cores
step tile_function signoff run signoff/bce_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff-ci/bce_tile &
step top_function signoff run signoff/bce_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci/bce_top &

step model python3 -m pytest -q model/test_model.py

step tile_place make place LEVEL=bce_tile THREADS=4
step tile_equivalence make equiv LEVEL=bce_tile THREADS=4
step tile_early signoff run signoff/bce_tile.toml --early build/bce_tile/3_place/bce_tile.def -j 4 --out build/signoff-ci/bce_tile.early
step tile_floorplan python3 scripts/check_floorplan.py bce_tile
step tile_floorplan_bad make floorplan-bad LEVEL=bce_tile
step tile_scan_shift make scan-sim LEVEL=bce_tile THREADS=4
step reset_xcheck make xcheck

step top_synth make synth LEVEL=bce_top THREADS=4
step top_link_registers make link-registers LEVEL=bce_top
step top_early signoff run signoff/bce_top.toml --early build/bce_top/1_synth/bce_top.v -j 4 --out build/signoff-ci/bce_top.early

wait

names="tile_function top_function model tile_place tile_equivalence tile_early tile_floorplan tile_floorplan_bad tile_scan_shift reset_xcheck top_synth top_link_registers top_early"
passed=0
failed=0
for name in $names; do
  if grep -q '^PASS' "$logs/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
