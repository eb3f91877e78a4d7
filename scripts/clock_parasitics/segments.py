#!/usr/bin/env python3
import statistics
import sys

TILES = [f"u_tile_{number}" for number in range(8)]


def load(path):
    rows = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            pin, kind, late, early, slew = line.rstrip("\n").split("\t")
            rows[pin] = (kind, (float(late) + float(early)) / 2.0, float(slew))
    return rows


def spares():
    names = set()
    for path, prefixes in (("build/bce_tile/3_place/spares.txt", [t + "/" for t in TILES]),
                           ("build/bce_top/3_place/spares.txt", [""])):
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            for prefix in prefixes:
                names.add(prefix + line.split()[0] + "/CLK")
    return names


def summary(path):
    rows = load(path)
    skip = spares()
    at = {pin: value[1] for pin, value in rows.items()}
    pin_time = {t: min(v[1] for p, v in rows.items() if v[0] == "tile_pin" and p.startswith(t + "/")) for t in TILES}
    tile_regs = {t: [] for t in TILES}
    top_regs = []
    top_leaf = {}
    for pin, (kind, time, slew) in rows.items():
        if not kind.startswith("register:") or pin in skip:
            continue
        group = pin.split("/")[0]
        if group in tile_regs:
            tile_regs[group].append(time)
        else:
            top_regs.append(time)
            top_leaf.setdefault(kind[9:], []).append(time)
    tile_all = [time for times in tile_regs.values() for time in times]
    mean = statistics.fmean(tile_all)
    figures = {
        "port to hop_0 input": at["clk_hop_0/A"],
        "hops 0 to 5 (hop_0/A to delay_0/A)": at["clk_delay_0/A"] - at["clk_hop_0/A"],
        "delay line (delay_0/A to delay_2/Y)": at["clk_delay_2/Y"] - at["clk_delay_0/A"],
        "top tree root input": None,
        "port to feed_port input": at["clk_feed_port/A"],
        "feeds and trunk to tile pins, mean": statistics.fmean(pin_time.values()) - at["clk_feed_port/A"],
        "tile pins, mean": statistics.fmean(pin_time.values()),
        "tile pins, spread": max(pin_time.values()) - min(pin_time.values()),
        "tile tree (pin to registers), mean": statistics.fmean(
            statistics.fmean(tile_regs[t]) - pin_time[t] for t in TILES),
        "tiles' register mean": mean,
        "top registers, earliest": min(top_regs),
        "top registers, latest": max(top_regs),
        "top registers, mean": statistics.fmean(top_regs),
        "top tree (delay_2/Y to registers), mean": statistics.fmean(top_regs) - at["clk_delay_2/Y"],
        "top tree, spread": max(top_regs) - min(top_regs),
        "top registers' offset": max(max(top_regs) - mean, mean - min(top_regs)),
        "top mean minus tiles' mean": statistics.fmean(top_regs) - mean,
        "top registers": len(top_regs),
        "tile registers": len(tile_all),
    }
    del figures["top tree root input"]
    return figures, at, pin_time


def main():
    sets = sys.argv[1:]
    results = [summary(path) for path in sets]
    print("figure\t" + "\t".join(sets) + ("\tdifference" if len(sets) == 2 else ""))
    for key in results[0][0]:
        values = [result[0][key] for result in results]
        extra = f"\t{values[0] - values[1]:.1f}" if len(values) == 2 else ""
        print(key + "\t" + "\t".join(f"{value:.1f}" for value in values) + extra)
    print()
    for tile in TILES:
        values = [result[2][tile] for result in results]
        extra = f"\t{values[0] - values[1]:.1f}" if len(values) == 2 else ""
        print(f"pin {tile}\t" + "\t".join(f"{value:.1f}" for value in values) + extra)
    print()
    common = sorted(set.intersection(*(set(result[1]) for result in results)))
    for pin in common:
        if pin.startswith(("clk_hop", "clk_delay", "clk_feed", "clk_trunk")) and pin.endswith("/Y"):
            values = [result[1][pin] for result in results]
            extra = f"\t{values[0] - values[1]:.1f}" if len(values) == 2 else ""
            print(pin + "\t" + "\t".join(f"{value:.1f}" for value in values) + extra)


if __name__ == "__main__":
    main()
