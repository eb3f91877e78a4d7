#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# sign-off reports with the ir check as the sign-off command writes it
report() {
  python3 - "$@" <<'PYTHON'
import json
import sys
path, vdd, vss = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
items = [{"name": f"drop/{net}", "status": "pass", "text": f"{share:.5g} % (at most 3), {share * 7:.3g} mV at u_cell (10, 20)"}
         for net, share in (("VDD", vdd), ("VSS", vss))]
check = {"status": "pass", "items": items, "figures": {"ir_drop_pct": {"value": max(vdd, vss), "recorded": False, "scale": None}}}
json.dump({"verdict": "PASS", "checks": {"ir": check}}, open(path, "w"))
PYTHON
}
report "$TEST_DIR/tile.json" 0.2 0.15
report "$TEST_DIR/top.json" 2.1 1.9
report "$TEST_DIR/top_high.json" 2.9 1.9
python3 -c "import json; json.dump({'verdict': 'PARTIAL', 'checks': {}}, open('$TEST_DIR/top_partial.json', 'w'))"

expect_success ir_drop_good "$TEST_DIR/good.log" \
  python3 scripts/signoff/ir_drop.py --tile-report "$TEST_DIR/tile.json" --top-report "$TEST_DIR/top.json"
expect_failure ir_drop_over "FAIL VDD" "$TEST_DIR/over.log" \
  python3 scripts/signoff/ir_drop.py --tile-report "$TEST_DIR/tile.json" --top-report "$TEST_DIR/top_high.json"
expect_failure ir_drop_no_check "has no ir check" "$TEST_DIR/partial.log" \
  python3 scripts/signoff/ir_drop.py --tile-report "$TEST_DIR/tile.json" --top-report "$TEST_DIR/top_partial.json"
expect_failure ir_drop_missing "No such file" "$TEST_DIR/missing.log" \
  python3 scripts/signoff/ir_drop.py --tile-report "$TEST_DIR/none.json" --top-report "$TEST_DIR/top.json"

finish
