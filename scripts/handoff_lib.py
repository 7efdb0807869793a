#!/usr/bin/env python3
# Timing model fix-up

import re
import sys
from bisect import bisect_right

# Arcs whose delays come without the derates, and the side of each; a clock-to-output arc is early where it has an sdf_cond
DELAY_ARCS = {"rising_edge": None, "falling_edge": None, "min_clock_tree_path": "early", "max_clock_tree_path": "late"}
# Input checks, which carry the derates already
CHECK_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}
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


def read_limits(path):
    """Return the flat block's output arrivals and input checks, keyed by port, clock, kind and transition."""
    limits = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        port, clock, kind, transition, value = line.split()
        kind = {"min": "early", "max": "late"}.get(kind, kind)
        limits[(port, clock, kind, transition)] = float(value)
    return limits


def interpolate(points, values, at):
    index = min(max(bisect_right(points, at) - 1, 0), len(points) - 2)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def main(raw_path, limits_path, sdc_path, out_path, note=""):
    early, late, load = read_constraints(sdc_path)
    derate = {"early": early, "late": late}
    limits = read_limits(limits_path)
    text = open(raw_path).read()
    templates = {name: [[float(value) for value in axis.split(",")] for axis in axes]
                 for name, *axes in re.findall(r'lu_table_template\((\w+)\) \{[^}]*?index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);', text)}
    pins = [(match.start(), match.group(1), float(match.group(2))) for match in
            re.finditer(r'pin\("([^"]+)"\) \{[^{}]*?\n\s*capacitance : (' + NUMBER + ');', text)]
    print(f"lib: {raw_path}, derates {early} early and {late} late, {load} fF on each output")

    # Derate the delay tables and move every table onto the flat timing
    # The model's delay arcs come without the constraints' derates, while its checks carry them. The router's timer
    # also reads some cells' arcs differently from the sign-off timer, so each clock-to-output table is shifted by
    # what it misses against the flat arrival at a clock with no slew and the constraints' load, and each setup and
    # hold table by what it misses against the flat check at no slew on the clock and the data.
    counts = {"derated": 0, "moved": 0, "checks": 0}
    largest = {"delay": 0.0, "check": 0.0}
    used = set()

    def fix_block(block, start):
        timing_type = re.search(r"timing_type : (\w+);", block)
        if not timing_type or timing_type.group(1) not in DELAY_ARCS | CHECK_ARCS:
            return block
        pin_index = bisect_right([position for position, name, capacitance in pins], start) - 1
        port, capacitance = pins[pin_index][1], pins[pin_index][2]
        clock = re.search(r'related_pin : "([^"]+)";', block)
        clock = clock.group(1) if clock else ""

        # Move a check onto the flat requirement
        if timing_type.group(1) in CHECK_ARCS:
            check = CHECK_ARCS[timing_type.group(1)]

            def fix_check(match):
                kind, template, values = match.group(1), match.group(2), match.group(3)
                key = (port, clock, check, kind.split("_")[0])
                if key not in limits or template not in templates:
                    return match.group(0)
                rows = [[float(value) for value in re.findall(NUMBER, row)] for row in values.split('"')[1::2]]
                clock_slews, data_slews = templates[template]
                column = [interpolate(data_slews, row, 0.0) for row in rows]
                offset = limits[key] - interpolate(clock_slews, column, 0.0)
                counts["checks"] += 1
                largest["check"] = max(largest["check"], abs(offset))
                used.add(key)
                written = ",\\\n ".join('"' + ",".join(f"{value + offset:.2f}" for value in row) + '"' for row in rows)
                return f"{kind}({template}) {{\n values({written});"

            return re.sub(r"(rise_constraint|fall_constraint)\((\w+)\) \{\s*values\((.*?)\);", fix_check, block, flags=re.S)

        # Derate a delay arc and move a clock-to-output table onto the flat arrival
        side = DELAY_ARCS[timing_type.group(1)] or ("early" if "sdf_cond" in block else "late")
        factor = derate[side]

        def fix_table(match):
            kind, template, values = match.group(1), match.group(2), match.group(3)
            rows = [[float(value) for value in re.findall(NUMBER, row)] for row in values.split('"')[1::2]]
            scaled = [[value * factor for value in row] for row in rows]
            offset = 0.0
            key = (port, clock, side, kind.split("_")[1])
            if kind.startswith("cell_") and key in limits and template in templates:
                slews, loads = templates[template]
                column = [interpolate(loads, row, capacitance + load) for row in scaled]
                offset = limits[key] - interpolate(slews, column, 0.0)
                counts["moved"] += 1
                largest["delay"] = max(largest["delay"], abs(offset))
                used.add(key)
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
    if not counts["derated"] or not counts["moved"] or not counts["checks"]:
        raise SystemExit(f"lib: derated {counts['derated']} arcs, moved {counts['moved']} delay tables and "
                         f"{counts['checks']} check tables, expected all three")

    # List the flat figures that no table took
    unused = sorted(set(limits) - used)
    for port, clock, kind, transition in unused:
        print(f"lib: no table for {port} {clock} {kind} {transition}")

    # Say what was changed
    result = "".join(out).replace('  comment : "";', f'  comment : "Delay arcs derated {early} early and {late} late, '
                                  f'clock-to-output and check tables moved onto the flat routed timing, by scripts/handoff_lib.py'
                                  f'{". " + note if note else ""}";', 1)
    open(out_path, "w").write(result)
    print(f"lib: derated {counts['derated']} arcs, moved {counts['moved']} delay tables by up to {largest['delay']:.2f} ps "
          f"and {counts['checks']} check tables by up to {largest['check']:.2f} ps, {len(unused)} flat figures unused, "
          f"into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        raise SystemExit("usage: handoff_lib.py RAW.lib LIMITS.txt CONSTRAINTS.sdc OUT.lib [NOTE]")
    main(*sys.argv[1:])
