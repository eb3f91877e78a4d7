#!/usr/bin/env python3
import argparse
from collections import defaultdict


def totals(path):
    names = {}
    result = defaultdict(float)
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END", "*NAME_MAP"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CAP" and len(words) in (3, 4):
                result[net] += float(words[-1])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    wanted = totals(args.reference)
    present = totals(args.spef)
    names = {}
    scaled = 0
    factor = None
    section = None
    with open(args.spef) as stream, open(args.output, "w") as output:
        for line in stream:
            words = line.split()
            if words and words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                factor = None
                if name in wanted and present[name] > 0:
                    factor = wanted[name] / present[name]
                    scaled += 1
                    line = f"*D_NET {words[1]} {wanted[name]:g}\n"
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END", "*NAME_MAP"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CAP" and factor is not None and len(words) in (3, 4):
                line = " ".join(words[:-1]) + f" {float(words[-1]) * factor:g}\n"
            output.write(line)
    print(f"{scaled} nets scaled to the reference's capacitance")


if __name__ == "__main__":
    main()
