#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

TILE_UTILIZATION = 58.0
TOP_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT_UM = 20.0
CHANNEL_MAX_UM = 10.0
TILE_COUNT = 8
SRAM_COUNT = 6
SRAM_MASTER = "fakeram7_128x64"
CHAINS = 9
RING_CHAIN = 8
TOP_LAYER = {"bce_tile": "M6", "bce_top": "M7"}
TOP_KEEPOUT_LAYERS = ["M7", "M8", "M9"]

LINK_PARTNERS = [
    ("tex_in_", "tex_out_"),
    ("cand_in_", "cand_out_"),
    ("ret_out_", "ret_in_"),
    ("ring_in_", "ring_out_"),
    ("ring_ret_out_", "ring_ret_in_"),
    ("ring_rst_in", "ring_rst_out"),
    ("rst_in", "rst_out"),
    ("scan_en_in", "scan_en_out"),
    ("scan_east_in", "scan_east_out"),
    ("scan_west_out", "scan_west_in"),
]

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def flow_settings(level, names):
    rule = "print-%: ; @printf '%s\\n' '$($*)'"
    command = ["make", "-s", "--no-print-directory", f"LEVEL={level}", f"--eval={rule}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, check=True)
    values = result.stdout.splitlines()
    if len(values) != len(names):
        raise RuntimeError(f"make printed {len(values)} lines for {len(names)} settings")
    return dict(zip(names, values))


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and macro is None:
                self.sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None

    def area(self, master):
        width, height = self.macros[master]["size"]
        return width * height


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.special_vias = []
        self.special_pins = {}
        self.nets = {}
        self.wires = []
        self.rows = []
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [value / self.dbu for value in die]
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M):
            site, x, y, count_x, step_x = match.groups()
            self.rows.append((site, int(x) / self.dbu, int(y) / self.dbu, int(count_x) * int(step_x) / self.dbu))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        self.read_special(self.section(text, "SPECIALNETS"))
        self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def read_components(self, entries):
        for entry in entries:
            words = entry.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
            component = {"master": words[2], "placed": None, "orient": "N"}
            if placed:
                component["placed"] = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu)
                component["orient"] = placed.group(4)
            self.components[self.unescape(words[1])] = component

    def read_pins(self, entries):
        for entry in entries:
            name = self.unescape(entry.split()[1])
            net = re.search(r"\+ NET (\S+)", entry).group(1)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
            shapes = []
            if placed:
                x0 = int(placed.group(2)) / self.dbu
                y0 = int(placed.group(3)) / self.dbu
                orient = placed.group(4)
                for layer, ax, ay, bx, by in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                    box = transform([int(ax) / self.dbu, int(ay) / self.dbu, int(bx) / self.dbu, int(by) / self.dbu], orient)
                    shapes.append((layer, [box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0]))
            special = "+ SPECIAL" in entry
            pin = {"net": self.unescape(net), "shapes": shapes, "special": special}
            if special:
                self.special_pins[name] = pin
            else:
                self.pins[name] = pin

    def read_blockages(self, entries):
        for entry in entries:
            kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", entry)
            layer = kind.group(2) if kind.group(2) else "PLACEMENT"
            if layer == "PLACEMENT" and re.search(r"\+ (SOFT|PARTIAL)\b", entry):
                layer = "PLACEMENT SOFT"
            for ax, ay, bx, by in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                box = [int(value) / self.dbu for value in (ax, ay, bx, by)]
                self.blockages.append((layer, [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]))

    def read_special(self, entries):
        for entry in entries:
            net = entry.split()[1]
            for segment in re.split(r"\+ ROUTED | NEW ", entry)[1:]:
                words = segment.split()
                layer = words[0]
                width = int(words[1]) / self.dbu
                points = []
                for x, y, via in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)\s*([A-Za-z_]\w*)?", segment):
                    x = points[-1][0] if x == "*" else int(x) / self.dbu
                    y = points[-1][1] if y == "*" else int(y) / self.dbu
                    points.append((x, y))
                    if via and via not in ("NEW", "SHAPE"):
                        self.special_vias.append((net, via, (x, y)))
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    box = [min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1])]
                    if start[1] == end[1]:
                        box = [box[0], box[1] - half, box[2], box[3] + half]
                    else:
                        box = [box[0] - half, box[1], box[2] + half, box[3]]
                    self.special_shapes.append((net, layer, box))
            if "( *" in entry:
                for pin in re.findall(r"\( \* (\S+) \)", entry):
                    self.special_pins.setdefault("*" + pin, {"net": net, "shapes": [], "special": True})

    def read_nets(self, entries):
        for entry in entries:
            name = self.unescape(entry.split()[1])
            head = entry.split("+")[0]
            self.nets[name] = [(self.unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            for segment in re.split(r"\+ ROUTED | NEW ", entry)[1:]:
                words = segment.split()
                if words:
                    self.wires.append((name, words[0], segment))


def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    mapped = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [mapped(x, y) for x, y in corners]
    return [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]


def component_box(lef, component):
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return [x, y, x + width, y + height]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Design:
    def __init__(self, lef, layout):
        self.lef = lef
        self.layout = layout
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.pin_nets[(inst, pin)] = net
                if inst == "PIN":
                    continue
                master = lef.macros.get(layout.components.get(inst, {}).get("master"), {"pins": {}})
                direction = master["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def clock_root(self, inst):
        net = self.pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ("PIN", "clk") in self.layout.nets[net]:
                return "clk"
            if ("PIN", "ring_clk") in self.layout.nets[net]:
                return "ring_clk"
            driver = self.drivers.get(net)
            if driver is None:
                return None
            source = driver[0]
            if self.master(source).startswith("ICG"):
                net = self.pin_nets.get((source, "CLK"))
            elif PASS_THROUGH.match(self.master(source)):
                net = self.pin_nets.get((source, "A"))
            else:
                return None
        return None

    def trace(self, start_port, end_port, through_blocks):
        net = self.layout.pins[start_port]["net"]
        flops = []
        visited = set()
        while True:
            step = self.next_hop(net, end_port, through_blocks, visited)
            if step == "end":
                return flops, None
            if step is None:
                return flops, f"stops at net {net} after {len(flops)} flops"
            inst, pin = step
            visited.add(inst if pin == "QN" else step)
            if pin == "QN":
                flops.append(inst)
            net = self.pin_nets.get(step)
            if net is None:
                return flops, f"{inst}/{pin} is unconnected"

    def next_hop(self, net, end_port, through_blocks, visited):
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                if ("PIN", end_port) in self.layout.nets.get(current, []):
                    return "end"
                for inst, pin in self.loads.get(current, []):
                    if pin == "SI" and self.master(inst).startswith("SDF") and inst not in visited:
                        return inst, "QN"
                    if inst in through_blocks and pin.startswith(("scan_east_in", "scan_west_in")):
                        step = (inst, pin.replace("_in", "_out"))
                        if step not in visited:
                            return step
                    if pin == "A" and PASS_THROUGH.match(self.master(inst)):
                        output = self.pin_nets.get((inst, "Y"))
                        if output:
                            following.append(output)
            frontier = following
            if not frontier:
                return None
        return None


def check_settings(report, level, settings):
    layer = settings["MAX_ROUTING_LAYER"]
    report.item("routing_layers", layer == TOP_LAYER[level], f"flow routes signals up to {layer}, target {TOP_LAYER[level]}")
    target = TILE_UTILIZATION if level == "bce_tile" else TOP_UTILIZATION
    utilization = float(settings["CORE_UTILIZATION"])
    report.item("utilization_setting", utilization == target, f"CORE_UTILIZATION {utilization:g}, target {target:g}")
    if level == "bce_top":
        channel = float(settings["CHANNEL_WIDTH"])
        report.item("channel_setting", 0 < channel <= CHANNEL_MAX_UM, f"CHANNEL_WIDTH {channel:g} um, limit {CHANNEL_MAX_UM:g}")
    if level == "bce_tile":
        keepout = float(settings["KEEPOUT_SIZE"])
        report.item("keepout_setting", keepout == KEEPOUT_UM, f"KEEPOUT_SIZE {keepout:g} um, target {KEEPOUT_UM:g}")
        segments = re.findall(r"\{(\d+) (east|west) (\S+) (\S+)\}", settings["SCAN_SEGMENTS"])
        clocks = {}
        for clock, body in re.findall(r"(\w+)\s*\{((?:\s*\{[^{}]*\})*)\s*\}", settings["SCAN_SEGMENTS"]):
            for chain, _direction, _start, _end in re.findall(r"\{(\d+) (east|west) (\S+) (\S+)\}", body):
                clocks[int(chain)] = clock
        expected = {chain: ("ring_clk" if chain == RING_CHAIN else "clk") for chain in range(CHAINS)}
        report.item("scan_setting", len(segments) == 2 * CHAINS and clocks == expected,
                    f"{len(segments)} segments over chains {sorted(clocks)}, clocks {clocks}")


def check_wires(report, layout, level):
    limit = layer_number(TOP_LAYER[level])
    high = sorted({layer for _net, layer, _segment in layout.wires if layer_number(layer) > limit})
    high += sorted({layer for pin in layout.pins.values() for layer, _box in pin["shapes"] if layer_number(layer) > limit})
    report.item("signal_layers", not high, f"signal wires and pins above {TOP_LAYER[level]}: {', '.join(high) or 'none'}")


def check_placed(report, lef, layout):
    missing = sorted(name for name, component in layout.components.items() if component["placed"] is None)
    unknown = sorted({component["master"] for component in layout.components.values() if component["master"] not in lef.macros})
    report.item("placed", not missing and not unknown,
                f"{len(layout.components)} instances, {len(missing)} unplaced {missing[:3]}, unknown masters {unknown[:3]}")
    die = layout.die
    outside = [name for name, component in layout.components.items()
               if component["placed"] and component["master"] in lef.macros
               and not (die[0] <= component_box(lef, component)[0] and component_box(lef, component)[2] <= die[2]
                        and die[1] <= component_box(lef, component)[1] and component_box(lef, component)[3] <= die[3])]
    report.item("inside_die", not outside, f"{len(outside)} instances outside the die {outside[:3]}")
    blocks = [(name, component_box(lef, component)) for name, component in layout.components.items()
              if component["placed"] and lef.macros.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    clashes = [(a, b) for index, (a, box_a) in enumerate(blocks) for b, box_b in blocks[index + 1:] if overlaps(box_a, box_b)]
    report.item("macros_apart", not clashes, f"{len(blocks)} macros, overlapping pairs {clashes[:3]}")
    supplies = {pin: lef_pin["use"] for component in layout.components.values() if component["master"] in lef.macros
                for pin, lef_pin in lef.macros[component["master"]]["pins"].items() if lef_pin["use"] in ("POWER", "GROUND")}
    unconnected = sorted(pin for pin in supplies if "*" + pin not in layout.special_pins)
    report.item("supplies", not unconnected and supplies,
                f"supply pins {sorted(supplies)}, without a global connection: {unconnected or 'none'}")


def check_tile(report, lef, layout, settings, netlist, spares):
    die = layout.die
    core = [min(row[1] for row in layout.rows), min(row[2] for row in layout.rows),
            max(row[1] + row[3] for row in layout.rows),
            max(row[2] + lef.sites[row[0]][1] for row in layout.rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # keep-out
    squares = [box for layer, box in layout.blockages if layer == "PLACEMENT"
               and abs(box[2] - box[0] - KEEPOUT_UM) < 0.1 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.1
               and abs(box[3] - die[3]) < 0.001]
    report.item("keepout_region", len(squares) == 1, f"{len(squares)} placement blockages of {KEEPOUT_UM:g} x {KEEPOUT_UM:g} um on the north edge")
    if len(squares) != 1:
        return
    keepout = squares[0]
    blocked = {layer for layer, box in layout.blockages if box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    open_layers = [f"M{level}" for level in range(1, layer_number(TOP_LAYER["bce_tile"]) + 1) if f"M{level}" not in blocked]
    report.item("keepout_layers", not open_layers, f"keep-out {keepout} unblocked on {open_layers or 'no layer'}")
    cells = [name for name, component in layout.components.items()
             if component["placed"] and overlaps(component_box(lef, component), keepout)]
    report.item("keepout_cells", not cells, f"{len(cells)} instances in the keep-out {cells[:3]}")
    power = [(net, layer) for net, layer, box in layout.special_shapes if overlaps(box, keepout)]
    power += [(net, via) for net, via, point in layout.special_vias if inside(point, keepout)]
    report.item("keepout_power", not power, f"{len(power)} supply shapes in the keep-out {power[:3]}")
    wires = sorted({net for net, _layer, segment in layout.wires
                    if any(inside((int(x) / layout.dbu, int(y) / layout.dbu), keepout)
                           for x, y in re.findall(r"\( (-?\d+) (-?\d+)", segment))})
    pins = [name for name, pin in layout.pins.items() if any(overlaps(box, keepout) for _layer, box in pin["shapes"])]
    report.item("keepout_wires", not wires and not pins, f"{len(wires)} nets and {len(pins)} pins in the keep-out")

    # utilization
    synthesized = netlist_area(lef, netlist)
    final_estimate = synthesized * float(settings["FINAL_AREA_GROWTH"]) * float(settings["AREA_MARGIN"])
    reserved = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0])) * max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
    free = core_area - reserved
    sized = 100.0 * final_estimate / free
    report.item("utilization", abs(sized - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"synthesized cells {synthesized:.1f} um2 grown to {final_estimate:.1f} um2 over core {core_area:.1f} "
                f"less keep-out: {sized:.1f}%, target {TILE_UTILIZATION:g}%")
    placed = sum(lef.area(component["master"]) for component in layout.components.values()
                 if component["master"] in lef.macros and lef.macros[component["master"]]["class"] == "CORE")
    print(f"note  utilization_placed: {100.0 * placed / free:.1f}% of core less keep-out")

    # link pins
    def edge_pin(name):
        pin = layout.pins.get(name)
        if not pin or not pin["shapes"]:
            return None
        layer, box = pin["shapes"][0]
        return layer, box, (box[1] + box[3]) / 2

    bad = []
    pairs = 0
    for west in sorted(layout.pins):
        for west_prefix, east_prefix in LINK_PARTNERS:
            if west.startswith(west_prefix):
                east = east_prefix + west[len(west_prefix):]
                a, b = edge_pin(west), edge_pin(east)
                pairs += 1
                if a is None or b is None:
                    bad.append(f"{west}/{east} unplaced")
                elif abs(a[1][0] - die[0]) > 0.001 or abs(b[1][2] - die[2]) > 0.001:
                    bad.append(f"{west}/{east} off their edges")
                elif abs(a[2] - b[2]) > 0.0005 or a[0] != b[0]:
                    bad.append(f"{west} at {a[2]:.3f} {a[0]}, {east} at {b[2]:.3f} {b[0]}")
                break
    report.item("link_pins", pairs > 0 and not bad, f"{pairs} west/east pairs, {len(bad)} mismatched {bad[:3]}")
    band = (float(settings["CLOCK_BAND_Y"]) - float(settings["CLOCK_BAND_HEIGHT"]) / 2,
            float(settings["CLOCK_BAND_Y"]) + float(settings["CLOCK_BAND_HEIGHT"]) / 2)
    west_only = ["clk", "ring_clk"] + sorted(name for name in layout.pins if name.startswith("tile_id"))
    misplaced = []
    for name in west_only:
        pin = edge_pin(name)
        if pin is None or abs(pin[1][0] - die[0]) > 0.001:
            misplaced.append(name)
        elif name in ("clk", "ring_clk") and not band[0] <= pin[2] <= band[1]:
            misplaced.append(f"{name} at {pin[2]:.3f}")
    report.item("west_pins", not misplaced, f"clocks in the band {band[0]:.2f} to {band[1]:.2f} um and tile_id on the west edge, misplaced {misplaced or 'none'}")

    # scan chains
    design = Design(lef, layout)
    problems = []
    chained = set()
    for chain in range(CHAINS):
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        for start, end in ((f"scan_east_in[{chain}]", f"scan_east_out[{chain}]"), (f"scan_west_in[{chain}]", f"scan_west_out[{chain}]")):
            if start not in layout.pins or end not in layout.pins:
                problems.append(f"{start} missing")
                continue
            flops, error = design.trace(start, end, set())
            if error or not flops:
                problems.append(f"{start}: {error or 'no flops'}")
                continue
            chained.update(flops)
            foreign = [flop for flop in flops if design.clock_root(flop) != clock]
            if foreign:
                problems.append(f"{start}: {len(foreign)} flops not on {clock}, such as {foreign[0]}")
    report.item("scan_chains", not problems, f"{CHAINS} chains east and west, problems {problems[:3] or 'none'}")
    flops = {name for name, component in layout.components.items()
             if lef.macros[component["master"]]["pins"].get("CLK") and not component["master"].startswith("ICG")}
    exempt = flops & set(spares)
    unchained = sorted(flops - chained - exempt)
    report.item("full_scan", not unchained, f"{len(chained)} of {len(flops) - len(exempt)} flops on the chains, "
                f"{len(exempt)} listed spare flops left out, such as missing {unchained[:3]}")


def netlist_area(lef, netlist, skip=()):
    area = 0.0
    for master, _name in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", Path(netlist).read_text(), re.M):
        if master in lef.macros and master not in skip:
            area += lef.area(master)
    return area


def check_top(report, lef, layout, settings, netlist):
    die = layout.die

    # ports
    off = [name for name, pin in layout.pins.items() if not pin["shapes"] or abs(pin["shapes"][0][1][0] - die[0]) > 0.001]
    report.item("ports_west", bool(layout.pins) and not off, f"{len(layout.pins)} ports, {len(off)} off the west edge {sorted(off)[:3]}")

    # tile row
    names = settings["TILE_INSTANCES"].split()
    tiles = [name for name in names if layout.components.get(name, {}).get("placed")]
    boxes = [component_box(lef, layout.components[name]) for name in tiles]
    rows = {box[1] for box in boxes}
    orients = {layout.components[name]["orient"] for name in tiles}
    in_order = all(boxes[index][2] <= boxes[index + 1][0] for index in range(len(boxes) - 1))
    report.item("tile_row", len(tiles) == TILE_COUNT and len(rows) == 1 and orients == {"N"} and in_order,
                f"{len(tiles)} tiles placed west to east: {in_order}, {len(rows)} row heights, orientations {sorted(orients)}")
    if len(tiles) != TILE_COUNT:
        return
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(TILE_COUNT - 1)]
    channel = float(settings["CHANNEL_WIDTH"])
    west_end = boxes[0][0] - channel
    strip = die[2] - boxes[-1][2]
    widths = gaps + [channel, strip]
    report.item("channels", max(widths) <= CHANNEL_MAX_UM and min(gaps) >= 0,
                f"channels {min(widths):.2f} to {max(widths):.2f} um (east strip {strip:.2f}), limit {CHANNEL_MAX_UM:g}")

    # sram column
    srams = sorted((component["placed"][1], name) for name, component in layout.components.items() if component["master"] == SRAM_MASTER)
    columns = {layout.components[name]["placed"][0] for _y, name in srams}
    orients = {layout.components[name]["orient"] for _y, name in srams}
    report.item("sram_column", len(srams) == SRAM_COUNT and columns == {die[0]},
                f"{len(srams)} SRAMs at x {sorted(columns)}, west edge {die[0]:g}")
    report.item("sram_orientation", bool(srams) and orients <= {"FN", "S"}, f"orientations {sorted(orients)}, pins must face east")
    order = [name for _y, name in srams]
    kinds = ["in" if fnmatch.fnmatchcase(name, settings["INPUT_SRAMS"]) else
             "out" if fnmatch.fnmatchcase(name, settings["OUTPUT_SRAMS"]) else "?" for name in order]
    report.item("sram_order", kinds == ["out"] * 2 + ["in"] * 4, f"south to north {kinds}")

    # west region
    margin = float(settings["CORE_MARGIN"])
    region = (west_end - die[0]) * (die[3] - die[1] - 2 * margin)
    cells = netlist_area(lef, netlist, skip=("bce_tile", SRAM_MASTER))
    srams = netlist_area(lef, netlist, skip=("bce_tile",)) - cells
    final_estimate = cells * float(settings["FINAL_AREA_GROWTH"]) * float(settings["AREA_MARGIN"]) + srams
    sized = 100.0 * final_estimate / region
    report.item("utilization", abs(sized - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"top cells {cells:.1f} um2 grown to {final_estimate - srams:.1f} um2 and SRAMs {srams:.1f} um2 over the west "
                f"region {region:.1f} um2: {sized:.1f}%, target {TOP_UTILIZATION:g}%")
    strays = [name for name, component in layout.components.items()
              if component["placed"] and lef.macros[component["master"]]["class"] == "CORE"
              and component_box(lef, component)[0] >= west_end
              and not PASS_THROUGH.match(component["master"]) and not component["master"].startswith(("TAP", "TIE"))]
    report.item("channels_empty", not strays, f"{len(strays)} logic cells east of the west region {strays[:3]}")

    # keep-out over the monitor
    squares = {}
    for layer, box in layout.blockages:
        if layer in TOP_KEEPOUT_LAYERS and abs(box[2] - box[0] - KEEPOUT_UM) < 0.1 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.1 \
                and abs(box[3] - die[3]) < 0.001:
            squares.setdefault(tuple(box), set()).add(layer)
    full = [box for box, layers in squares.items() if layers == set(TOP_KEEPOUT_LAYERS)]
    report.item("keepout_region", len(full) == 1, f"{len(full)} keep-outs of {KEEPOUT_UM:g} um blocked on {TOP_KEEPOUT_LAYERS} at the north edge")
    if len(full) == 1:
        keepout = list(full[0])
        share = 100.0 * ((keepout[0] + keepout[2]) / 2 - die[0]) / (die[2] - die[0])
        hosts = [name for name, box in zip(tiles, boxes) if box[0] <= keepout[0] and keepout[2] <= box[2]]
        power = [(net, layer) for net, layer, box in layout.special_shapes if overlaps(box, keepout)]
        wires = sorted({net for net, _layer, segment in layout.wires
                        if any(inside((int(x) / layout.dbu, int(y) / layout.dbu), keepout)
                               for x, y in re.findall(r"\( (-?\d+) (-?\d+)", segment))})
        report.item("keepout_clear", not power and not wires and len(hosts) == 1,
                    f"keep-out centre at {share:.1f}% of the die length inside {hosts}, {len(power)} supply shapes and {len(wires)} nets over it")

    # bump feed points
    sources = tomllib.loads(Path("signoff/bce_top.toml").read_text()).get("power", {}).get("sources", {})
    straps = {}
    for net, layer, box in layout.special_shapes:
        if layer == "M9":
            straps.setdefault(net, []).append(box)
    stray = [(net, point) for net, points in sources.items() for point in points
             if point[0] != "M9" or not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in straps.get(net, []))]
    bare = [(net, round((box[0] + box[2]) / 2, 3)) for net, boxes in straps.items() for box in boxes
            if not any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for point in sources.get(net, []))]
    report.item("power_sources", bool(sources) and not stray and not bare,
                f"{sum(len(points) for points in sources.values())} feed points, {len(stray)} off the M9 straps {stray[:2]}, "
                f"straps without one {bare[:3] or 'none'}")

    # scan chains
    design = Design(lef, layout)
    problems = []
    for chain in range(CHAINS):
        flops, error = design.trace(f"scan_in[{chain}]", f"scan_out[{chain}]", set(tiles))
        if error or not flops:
            problems.append(f"scan_in[{chain}]: {error or 'no top flops'}")
    report.item("scan_chains", not problems, f"{CHAINS} chains through the tile row, problems {problems[:3] or 'none'}")


# A tap on a grid point pushes its cluster aside by up to half the widest cluster (5.18 um with the
# clock gate) and the tap's width.
SPARE_GRID_TOLERANCE_UM = 2.7
SPARE_SETTINGS = ["SPARE_PREFIX", "SPARE_CELLS", "SPARE_GATE_CELL", "SPARE_GATE_EVERY", "SPARE_COLUMNS", "SPARE_ROWS",
                  "CLOCK_BAND_Y", "CLOCK_BAND_HEIGHT", "TIELO_CELL_AND_PORT", "TIEHI_CELL_AND_PORT"]


def read_spare_list(path):
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]}")
        name, master, x, y, orient, tied = fields
        spares[name] = {"master": master, "origin": (float(x), float(y)), "orient": orient, "tied": tied}
    if not spares:
        raise ValueError(f"{path} lists no spare")
    return spares


def check_spare_list(report, layout, settings, path):
    try:
        spares = read_spare_list(path)
    except (OSError, ValueError) as error:
        report.item("spare_list", False, f"cannot read the spare list: {error}")
        return {}
    absent = sorted(name for name in spares if name not in layout.components)
    changed = sorted(name for name, spare in spares.items()
                     if name in layout.components and layout.components[name]["master"] != spare["master"])
    unlisted = sorted(name for name in layout.components if name.startswith(settings["SPARE_PREFIX"]) and name not in spares)
    report.item("spare_list", not absent and not changed and not unlisted,
                f"{len(spares)} spares in {path}, {len(absent)} absent from the DEF {absent[:3]}, {len(changed)} on "
                f"another master {changed[:3]}, {len(unlisted)} DEF instances named {settings['SPARE_PREFIX']}* "
                f"and not listed {unlisted[:3]}")
    return spares


def spare_grid(lef, layout, settings):
    """The grid points that must hold a cluster, with the ones skipped and why."""
    blocks = [component_box(lef, component) for component in layout.components.values()
              if component["placed"] and lef.macros[component["master"]]["class"].startswith("BLOCK")]
    west_of_blocks = min([box[0] for box in blocks if box[0] > 0], default=float("inf"))
    hard = [box for layer, box in layout.blockages if layer == "PLACEMENT"]
    rows = [[x, y, x + width, y + lef.sites[site][1]] for site, x, y, width in layout.rows]
    logic_rows = [row for row in rows if row[2] <= west_of_blocks + 1e-6 and not any(overlaps(row, box) for box in hard)]
    if not logic_rows:
        raise ValueError("no row lies west of the blocks and clear of hard blockages")
    region = [min(row[0] for row in logic_rows), min(row[1] for row in logic_rows),
              max(row[2] for row in logic_rows), max(row[3] for row in logic_rows)]
    columns = int(settings["SPARE_COLUMNS"])
    row_count = int(settings["SPARE_ROWS"])
    pitch_x = (region[2] - region[0]) / columns
    pitch_y = (region[3] - region[1]) / row_count
    band = spare_band(settings)
    points = {}
    skipped = {}
    for row_index in range(row_count):
        for column in range(columns):
            name = f"{settings['SPARE_PREFIX']}c{column}_r{row_index:02d}"
            x = region[0] + (column + 0.5) * pitch_x
            y = region[1] + (row_index + 0.5) * pitch_y
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in hard):
                skipped[name] = "hard blockage"
                continue
            under = [row for row in rows if row[0] <= x <= row[2]]
            if not under:
                skipped[name] = "no row"
                continue
            row = min(under, key=lambda row: abs((row[1] + row[3]) / 2 - y))
            if row[1] < band[1] and band[0] < row[3]:
                skipped[name] = "clock band"
                continue
            gate = (row_index * columns + column) % int(settings["SPARE_GATE_EVERY"]) == 0
            points[name] = {"point": (x, y), "gate": gate}
    return region, (pitch_x, pitch_y), points, skipped, hard


