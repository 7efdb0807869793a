#!/usr/bin/env python3
# Port capacitance and limits of the model against the flat layout

import gzip
import re
import sys
from collections import defaultdict

from handoff_netlist import plain, read_def_netlist

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def block_at(text, start):
    """Return the text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for end in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[opening:end + 1]
    raise SystemExit(f"electrical: unbalanced braces from {start}")


def pin_attributes(body, name):
    """Return the attributes of one pin block that the comparison uses."""
    values = {"pin": name}
    for key in ("direction", "capacitance", "max_capacitance", "max_transition"):
        match = re.search(rf"^\s*{key} : ({NUMBER}|\w+)\s*;", body, re.M)
        if match:
            values[key] = match.group(1) if key == "direction" else float(match.group(1))
    return values


def read_kit_pins(paths, masters):
    """Return the pins of the given cells from the corner's libraries, in fF and ps."""
    pins = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        time_scale = 1000.0 if re.search(r'time_unit : "1ns"', text) else 1.0
        cap_scale = 1000.0 if re.search(r"capacitive_load_unit \(1,\s*pf\)", text, re.I) else 1.0
        default = re.search(rf"default_max_transition : ({NUMBER})", text)
        default = float(default.group(1)) * time_scale if default else None
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if match.group(1) not in masters:
                continue
            cell = block_at(text, match.end())
            for pin_match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", cell):
                values = pin_attributes(block_at(cell, pin_match.end()), pin_match.group(2))
                for key in ("capacitance", "max_capacitance"):
                    if key in values:
                        values[key] *= cap_scale
                if "max_transition" in values:
                    values["max_transition"] *= time_scale
                values.setdefault("max_transition", default)
                pins[(match.group(1), pin_match.group(2))] = values
    return pins


def read_model_pins(path):
    """Return the capacitance and limits of every port of the timing model."""
    text = open(path).read()
    return {match.group(1): pin_attributes(block_at(text, match.end()), match.group(1))
            for match in re.finditer(r'\n\s*pin\("([^"]+)"\)', text)}


def read_spef_wires(path, nets):
    """Return the wire capacitance in fF of the given nets from a SPEF without pin capacitance."""
    text = open(path).read()
    scale = {"PF": 1000.0, "FF": 1.0}[re.search(r"^\*C_UNIT 1 (\w+)", text, re.M).group(1)]
    if '"PIN_CAP NONE"' not in text[:2000]:
        raise SystemExit(f"electrical: {path} does not say that its totals leave out the pins")
    names = {}
    start = text.index("*NAME_MAP")
    for index, name in re.findall(r"^\*(\d+) (\S+)$", text[start:text.index("*D_NET", start)], re.M):
        names[f"*{index}"] = plain(name)
    wires = {}
    for name, total in re.findall(rf"^\*D_NET (\S+) ({NUMBER})", text, re.M):
        net = names.get(name, plain(name))
        if net in nets:
            wires[net] = float(total) * scale
    return wires


def main(model_path, def_path, spef_path, corner, *library_paths):
    masters, pins, ports = read_def_netlist(def_path)
    model = read_model_pins(model_path)
    nets = {ports[port]: port for port in ports}
    members = defaultdict(list)
    for (instance, pin), net in pins.items():
        if net in nets:
            members[net].append((masters[instance], pin))
    kit = read_kit_pins(list(library_paths), {master for pairs in members.values() for master, pin in pairs})
    wires = read_spef_wires(spef_path, set(nets))
    print(f"electrical: {corner} corner, {len(model)} model ports, {len(ports)} port nets in the DEF, "
          f"{len(kit)} kit pins read from {len(library_paths)} libraries")

    # Compare each port with its net in the layout
    worst = {}
    misses = 0
    for port in sorted(ports):
        net = ports[port]
        if port not in model:
            print(f"electrical: MISS {port} has no pin in the model")
            misses += 1
            continue
        view = model[port]
        attached = []
        for master, pin in members[net]:
            key = (master, pin) if (master, pin) in kit else (master, re.sub(r"\[\d+\]$", "", pin))
            if key not in kit:
                print(f"electrical: MISS {port} reaches {master}/{pin}, which the corner's libraries lack")
                misses += 1
                continue
            attached.append(kit[key])
        loads = [values for values in attached if values.get("direction") == "input"]
        drivers = [values for values in attached if values.get("direction") == "output"]
        flat = {"capacitance": wires.get(net, 0.0) + sum(values.get("capacitance", 0.0) for values in loads)}
        if view.get("direction") == "input":
            limits = [values["max_transition"] for values in loads if values.get("max_transition") is not None]
            if limits:
                flat["max_transition"] = min(limits)
        elif drivers:
            flat["max_transition"] = drivers[0].get("max_transition")
            flat["max_capacitance"] = drivers[0].get("max_capacitance")
        kind = "clock" if port in ("mc_clk", "lane0_clk", "lane1_clk", "hclk") else view.get("direction", "none")
        for key, value in flat.items():
            if value is None:
                continue
            if key not in view:
                print(f"electrical: MISS {port} has no {key} in the model, {value:.4f} flat")
                misses += 1
                continue
            difference = view[key] - value
            group = (kind, key)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, value, view[key])

    # Print the largest difference of each kind
    # Capacitance must agree within 0.01 fF, and a limit may only be tighter in the model than flat.
    for (kind, key), (difference, port, flat_value, model_value) in sorted(worst.items()):
        over = abs(difference) > 0.01 if key == "capacitance" else difference > 0.01
        misses += over
        print(f"electrical: {corner} {kind:7s} {key:16s} flat {flat_value:9.4f} model {model_value:9.4f} "
              f"difference {difference:8.4f} at {port}{' OVER' if over else ''}")
    print(f"electrical: {corner} {misses} differences")
    return misses


if __name__ == "__main__":
    if len(sys.argv) < 6:
        raise SystemExit("usage: handoff_port_electrical.py MODEL.lib LAYOUT.def LAYOUT.spef CORNER LIBRARY...")
    sys.exit(1 if main(*sys.argv[1:]) else 0)
