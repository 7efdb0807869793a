# Pins and supply straps of a DEF

import re

STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_def(path, supply_layers=("M8", "M9")):
    """Return the die box, the signal and supply pins, and the supply straps on the given layers, in microns."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]

    # Read every pin with its shapes placed on the die
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        use = re.search(r"\+ USE (\w+)", block).group(1)
        shapes = []
        for port in block.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if placed.group(3) != "N":
                raise SystemExit(f"def: pin {name} has orientation {placed.group(3)}, only N is read")
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                shapes.append((layer, tuple(value / units for value in box)))
        pins[name] = {"direction": direction, "use": use, "shapes": sorted(shapes)}

    # Read the supply straps as rectangles, flush at their ends as special wires are
    straps = {}
    section = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in STRIPE.findall(block):
            if layer not in supply_layers:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            straps.setdefault(net, []).append((layer, tuple(value / units for value in box)))
    for net in straps:
        straps[net] = sorted(set(straps[net]))
    return die, pins, straps


def routing_layers(path):
    """Return the layers of the signal wires and of the supply wires in a DEF."""
    text = open(path).read()
    layers = {}
    for section in ("NETS", "SPECIALNETS"):
        start = text.index(f"\n{section} ")
        body = text[start:text.index(f"\nEND {section}", start)]
        layers[section] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))
    return layers["NETS"], layers["SPECIALNETS"]


def side_of(box, die, reach=0.5):
    """Name the die edge that a pin shape touches, or 'inside'."""
    x1, y1, x2, y2 = box
    if y1 <= die[1] + reach:
        return "south"
    if y2 >= die[3] - reach:
        return "north"
    if x1 <= die[0] + reach:
        return "west"
    if x2 >= die[2] - reach:
        return "east"
    return "inside"
