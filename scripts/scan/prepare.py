#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 9
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|SRAM|R)$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ITEM = re.compile(r"\\\S+|[^,\s{}]+(?:\s*\[\d+\])?")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$']+(?:\[\d+\])?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def net_name(text):
    return text.strip()


def connections(pin, value):
    # a bus pin of a block instance is written as a concatenation, most significant bit first
    if not value.startswith("{"):
        return {pin: net_name(value)}
    items = [net_name(item) for item in ITEM.findall(value)]
    return {f"{pin}[{len(items) - 1 - bit}]": item for bit, item in enumerate(items)}


def kit_cells(model_files):
    cells = set()
    for path in model_files:
        cells.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return cells


def kit_name(cell, cells):
    renamed = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
    return renamed if renamed in cells else cell


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.spans = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, value in CONNECTION.findall(body):
                pins.update(connections(pin, value.strip()))
            self.instances[name] = (cell, pins)
            self.spans[name] = match.span(3)
        for target, source in ASSIGN.findall(self.text):
            self.drivers[net_name(target)] = ("assign", net_name(source))

    def index_outputs(self, macros):
        for name, (cell, pins) in self.instances.items():
            if SCAN_FLOP.match(cell):
                outputs = ["QN"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                outputs = ["Y"]
            elif cell in macros:
                outputs = [pin for pin in pins if pin.split("[")[0].endswith("_out")]
            else:
                continue
            for pin in outputs:
                net = pins.get(pin, "")
                if net:
                    self.drivers.setdefault(net, (name, pin))


def trace(netlist, start, stop, macros):
    flops = []
    parts = []
    inverting = 0
    length = 0
    own = 0
    boundary = start
    net = start
    seen = set()
    while net != stop:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        hop = netlist.drivers.get(net)
        if hop is None:
            raise ValueError(f"net {net} has no driver")
        if hop[0] == "assign":
            net = hop[1]
            continue
        name, pin = hop
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            length += 1
            own += 1
            inverting += 1
            net = pins.get("SI", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverting += 1
            net = pins.get("A", "")
        elif cell in macros and pin in macros[cell]:
            in_pin, macro_length, macro_polarity = macros[cell][pin]
            parts.append((f"{name}/{pin}", boundary, own))
            boundary = f"{name}/{in_pin}"
            own = 0
            length += macro_length
            inverting += macro_polarity
            flops.append(f"{name}/{in_pin}->{pin}")
            net = pins.get(in_pin, "")
        else:
            raise ValueError(f"{cell} {name} drives net {net}")
        if not net:
            raise ValueError(f"{name} has an open input")
    parts.append((stop, boundary, own))
    return length, inverting % 2, flops[::-1], parts


def read_chain_file(path):
    segments = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 7:
            raise ValueError(f"unparsed line in {path}: {line[:80]}")
        segments.append({
            "chain": int(fields[1]),
            "direction": fields[2],
            "clock": fields[3],
            "from": fields[4],
            "to": fields[5],
            "count": int(fields[6]),
            "flops": len(fields) - 7,
        })
    return segments


def segment_ports(level):
    if level == "bce_top":
        return [(f"scan_in[{chain}]", f"scan_out[{chain}]", chain) for chain in range(CHAINS)]
    ports = [(f"scan_east_in[{chain}]", f"scan_east_out[{chain}]", chain) for chain in range(CHAINS)]
    ports += [(f"scan_west_in[{chain}]", f"scan_west_out[{chain}]", chain) for chain in range(CHAINS)]
    return ports


def cut_link(text, netlist, flop):
    start, end = netlist.spans[flop]
    body = text[start:end]
    cut = re.sub(r"\.SI\s*\([^()]*\)", ".SI()", body, count=1)
    if cut == body:
        raise ValueError(f"no SI connection to cut on {flop}")
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["bce_tile", "bce_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt of this level")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="segments.json of a level below")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="store_true", help="open one scan link in the copy")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = kit_cells(args.models)

    macros = {}
    for path in args.macro:
        below = json.loads(Path(path).read_text())
        macros[below["level"]] = {
            segment["to"]: (segment["from"], segment["length"], segment["polarity"])
            for segment in below["segments"]
        }

    netlist = Netlist(args.netlist)
    netlist.index_outputs(macros)
    declared = {(segment["from"], segment["to"]): segment for segment in read_chain_file(args.chains)}

    problems = []
    segments = []
    matched = set()
    for index, (source, sink, chain) in enumerate(segment_ports(args.level)):
        try:
            length, polarity, flops, parts = trace(netlist, sink, source, macros)
        except ValueError as error:
            problems.append(f"{source} -> {sink}: {error}")
            continue
        clock = "ring_clk" if chain == CHAINS - 1 else "clk"
        for part_source, part_sink, count in parts:
            listed = declared.get((part_source, part_sink))
            if listed is None:
                if count:
                    problems.append(f"{part_source} -> {part_sink} has {count} scan flops and is not in {args.chains}")
                continue
            matched.add((part_source, part_sink))
            clock = listed["clock"]
            if listed["count"] != count or listed["flops"] != count:
                problems.append(f"{part_source} -> {part_sink}: {count} scan flops in the netlist, "
                                f"{listed['count']} in {args.chains}")
        segments.append({"index": index, "from": source, "to": sink, "chain": chain, "clock": clock,
                         "length": length, "polarity": polarity, "path": flops})
    for key in declared.keys() - matched:
        problems.append(f"{key[0]} -> {key[1]} of {args.chains} is on no traced chain")
    if len(segments) != len(segment_ports(args.level)):
        for problem in problems:
            print(f"scan netlist: {problem}", file=sys.stderr)
        return 1

    stitched = {name for segment in segments for name in segment["path"]}
    loose = sorted(name for name, (cell, _) in netlist.instances.items()
                   if SCAN_FLOP.match(cell) and name not in stitched)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    text = netlist.text
    if args.cut:
        flops = [name for name in segments[3]["path"] if name in netlist.spans]
        victim = flops[len(flops) // 2]
        text = cut_link(text, netlist, victim)
        (out / "cut.txt").write_text(f"{segments[3]['from']} -> {segments[3]['to']}: SI of {victim} opened\n")

    renamed = re.sub(r"^([ \t]*)([A-Za-z_]\w*_ASAP7_75t_[A-Z]+)(?=[ \t])",
                     lambda match: match.group(1) + kit_name(match.group(2), cells), text, flags=re.M)
    (out / "netlist.v").write_text(renamed)

    with open(out / "segments.txt", "w") as table:
        for segment in segments:
            table.write(f"{segment['index']} {segment['from']} {segment['to']} {segment['clock']} "
                        f"{segment['length']} {segment['polarity']}\n")
    summary = {"level": args.level, "segments": [{key: value for key, value in segment.items() if key != "path"}
                                                  for segment in segments]}
    (out / "segments.json").write_text(json.dumps(summary, indent=1) + "\n")

    for segment in segments:
        print(f"segment {segment['from']} -> {segment['to']} {segment['clock']} "
              f"length {segment['length']} polarity {segment['polarity']}")
    for problem in problems:
        print(f"scan netlist: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
