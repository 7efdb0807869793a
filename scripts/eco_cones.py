#!/usr/bin/env python3
# Logic cones of a functional ECO

"""Take the logic cones of the changed endpoints from the patched netlist.

Usage: eco_cones.py PATCHED_NETLIST ENDPOINTS CELL_LEF... > PATCH_TCL

The endpoints file names registers (by instance name up to the first bracket
or dollar sign) and output port bits whose next state the change alters, or
that it adds. Each cone is followed back to registers, input ports and
macros, which the routed database already holds under the same names. The
result is a Tcl file of lists that flow/eco_patch.tcl reads: the cone cells
with their connections, the leaves to find in the database, the endpoints,
and for each register the registers that share its clock net.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path):
    text = open(path).read()
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # Split a bus of a macro pin, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            else:
                pins[pin] = net
        cells.append((master, name.lstrip("\\"), pins))
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco: the patched netlist holds assign statements, which this script does not follow")
    return inputs, outputs, cells


def base_name(instance):
    return re.split(r"[\[$]", instance, maxsplit=1)[0]


def expand_output(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, endpoints_file = sys.argv[1], sys.argv[2]
    directions = read_directions(sys.argv[3:])
    inputs, outputs, cells = read_netlist(netlist)

    # Index drivers and clock loads
    driver = {}
    clock_loads = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if not net:
                continue
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"eco: no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                driver[net] = (index, pin)
            if pin == "CLK" and master.startswith(("DFF", "SDF")):
                clock_loads.setdefault(net, []).append(name)

    # Read the endpoints
    registers, ports = [], []
    for line in open(endpoints_file):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            found = [index for index, (master, name, _) in enumerate(cells)
                     if base_name(name) == words[1] and SEQUENTIAL.match(master)]
            if not found:
                sys.exit(f"eco: no register {words[1]} in {netlist}")
            registers.extend(found)
        elif words[0] == "output" and len(words) == 2:
            for bit in expand_output(words[1]):
                if bit not in outputs:
                    sys.exit(f"eco: no output {bit} in {netlist}")
                ports.append(bit)
        else:
            sys.exit(f"eco: cannot read endpoint line: {line.strip()}")

    # Follow each cone back to registers, ports and macros
    cone, leaves = [], {}
    seen = set()
    stack = [cells[index][2]["D"] for index in registers] + ports
    while stack:
        net = stack.pop()
        if net in seen or net in leaves:
            continue
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if re.fullmatch(r"1'b[01]", net):
            sys.exit(f"eco: constant {net} in a cone, which this script does not map")
        if net not in driver:
            sys.exit(f"eco: net {net} has no driver")
        index, pin = driver[net]
        master, name, pins = cells[index]
        if SEQUENTIAL.match(master):
            leaves[net] = ("pin", name, pin)
            continue
        seen.add(net)
        if index not in cone:
            cone.append(index)
            for other_pin, other_net in pins.items():
                if directions[(master, other_pin)] == "INPUT" and other_net:
                    stack.append(other_net)

    # Write the patch as Tcl lists
    print(f"# Generated by scripts/eco_cones.py from {netlist} and {endpoints_file}; do not edit")
    print(f"# {len(cone)} cone cells, {len(registers)} registers, {len(ports)} output bits, {len(leaves)} leaves")
    print("set patch_cells {")
    for index in sorted(cone):
        master, name, pins = cells[index]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()) if net)
        print(f"    {{{tcl_word(name)} {master} {{{connections}}}}}")
    print("}")
    print("set patch_leaves {")
    for net, (kind, obj, pin) in sorted(leaves.items()):
        print(f"    {{{tcl_word(net)} {kind} {tcl_word(obj)} {pin or '{}'}}}")
    print("}")
    print("set patch_registers {")
    for index in registers:
        master, name, pins = cells[index]
        siblings = [other for other in clock_loads.get(pins.get("CLK", ""), []) if other != name]
        print(f"    {{{tcl_word(name)} {master} {tcl_word(pins['D'])} {tcl_word(pins.get('QN', ''))} "
              f"{{{' '.join(tcl_word(other) for other in siblings)}}}}}")
    print("}")
    print("set patch_outputs {")
    for bit in ports:
        print(f"    {{{tcl_word(bit)} {tcl_word(bit)}}}")
    print("}")
    print(f"eco: {len(cone)} cone cells, {len(registers)} registers, {len(ports)} output bits, "
          f"{len(leaves)} leaves", file=sys.stderr)


if __name__ == "__main__":
    main()
