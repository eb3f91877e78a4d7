import argparse
import re
import sys
from collections import Counter, defaultdict

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    """The lines of a DEF, split into the NETS section and all else."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    starts = [i for i, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [i for i, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{path}: no single NETS section")
    return lines, starts[0], ends[0]


def net_entries(lines, start, end):
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            if name in entries:
                raise ValueError(f"net {name} appears twice")
            entries[name] = []
        elif name is None:
            raise ValueError(f"unparsed line in NETS: {line!r}")
        entries[name].append(line)
    return entries


def split_entry(entry):
    """Connections and attributes, and the routing statements, of one net entry."""
    tokens = " ".join(entry).split()
    if tokens[-1] != ";":
        raise ValueError(f"net {tokens[1]} does not end with ';'")
    tokens = tokens[:-1]
    head = []
    statements = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ROUTING_KEYWORDS:
            kind = tokens[index + 1]
            index += 2
            current = []
            while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] not in ROUTING_KEYWORDS):
                if tokens[index] == "NEW" or tokens[index] == "+":
                    statements.append((kind, current))
                    if tokens[index] == "+":
                        kind = tokens[index + 1]
                        index += 1
                    current = []
                else:
                    current.append(tokens[index])
                index += 1
            statements.append((kind, current))
        else:
            head.append(token)
            index += 1
    return head, statements


def parse_statement(tokens):
    """One routing statement as (layer, taper, items) with absolute points."""
    layer = tokens[0]
    index = 1
    taper = "-"
    if tokens[index] == "TAPER":
        taper = "taper"
        index += 1
    items = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"unparsed point in {' '.join(tokens)}")
            if last is None and "*" in values[:2]:
                raise ValueError(f"'*' without a point before it in {' '.join(tokens)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            items.append(("point", x, y) + tuple(int(value) for value in values[2:]))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"unparsed RECT in {' '.join(tokens)}")
            items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            items.append(("via", token))
            index += 1
        else:
            raise ValueError(f"unsupported routing word {token!r} in {' '.join(tokens)}")
    if not items or items[0][0] != "point":
        raise ValueError(f"routing statement without a start point: {' '.join(tokens)}")
    return layer, taper, items


def read_pieces(path):
    """Pieces of the nets that reach above the ECO's layers: net, then each piece with its pins and wiring."""
    nets = {}
    piece = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                pieces = nets.setdefault(words[1], [])
            elif words[0] == "piece":
                piece = {"name": words[1], "kind": words[2], "pins": [], "lines": []}
                pieces.append(piece)
            elif words[0] == "pin":
                piece["pins"].append(words[1])
            else:
                piece["lines"].append(line.rstrip("\n"))
    return nets


def statement_lines(kind, tokens, keyword="path"):
    layer, taper, items = parse_statement(tokens)
    return [f"{keyword} {layer} {taper}"] + [" ".join(str(value) for value in item) for item in items]


def wires(arguments):
    """The changed nets' wiring of the scratch route, in lines that the splice step reads."""
    lines, start, end = read_def(arguments.routed)
    routed = net_entries(lines, start, end)
    lines, start, end = read_def(arguments.patched)
    patched = net_entries(lines, start, end)
    with open(arguments.nets) as handle:
        names = handle.read().split()
    pieces = read_pieces(arguments.pieces) if arguments.pieces else {}
    output = []
    for name in names:
        if name not in routed or name not in patched:
            raise ValueError(f"changed net {name} is missing from a DEF")
        patched_head, patched_statements = split_entry(patched[name])
        routed_names = [name]
        kept = []
        if name in pieces:
            # routed pieces come back from the route, and all else of the net is laid in as it was
            routed_names = [piece["name"] for piece in pieces[name] if piece["kind"] == "routed"]
            given = Counter()
            for piece in pieces[name]:
                if piece["kind"] == "routed":
                    given.update(chunk for chunk in chunks(piece["lines"]) if chunk[0].startswith("path "))
            for kind, tokens in patched_statements:
                chunk = tuple(statement_lines(kind, tokens))
                if given[chunk]:
                    given[chunk] -= 1
                else:
                    kept.append(chunk)
            if sum(given.values()):
                raise ValueError(f"net {name}: {sum(given.values())} routed statements are not in the patched DEF")
        else:
            head, _ = split_entry(routed[name])
            if head != patched_head:
                raise ValueError(f"net {name} has other pins after the route")
        output.append(f"net {name}")
        for piece_name in routed_names:
            if piece_name not in routed:
                raise ValueError(f"piece {piece_name} of net {name} is missing from the routed DEF")
            for kind, tokens in split_entry(routed[piece_name])[1]:
                if kind != "ROUTED":
                    raise ValueError(f"net {piece_name} has {kind} wiring")
                output.extend(statement_lines(kind, tokens))
        for chunk in kept:
            output.extend(chunk)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"wires: {len(names)} nets, {sum(1 for line in output if line.startswith('path'))} paths")


