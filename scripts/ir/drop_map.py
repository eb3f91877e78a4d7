#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np

BIN_UM = 4.0
RAILS = ("VDD", "VSS")
MACROS = re.compile(r"u_macro$|^u_tile_\d+$")


# the ground net's log gives 0 V, so both rails take the power net's supply
def supply_volts(folder):
    text = (folder / "VDD.log").read_text()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match or float(match.group(1)) <= 0.0:
        raise SystemExit(f"no supply voltage in {folder / 'VDD.log'}")
    return float(match.group(1))


def drop_grid(folder, rail, width, height):
    volts = supply_volts(folder)
    columns = int(np.ceil(width / BIN_UM))
    rows = int(np.ceil(height / BIN_UM))
    grid = np.full((rows, columns), np.nan)
    macros = []
    worst = (0.0, 0.0, 0.0, "")
    with open(folder / f"{rail}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            x = float(row["X location"])
            y = float(row["Y location"])
            value = float(row["Voltage"])
            drop = 1e3 * (volts - value if rail == "VDD" else value)
            if drop > worst[0]:
                worst = (drop, x, y, row["Instance"])
            if MACROS.search(row["Instance"]):
                macros.append((x, y, drop))
                continue
            column = min(int(x / BIN_UM), columns - 1)
            line = min(int(y / BIN_UM), rows - 1)
            if np.isnan(grid[line, column]) or drop > grid[line, column]:
                grid[line, column] = drop
    if worst[3] == "":
        raise SystemExit(f"{folder / rail}.voltage.csv holds no pin")
    return grid, macros, worst, volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path, help="ir folder of the first run")
    parser.add_argument("--after", required=True, type=Path, help="ir folder of the second run")
    parser.add_argument("--width", type=float, default=720.0, help="die width in um")
    parser.add_argument("--height", type=float, default=176.04, help="die height in um")
    parser.add_argument("--west", type=float, default=0.0, help="draw only x below this, in um (0: the whole die)")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    maps = {}
    for label, folder in zip(args.labels, (args.before, args.after)):
        for rail in RAILS:
            maps[label, rail] = drop_grid(folder, rail, args.width, args.height)
    top = max(worst[0] for _, _, worst, _ in maps.values())

    right = args.west or args.width
    columns = int(np.ceil(right / BIN_UM))
    figure, axes = plt.subplots(len(args.labels), len(RAILS), figsize=(2.2 + 0.012 * right * len(RAILS), 0.6 + 2.5 * len(args.labels)),
                                squeeze=False, constrained_layout=True)
    for row, label in enumerate(args.labels):
        for column, rail in enumerate(RAILS):
            grid, macros, worst, volts = maps[label, rail]
            axis = axes[row][column]
            image = axis.imshow(grid[:, :columns], origin="lower", cmap="inferno_r", vmin=0.0, vmax=top,
                                extent=(0, columns * BIN_UM, 0, grid.shape[0] * BIN_UM), interpolation="nearest")
            shown = [macro for macro in macros if macro[0] < columns * BIN_UM]
            axis.scatter([macro[0] for macro in shown], [macro[1] for macro in shown], c=[macro[2] for macro in shown],
                         cmap="inferno_r", vmin=0.0, vmax=top, marker="s", s=90, edgecolors="grey", linewidths=0.5)
            axis.plot([worst[1]], [worst[2]], marker="x", color="cyan", markersize=8)
            axis.set_title(f"{rail} {label}: worst {worst[0]:.1f} mV ({100 * worst[0] / 1e3 / volts:.2f}%)", fontsize=9)
            axis.set_xlabel("x (um)", fontsize=8)
            axis.set_ylabel("y (um)", fontsize=8)
            axis.tick_params(labelsize=7)
    colorbar = figure.colorbar(image, ax=axes, shrink=0.8)
    colorbar.set_label(f"static drop (mV): cells, worst in each {BIN_UM:g} um square; macros as squares", fontsize=8)
    figure.savefig(args.output, dpi=110)
    for (label, rail), (_grid, _macros, worst, volts) in maps.items():
        print(f"{label} {rail}: {worst[0]:.2f} mV ({100 * worst[0] / 1e3 / volts:.2f}%) at {worst[3]} ({worst[1]:.1f}, {worst[2]:.1f})")


if __name__ == "__main__":
    main()
