#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"(DFF|SDF)")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")


def base_name(net):
    return re.sub(r"\s*\[.*", "", net.strip())


def main():
    parser = argparse.ArgumentParser(description="registers of a netlist that no output port, hardened block or SRAM reaches")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances = []
    driver = {}
    macro_nets = []
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = [(pin, net.strip()) for pin, nets in CONNECTION.findall(body) for net in nets.strip("{} \n").split(",")]
        # what feeds a hardened block or an SRAM counts as read
        if not KIT_CELL.search(cell):
            macro_nets += [net for _, net in pins if net]
            continue
        inputs = [net for pin, net in pins if pin not in OUTPUT_PINS and net]
        for pin, net in pins:
            if pin in OUTPUT_PINS and net:
                driver[net] = len(instances)
        instances.append((cell, name, inputs))
    outputs = {net.strip() for group in OUTPUT.findall(text) for net in group.split(",")}
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[left].append(right.strip())
    if not instances or not outputs:
        print(f"{args.netlist}: no instances or no output ports")
        return 1

    # backwards from the output ports through every driver
    live = set()
    stack = []

    def reach(net):
        index = driver.get(net)
        if index is not None and index not in live:
            live.add(index)
            stack.append(index)
        for other in aliases.get(net, []):
            reach(other)

    for net in list(driver) + list(aliases):
        if base_name(net) in outputs:
            reach(net)
    for net in macro_nets:
        reach(net)
    while stack:
        for net in instances[stack.pop()][2]:
            reach(net)

    registers = [index for index, (cell, _, _) in enumerate(instances) if REGISTER.match(cell)]
    unread = [instances[index][1].lstrip("\\") for index in registers if index not in live]
    groups = Counter(re.sub(r"\[\d+\].*|\$.*", "", name) for name in unread)
    for group, count in groups.most_common():
        print(f"unread {group}: {count}")
    print(f"{len(registers)} registers, {len(unread)} that nothing reads")
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
