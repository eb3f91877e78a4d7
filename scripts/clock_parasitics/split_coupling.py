#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def split_net(lines, index):
    """Move half of each node's coupling to the far end of the longest resistor at that node."""
    section = None
    resistors = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section == "*RES" and len(words) == 4:
            resistors.append((words[1], words[2], float(words[3])))
    longest = {}
    for first, second, value in resistors:
        for node, other in ((first, second), (second, first)):
            if node not in longest or value > longest[node][1]:
                longest[node] = (other, value)

    output = []
    added = defaultdict(float)
    section = None
    own = index + ":"
    for line in lines:
        words = line.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        if section == "*CAP" and len(words) == 4:
            node = words[1] if words[1].startswith(own) or words[1] in longest else words[2]
            other = words[2] if node == words[1] else words[1]
            value = float(words[3])
            if node in longest:
                added[longest[node][0]] += value / 2.0
                value /= 2.0
            output.append(f"{words[0]} {node} {other} {value:g}\n")
            continue
        if section == "*CAP" and words and words[0] == "*RES":
            pass
        if words and words[0] == "*RES" and added:
            number = sum(1 for item in output if item.split() and item.split()[0].isdigit())
            for node, value in added.items():
                number += 1
                output.append(f"{number} {node} {value:g}\n")
            added = {}
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--match", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    pattern = re.compile(args.match)
    names = {}
    changed = 0
    with open(args.spef) as stream, open(args.output, "w") as output:
        net = None
        for line in stream:
            words = line.split()
            if words and words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                if pattern.search(name):
                    net = [line]
                    index = words[1]
                    continue
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            if net is not None:
                net.append(line)
                if words and words[0] == "*END":
                    output.writelines(split_net(net, index))
                    changed += 1
                    net = None
                continue
            output.write(line)
    print(f"{changed} nets with their coupling split over the longest resistor at each node")


if __name__ == "__main__":
    main()
