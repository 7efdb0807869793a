#!/usr/bin/env python3
# Port timing of the model against the flat layout

import re
import sys
from collections import defaultdict

COLUMNS = ("setup", "hold", "bounded")


def read_ports(path):
    """Return each port's direction and its worst setup, hold and bounded slack.

    Setup is the worst over every group, bounded paths included, since timers differ in the group they give a
    path under set_max_delay from a port."""
    rows = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        name, direction, setup, hold, bounded = line.split()
        numbers = [float(value) for value in (setup, bounded) if value != "none"]
        setup = f"{min(numbers):.2f}" if numbers else "none"
        rows[name] = (direction, [setup, hold, bounded])
    return rows


def main(flat_path, model_path, corner, limit_ps=0.5, limit_pct=1.0):
    flat = read_ports(flat_path)
    model = read_ports(model_path)
    if set(flat) != set(model):
        raise SystemExit(f"ports: the views have different ports: {sorted(set(flat) ^ set(model))}")

    # Group the ports by bus and take the largest difference of each column
    groups = defaultdict(lambda: {column: None for column in COLUMNS})
    untimed = defaultdict(list)
    misses = 0
    for name in sorted(flat):
        direction, flat_slacks = flat[name]
        model_slacks = model[name][1]
        group = re.sub(r"\[\d+\]$", "", name)
        for column, flat_value, model_value in zip(COLUMNS, flat_slacks, model_slacks):
            if column == "bounded" and "none" in (flat_value, model_value):
                continue
            if flat_value == "none" or model_value == "none":
                if flat_value != model_value:
                    print(f"ports: MISS {corner} {name} {column} is {flat_value} flat and {model_value} in the model")
                    misses += 1
                else:
                    untimed[column].append(name)
                continue
            difference = float(model_value) - float(flat_value)
            worst = groups[group][column]
            if worst is None or abs(difference) > abs(worst[0]):
                groups[group][column] = (difference, name, float(flat_value), float(model_value))

    # Print one line for each group and column, marking differences over both limits
    for group, columns in sorted(groups.items()):
        for column, worst in columns.items():
            if worst is None:
                continue
            difference, name, flat_value, model_value = worst
            over = abs(difference) > limit_ps and abs(difference) > limit_pct / 100 * abs(flat_value)
            misses += over
            print(f"ports: {corner} {group:16s} {column:7s} flat {flat_value:9.2f} model {model_value:9.2f} "
                  f"difference {difference:8.2f} ps at {name}{' OVER' if over else ''}")
    for column, names in sorted(untimed.items()):
        print(f"ports: {corner} {column} untimed in both views: {len(names)} ports")
    print(f"ports: {corner} {misses} differences over {limit_ps} ps and {limit_pct}%")
    return misses


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: handoff_port_diff.py FLAT.txt MODEL.txt CORNER")
    sys.exit(1 if main(*sys.argv[1:]) else 0)
