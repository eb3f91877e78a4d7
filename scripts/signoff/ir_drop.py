#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
LEVELS = ("bce_tile", "bce_top")
ITEM = re.compile(r"drop/(\S+)$")
VALUE = re.compile(r"(-?[\d.]+(?:e[-+]?\d+)?) % \(at most [\d.e+-]+\), (-?[\d.]+(?:e[-+]?\d+)?) mV at ")


def drops(path):
    """Worst drop of each rail of one level, in % of the supply and in mV."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"the ir check in {path} is {check.get('status')}")
    rails = {}
    for item in check.get("items", []):
        name = ITEM.match(item.get("name", ""))
        if not name:
            raise ValueError(f"unexpected ir item {item.get('name')!r} in {path}")
        value = VALUE.match(item.get("text", ""))
        if not value:
            raise ValueError(f"unparsed ir item {item.get('name')}: {item.get('text')!r}")
        rails[name.group(1)] = (float(value.group(1)), float(value.group(2)))
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None or not rails:
        raise ValueError(f"{path} has no ir_drop_pct figure or no rail")
    if abs(figure - max(share for share, _ in rails.values())) > 1e-3 * max(figure, 1e-3):
        raise ValueError(f"ir_drop_pct {figure} in {path} is not the worst of its rails {rails}")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", default="build/signoff/bce_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/bce_top/report.json")
    args = parser.parse_args()

    failed = 0
    passed = 0
    try:
        tile = drops(args.tile_report)
        top = drops(args.top_report)
        if tile.keys() != top.keys():
            raise ValueError(f"the levels have different rails: {sorted(tile)} and {sorted(top)}")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL cannot run: {error}")
        tile, top = {}, {}
        failed += 1
    for rail in sorted(tile):
        total = tile[rail][0] + top[rail][0]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        print(f"{verdict} {rail}: tile {tile[rail][0]:.3f}% ({tile[rail][1]:.2f} mV) and top {top[rail][0]:.3f}% "
              f"({top[rail][1]:.2f} mV) add to {total:.3f}%, limit {LIMIT_PCT:g}")
        if verdict == "pass":
            passed += 1
        else:
            failed += 1
    print(f"static IR drop across the levels: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
