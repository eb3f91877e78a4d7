#!/usr/bin/env python3
import sys
from collections import defaultdict

path = sys.argv[1]
listed = defaultdict(list)
net = None
section = None
with open(path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            net = words[1]
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CAP" and len(words) == 4 and net:
            key = tuple(sorted(words[1:3]))
            listed[key].append((net, float(words[3])))
once = sum(1 for entries in listed.values() if len(entries) == 1)
twice = sum(1 for entries in listed.values() if len(entries) == 2)
more = len(listed) - once - twice
value_once = sum(entries[0][1] for entries in listed.values() if len(entries) == 1)
value_twice = sum(entries[0][1] for entries in listed.values() if len(entries) == 2)
mismatch = sum(1 for entries in listed.values() if len(entries) == 2 and abs(entries[0][1] - entries[1][1]) > 1e-9)
nonzero_once = sum(1 for entries in listed.values() if len(entries) == 1 and entries[0][1] > 0)
print(f"{path}: {len(listed)} coupling pairs, {once} listed in one net ({nonzero_once} nonzero, {value_once * 1e3:.1f} fF), "
      f"{twice} in both ({value_twice * 1e3:.1f} fF each side, {mismatch} values differ), {more} more often")
