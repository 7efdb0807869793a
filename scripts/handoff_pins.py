#!/usr/bin/env python3
# Abstract LEF pins against the DEF

import re
import sys
from collections import defaultdict

from handoff_def import read_def, routing_layers, side_of

# The abstract blocks the signal layers and leaves M8 and M9 to the supply pins
OBSTRUCTION_LAYERS = {f"M{level}" for level in range(1, 8)}


def read_lef(path):
    """Return the size, and each pin's direction, use and shapes, from an abstract LEF."""
    text = open(path).read()
    size = tuple(float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.split("\n"):
            layer_match = re.match(r"\s+LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect_match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect_match:
                shapes.append((layer, tuple(round(float(value), 4) for value in rect_match.groups())))
        pins[name] = {"direction": direction, "use": use, "shapes": sorted(shapes)}
    return size, pins


def read_obstructions(path):
    """Return the obstruction rectangles of an abstract LEF by layer."""
    text = open(path).read()
    body = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructions = defaultdict(list)
    layer = None
    for line in body.group(1).split("\n") if body else []:
        layer_match = re.match(r"\s+LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect_match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect_match:
            obstructions[layer].append(tuple(round(float(value), 4) for value in rect_match.groups()))
    return obstructions


def covered_area(boxes, die):
    """Return the area of the die that a set of rectangles covers, by sweeping over x."""
    clipped = [(max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3])) for x1, y1, x2, y2 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def compare_obstructions(lef_path, def_path, die):
    """Check that the obstructions cover the die on every signal layer that the DEF routes, and nowhere else."""
    obstructions = read_obstructions(lef_path)
    signal_layers, supply_layers = routing_layers(def_path)
    misses = 0
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in sorted(set(obstructions) - OBSTRUCTION_LAYERS):
        print(f"obs: MISS obstruction on {layer}, outside the signal layers M1 to M7")
        misses += 1
    for layer in sorted(OBSTRUCTION_LAYERS | signal_layers):
        boxes = obstructions.get(layer, [])
        outside = [box for box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        share = covered_area(boxes, die) / die_area
        if layer not in OBSTRUCTION_LAYERS:
            print(f"obs: MISS the DEF routes signals on {layer}, which the abstract leaves open")
            misses += 1
        elif abs(share - 1.0) > 1e-9 or outside:
            print(f"obs: MISS {layer} covers {100 * share:.3f}% of the die with {len(boxes)} rectangles, {len(outside)} outside it")
            misses += 1
        else:
            print(f"obs: {layer} covers the die with {len(boxes)} rectangles")
    print(f"obs: signal wires of the DEF on {' '.join(sorted(signal_layers))}, supply wires on {' '.join(sorted(supply_layers))}")
    return misses


def bus_ranges(names):
    """Write pin names as bus ranges, such as haddr[0:11]."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    words = singles + [f"{bus}[{min(bits)}:{max(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"
                       for bus, bits in buses.items()]
    return sorted(words)


def main(lef_path, def_path):
    size, lef_pins = read_lef(lef_path)
    die, def_pins, straps = read_def(def_path)
    misses = 0

    # Compare the outline
    if (round(die[2] - die[0], 4), round(die[3] - die[1], 4)) != size:
        print(f"pins: MISS outline {size} in the LEF, {die} in the DEF")
        misses += 1
    print(f"pins: outline {size[0]} x {size[1]} um in both")

    # Compare names, directions and shapes of every signal pin
    lef_names = set(lef_pins)
    def_names = set(def_pins)
    for name in sorted(def_names - lef_names):
        print(f"pins: MISS {name} in the DEF only")
        misses += 1
    for name in sorted(lef_names - def_names):
        print(f"pins: MISS {name} in the LEF only")
        misses += 1
    sides = defaultdict(list)
    compared = 0
    for name in sorted(lef_names & def_names):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        def_shapes = [(layer, tuple(round(value, 4) for value in box)) for layer, box in def_pin["shapes"]]
        if lef_pin["direction"] != def_pin["direction"]:
            print(f"pins: MISS {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
            misses += 1
        if lef_pin["shapes"] != sorted(def_shapes):
            print(f"pins: MISS {name} shapes {lef_pin['shapes']} in the LEF, {def_shapes} in the DEF")
            misses += 1
        for layer, box in lef_pin["shapes"]:
            sides[(side_of(box, die), layer)].append(name)
        compared += 1
    print(f"pins: {compared} signal pins compared by name, direction, layer and rectangle")

    # Compare the supply pins with the M8 and M9 straps
    for net in ("VDD", "VSS"):
        lef_shapes = lef_pins.get(net, {"shapes": []})["shapes"]
        strap_shapes = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in straps.get(net, []))
        if lef_shapes != strap_shapes:
            print(f"pins: MISS {net} has {len(lef_shapes)} shapes in the LEF, {len(strap_shapes)} straps in the DEF")
            misses += 1
        def_m9 = sorted((layer, tuple(round(value, 4) for value in box)) for layer, box in def_pins[net]["shapes"])
        if not set(def_m9) <= set(lef_shapes):
            print(f"pins: MISS {net}'s DEF pins are not all among its LEF shapes")
            misses += 1
        counts = defaultdict(int)
        for layer, box in lef_shapes:
            counts[layer] += 1
        print(f"pins: {net} " + ", ".join(f"{count} straps on {layer}" for layer, count in sorted(counts.items()))
              + f", DEF pins on {', '.join(sorted({layer for layer, box in def_m9}))}")

    # Compare the obstructions with the routed layers
    misses += compare_obstructions(lef_path, def_path, die)

    # List the signal pins by side and layer
    for (side, layer), names in sorted(sides.items()):
        print(f"side: {side} {layer} {len(names)} {' '.join(bus_ranges(names))}")
    print(f"pins: {misses} differences")
    return misses


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_pins.py ABSTRACT.lef LAYOUT.def")
    sys.exit(1 if main(*sys.argv[1:]) else 0)