def chunks(lines):
    """Statements of a piece, each as the tuple of its lines."""
    chunk = []
    for line in lines:
        if line.startswith(("path ", "hold ")) and chunk:
            yield tuple(chunk)
            chunk = []
        chunk.append(line)
    if chunk:
        yield tuple(chunk)


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                pins[words[0]].append((words[1], words[2], tuple(int(value) for value in words[3:7])))
    return pins


class Components:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def pieces(arguments):
    """Splits each changed net with wiring above the top layer into pieces for the scratch route.

    The wiring below and on the top layer falls apart into parts that only the upper wiring joins.
    A part that gains or loses a pin is routed, each as a net of its own, and the others are held
    as they are. Upper wires and vias stay out of the route, but a via that lands on a part is held
    with it, so that the router keeps clear of its landing."""
    routing, via_layers = lef_layers(arguments.tech_lef)
    lines, start, end = read_def(arguments.patched)
    via_layers.update(def_vias(lines))
    nets = net_entries(lines, start, end)
    with open(arguments.nets) as handle:
        changed = handle.read().split()
    pins = read_pins(arguments.pins)
    top = routing.index(arguments.top_layer)
    level = {layer: index for index, layer in enumerate(routing)}

    def via_span(name):
        levels = [level[layer] for layer in via_layers.get(name, []) if layer in level]
        if not levels:
            raise ValueError(f"via {name} has no routing layers")
        return min(levels), max(levels)

    output = []
    split = 0
    for name in changed:
        if name not in nets:
            continue
        statements = split_entry(nets[name])[1]
        parsed = [parse_statement(tokens) for kind, tokens in statements]
        upper = []
        for layer, taper, items in parsed:
            high = level.get(layer, 0)
            for item in items:
                if item[0] == "via":
                    high = max(high, via_span(item[1])[1])
            upper.append(high > top)
        if not any(upper):
            continue
        split += 1

        components = Components()
        segments = defaultdict(list)
        nodes = set()
        anchors = {}
        for index, (layer, taper, items) in enumerate(parsed):
            x, y = items[0][1], items[0][2]
            here = (level[layer], x, y)
            for item in items[1:]:
                if item[0] == "via":
                    low, high = via_span(item[1])
                    if high > top:
                        anchors[index] = (low, x, y)
                    else:
                        components.join((low, x, y), (high, x, y))
                        nodes.update({(low, x, y), (high, x, y)})
                elif item[0] == "point" and not upper[index]:
                    segments[level[layer]].append(((x, y), (item[1], item[2])))
                    components.join(here, (level[layer], item[1], item[2]))
                    nodes.update({here, (level[layer], item[1], item[2])})
            if not upper[index]:
                nodes.add(here)
                components.find(here)
        for node in list(nodes) + list(anchors.values()):
            for (x1, y1), (x2, y2) in segments[node[0]]:
                if min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2):
                    components.join(node, (node[0], x1, y1))

        # statements and pins by part
        part_of = {}
        for index, (layer, taper, items) in enumerate(parsed):
            if index in anchors:
                part_of[index] = components.find(anchors[index]) if anchors[index] in components.parent else None
            elif not upper[index]:
                part_of[index] = components.find((level[layer], items[0][1], items[0][2]))
        members = defaultdict(list)
        for node in nodes:
            members[components.find(node)].append(node)
        pin_parts = {}
        for pin, state, (x1, y1, x2, y2) in pins[name]:
            # pins are reached on M1, or on M2 where the pin shape lies under it
            inside = [node for node in nodes if node[0] <= 1 and x1 <= node[1] <= x2 and y1 <= node[2] <= y2]
            found = {components.find(node) for node in inside if node[0] == 0}
            if not found:
                found = {components.find(node) for node in inside}
            if len(found) > 1:
                raise ValueError(f"net {name}: pin {pin} touches {len(found)} parts")
            pin_parts[pin] = (state, found.pop() if found else None)

        routed = {}
        for pin, (state, part) in pin_parts.items():
            if state == "lost" and part is not None:
                routed[part] = []
        gained = [(pin, coordinates) for pin, state, coordinates in pins[name] if state == "gained"]
        if gained:
            x1, y1, x2, y2 = gained[0][1]
            centre = ((x1 + x2) // 2, (y1 + y2) // 2)
            nearest = min((abs(node[1] - centre[0]) + abs(node[2] - centre[1]), node)
                          for node in nodes if node[0] >= 1)[1]
            routed.setdefault(components.find(nearest), [])
        roots = sorted(set(part for part in part_of.values() if part is not None) | set(routed))
        ordered = [root for root in roots if root in routed] + [root for root in roots if root not in routed]
        gained_root = components.find(nearest) if gained else ordered[0]
        names = {gained_root: name}
        for number, root in enumerate(ordered):
            names.setdefault(root, f"{name}__piece{number}")

        for root in routed:
            kept = [pin for pin, (state, part) in pin_parts.items() if state == "old" and part == root]
            if not kept and root != gained_root:
                lost = [pin for pin, (state, part) in pin_parts.items() if state == "lost" and part == root]
                raise ValueError(f"net {name}: the branch to {' '.join(lost)}, which left the net, hangs from wire "
                                 f"above {arguments.top_layer}, which a metal-only change must keep, so it would "
                                 f"be left open")
        output.append(f"net {name}")
        for root in ordered:
            kind = "routed" if root in routed else "held"
            output.append(f"piece {names[root]} {kind}")
            for pin, (state, part) in sorted(pin_parts.items()):
                if state == "old" and part == root or state == "gained" and root == gained_root:
                    output.append(f"pin {pin}")
            for index, (kind_, tokens) in enumerate(statements):
                if part_of.get(index) != root:
                    continue
                keyword = "path" if kind == "routed" and index not in anchors else "hold"
                output.extend(statement_lines(kind_, tokens, keyword))
        unplaced = [pin for pin, (state, part) in pin_parts.items() if state == "old" and part is None]
        if unplaced:
            raise ValueError(f"net {name}: pins {' '.join(unplaced)} are on none of its parts")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + ("\n" if output else ""))
    print(f"pieces: {split} of {len(changed)} changed nets reach above {arguments.top_layer}")


