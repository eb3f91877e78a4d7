#!/usr/bin/env python3
import re
import sys
from collections import defaultdict


def nets(path, pattern):
    names = {}
    wanted = re.compile(pattern)
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                current = None
                if wanted.search(name):
                    current = {"name": name, "index": words[1], "conn": [], "cap": defaultdict(float),
                               "coupling": defaultdict(float), "res": []}
                section = "net"
            elif section == "map" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif current is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield current, names
                current = None
            elif section == "*CONN":
                current["conn"].append(words)
            elif section == "*CAP" and len(words) == 3:
                current["cap"][words[1]] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                own = words[1] if words[1].startswith(current["index"] + ":") or words[1] in {w[1] for w in current["conn"]} else words[2]
                current["coupling"][own] += float(words[3])
            elif section == "*RES":
                current["res"].append((words[1], words[2], float(words[3])))


def elmore(net):
    cap = defaultdict(float)
    for node, value in list(net["cap"].items()) + list(net["coupling"].items()):
        cap[node] += value
    edges = defaultdict(list)
    for first, second, value in net["res"]:
        edges[first].append((second, value))
        edges[second].append((first, value))
    driver = [w[1] for w in net["conn"] if (w[0] == "*I" and w[2] == "O") or (w[0] == "*P" and w[2] == "I")][0]
    loads = [w[1] for w in net["conn"] if w[1] != driver]
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += cap[node]
        if parent[node][0] is not None:
            downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node]
    total = sum(cap.values())
    return {load: delay.get(load) for load in loads}, total, sum(v for _, _, v in net["res"])


def main():
    path, pattern = sys.argv[1:3]
    for net, names in nets(path, pattern):
        delays, total, res = elmore(net)
        for load, value in delays.items():
            index, _, pin = load.partition(":")
            load_name = names.get(index, index) + (":" + pin if pin else "")
            text = "unconnected" if value is None else f"{value * 1e12:.2f}"
            print(f"{net['name']}\t{load_name}\t{total * 1e15:.3f}\t{res:.1f}\t{text}")


if __name__ == "__main__":
    main()
