#!/usr/bin/env python3
# Register reset cut for the netlist demo

"""Usage: reset_cut.py NETLIST PORT COPY

Writes COPY, a copy of the flat NETLIST in which the register that drives the
output PORT, through buffers and inverters only, loads an undriven net.
"""

import re
import sys

FLOATING_NET = "reset_cut_floating"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PASSING = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")


def fail(text):
    print(f"demo: {text}")
    sys.exit(1)


def main(netlist, port, copy):
    text = open(netlist).read()
    if FLOATING_NET in text:
        fail(f"{netlist} already holds a net named {FLOATING_NET}")

    # Index every cell by the nets that its outputs drive
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "primitive"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append(name)
    print(f"demo: {netlist}, {len(cells)} cells")

    # Walk back from the port through buffers and inverters to one register
    net = port
    passed = []
    while True:
        found = drivers.get(net, [])
        if len(found) != 1:
            fail(f"net {net} on the way to {port} has {len(found)} drivers among the cells, not one")
        name = found[0]
        cell, pins, match = cells[name]
        if PASSING.match(cell) and "A" in pins:
            if len(passed) == 20:
                fail(f"more than 20 buffers and inverters ahead of {port}")
            passed.append(name)
            net = pins["A"]
            continue
        if "CLK" in pins and "D" in pins:
            break
        fail(f"{port} comes from {cell} {name}, which is neither a register, a buffer nor an inverter")
    print(f"demo: {port} comes from {cell} {name}, behind {' and '.join(passed) if passed else 'no buffer'}")

    # Take the register's D input from an undriven net
    body = match.group(0)
    cut, count = re.subn(r"\.D\(\s*" + re.escape(pins["D"]) + r"\s*\)", f".D({FLOATING_NET})", body)
    if count != 1:
        fail(f"{name} has {count} D connections to {pins['D']}, not one")
    start = match.start()
    with open(copy, "w") as out:
        out.write(text[:start] + f" wire {FLOATING_NET};\n" + text[start:].replace(body, cut, 1))
    print(f"demo: {name} loads the undriven net {FLOATING_NET} in place of {pins['D'].strip()}, written to {copy}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
