#!/usr/bin/env python3
"""Check that the link inputs of tile 0 are driven straight from registers.

In a synthesized top netlist, every input pin of the tile instance in the texel stream, seed and ring
forward groups must be driven by a register of the top, through nothing but single-input buffers or
inverters, or be tied to a constant, which carries no path. The return and ring return inputs of tile
0 come from tile 1: they must be driven by tile 1's output pins, again through buffers or inverters
alone. A register is a cell whose Liberty description holds an ff or latch group. Nets are followed
through assign statements.

Every statement of the module must be understood: a line that is not a declaration, an assign or an
instance, a pin that is not connected to a plain net, or a pin of a cell that its Liberty description
lacks, fails the check, as does a missing pin group. Prints one PASS or FAIL line a pin group and a
verdict line; exits 1 on any failure.
"""

import argparse
import gzip
import re
import sys

GROUPS = [
    # name, pin name prefix, source: a register of the top, or the pins of the next tile
    ("texel stream", "tex_in_", "top"),
    ("seed", "cand_in_", "top"),
    ("ring forward", "ring_in_", "top"),
    ("return", "ret_in_", "neighbour"),
    ("ring return", "ring_ret_in_", "neighbour"),
]


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """cell -> {'pins': {pin: (direction, function)}, 'kind': 'ff', 'latch', 'icg' or None}"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        if not starts:
            raise CheckError(f"no cell in Liberty file {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = None
            if "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r'^\s*ff\s*\(', body, re.M):
                kind = "ff"
            elif re.search(r'^\s*latch\s*\(', body, re.M):
                kind = "latch"
            pins = {}
            pin_starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', body, re.M)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_start:pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = (direction.group(1) if direction else None,
                             function.group(1).replace(" ", "") if function else None)
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def parse_net_list(expression):
    """A connection or assign side: a net, a bit of a net, a constant, or a concatenation of them."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", part):
            nets.append(None)
        elif re.fullmatch(r'[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?', part) or re.fullmatch(r'\\\S+', part):
            nets.append(re.sub(r'\s+', '', part))
        else:
            raise CheckError(f"unparsed connection {part[:60]}")
    return nets


def read_module(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise CheckError(f"module {top} not found in {path}")
    body = match.group(1)
    header_end = body.index(";")
    statements = [s.strip() for s in body[header_end + 1:].split(";")]
    inputs = set()
    widths = {}
    instances = {}
    assigns = []
    for statement in statements:
        if not statement:
            continue
        declaration = re.fullmatch(r'(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)', statement, re.S)
        if declaration:
            names = [name.strip() for name in declaration.group(5).split(",")]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, low)
                if declaration.group(1) == "input":
                    inputs.add(name)
            continue
        assign = re.fullmatch(r'assign\s+(.+?)\s*=\s*(.+)', statement, re.S)
        if assign:
            assigns.append((parse_net_list(assign.group(1)), parse_net_list(assign.group(2))))
            continue
        instance = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)', statement, re.S)
        if instance:
            cell, name, connections = instance.groups()
            pins = {}
            for pin_match in re.finditer(r'\.\s*([\w$]+)\s*\(', connections):
                depth = 1
                position = pin_match.end()
                while depth:
                    if position >= len(connections):
                        raise CheckError(f"unbalanced connection of {name}.{pin_match.group(1)}")
                    depth += {"(": 1, ")": -1}.get(connections[position], 0)
                    position += 1
                pins[pin_match.group(1)] = parse_net_list(connections[pin_match.end():position - 1]) \
                    if connections[pin_match.end():position - 1].strip() else []
            if not pins and connections.strip():
                raise CheckError(f"unparsed instance {name}")
            instances[name] = (cell, pins)
            continue
        raise CheckError(f"unparsed statement: {statement[:80]}")
    # a whole bus named in a connection stands for its bits, most significant first
    def expand(nets):
        out = []
        for net in nets:
            if net is not None and net in widths:
                high, low = widths[net]
                step = -1 if high >= low else 1
                out.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
            else:
                out.append(net)
        return out
    for name, (cell, pins) in instances.items():
        for pin in pins:
            pins[pin] = expand(pins[pin])
    assigns = [(expand(left), expand(right)) for left, right in assigns]
    input_bits = set()
    for name in inputs:
        input_bits.update(expand([name]))
    return input_bits, instances, assigns


