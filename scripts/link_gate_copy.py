#!/usr/bin/env python3
"""Write a copy of a synthesized top netlist in which one link input of tile 0 passes a gate.

The copy drives the pin through a two-input AND cell whose inputs both take the register's net, so
the function is unchanged and only the structure breaks the flop-to-flop rule; the link register
check must fail on it, on that pin's group alone.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="u_tile_0")
    parser.add_argument("--pin", default="ring_in_update")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_L")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r'\bbce_tile\s+' + re.escape(args.instance) + r'\s*\(', text)
    if not start:
        sys.exit(f"instance {args.instance} not found")
    end = text.index(");", start.end())
    body = text[start.end():end]
    connection = re.search(r'\.' + re.escape(args.pin) + r'\(\s*([^\s(){},]+)\s*\)', body)
    if not connection:
        sys.exit(f"pin {args.pin} of {args.instance} is not connected to one net")
    net = connection.group(1)
    body = body[:connection.start()] + f".{args.pin}(link_gate_copy_net)" + body[connection.end():]
    gate = (f"  wire link_gate_copy_net;\n  {args.cell} link_gate_copy (\n    .Y(link_gate_copy_net),\n"
            f"    .A({net}),\n    .B({net})\n  );\n")
    text = text[:start.start()] + gate + text[start.start():start.end()] + body + text[end:]
    sys.stdout.write(text)
    print(f"{args.instance}.{args.pin}: {net} through {args.cell}", file=sys.stderr)


if __name__ == "__main__":
    main()
