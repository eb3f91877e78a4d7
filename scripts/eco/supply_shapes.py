import argparse
import sys
from collections import Counter


def supply_wiring(path, nets):
    """Each supply net's connections and its special wiring statements, as counted sets."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith("SPECIALNETS ")]
    if len(starts) != 1:
        raise ValueError(f"{path}: no single SPECIALNETS section")
    entries = {}
    name = None
    for line in lines[starts[0] + 1:]:
        if line.startswith("END SPECIALNETS"):
            break
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = []
        elif name is None:
            raise ValueError(f"{path}: unparsed line {line!r}")
        entries[name].append(line)
    else:
        raise ValueError(f"{path}: SPECIALNETS has no end")
    wiring = {}
    for name in nets:
        if name not in entries:
            raise ValueError(f"{path}: no special net {name}")
        text = " ".join(entries[name]).split()
        if text[-1] != ";":
            raise ValueError(f"{path}: special net {name} does not end with ';'")
        text = " ".join(text[:-1])
        head, _, routing = text.partition(" + ROUTED ")
        statements = [statement.strip() for statement in routing.split(" NEW ")] if routing else []
        wiring[name] = (head, Counter(statements))
    return wiring


def main():
    parser = argparse.ArgumentParser(description="supply wiring of a patched DEF against its start")
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    try:
        start = supply_wiring(arguments.start, arguments.nets)
        patched = supply_wiring(arguments.patched, arguments.nets)
    except (OSError, ValueError) as error:
        print(f"FAIL supply shapes cannot be read: {error}")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    for name in arguments.nets:
        start_head, start_shapes = start[name]
        patched_head, patched_shapes = patched[name]
        only_start = start_shapes - patched_shapes
        only_patched = patched_shapes - start_shapes
        if start_head == patched_head and not only_start and not only_patched:
            print(f"PASS {name}: {sum(start_shapes.values())} wiring statements equal")
            continue
        failed += 1
        detail = []
        if start_head != patched_head:
            detail.append("connections differ")
        if only_start:
            detail.append(f"{sum(only_start.values())} only in the start, first {next(iter(only_start))!r}")
        if only_patched:
            detail.append(f"{sum(only_patched.values())} only in the patched DEF, first {next(iter(only_patched))!r}")
        print(f"FAIL {name}: " + "; ".join(detail))
    print(f"{len(arguments.nets) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
