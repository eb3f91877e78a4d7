#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# the ASAP7 masters by their name without the threshold suffix
STD_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|INV|HB)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
# hold repair names every buffer and delay cell that it inserts hold<N> (as cell_mix.py reads it)
HOLD_NAME = re.compile(r"hold\d+")
SRAM = re.compile(r"fakeram")
# the few cells that the layout adds and the netlist does not hold
LAYOUT_ONLY = re.compile(r"(FILLER|DECAP|TAPCELL)")

REGISTER_CLOCK = "CLK"
BUFFER_IN, BUFFER_OUT = "A", "Y"
GATE_IN, GATE_OUT = "CLK", "GCLK"

GROUPS = (
    ("clock_tree", "Clock tree (buffers and inverters on clock nets)"),
    ("clock_gates", "Clock gates (ICG)"),
    ("registers_gated", "Registers behind a gate"),
    ("registers_every_cycle", "Registers clocked every cycle"),
    ("logic", "Logic"),
    ("buffers", "Buffers and inverters (not on clock nets)"),
    ("hold", "Hold cells (named hold<N> by hold repair)"),
    ("srams", "SRAMs (fakeram macros, by Liberty)"),
    ("blocks", "Hardened blocks (rows of the instance table)"),
    ("physical", "Physical cells (fill, decap, tap, tie)"),
)

# rounding of the sums: the rows' total column is the sum of three single-precision parts
ROW_TOLERANCE = 1e-6
SUM_TOLERANCE_W = 1e-9


class InputError(Exception):
    pass


def where(path, line):
    return f"{path}:{line}"