def check(args):
    cells = read_liberty(args.liberty)
    inputs, instances, assigns = read_module(args.netlist, args.top)
    for name in (args.instance, args.neighbour):
        if name not in instances:
            raise CheckError(f"instance {name} not found in {args.top}")

    # one name for each group of nets that assigns join
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in assigns:
        if len(left) != len(right):
            raise CheckError("assign with sides of different widths")
        for a, b in zip(left, right):
            if a is not None and b is not None:
                parent[find(a)] = find(b)

    drivers = {}
    macro_pins = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = find(net)
                if cell in cells:
                    if pin not in cells[cell]["pins"]:
                        raise CheckError(f"pin {pin} of {cell} ({name}) not in its Liberty description")
                    if cells[cell]["pins"][pin][0] == "output":
                        drivers.setdefault(net, []).append((name, cell, pin))
                else:
                    macro_pins.setdefault(net, []).append((name, cell, pin))
    for net in inputs:
        drivers.setdefault(find(net), []).append(("port", None, net))

    def single_input(cell):
        pins = cells[cell]["pins"]
        ins = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outs = [function for direction, function in pins.values() if direction == "output"]
        return len(ins) == 1 and len(outs) == 1 and outs[0] in (ins[0], f"(!{ins[0]})", f"!{ins[0]}")

    def constant(cell):
        pins = cells[cell]["pins"]
        outs = [function for direction, function in pins.values() if direction == "output"]
        return not any(direction == "input" for direction, _ in pins.values()) and outs in (["0"], ["1"])

    def trace_back(net, source):
        """(None, kind of source reached) or (problem, None)"""
        net = find(net)
        found = drivers.get(net, [])
        others = [entry for entry in macro_pins.get(net, []) if entry[0] != args.instance]
        if source == "neighbour" and not found and len(others) == 1 and others[0][0] == args.neighbour:
            return None, "neighbour"
        if not found and others:
            return f"driven by {others[0][0]}.{others[0][2]}, not by a register of the top", None
        if len(found) != 1:
            return f"net {net} has {len(found)} drivers", None
        name, cell, pin = found[0]
        if name == "port":
            return f"driven by the top's port {pin}", None
        if source == "top" and cells[cell]["kind"] in ("ff", "latch"):
            return None, "register"
        if source == "top" and constant(cell):
            return None, "constant"
        if single_input(cell):
            input_pin = [p for p, (d, _) in cells[cell]["pins"].items() if d == "input"][0]
            return trace_back(instances[name][1][input_pin][0], source)
        if source == "neighbour":
            return f"driven through {name} ({cell}), not by {args.neighbour}'s pin", None
        return f"driven through {name} ({cell}), which is not a register, a buffer or an inverter", None

    _, tile_pins = instances[args.instance]
    failures = 0
    for group, prefix, source in GROUPS:
        names = sorted(pin for pin in tile_pins if pin.startswith(prefix))
        if not names:
            print(f"FAIL  {group}: no pin of {args.instance} starts with {prefix}")
            failures += 1
            continue
        bad = []
        kinds = {}
        for pin in names:
            nets = tile_pins[pin]
            for bit, net in enumerate(nets):
                label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if net is None:
                    problem, kind = (None, "constant") if source == "top" else ("is tied to a constant", None)
                else:
                    problem, kind = trace_back(net, source)
                if problem:
                    bad.append(f"{label} {problem}")
                else:
                    kinds[kind] = kinds.get(kind, 0) + 1
        bits = len(bad) + sum(kinds.values())
        if bad:
            failures += 1
            print(f"FAIL  {group}: {len(bad)} of {bits} bits of {args.instance} ({', '.join(names)})")
            for line in bad:
                print(f"      {line}")
        elif source == "top":
            tied = f", {kinds['constant']} tied to a constant" if kinds.get("constant") else ""
            print(f"PASS  {group}: {bits} bits of {args.instance} ({', '.join(names)}), "
                  f"{kinds.get('register', 0)} driven straight from a register of the top{tied}")
        else:
            print(f"PASS  {group}: {bits} bits of {args.instance} ({', '.join(names)}), "
                  f"driven straight from {args.neighbour}'s pins")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bce_top")
    parser.add_argument("--instance", default="u_tile_0")
    parser.add_argument("--neighbour", default="u_tile_1")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError) as error:
        print(f"FAIL  link registers: {error}")
        return 1
    if failures:
        print(f"link registers: FAIL, {failures} group(s) of {len(GROUPS)}")
        return 1
    print(f"link registers: PASS, {len(GROUPS)} groups of {args.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