def spare_band(settings):
    middle = float(settings["CLOCK_BAND_Y"])
    half = float(settings["CLOCK_BAND_HEIGHT"]) / 2
    return middle - half, middle + half


def check_spares(report, lef, layout, settings, spares):
    if not spares:
        report.item("spares", False, "no listed spare to check")
        return
    prefix = settings["SPARE_PREFIX"]
    try:
        region, pitch, points, skipped, hard = spare_grid(lef, layout, settings)
    except ValueError as error:
        report.item("spare_grid", False, f"cannot lay out the grid: {error}")
        return
    print(f"note  spare_region: {region[0]:.3f} {region[1]:.3f} {region[2]:.3f} {region[3]:.3f} um, "
          f"pitch {pitch[0]:.3f} x {pitch[1]:.3f} um, skipped {', '.join(f'{name} ({why})' for name, why in skipped.items()) or 'none'}")

    # clusters and their kinds
    clusters = {}
    strays = []
    for name in spares:
        match = re.fullmatch(rf"({re.escape(prefix)}c\d+_r\d\d)_[a-z0-9]+_?\d*", name)
        if match and name in layout.components:
            clusters.setdefault(match.group(1), []).append(name)
        elif not match:
            strays.append(name)
    tie_low = settings["TIELO_CELL_AND_PORT"].split()
    tie_high = settings["TIEHI_CELL_AND_PORT"].split()
    kinds = [tie_low[0], tie_high[0]] + settings["SPARE_CELLS"].split()
    wrong = []
    for cluster, names in sorted(clusters.items()):
        if cluster not in points:
            continue
        expected = sorted(kinds + ([settings["SPARE_GATE_CELL"]] if points[cluster]["gate"] else []))
        found = sorted(layout.components[name]["master"] for name in names)
        if found != expected:
            wrong.append(cluster)
    missing = sorted(set(points) - set(clusters))
    extra = sorted(set(clusters) - set(points))
    gates = sum(1 for point in points.values() if point["gate"])
    area = sum(lef.area(layout.components[name]["master"]) for names in clusters.values() for name in names)
    report.item("spare_count", not missing and not extra and not wrong and not strays,
                f"{len(clusters)} clusters of {len(kinds)} cells, {gates} of them with a clock gate, {area:.1f} um2, "
                f"against {len(points)} grid points ({settings['SPARE_COLUMNS']} x {settings['SPARE_ROWS']} less "
                f"{len(skipped)}), missing {missing[:3]}, off the grid {extra[:3]}, other kinds {wrong[:3]}, "
                f"unnamed {strays[:3]}")

    # each cluster in one row and centred on its point
    off = []
    worst = (0.0, None)
    for cluster, names in sorted(clusters.items()):
        if cluster not in points:
            continue
        boxes = [component_box(lef, layout.components[name]) for name in names]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        point = points[cluster]["point"]
        distance = ((centre[0] - point[0]) ** 2 + (centre[1] - point[1]) ** 2) ** 0.5
        worst = max(worst, (distance, cluster))
        if distance > SPARE_GRID_TOLERANCE_UM or len({box[1] for box in boxes}) != 1:
            off.append(f"{cluster} at {centre[0]:.2f} {centre[1]:.2f}, point {point[0]:.2f} {point[1]:.2f}")
    report.item("spare_grid", bool(clusters) and not off,
                f"cluster centres at most {worst[0]:.2f} um from their grid points ({worst[1]}), tolerance "
                f"{SPARE_GRID_TOLERANCE_UM:g} um, off their point or row {off[:3]}")

    # clear of the keep-out, the clock band, the macros and the channels
    band = spare_band(settings)
    blocks = [component_box(lef, component) for component in layout.components.values()
              if component["placed"] and lef.macros[component["master"]]["class"].startswith("BLOCK")]
    misplaced = []
    for name in spares:
        if name not in layout.components:
            continue
        box = component_box(lef, layout.components[name])
        if not (region[0] <= box[0] and box[2] <= region[2] and region[1] <= box[1] and box[3] <= region[3]):
            misplaced.append(f"{name} outside the region")
        elif any(overlaps(box, other) for other in hard):
            misplaced.append(f"{name} in a hard blockage")
        elif box[1] < band[1] and band[0] < box[3]:
            misplaced.append(f"{name} in the clock band")
        elif any(overlaps(box, other) for other in blocks):
            misplaced.append(f"{name} on a macro")
    report.item("spare_clear", not misplaced,
                f"spares inside the region {region[0]:.2f} to {region[2]:.2f} um and clear of {len(hard)} hard blockages, "
                f"{len(blocks)} macros and the clock band {band[0]:.2f} to {band[1]:.2f} um, misplaced {misplaced[:3] or 'none'}")

    # every input on the cluster's low tie, every output free but the tie's own
    design = Design(lef, layout)
    loose = []
    for cluster, names in sorted(clusters.items()):
        low = f"{cluster}_low"
        members = set(names)
        outsiders = [inst for inst, _pin in layout.nets.get(low, []) if inst not in members]
        if low not in layout.nets:
            loose.append(f"{low} missing")
        elif outsiders:
            loose.append(f"{low} reaches {outsiders[0]}")
        for name in names:
            master = layout.components[name]["master"]
            for pin, lef_pin in lef.macros[master]["pins"].items():
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                net = design.pin_nets.get((name, pin))
                if lef_pin["direction"] == "INPUT" and net != low:
                    loose.append(f"{name}/{pin} on {net}")
                elif lef_pin["direction"] == "OUTPUT" and (master, pin) == tuple(tie_low):
                    if net != low:
                        loose.append(f"{name}/{pin} drives {net}")
                elif lef_pin["direction"] == "OUTPUT" and net is not None:
                    loose.append(f"{name}/{pin} drives {net}")
    report.item("spare_ties", not loose,
                f"inputs of {sum(len(names) for names in clusters.values())} spares on their cluster's low tie and "
                f"outputs unconnected, exceptions {loose[:3] or 'none'}")

    # the clock pins of spare flops and gates are tied and reach no clock
    clocked = []
    sequential = 0
    for names in clusters.values():
        for name in names:
            master = layout.components[name]["master"]
            for pin, lef_pin in lef.macros[master]["pins"].items():
                if lef_pin["use"] != "CLOCK":
                    continue
                sequential += 1
                net = design.pin_nets.get((name, pin))
                driver = design.drivers.get(net)
                root = design.clock_root(name) if pin == "CLK" else None
                if driver is None or layout.components[driver[0]]["master"] != tie_low[0] or root:
                    clocked.append(f"{name}/{pin} on {net}" + (f" from {root}" if root else ""))
    report.item("spare_clocks", sequential > 0 and not clocked,
                f"{sequential} clock pins of spare flops and gates tied low, on a clock or untied {clocked[:3] or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bce_tile", "bce_top"])
    parser.add_argument("--def", dest="layout", help="placed DEF (default: build/LEVEL/3_place/LEVEL.def)")
    parser.add_argument("--netlist", help="synthesized netlist (default: build/LEVEL/1_synth/LEVEL.v)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the tile's abstract")
    parser.add_argument("--spares", help="spare list of the placement (default: build/LEVEL/3_place/spares.txt)")
    args = parser.parse_args()
    level = args.level
    layout_path = Path(args.layout or f"build/{level}/3_place/{level}.def")
    netlist_path = Path(args.netlist or f"build/{level}/1_synth/{level}.v")
    spare_path = Path(args.spares or f"build/{level}/3_place/spares.txt")

    report = Report()
    names = ["MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF_FILES", "MACRO_LEF_FILES"] + SPARE_SETTINGS
    if level == "bce_tile":
        names += ["CORE_UTILIZATION", "FINAL_AREA_GROWTH", "AREA_MARGIN", "KEEPOUT_SIZE", "SCAN_SEGMENTS"]
    else:
        names += ["CORE_UTILIZATION", "FINAL_AREA_GROWTH", "AREA_MARGIN", "CORE_MARGIN", "TILE_INSTANCES", "INPUT_SRAMS", "OUTPUT_SRAMS", "CHANNEL_WIDTH", "BLOCK_LEF_FILES"]
    try:
        settings = flow_settings(level, names)
    except (subprocess.CalledProcessError, RuntimeError) as error:
        report.item("settings", False, f"make could not print the flow's settings: {error}")
        settings = None
    for path in (layout_path, netlist_path):
        report.item("inputs", path.is_file(), f"{path}")
    if settings and layout_path.is_file() and netlist_path.is_file():
        check_settings(report, level, settings)
        lef_files = [settings["TECH_LEF"]] + settings["SC_LEF_FILES"].split() + settings["MACRO_LEF_FILES"].split()
        lef_files += settings.get("BLOCK_LEF_FILES", "").split() + args.lef
        lef = Lef(lef_files)
        layout = Def(layout_path)
        check_placed(report, lef, layout)
        check_wires(report, layout, level)
        spares = check_spare_list(report, layout, settings, spare_path)
        if level == "bce_tile":
            check_tile(report, lef, layout, settings, netlist_path, spares)
        else:
            check_top(report, lef, layout, settings, netlist_path)
        check_spares(report, lef, layout, settings, spares)
    print(f"floorplan check {level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
