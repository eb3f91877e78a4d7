#!/usr/bin/env python3
import argparse
import re
import sys

MAPPED = re.compile(r"\*(\d+)(?::(\S+))?$")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Net:
    def __init__(self, name, cap, top=False):
        self.name = name
        self.cap = cap
        self.top = top
        self.pins = set()
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*D_NET" and len(words) == 3:
                    self.nets.append(Net(words[1], float(words[2])))
                    section = "net"
                elif key == "*END":
                    section = "between"
                elif section == "header":
                    self.header.append(line)
                elif section == "*NAME_MAP" and MAPPED.match(key) and len(words) == 2:
                    self.names[int(key[1:])] = words[1]
                elif section == "*PORTS" and not key.startswith("*"):
                    self.ports.append(words)
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    self.nets[-1].conn.append(words)
                    self.nets[-1].pins.add(words[1])
                elif section == "*CAP" and len(words) == 3:
                    self.nets[-1].caps.append((words[1], float(words[2])))
                elif section == "*CAP" and len(words) == 4:
                    # coupling is grounded at this net's own node, as the timer does when it reads a SPEF
                    net = self.nets[-1]
                    own = [node for node in words[1:3] if node.startswith(net.name + ":") or node in net.pins]
                    if not own:
                        raise ValueError(f"{path}: coupling on neither node of {net.name}: {line.strip()!r}")
                    net.caps.append((own[0], float(words[3])))
                elif section == "*RES" and len(words) == 4:
                    self.nets[-1].res.append((words[1], words[2], float(words[3])))
                else:
                    raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        if not self.nets:
            raise ValueError(f"{path} has no nets")
        self.units = {words[0]: words[1:] for words in map(str.split, self.header) if words and words[0] in UNITS}


def rename_nodes(net, rename):
    net.name = rename(net.name)
    net.conn = [[words[0], rename(words[1])] + words[2:] for words in net.conn]
    net.caps = [(rename(node), value) for node, value in net.caps]
    net.res = [(rename(first), rename(second), value) for first, second, value in net.res]


def tile_copy(spef, instance, offset):
    """The tile's nets with names under the instance, and its ports as the instance's pins."""
    ports = {words[0] for words in spef.ports}

    def rename(word):
        mapped = MAPPED.match(word)
        if mapped:
            return f"*{int(mapped.group(1)) + offset}" + (f":{mapped.group(2)}" if mapped.group(2) else "")
        if word in ports:
            return f"{instance}:{word}"
        return word

    for source in spef.nets:
        net = Net(source.name, source.cap)
        net.conn, net.caps, net.res = source.conn, source.caps, source.res
        rename_nodes(net, rename)
        net.conn = [["*I"] + words[1:] if words[0] == "*P" else words for words in net.conn]
        yield net


def join(segments, boundary):
    """One net from segments that meet at the tiles' pins. The timer looks a net up by its highest segment, so the
    joined net takes the name of the top's segment, the one with the driver if there are several."""
    def drives(words):
        return words[1] not in boundary and ((words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"))

    segments.sort(key=lambda segment: (not segment.top, not any(drives(words) for words in segment.conn)))
    joined = Net(segments[0].name, sum(segment.cap for segment in segments))
    junctions = {pin: f"{joined.name}:{900000 + number}" for number, pin in enumerate(sorted(boundary))}
    for number, segment in enumerate(segments):
        own = segment.name + ":"

        def rename(word):
            if word in junctions:
                return junctions[word]
            if word.startswith(own) and word[len(own):].isdigit():
                return f"{joined.name}:{100000 * number + int(word[len(own):])}"
            return word

        segment.conn = [words for words in segment.conn if words[1] not in boundary]
        rename_nodes(segment, rename)
        joined.conn += segment.conn
        joined.caps += segment.caps
        joined.res += segment.res
    return joined


def write_net(output, net):
    output.write(f"*D_NET {net.name} {net.cap:g}\n*CONN\n")
    output.writelines(" ".join(words) + "\n" for words in net.conn)
    output.write("*CAP\n")
    output.writelines(f"{number} {node} {value:g}\n" for number, (node, value) in enumerate(net.caps, 1))
    output.write("*RES\n")
    output.writelines(f"{number} {first} {second} {value:g}\n" for number, (first, second, value) in enumerate(net.res, 1))
    output.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="the top's own parasitics")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--design", default="bce_top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        tile = Spef(args.tile)
        top = Spef(args.top) if args.top else None
        differ = sorted(key for key in UNITS if top and top.units.get(key) != tile.units.get(key))
        if differ:
            raise ValueError(f"units differ: {', '.join(f'{key} {top.units.get(key)} and {tile.units.get(key)}' for key in differ)}")
    except (OSError, ValueError) as error:
        print(f"FAIL cannot merge parasitics: {error}")
        return 1

    names = dict(top.names) if top else {}
    offsets = {}
    offset = max(names, default=0)
    for instance in args.instances:
        offsets[instance] = offset
        names.update((index + offset, f"{instance}/{name}") for index, name in tile.names.items())
        offset += max(tile.names)
    hierarchy = re.compile("^(" + "|".join(re.escape(instance) for instance in args.instances) + "):")

    def touches(net):
        return any(hierarchy.match(words[1]) for words in net.conn)

    header = top.header if top else tile.header
    boundary_nets = []
    with open(args.output, "w") as output:
        for line in header:
            output.write(f'*DESIGN "{args.design}"\n' if line.startswith("*DESIGN ") else line)
        output.write("\n*NAME_MAP\n")
        output.writelines(f"*{index} {name}\n" for index, name in sorted(names.items()))
        if top and top.ports:
            output.write("\n*PORTS\n")
            output.writelines(" ".join(words) + "\n" for words in top.ports)
        output.write("\n")

        # the top's pins on a tile are written as that tile's pins
        if top:
            instances = {index: name for index, name in top.names.items() if name in args.instances}

            def rename(word):
                mapped = MAPPED.match(word)
                if mapped and mapped.group(2) and int(mapped.group(1)) in instances:
                    return f"{instances[int(mapped.group(1))]}:{mapped.group(2)}"
                return word

            for net in top.nets:
                rename_nodes(net, rename)
                net.top = True
        copies = [tile_copy(tile, instance, offsets[instance]) for instance in args.instances]
        for net in [*(top.nets if top else []), *(net for copy in copies for net in copy)]:
            if touches(net):
                boundary_nets.append(net)
            else:
                write_net(output, net)

        # nets that meet at a tile pin become one
        parent = list(range(len(boundary_nets)))

        def root(number):
            while parent[number] != number:
                parent[number] = parent[parent[number]]
                number = parent[number]
            return number

        touching = {}
        for number, net in enumerate(boundary_nets):
            for words in net.conn:
                if hierarchy.match(words[1]):
                    touching.setdefault(words[1], []).append(number)
        for numbers in touching.values():
            for number in numbers[1:]:
                parent[root(number)] = root(numbers[0])
        groups = {}
        for number in range(len(boundary_nets)):
            groups.setdefault(root(number), []).append(boundary_nets[number])
        joined = 0
        for segments in groups.values():
            if len(segments) == 1:
                write_net(output, segments[0])
                continue
            boundary = {words[1] for segment in segments for words in segment.conn if hierarchy.match(words[1])}
            write_net(output, join(segments, boundary))
            joined += 1
    print(f"merged {len(args.instances)} tile copies{' and the top' if top else ''} into {args.output}, "
          f"{joined} nets joined across tile pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
