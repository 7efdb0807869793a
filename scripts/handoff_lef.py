#!/usr/bin/env python3
# Abstract LEF fix-up

import re
import sys

from handoff_def import read_def

ROUTING_OBSTRUCTIONS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")


def supply_pin(net, use, straps):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        boxes = [box for strap_layer, box in straps if strap_layer == layer]
        if not boxes:
            raise SystemExit(f"lef: {net} has no strap on {layer}")
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;" for box in boxes]
    lines += ["    END", f"  END {net}"]
    return lines


def main(raw_path, def_path, out_path):
    die, pins, straps = read_def(def_path, SUPPLY_LAYERS)
    lines = open(raw_path).read().split("\n")
    print(f"lef: {raw_path}, {sum(1 for line in lines if line.startswith('  PIN '))} pins")

    # Put the M8 and M9 straps in place of the supply pins
    out = []
    index = 0
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    while index < len(lines):
        line = lines[index]
        match = re.match(r"  PIN (\S+)$", line)
        if match and match.group(1) in supplies:
            net = match.group(1)
            while lines[index] != f"  END {net}":
                index += 1
            out += supply_pin(net, supplies[net], straps.get(net, []))
            print(f"lef: {net} on {len(straps[net])} straps of M8 and M9")
            index += 1
            continue

        # Keep the obstructions on M1 to M7 only
        # Implant layers say nothing to a router, and M8 and M9 are covered by the supply pins.
        if line == "  OBS":
            out.append(line)
            index += 1
            layer = None
            seen = set()
            while lines[index] != "  END":
                layer_match = re.match(r"\s+LAYER (\S+) ;", lines[index])
                if layer_match:
                    layer = layer_match.group(1)
                if layer in ROUTING_OBSTRUCTIONS:
                    out.append(lines[index])
                    seen.add(layer)
                index += 1
            missing = [layer for layer in ROUTING_OBSTRUCTIONS if layer not in seen]
            if missing:
                raise SystemExit(f"lef: no obstruction on {' '.join(missing)}")
            print(f"lef: obstructions on {' '.join(ROUTING_OBSTRUCTIONS)}")
        out.append(lines[index])
        index += 1

    # Say what was rewritten
    out.insert(1, "# Supply pins and obstructions rewritten by scripts/handoff_lef.py from the DEF's M8 and M9 straps")
    open(out_path, "w").write("\n".join(out))
    print(f"lef: wrote {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: handoff_lef.py RAW.lef LAYOUT.def OUT.lef")
    main(*sys.argv[1:])
