#!/usr/bin/env python3
# Hand-off netlist against the DEF

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*)\)")


def plain(name):
    """Drop the escapes of a DEF name and the marks of a Verilog escaped name."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_def_netlist(path):
    """Return each component's master and each connected instance pin's net, from a DEF."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    masters = {plain(name): master for name, master in re.findall(r"^    - (\S+) (\S+)", section, re.M)}
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    pins = {}
    ports = {}
    for block in section.split("\n    - ")[1:]:
        head = re.split(r"\s\+ ", block, maxsplit=1)[0]
        name, _, rest = head.partition(" ")
        net = plain(name)
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
            if instance == "PIN":
                ports[plain(pin)] = net
            else:
                pins[(plain(instance), plain(pin))] = net
    return masters, pins, ports


def read_verilog_netlist(path):
    """Return each instance's master and each connected instance pin's net, from a flat Verilog netlist."""
    text = open(path).read()
    masters = {}
    pins = {}
    constants = 0
    for master, name, body in INSTANCE.findall(text):
        instance = plain(name)
        masters[instance] = master
        for pin, value in CONNECTION.findall(body):
            value = value.strip()
            if not value:
                continue
            bits = [bit.strip() for bit in value.strip("{}").split(",")] if value.startswith("{") else [value]
            for index, bit in enumerate(bits):
                key = (instance, f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 or value.startswith("{") else pin)
                if re.match(r"\d+'[bh]", bit):
                    constants += 1
                    continue
                pins[key] = plain(bit)
    return masters, pins, constants


def main(netlist_path, def_path):
    def_masters, def_pins, def_ports = read_def_netlist(def_path)
    verilog_masters, verilog_pins, constants = read_verilog_netlist(netlist_path)
    print(f"netlist: {len(def_masters)} components and {len(def_pins)} connected pins in the DEF, "
          f"{len(verilog_masters)} instances and {len(verilog_pins)} connected pins in the netlist")
    misses = 0

    # Compare the instances and their masters
    for name in sorted(set(def_masters) - set(verilog_masters))[:20]:
        print(f"netlist: MISS {name} ({def_masters[name]}) in the DEF only")
    for name in sorted(set(verilog_masters) - set(def_masters))[:20]:
        print(f"netlist: MISS {name} ({verilog_masters[name]}) in the netlist only")
    changed = sorted(name for name in set(def_masters) & set(verilog_masters) if def_masters[name] != verilog_masters[name])
    for name in changed[:20]:
        print(f"netlist: MISS {name} is {def_masters[name]} in the DEF, {verilog_masters[name]} in the netlist")
    misses += len(set(def_masters) ^ set(verilog_masters)) + len(changed)
    counts = Counter(verilog_masters.values())
    print(f"netlist: {len(set(def_masters) & set(verilog_masters))} instances in both, of {len(counts)} masters, "
          f"{len(changed)} with another master")

    # Compare every connected pin
    only_def = sorted(set(def_pins) - set(verilog_pins))
    only_verilog = sorted(set(verilog_pins) - set(def_pins))
    moved = sorted(key for key in set(def_pins) & set(verilog_pins) if def_pins[key] != verilog_pins[key])
    for instance, pin in only_def[:20]:
        print(f"netlist: MISS {instance}/{pin} on {def_pins[(instance, pin)]} in the DEF only")
    for instance, pin in only_verilog[:20]:
        print(f"netlist: MISS {instance}/{pin} on {verilog_pins[(instance, pin)]} in the netlist only")
    for instance, pin in moved[:20]:
        print(f"netlist: MISS {instance}/{pin} on {def_pins[(instance, pin)]} in the DEF, "
              f"{verilog_pins[(instance, pin)]} in the netlist")
    misses += len(only_def) + len(only_verilog) + len(moved)
    print(f"netlist: {len(set(def_pins) & set(verilog_pins)) - len(moved)} pins on the same net, {len(moved)} on another, "
          f"{len(only_def)} in the DEF only, {len(only_verilog)} in the netlist only, {constants} tied to a constant")

    # Compare the nets on the ports
    header = open(netlist_path).read(200000)
    port_names = set()
    for width, names in re.findall(r"^ (?:input|output|inout) +(?:\[(\d+):0\] )?(\w+);", header, re.M):
        port_names |= {f"{names}[{bit}]" for bit in range(int(width) + 1)} if width else {names}
    for name in sorted(set(def_ports) ^ port_names)[:20]:
        print(f"netlist: MISS port {name} in the {'DEF' if name in def_ports else 'netlist'} only")
    renamed = sorted(name for name in set(def_ports) & port_names if def_ports[name] != name)
    for name in renamed[:20]:
        print(f"netlist: MISS port {name} on the net {def_ports[name]} in the DEF")
    misses += len(set(def_ports) ^ port_names) + len(renamed)
    print(f"netlist: {len(port_names)} port bits, {len(set(def_ports) ^ port_names)} in one file only, {len(renamed)} on a net of another name")
    print(f"netlist: {misses} differences")
    return misses


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_netlist.py NETLIST.v LAYOUT.def")
    sys.exit(1 if main(*sys.argv[1:]) else 0)