def read_instances(path):
    """Rows of instances.tsv as {name: (cell, internal, switching, leakage, total)} in watts."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing file")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{where(path, 1)}: missing column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{where(path, number)}: {len(fields)} fields, the header has {len(header)}")
            name, cell = (fields[i].replace("\\", "") for i in index[:2])
            if not name or not cell:
                raise InputError(f"{where(path, number)}: empty instance or cell")
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise InputError(f"{where(path, number)}: a power field is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{where(path, number)}: a power field is not finite")
            parts = sum(values[:3])
            if abs(values[3] - parts) > ROW_TOLERANCE * max(abs(values[3]), abs(parts)) + 1e-18:
                raise InputError(f"{where(path, number)}: total_w {values[3]:g} is not internal + switching + "
                                 f"leakage ({parts:g})")
            if name in rows:
                raise InputError(f"{where(path, number)}: instance {name} appears twice")
            rows[name] = (cell, *values)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokens(path, text):
    line, position = 1, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where(path, line)}: cannot read {text[position:position + 20]!r}")
        kind, value = match.lastgroup, match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:].replace("\\", "")
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Netlist:
    """One module of a structural netlist: its ports, and its instances with their pins' nets."""

    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing file")
        self.path = path
        self.inputs = set()
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.aliases = {}
        modules = self.parse(top, list(tokens(path, open(path).read())))
        if top not in modules:
            raise InputError(f"{path}: no module {top} (found {', '.join(sorted(modules)) or 'none'})")
        self.nets = {}
        for instance, pins in self.instances.items():
            for pin, net in pins.items():
                self.nets.setdefault(self.alias(net), []).append((instance, pin))

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def parse(self, top, stream):
        self.stream, self.at, modules = stream, 0, set()
        while self.at < len(self.stream):
            self.expect("module")
            name = self.take("name")
            modules.add(name)
            self.ranges = {}
            self.skip_until(";")
            inside = name == top
            while not self.peek("endmodule"):
                self.statement(inside)
            self.take("name")
        return modules

    def error(self, text):
        line = self.stream[min(self.at, len(self.stream) - 1)][2] if self.stream else 1
        raise InputError(f"{where(self.path, line)}: {text}")

    def peek(self, value=None, kind=None):
        if self.at >= len(self.stream):
            self.error("the file ends inside a module")
        token = self.stream[self.at]
        return (value is None or token[1] == value) and (kind is None or token[0] == kind)

    def take(self, kind=None):
        if self.at >= len(self.stream):
            self.error("the file ends inside a module")
        token = self.stream[self.at]
        if kind and token[0] != kind:
            self.error(f"expected a {kind}, found {token[1]!r}")
        self.at += 1
        return token[1]

    def expect(self, value):
        if not self.peek(value):
            self.error(f"expected {value!r}, found {self.stream[self.at][1]!r}")
        self.at += 1

    def skip_until(self, value):
        while not self.peek(value):
            self.at += 1
        self.at += 1

    def range(self):
        self.expect("[")
        high = int(self.take("number"))
        self.expect(":")
        low = int(self.take("number"))
        self.expect("]")
        return high, low

    def statement(self, inside):
        keyword = self.stream[self.at][1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range() if self.peek("[") else None
            while True:
                name = self.take("name")
                if bits:
                    self.ranges[name] = bits
                if keyword == "input" and inside:
                    self.inputs.update(self.bits(name))
                if self.peek(";"):
                    break
                self.expect(",")
            self.expect(";")
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.expect("=")
            right = self.expression()
            self.expect(";")
            if len(left) != len(right):
                self.error(f"assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                if a is not None and b is not None and inside and self.alias(a) != self.alias(b):
                    self.aliases[self.alias(a)] = self.alias(b)
        else:
            master = self.take("name")
            if self.peek("#"):
                self.error("parameters on an instance")
            name = self.take("name")
            self.expect("(")
            pins = {}
            while not self.peek(")"):
                self.expect(".")
                pin = self.take("name")
                self.expect("(")
                bits = [] if self.peek(")") else self.expression()
                self.expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                if not self.peek(")"):
                    self.expect(",")
            self.expect(")")
            self.expect(";")
            if inside:
                if name in self.instances:
                    self.error(f"instance {name} appears twice")
                self.masters[name] = master
                self.instances[name] = {pin: net for pin, net in pins.items() if net is not None}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """The nets of an expression, most significant first; None for a constant bit."""
        if self.peek("{"):
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek("}"):
                    break
                self.expect(",")
            self.expect("}")
            return bits
        if self.peek(kind="constant"):
            value = self.take()
            width = value.split("'")[0]
            if not width:
                self.error(f"constant {value} without a width")
            return [None] * int(width)
        name = self.take("name")
        if self.peek("["):
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek(":"):
                self.take()
                low = int(self.take("number"))
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return self.bits(name)


def clock_ports(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing file")
    ports = []
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("create_clock"):
            if "get_pins" in line:
                raise InputError(f"{where(path, number)}: a clock on a pin, which this script does not trace")
            if "get_ports" not in line:
                continue  # a virtual clock
            match = re.search(r"\[get_ports\s+\{?\s*([^\]}\s]+)\s*\}?\s*\]", line)
            if not match:
                raise InputError(f"{where(path, number)}: a create_clock without one port")
            ports.append(match.group(1))
    if not ports:
        raise InputError(f"{path}: no create_clock on a port")
    return ports


def kind(master):
    """The kind of a master: register, gate, buffer, physical, logic, sram or block."""
    if not STD_SUFFIX.search(master):
        return "sram" if SRAM.match(master) else "block"
    for name, pattern in (("physical", PHYSICAL), ("gate", CLOCK_GATE), ("register", REGISTER), ("buffer", BUFFER)):
        if pattern.match(master):
            return name
    return "logic"


def trace(netlist, ports, kinds):
    """Buffers and inverters in the fan-out of the clock ports, and for each register whether its clock
    comes through a clock gate and from which port."""
    tree, seen = set(), set()
    front = []
    for port in ports:
        if port not in netlist.inputs:
            raise InputError(f"{netlist.path}: clock port {port} is not an input of the module")
        front.append(netlist.alias(port))
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.nets.get(net, ()):
            follow = {"buffer": (BUFFER_IN, BUFFER_OUT), "gate": (GATE_IN, GATE_OUT)}.get(kinds.get(instance))
            if follow and pin == follow[0]:
                if kinds[instance] == "buffer":
                    tree.add(instance)
                out = netlist.instances[instance].get(follow[1])
                if out is not None:
                    front.append(netlist.alias(out))
    drivers = {}
    for instance, pins in netlist.instances.items():
        follow = {"buffer": (BUFFER_IN, BUFFER_OUT), "gate": (GATE_IN, GATE_OUT)}.get(kinds.get(instance))
        if follow and follow[1] in pins:
            drivers[netlist.alias(pins[follow[1]])] = (instance, follow[0])
    gated = {}
    for instance, master in netlist.masters.items():
        if kinds.get(instance) != "register":
            continue
        net = netlist.instances[instance].get(REGISTER_CLOCK)
        if net is None:
            raise InputError(f"{netlist.path}: register {instance} has no {REGISTER_CLOCK} connection")
        net, behind, steps = netlist.alias(net), False, 0
        while net in drivers and steps < len(drivers) + 1:
            driver, pin = drivers[net]
            behind = behind or kinds[driver] == "gate"
            net = netlist.instances[driver].get(pin)
            if net is None:
                break
            net, steps = netlist.alias(net), steps + 1
        gated[instance] = (behind, net if net in netlist.inputs else "(no clock port)")
    return tree, gated


def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing file")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{where(path, error.lineno)}: {error.msg}") from None
    for key in ("top",):
        if not isinstance(report.get(key), str):
            raise InputError(f"{path}: no {key}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or not math.isfinite(power):
        raise InputError(f"{path}: no figures.power_mw")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report["top"], float(power), notes


def block_power(notes, master, tile_run, path):
    """The power that the level counts for each hardened block: the block's own run, else the report's note."""
    if tile_run:
        return read_report(os.path.join(tile_run, "report.json"))[1], "its own run"
    for note in notes:
        match = re.fullmatch(rf"each {re.escape(master)} counts with the ([\d.]+) mW of its own run", note)
        if match:
            return float(match.group(1)), "the report's note (to 0.01 mW)"
    raise InputError(f"{path}: no power note gives what each {master} counts with (give --tile-run)")


def breakdown(run, ports, tile_run):
    top, power_mw, notes = read_report(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    if ports is None:
        ports = clock_ports(os.path.join(run, "power", "mode.sdc"))
    netlist = Netlist(os.path.join(run, "layout", "final.v"), top)

    kinds = {}
    for name, row in rows.items():
        kinds[name] = kind(row[0])
        in_netlist = name in netlist.masters
        if in_netlist and netlist.masters[name] != row[0]:
            raise InputError(f"{netlist.path}: {name} is a {netlist.masters[name]}, instances.tsv has {row[0]}")
        if not in_netlist and not LAYOUT_ONLY.match(row[0]):
            raise InputError(f"{netlist.path}: no instance {name} of instances.tsv ({row[0]})")
    for name in netlist.masters:
        if name not in rows:
            raise InputError(f"{os.path.join(run, 'power', 'instances.tsv')}: no row for {name} of the netlist")

    tree, gated = trace(netlist, ports, kinds)
    groups = {key: [0, 0.0, 0.0] for key, _ in GROUPS}
    modules = {}
    clocks = {}
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in rows.items():
        what = kinds[name]
        if what == "register":
            behind, root = gated[name]
            group = "registers_gated" if behind else "registers_every_cycle"
            counts = clocks.setdefault(root, [0, 0, 0.0, 0.0])
            counts[0 if behind else 1] += 1
            counts[2 if behind else 3] += total
            module = name.split(".", 1)[0] if "." in name else "(top level)"
            counts = modules.setdefault(module, [0, 0, 0.0, 0.0])
            counts[0] += 1
            counts[2] += total
            if not behind:
                counts[1] += 1
                counts[3] += total
        elif what == "buffer" and name in tree:
            group = "clock_tree"
        elif HOLD_NAME.fullmatch(name.rsplit(".", 1)[-1]) and what in ("buffer", "logic"):
            group = "hold"
        else:
            group = {"gate": "clock_gates", "buffer": "buffers", "logic": "logic", "sram": "srams",
                     "block": "blocks", "physical": "physical"}[what]
        groups[group][0] += 1
        groups[group][1] += total
        groups[group][2] += internal
        leakage += leak

    rows_w = sum(row[4] for row in rows.values())
    groups_w = sum(counts[1] for counts in groups.values())
    if abs(groups_w - rows_w) > SUM_TOLERANCE_W:
        raise InputError(f"the groups add to {groups_w * 1e3:.6f} mW, the instance rows to {rows_w * 1e3:.6f} mW")

    beyond = []
    blocks = sorted({row[0] for name, row in rows.items() if kinds[name] == "block"})
    extra_mw = power_mw - rows_w * 1e3
    for master in blocks:
        count = sum(1 for row in rows.values() if row[0] == master)
        each, source = block_power(notes, master, tile_run, os.path.join(run, "report.json"))
        beyond.append((f"{count} x {master} at {each:.3f} mW, by {source}", count, count * each))
        extra_mw -= count * each
    if blocks or groups["srams"][0] or abs(extra_mw) > 5e-4:
        srams = groups["srams"][0]
        text = "Rest of power_mw (the limits' SRAM additions)"
        if srams:
            text = f"Rest of power_mw (the limits' {extra_mw / srams:.3f} mW for each of {srams} SRAMs)"
        beyond.append((text, None, extra_mw))
    return {"top": top, "power_mw": power_mw, "rows_mw": rows_w * 1e3, "leakage_mw": leakage * 1e3,
            "groups": groups, "modules": modules, "clocks": clocks, "beyond": beyond}


def rst_table(headers, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                        for cell, width, side in zip(cells, widths, align)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def report(result, form):
    total = result["power_mw"]
    group_rows = []
    for key, label in GROUPS:
        count, watts, internal = result["groups"][key]
        if key in ("srams", "blocks") and not count:
            continue
        group_rows.append((label, count, watts * 1e3, watts / (total * 1e-3) * 100, internal * 1e3))
    module_rows = sorted(result["modules"].items(), key=lambda item: -item[1][2])
    out = []
    if form == "tsv":
        out.append("table\tgroup\tcells\tmw\tshare_pct\tinternal_mw")
        for label, count, mw, share, internal in group_rows:
            out.append(f"groups\t{label}\t{count}\t{mw:.6f}\t{share:.3f}\t{internal:.6f}")
        out.append(f"sums\tInstance rows\t\t{result['rows_mw']:.6f}\t{result['rows_mw'] / total * 100:.3f}\t")
        for label, count, mw in result["beyond"]:
            out.append(f"sums\t{label}\t{'' if count is None else count}\t{mw:.6f}\t{mw / total * 100:.3f}\t")
        out.append(f"sums\tpower_mw\t\t{total:.6f}\t100.000\t")
        out.append(f"sums\tLeakage (inside the groups)\t\t{result['leakage_mw']:.6f}\t"
                   f"{result['leakage_mw'] / total * 100:.3f}\t")
        out.append("table\tmodule\tflops\tevery_cycle\tmw\tevery_cycle_mw")
        for module, (flops, every, watts, every_w) in module_rows:
            out.append(f"registers\t{module}\t{flops}\t{every}\t{watts * 1e3:.6f}\t{every_w * 1e3:.6f}")
        out.append("table\tclock\tbehind_gate\tevery_cycle\tbehind_gate_mw\tevery_cycle_mw")
        for clock, (behind, every, behind_w, every_w) in sorted(result["clocks"].items()):
            out.append(f"clocks\t{clock}\t{behind}\t{every}\t{behind_w * 1e3:.6f}\t{every_w * 1e3:.6f}")
        return "\n".join(out)

    rows = [(label, f"{count:,}", f"{mw:.3f}", f"{share:.1f}%", f"{internal:.3f}")
            for label, count, mw, share, internal in group_rows]
    cells = sum(row[1] for row in group_rows)
    rows.append(("Instance rows", f"{cells:,}", f"{result['rows_mw']:.3f}",
                 f"{result['rows_mw'] / total * 100:.1f}%", ""))
    for label, count, mw in result["beyond"]:
        rows.append((label, "" if count is None else f"{count:,}", f"{mw:.3f}", f"{mw / total * 100:.1f}%", ""))
    rows.append(("power_mw of report.json", "", f"{total:.3f}", "100.0%", ""))
    rows.append(("Leakage (inside the groups above)", "", f"{result['leakage_mw']:.3f}",
                 f"{result['leakage_mw'] / total * 100:.2f}%", ""))
    out += rst_table(("Group", "Cells", "mW", "Share", "Internal mW"), rows, "lrrrr")
    out.append("")
    rows = [(module, f"{flops:,}", f"{every:,}", f"{watts * 1e3:.3f}", f"{every_w * 1e3:.3f}")
            for module, (flops, every, watts, every_w) in module_rows]
    flops = sum(item[1][0] for item in module_rows)
    every = sum(item[1][1] for item in module_rows)
    rows.append(("All registers", f"{flops:,}", f"{every:,}", f"{sum(i[1][2] for i in module_rows) * 1e3:.3f}",
                 f"{sum(i[1][3] for i in module_rows) * 1e3:.3f}"))
    out += rst_table(("Module", "Flops", "Clocked every cycle", "mW", "mW clocked every cycle"), rows, "lrrrr")
    out.append("")
    rows = [(clock, f"{behind:,}", f"{behind_w * 1e3:.3f}", f"{every:,}", f"{every_w * 1e3:.3f}")
            for clock, (behind, every, behind_w, every_w) in sorted(result["clocks"].items())]
    out += rst_table(("Clock port", "Behind a gate", "mW", "Clocked every cycle", "mW"), rows, "lrrrr")
    return "\n".join(out)


def comparison(before, after):
    rows = []
    for key, label in GROUPS:
        old = before["groups"][key]
        new = after["groups"][key]
        if key in ("srams", "blocks", "physical") and not old[0] and not new[0]:
            continue
        if key == "physical":
            continue
        rows.append((label, f"{old[0]:,}", f"{new[0]:,}", f"{old[1] * 1e3:.3f}", f"{new[1] * 1e3:.3f}",
                     f"{(new[1] - old[1]) * 1e3:+.3f}"))
    for (label, count, old_mw), (_, _, new_mw) in zip(before["beyond"], after["beyond"]):
        rows.append((label.split(" at ")[0].split(" (")[0], "", "", f"{old_mw:.3f}", f"{new_mw:.3f}",
                     f"{new_mw - old_mw:+.3f}"))
    rows.append(("Leakage (inside the groups)", "", "", f"{before['leakage_mw']:.3f}", f"{after['leakage_mw']:.3f}",
                 f"{after['leakage_mw'] - before['leakage_mw']:+.3f}"))
    rows.append(("power_mw", "", "", f"{before['power_mw']:.3f}", f"{after['power_mw']:.3f}",
                 f"{after['power_mw'] - before['power_mw']:+.3f}"))
    out = rst_table(("Group", "Cells before", "Cells after", "mW before", "mW after", "Change"), rows, "lrrrrr")
    out.append("")
    names = sorted(set(before["modules"]) | set(after["modules"]),
                   key=lambda name: -before["modules"].get(name, [0, 0, 0.0, 0.0])[2])
    rows = []
    for name in names:
        old = before["modules"].get(name, [0, 0, 0.0, 0.0])
        new = after["modules"].get(name, [0, 0, 0.0, 0.0])
        rows.append((name, f"{old[0]:,}", f"{old[1]:,}", f"{new[1]:,}", f"{old[2] * 1e3:.3f}", f"{new[2] * 1e3:.3f}",
                     f"{(new[2] - old[2]) * 1e3:+.3f}"))
    out += rst_table(("Module", "Flops", "Every cycle before", "Every cycle after", "mW before", "mW after",
                      "Change"), rows, "lrrrrrr")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group and by module")
    parser.add_argument("--run", required=True, help="a level's sign-off run folder")
    parser.add_argument("--format", choices=("rst", "tsv"), default="rst")
    parser.add_argument("--clock", action="append", help="a clock port (default: the create_clock ports of power/mode.sdc)")
    parser.add_argument("--tile-run", help="the hardened block's own run folder, for its power_mw at the top")
    parser.add_argument("--before", help="an earlier run folder of the same level, for a before-and-after table")
    parser.add_argument("--before-tile-run", help="the tile's run folder that goes with --before")
    args = parser.parse_args()
    try:
        result = breakdown(args.run, args.clock, args.tile_run)
        if args.before:
            earlier = breakdown(args.before, args.clock, args.before_tile_run)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR power_breakdown: {error}", file=sys.stderr)
        return 1
    if args.before:
        print(comparison(earlier, result))
    else:
        print(report(result, args.format))
    return 0


if __name__ == "__main__":
    sys.exit(main())
