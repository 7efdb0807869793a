#!/usr/bin/env python3
"""Where the drain's capture registers sit, and which routed nets cross the eastern coalescer column on M6.

Reads a routed DEF and the coalescer SRAM's LEF. The eastern coalescer column is the coalescer bank macros
(u_coal.g_bank[*].u_ram.u_macro) of the largest x; its west and east edges are their placed x and x plus the
macro's width. The drain's capture registers are the components named u_coal.u_drain.capture_word*; each is
counted west of the column (the coalescer channel and beyond), within its x span (north or south of it, since
no cell sits on a macro), or east of it (the egress strip) by its placed x. A net crosses the column when one
of its M6 wires spans the column's middle x at a y within the column's height; such a net is bank read data
when it joins an rd_out pin of a coalescer bank.

Usage: drain_crossing.py ROUTED.def --lef fakeram_256x64.lef [--label NAME]
Prints one 'drain:' line a figure. Exit status 1 when the DEF or LEF lacks what is needed.
"""

import argparse
import re
import sys

BANK = re.compile(r"^u_coal\.g_bank\\\[(\d+)\\\]\.u_ram\.u_macro$")
CAPTURE = re.compile(r"^u_coal\.u_drain\.capture_word")


def fail(message):
    print(f"drain: {message}")
    sys.exit(1)


def macro_width(lef_path, macro):
    """Width in um of MACRO from its LEF."""
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1])
            elif inside and words[:2] == ["END", macro]:
                break
    fail(f"no SIZE of {macro} in {lef_path}")


def read_def(def_path):
    """Units, components and the nets' pins and M6 wires of a routed DEF."""
    units = None
    components = {}
    nets = []
    section = None
    ended = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif words == ["END", "DESIGN"]:
                ended = True
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    if section == "components":
                        name, master = statement[1], statement[2]
                        if "PLACED" in statement or "FIXED" in statement:
                            at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                            components[name] = (master, int(statement[at + 2]), int(statement[at + 3]))
                    else:
                        nets.append(parse_net(statement))
                    statement = []
    if not ended:
        fail(f"{def_path} does not end with END DESIGN")
    if units is None:
        fail(f"{def_path} has no UNITS DISTANCE MICRONS")
    return units, components, nets


def parse_net(words):
    """A net's name, its (instance, pin) pairs and its M6 wires as (x1, y1, x2, y2)."""
    name = words[1]
    pins = []
    wires = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            x_text, y_text = words[index + 1], words[index + 2]
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None and layer == "M6":
                wires.append((last[0], last[1], x, y))
            last = (x, y)
            index += 4 if words[index + 3] == ")" else 5
            continue
        if word in ("RECT", "VIRTUAL", "+", ";") or word.startswith("VIA"):
            if word == "RECT":
                index += 6
                continue
            if word == "+":
                layer = None
        index += 1
    return name, pins, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    units, components, nets = read_def(args.def_path)
    banks = {int(BANK.match(name).group(1)): place for name, place in components.items() if BANK.match(name)}
    if len(banks) < 2:
        fail(f"found {len(banks)} coalescer bank macros in {args.def_path}")
    master = next(iter(banks.values()))[0]
    width = macro_width(args.lef, master)
    column_x = max(place[1] for place in banks.values())
    column = [place for place in banks.values() if place[1] == column_x]
    west = column_x / units
    east = west + width
    middle = (west + east) / 2
    bottom = min(place[2] for place in column) / units
    top = max(place[2] for place in column) / units + macro_height(args.lef, master)

    captures = [place for name, place in components.items() if CAPTURE.match(name)]
    if not captures:
        fail(f"no u_coal.u_drain.capture_word register in {args.def_path}")
    west_count = sum(1 for place in captures if place[1] / units < west)
    east_count = sum(1 for place in captures if place[1] / units >= east)
    inside_count = len(captures) - west_count - east_count

    crossing = 0
    read_data = 0
    for name, pins, wires in nets:
        crosses = any(min(x1, x2) / units <= middle <= max(x1, x2) / units and y1 == y2 and bottom <= y1 / units <= top
                      for x1, y1, x2, y2 in wires)
        if crosses:
            crossing += 1
            if any(BANK.match(instance) and pin.startswith("rd_out") for instance, pin in pins):
                read_data += 1

    label = f"{args.label} " if args.label else ""
    print(f"drain: {label}eastern coalescer column x {west:.3f} to {east:.3f} um, y {bottom:.3f} to {top:.3f} um, "
          f"{len(column)} banks")
    print(f"drain: {label}capture registers {len(captures)}: {west_count} west of the column, {inside_count} within its x span, "
          f"{east_count} east of it")
    print(f"drain: {label}nets crossing the column's middle on M6: {crossing}, {read_data} of them bank read data")


def macro_height(lef_path, macro):
    """Height in um of MACRO from its LEF."""
    with open(lef_path) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[3])
    fail(f"no SIZE of {macro} in {lef_path}")


if __name__ == "__main__":
    main()