def lef_layers(path):
    """Routing layers in order, and each via's metal layers."""
    routing = []
    vias = {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING" and layer not in routing:
                routing.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                via = None
                layer = None
    return routing, vias


def def_vias(lines):
    vias = {}
    for line in lines:
        if line.startswith("END VIAS"):
            break
        match = re.match(r"\s+- (\S+) (.*);", line)
        if match:
            vias[match.group(1)] = re.findall(r"(?:LAYERS|RECT) (\S+)(?: (\S+) (\S+))?", match.group(2))
    return {name: [word for found in layers for word in found if word] for name, layers in vias.items()}


def geometry(statements):
    """Wire segments merged along their tracks, vias and patches, keyed by layer."""
    tracks = defaultdict(list)
    shapes = set()
    for kind, tokens in statements:
        layer, taper, items = parse_statement(tokens)
        x, y = items[0][1], items[0][2]
        for item in items[1:]:
            if item[0] == "point":
                if item[1] == x and item[2] != y:
                    tracks[(layer, "v", x)].append((min(y, item[2]), max(y, item[2])))
                elif item[2] == y and item[1] != x:
                    tracks[(layer, "h", y)].append((min(x, item[1]), max(x, item[1])))
                elif (item[1], item[2]) != (x, y):
                    raise ValueError(f"diagonal wire on {layer}")
                x, y = item[1], item[2]
            elif item[0] == "via":
                shapes.add(("via", item[1], x, y))
            else:
                shapes.add(("rect", layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    for key, spans in tracks.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            shapes.add(("wire",) + key + (low, high))
    return shapes


def uncovered(shapes, cover):
    """Shapes not within the cover: a wire may lie inside a longer one on its track."""
    left = []
    for shape in shapes - cover:
        if shape[0] == "wire" and any(other[:4] == shape[:4] and other[4] <= shape[4] and shape[5] <= other[5]
                                      for other in cover if other[0] == "wire"):
            continue
        left.append(shape)
    return left


def shape_layers(shape, via_layers):
    if shape[0] == "via":
        return via_layers.get(shape[1], [shape[1]])
    return [shape[1]]


def compare(arguments):
    routing, via_layers = lef_layers(arguments.tech_lef)
    start_lines, start_begin, start_end = read_def(arguments.start)
    final_lines, final_begin, final_end = read_def(arguments.final)
    via_layers.update(def_vias(start_lines))
    via_layers.update(def_vias(final_lines))
    with open(arguments.nets) as handle:
        changed = handle.read().split()
    top = routing.index(arguments.top_layer)
    upper = set(routing[top + 1:])
    results = []

    # every section but NETS, where the cells, fill, pins and supplies stand
    outside_start = start_lines[:start_begin] + start_lines[start_end + 1:]
    outside_final = final_lines[:final_begin] + final_lines[final_end + 1:]
    if outside_start == outside_final:
        components = sum(1 for line in outside_start if re.match(r"\s+- \S+ \S+ .*\+ (PLACED|FIXED|COVER) \(", line))
        results.append((True, f"cells, fill, pins, blockages and supplies: the same, {components} placed components"))
    else:
        differing = [(a, b) for a, b in zip(outside_start, outside_final) if a != b]
        first = differing[0] if differing else ("(length)", f"{len(outside_start)} against {len(outside_final)} lines")
        results.append((False, f"outside NETS: {len(differing)} lines differ, first {first[0].strip()!r} became {first[1].strip()!r}"))

    start_nets = net_entries(start_lines, start_begin, start_end)
    final_nets = net_entries(final_lines, final_begin, final_end)
    lost = sorted(set(start_nets) - set(final_nets))
    added = sorted(set(final_nets) - set(start_nets) - set(changed))
    missing = sorted(name for name in changed if name not in final_nets)
    for names, what in ((lost, "nets of the start are missing"), (added, "nets are new but not changed"),
                        (missing, "changed nets are missing")):
        if names:
            results.append((False, f"{len(names)} {what}: {' '.join(names[:5])}"))
    unchanged = [name for name in start_nets if name in final_nets and name not in changed]
    moved = [name for name in unchanged if start_nets[name] != final_nets[name]]
    results.append((not moved, f"unchanged nets: {len(unchanged) - len(moved)} of {len(unchanged)} identical to the start"
                    + (f", differing: {' '.join(moved[:5])}" if moved else "")))

    # changed nets: new wire stays on the ECO layers, and upper wire stays as it was
    rerouted = 0
    for name in changed:
        if name not in final_nets:
            continue
        final_head, final_statements = split_entry(final_nets[name])
        pins = " ".join(final_head).count("(")
        start_statements = split_entry(start_nets[name])[1] if name in start_nets else []
        final_shapes = geometry(final_statements)
        start_shapes = geometry(start_statements)
        if final_shapes != start_shapes:
            rerouted += 1
        layers_of = lambda shapes: sorted({layer for shape in shapes for layer in shape_layers(shape, via_layers)
                                           if layer in routing}, key=routing.index)
        new_upper = [shape for shape in uncovered(final_shapes, start_shapes)
                     if upper & set(shape_layers(shape, via_layers))]
        gone_upper = [shape for shape in uncovered(start_shapes, final_shapes)
                      if upper & set(shape_layers(shape, via_layers))]
        line = (f"net {name}: start {','.join(layers_of(start_shapes)) or 'unrouted'}, "
                f"now {','.join(layers_of(final_shapes)) or 'unrouted'}")
        if not final_shapes and pins < 2:
            results.append((True, line + f", {pins} pin left"))
        elif not final_shapes:
            results.append((False, line + ", left without wires"))
        elif new_upper or gone_upper:
            # the layers above the ECO's are masks that a metal-only fix keeps, so a lost shape fails too
            results.append((False, line + f", {len(new_upper)} new and {len(gone_upper)} lost shapes above "
                            f"{arguments.top_layer}"))
        else:
            results.append((True, line))
    results.append((True, f"nets rerouted: {rerouted}"))

    for passed, text in results:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="DEF text work of the metal-only ECO stage")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wires", help="the changed nets' routing from the scratch route")
    command.add_argument("--routed", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--pieces")
    command.add_argument("--output", required=True)
    command = commands.add_parser("pieces", help="nets above the ECO's layers cut into held and routed parts")
    command.add_argument("--patched", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--top-layer", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare", help="the ECO's DEF against the start")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--top-layer", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wires":
        wires(arguments)
        return 0
    if arguments.command == "pieces":
        try:
            pieces(arguments)
        except ValueError as error:
            print(f"eco: refused: {error}")
            return 1
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
