#!/usr/bin/env python3
import argparse
import re
import sys


def read(path, wanted=None):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*D_NET":
                name = names.get(words[1], words[1])
                net = None
                if wanted is None or wanted(name):
                    net = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0,
                           "rsegs": 0, "nodes": set(), "pins": 0, "others": set()}
                    nets[name] = net
                    prefix = words[1] + ":"
                section = "net"
                continue
            if section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1]
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
            elif section == "*CONN" and key in ("*P", "*I"):
                net["pins"] += 1
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2])
                net["nodes"].add(words[1])
            elif section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3])
                own = words[1] if words[1].startswith(prefix) else words[2]
                other = words[2] if own is words[1] else words[1]
                net["nodes"].add(own)
                net["others"].add(names.get(other.split(":")[0], other.split(":")[0]))
            elif section == "*RES" and len(words) == 4:
                net["res"] += float(words[3])
                net["rsegs"] += 1
                net["nodes"].update(words[1:3])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--match", default=".")
    args = parser.parse_args()
    pattern = re.compile(args.match)
    wanted = lambda name: bool(pattern.search(name))
    first = read(args.first, wanted)
    second = read(args.second, wanted)
    print("net\tin\ttotal_fF\tground_fF\tcoupling_fF\tres_ohm\trsegs\tnodes\tpins\tcoupled_nets")
    for name in sorted(set(first) | set(second)):
        for label, nets in (("A", first), ("B", second)):
            net = nets.get(name)
            if net is None:
                print(f"{name}\t{label}\tabsent")
                continue
            print(f"{name}\t{label}\t{net['total'] * 1e3:.3f}\t{net['ground'] * 1e3:.3f}\t{net['coupling'] * 1e3:.3f}\t"
                  f"{net['res']:.2f}\t{net['rsegs']}\t{len(net['nodes'])}\t{net['pins']}\t{len(net['others'])}")


if __name__ == "__main__":
    sys.exit(main())
