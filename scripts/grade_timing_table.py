#!/usr/bin/env python3
"""Grade timing tables"""

import argparse
import csv
import os
import sys
from collections import defaultdict

NAMES_SHOWN = 5


def read_table(path, delimiter):
    """Rows of a table written by the timing script, without its first comment line."""
    with open(path, newline="") as handle:
        first = handle.readline()
        if not first.startswith("# Written by scripts/grade_timing.tcl"):
            raise SystemExit(f"table: {path} was not written by scripts/grade_timing.tcl")
        return list(csv.DictReader(handle, delimiter=delimiter)), first.split(":", 1)[1].strip()


def group_lines(folder):
    """Lines of one mode's groups, with their endpoint names."""
    endpoints, source = read_table(os.path.join(folder, "endpoints.csv"), ",")
    names, _ = read_table(os.path.join(folder, "groups.tsv"), "\t")
    lines = []

    # Count by clock
    clocks = defaultdict(list)
    for row in endpoints:
        clocks[row["clock"]].append(float(row["slack_ps"]))
    mode = os.path.basename(folder).split("_")[0]
    if not clocks:
        lines.append(f"  {mode:5} no endpoint short of zero")
    for clock, slacks in sorted(clocks.items()):
        lines.append(f"  {mode:5} {clock:9} {len(slacks):6d} endpoints, worst {min(slacks):7.1f}, total {sum(slacks):9.1f}")

    # Count by clock, unit and kind
    groups = defaultdict(list)
    for row in names:
        groups[(row["clock"], row["unit"], row["kind"])].append(row)
    ranked = sorted(groups.items(), key=lambda item: min(float(row["worst_slack_ps"]) for row in item[1]))
    table = []
    for (clock, unit, kind), rows in ranked:
        count = sum(int(row["endpoints"]) for row in rows)
        worst = min(float(row["worst_slack_ps"]) for row in rows)
        table.append(f"  {mode:5} {clock:9} {unit:12} {kind:18} {count:6d} {worst:8.1f}")
    return source, lines, table, ranked


def name_lines(mode, ranked):
    """The endpoint names of every group, each with its worst path."""
    lines = []
    for (clock, unit, kind), rows in ranked:
        rows = sorted(rows, key=lambda row: float(row["worst_slack_ps"]))
        count = sum(int(row["endpoints"]) for row in rows)
        lines.append(f"  {mode} {clock} {unit}, {kind}: {count} endpoints")
        for row in rows[:NAMES_SHOWN]:
            lines.append(f"    {row['endpoint_name']}: {row['endpoints']}, worst {float(row['worst_slack_ps']):.1f} "
                         f"from {row['startpoint']}")
            lines.append(f"      launch {row['launch_ps']}, start {row['start_ps']}, capture {row['capture_ps']}, "
                         f"check {row['check_ps']}; {row['levels']} cells {row['cells_ps']} ({row['buffers']} buffers "
                         f"{row['buffers_ps']}, {row['hold_buffers']} hold buffers {row['hold_ps']}), wires {row['wires_ps']}")
            lines.append(f"      widest net {row['widest_net']} to {row['widest_loads']} inputs; largest {row['largest_cells']}")
        rest = rows[NAMES_SHOWN:]
        if rest:
            lines.append(f"    {len(rest)} more names with {sum(int(row['endpoints']) for row in rest)} endpoints, "
                         f"worst {float(rest[0]['worst_slack_ps']):.1f}")
    return lines


def path_group_lines(folder):
    """The worst path of every path group of one mode, short or not."""
    path = os.path.join(folder, "path_groups.tsv")
    rows, _ = read_table(path, "\t")
    mode = os.path.basename(folder).split("_")[0]
    margins = [name for name in rows[0] if name.startswith("under_")] if rows else []
    lines = []
    for row in rows:
        counts = " ".join(f"{int(row[name]):6d}" for name in margins)
        lines.append(f"  {mode:5} {row['path_group']:11} {float(row['worst_slack_ps']):8.1f} {counts}  {row['endpoint']}")
    return margins, lines


def crossing_lines(folder):
    """The bounded paths of one mode."""
    path = os.path.join(folder, "crossings.tsv")
    if not os.path.exists(path):
        return []
    rows, _ = read_table(path, "\t")
    mode = os.path.basename(folder).split("_")[0]
    lines = []
    for row in sorted(rows, key=lambda row: (row["from"], row["into"], row["startpoint_name"])):
        lines.append(f"  {mode:5} {row['from']:9} {row['into']:9} {row['bound_ps']:>5} {row['startpoint_name'][:44]:44} {int(row['endpoints']):5d} "
                     f"{int(row['short']):5d} {float(row['worst_slack_ps']):8.1f} {float(row['longest_data_ps']):8.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the excerpt of one check from the timing script's tables")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--layout", required=True, help="the layout's name in the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+", help="the timing script's folders, one a mode")
    args = parser.parse_args()

    corner = "slow" if args.check == "setup" else "fast"
    sources, counts, tables, names, crossings, worst = [], [], [], [], [], []
    margins = []
    for folder in args.folders:
        margins, lines = path_group_lines(folder)
        worst += lines
        source, lines, table, ranked = group_lines(folder)
        sources.append(source)
        counts += lines
        tables += table
        names += name_lines(os.path.basename(folder).split("_")[0], ranked)
        crossings += crossing_lines(folder)

    text = [f"Grade {args.check} timing of {args.layout} at the {corner} corner, generated by scripts/grade_timing.sh",
            "(the sessions of scripts/grade_timing.tcl, tabulated by scripts/grade_timing_table.py); times in ps",
            *[f"  session: {source}" for source in sources],
            "",
            "Worst path of each path group, and its endpoints under 0, 25 and 50 ps",
            f"  {'mode':5} {'group':11} {'worst':>8} " + " ".join(f"{'<' + name[6:]:>6}" for name in margins) + "  worst endpoint",
            *worst,
            "",
            "Endpoints short of zero by mode and capturing clock",
            *counts,
            "",
            "Endpoints short of zero by clock, unit and kind, worst first",
            f"  {'mode':5} {'clock':9} {'unit':12} {'kind':18} {'count':>6} {'worst':>8}",
            *tables,
            "",
            "Endpoint names of each group with the worst path of each name",
            "(launch: clock arrival at the launching register, or the input's arrival at its port; start: clock to output;",
            "capture: clock arrival at the capturing pin; check: setup, hold or output delay; widest net: the path's net",
            "that reaches the most cell inputs through buffers and inverters)",
            *names]
    if crossings:
        text += ["",
                 "Bounded paths by launching and capturing clock and start name, met or not",
                 "(limit: the longest data path allowed, with the capture clock's latency where the bound counts it)",
                 f"  {'mode':5} {'from':9} {'into':9} {'limit':>5} {'start name':44} {'ends':>5} {'short':>5} {'worst':>8} {'longest':>8}",
                 *crossings]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"table: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
