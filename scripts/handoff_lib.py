#!/usr/bin/env python3
# Timing model fix-up

import re
import sys
from bisect import bisect_right

# Arcs whose delays come without the derates, and the side of each; a clock-to-output arc is early where it has an sdf_cond
DELAY_ARCS = {"rising_edge": None, "falling_edge": None, "min_clock_tree_path": "early", "max_clock_tree_path": "late"}
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def read_constraints(sdc_path):
    """Return the early and late derate, the same for cells and nets, and the output load of the constraints."""
    text = open(sdc_path).read()
    derates = {(side, kind): float(value) for kind, side, value in
               re.findall(r"^set_timing_derate -(early|late) -(cell_delay|net_delay) ([\d.]+)\s*$", text, re.M)}
    early = {derates.get(("cell_delay", "early")), derates.get(("net_delay", "early"))}
    late = {derates.get(("cell_delay", "late")), derates.get(("net_delay", "late"))}
    if len(early) != 1 or len(late) != 1 or None in early | late:
        raise SystemExit(f"lib: {sdc_path} must derate cells and nets alike, found {derates}")
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", text, re.M)
    if not load:
        raise SystemExit(f"lib: {sdc_path} sets no load on the outputs")
    return early.pop(), late.pop(), float(load.group(1))


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        port, clock, side, transition, arrival = line.split()
        arrivals[(port, clock, "early" if side == "min" else "late", transition)] = float(arrival)
    return arrivals


def interpolate(points, values, at):
    index = min(max(bisect_right(points, at) - 1, 0), len(points) - 2)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def main(raw_path, arrivals_path, sdc_path, out_path):
    early, late, load = read_constraints(sdc_path)
    derate = {"early": early, "late": late}
    arrivals = read_arrivals(arrivals_path)
    text = open(raw_path).read()
    templates = {name: [[float(value) for value in axis.split(",")] for axis in axes]
                 for name, *axes in re.findall(r'lu_table_template\((\w+)\) \{[^}]*?index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);', text)}
    pins = [(match.start(), match.group(1), float(match.group(2))) for match in
            re.finditer(r'pin\("([^"]+)"\) \{[^{}]*?\n\s*capacitance : (' + NUMBER + ');', text)]
    print(f"lib: {raw_path}, derates {early} early and {late} late, {load} fF on each output")

    # Derate and move the delay tables
    # The model's delay arcs come without the constraints' derates, while its checks carry them. Its late
    # clock-to-output arcs also read up to about 1 ps over the routed block's arrival, so each table is shifted
    # by what it misses at a clock with no slew and the constraints' load.
    counts = {"derated": 0, "moved": 0}
    largest = 0.0

    def fix_block(block, start):
        timing_type = re.search(r"timing_type : (\w+);", block)
        if not timing_type or timing_type.group(1) not in DELAY_ARCS:
            return block
        side = DELAY_ARCS[timing_type.group(1)] or ("early" if "sdf_cond" in block else "late")
        factor = derate[side]
        pin_index = bisect_right([position for position, name, capacitance in pins], start) - 1
        port, capacitance = pins[pin_index][1], pins[pin_index][2]
        clock = re.search(r'related_pin : "([^"]+)";', block)

        def fix_table(match):
            nonlocal largest
            kind, template, values = match.group(1), match.group(2), match.group(3)
            rows = [[float(value) for value in re.findall(NUMBER, row)] for row in values.split('"')[1::2]]
            scaled = [[value * factor for value in row] for row in rows]
            offset = 0.0
            measured = arrivals.get((port, clock.group(1) if clock else "", side, kind.split("_")[1]))
            if kind.startswith("cell_") and measured is not None and template in templates:
                slews, loads = templates[template]
                column = [interpolate(loads, row, capacitance + load) for row in scaled]
                offset = measured - interpolate(slews, column, 0.0)
                counts["moved"] += 1
                largest = max(largest, abs(offset))
            written = ",\\\n ".join('"' + ",".join(f"{value + offset:.2f}" for value in row) + '"' for row in scaled)
            return f"{kind}({template}) {{\n values({written});"

        counts["derated"] += 1
        return re.sub(r"(cell_rise|cell_fall)\((\w+)\) \{\s*values\((.*?)\);", fix_table, block, flags=re.S)

    out = []
    position = 0
    for match in re.finditer(r"\n\s*timing\(\) \{", text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        out.append(text[position:match.start()])
        out.append(fix_block(text[match.start():end + 1], match.start()))
        position = end + 1
    out.append(text[position:])
    if not counts["derated"] or not counts["moved"]:
        raise SystemExit(f"lib: derated {counts['derated']} arcs and moved {counts['moved']} tables, expected both")

    # Say what was changed
    result = "".join(out).replace('  comment : "";', f'  comment : "Delay arcs derated {early} early and {late} late, '
                                  f'clock-to-output tables moved onto the routed arrivals, by scripts/handoff_lib.py";', 1)
    open(out_path, "w").write(result)
    print(f"lib: derated {counts['derated']} arcs, moved {counts['moved']} tables by up to {largest:.2f} ps, into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: handoff_lib.py RAW.lib ARRIVALS.txt CONSTRAINTS.sdc OUT.lib")
    main(*sys.argv[1:])
