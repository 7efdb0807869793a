#!/usr/bin/env python3
# Cells added by the flow

import argparse
import os
import re
import sys

STAGE_NAME = re.compile(r"^(\d+)(?:_(\d+))?_([A-Za-z]\w*)$")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Stages whose scripts run repair_design (timing-driven global placement runs it inside) and repair_timing
DESIGN_REPAIR_STAGES = {"global_place", "detail_place", "post_cts_repair", "global_route", "eco"}
TIMING_REPAIR_STAGES = {"post_cts_repair", "global_route", "eco"}

# Spare islands, spare_NN_<kind>_<k> and one tie cell of each level per island
SPARE_PREFIX = "spare_"
SPARE_KINDS = "inv|nand2|nor2|and2|or2|xor2|xnor2|aoi21|oai21|aoi22|oai22|nand3|nor3|buf|dffhqn"
SPARE_MASTERS = "INVx2|NAND2x1|NOR2x1|AND2x2|OR2x2|XOR2x2|XNOR2x2|AOI21x1|OAI21x1|AOI22x1|OAI22x1|NAND3x1|NOR3x1|BUFx8|DFFHQNx1"
SPARE_NAME = re.compile(rf"^{SPARE_PREFIX}\d\d_")
SPARE_PIN = re.compile(rf"\(\s*({SPARE_PREFIX}\d\d_\w+)\s+(\S+)\s*\)")
SPARE_CLASSES = {"spare_ties", "spares"}
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

# Classes of added cells, in the order of the table, each with its name and master patterns and the stages
# that may add it. The first class that matches takes the cell, so setup repair comes ahead of design repair,
# which takes rebuffer cells only where no repair_timing runs.
CLASSES = [
    ("taps", "taps", r".", r"^TAPCELL_", {"taps"}),
    ("ties", "tie cells", r".", r"^TIE(HI|LO)x", DESIGN_REPAIR_STAGES),
    ("spare_ties", "spare tie cells", rf"^{SPARE_PREFIX}\d\d_tie(hi|lo)$", r"^TIE(HI|LO)x1_ASAP7_75t_L$", {"spares"}),
    ("spares", "spare cells", rf"^{SPARE_PREFIX}\d\d_({SPARE_KINDS})_\d+$", rf"^({SPARE_MASTERS})_ASAP7_75t_L$", {"spares"}),
    ("ports", "port buffers", r"^(input|output)\d+$", r"^BUF", {"global_place"}),
    ("scan_enable", "scan-enable tree", r"^(scan_enable_buffer_\d+_\d+|input_buffer_scan_en)$", r"^BUF", {"scan_stitch"}),
    ("scan_ends", "scan chain ends", r"^(input_buffer_scan_in_\d+|scan_out_gate_\d+)$", r"^(BUF|AND2)", {"scan_stitch"}),
    ("clock", "clock tree", r"^(clkbuf_\S+|clkload\d+|lane\d+_capture_clock_\d+|u_cg_\w+\.u_cell_delay_\d+|\S+_clock)$",
     r"^(BUF|INV|CKINV|HB)", {"clock_tree"}),
    ("lane_delays", "lane data delays", r"^u_lane\d+_capture_\S+_delay$", r"^BUF", {"clock_tree"}),
    ("setup", "setup repair", r"^(rebuffer|split|remap|clone)\d+$", r".", TIMING_REPAIR_STAGES),
    ("design", "design repair", r"^(rebuffer|load_slew|max_cap|fanout|wire)\d+$", r"^(BUF|INV|CKINV|HB)", DESIGN_REPAIR_STAGES),
    ("hold", "hold repair", r"^hold\d+$", r"^(BUF|INV|HB)", TIMING_REPAIR_STAGES),
]
CLASS_TITLES = {key: title for key, title, *_ in CLASSES}
RULES = [(key, re.compile(name), re.compile(master), stages) for key, _, name, master, stages in CLASSES]


class Unreadable(Exception):
    pass


def read_sizes(paths):
    """Area of each master in um2 from the LEF files."""
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_netlist(path):
    """Instances of the synthesized Verilog netlist, name to master."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)

    # Split into statements, keeping escaped names whole, since they may hold a semicolon
    instances = {}
    statement = []
    for token in re.finditer(r"\\\S+|[^\s;]+|;", text):
        word = token.group()
        if word != ";":
            statement.append(word)
            continue
        if not statement:
            continue
        first = statement[0]
        if first == "module":
            statement = statement[statement.index(")") + 1:] if ")" in statement else []
            first = statement[0] if statement else ""
        if first in ("", "input", "output", "inout", "wire", "assign"):
            statement = []
            continue
        if first == "endmodule":
            break
        if len(statement) < 3 or not statement[2].startswith("("):
            raise Unreadable(f"{path}: cannot read the statement {' '.join(statement)[:120]}")
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        instances[name] = first
        statement = []
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def read_components(path):
    """Placed instances of a DEF, name to master, with fill and decap counted apart, and the placement of
    every cell named like a spare."""
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        # Check the end first, so that a cut file is never read as a whole one
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        if not handle.read().rstrip().endswith(b"END DESIGN"):
            raise Unreadable(f"{path} does not end with END DESIGN")
        handle.seek(0)

        # Read the components section
        declared = None
        components = {}
        places = {}
        fill = 0
        pending = ""
        for raw in handle:
            line = raw.decode()
            if declared is None:
                found = re.match(r"^COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", pending)
            if not found:
                raise Unreadable(f"{path}: cannot read the component {pending.strip()[:120]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            if FILL.match(found.group(2)):
                fill += 1
            else:
                components[name] = found.group(2)
            if SPARE_NAME.match(name):
                place = PLACEMENT.search(pending)
                places[name] = place.groups() if place else ("UNPLACED", None, None, None)
            pending = ""
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    if len(components) + fill != declared:
        raise Unreadable(f"{path} declares {declared} components and holds {len(components) + fill}")
    return components, fill, places


def read_spare_pins(path, spares):
    """Net of every connected pin of the given spares, from the NETS section of a DEF."""
    pins = {}
    net = None
    with open(path, "rb") as handle:
        for raw in handle:
            if raw.startswith(b"NETS "):
                break
        else:
            raise Unreadable(f"{path} has no NETS section")
        marker = SPARE_PREFIX.encode()
        for raw in handle:
            if raw.startswith(b"END NETS"):
                break
            if raw.lstrip().startswith(b"- "):
                net = raw.split()[1].decode()
            if marker not in raw:
                continue
            for found in SPARE_PIN.finditer(raw.decode()):
                if found.group(1) in spares:
                    pins[found.groups()] = net
        else:
            raise Unreadable(f"{path} has no complete NETS section")
    return pins


def check_spares(spares, components, places, stage):
    """Lines for every spare that a stage lost, resized, moved or released."""
    faults = []
    for name, (master, place) in sorted(spares.items()):
        if name not in components:
            faults.append(f"{name} is missing from {stage}")
        elif components[name] != master:
            faults.append(f"{name} is {components[name]} in {stage}, not {master}")
        elif places[name][1:] != place[1:]:
            faults.append(f"{name} moved in {stage} from {where(place)} to {where(places[name])}")
        elif places[name][0] != "FIXED":
            faults.append(f"{name} is {places[name][0]} in {stage}, not FIXED")
    return faults


def where(place):
    return "nowhere" if place[1] is None else f"( {place[1]} {place[2]} ) {place[3]}"


def stage_key(stage):
    """Order of a stage name (7_scan_stitch before 7_1_spares before 8_detail_place), and its step."""
    found = STAGE_NAME.match(stage)
    if not found:
        return None, None
    return (int(found.group(1)), int(found.group(2) or 0)), found.group(3)


def stage_number(stage):
    return stage.rsplit("_" + stage_key(stage)[1], 1)[0]


def stage_files(folder, final):
    """The stage DEFs of a flow folder up to the final one. The stages must run from 1 without a gap, and the
    sub-stages of a stage (7_1, 7_2) from 1 without a gap."""
    final_key, _ = stage_key(final)
    if final_key is None:
        raise Unreadable(f"{final} is not a stage name")
    try:
        entries = os.listdir(folder)
    except OSError as error:
        raise Unreadable(f"cannot read {folder}: {error.strerror}")
    stages = {}
    for entry in entries:
        key, _ = stage_key(entry[:-4]) if entry.endswith(".def") else (None, None)
        if key is None or key > final_key:
            continue
        if key in stages:
            raise Unreadable(f"{folder} holds both {stages[key]}.def and {entry}")
        stages[key] = entry[:-4]
    if final_key not in stages or stages[final_key] != final:
        raise Unreadable(f"{folder} has no {final}.def")

    # Look for gaps
    missing = [str(number) for number in range(1, final_key[0] + 1) if (number, 0) not in stages]
    for number, sub in sorted(stages):
        missing += [f"{number}_{earlier}" for earlier in range(1, sub) if (number, earlier) not in stages]
    if missing:
        raise Unreadable(f"{folder} has no DEF of stage {', '.join(missing)}")
    return [(stages[key], os.path.join(folder, f"{stages[key]}.def")) for key in sorted(stages)]


def class_of(name, master, stage):
    """Class of a cell that a stage added, or None."""
    for key, name_rule, master_rule, stages in RULES:
        if stage in stages and name_rule.search(name) and master_rule.search(master):
            return key
    return None


def base(master):
    return FLAVOUR.sub("", master)


def scan_twin(master):
    return re.sub(r"^DFFHQNx", "SDFHx", master)


def trace(label, folder, netlist, sizes, final):
    """Follow every cell from synthesis through the stages and class what each stage added, changed and removed."""
    synthesized = read_netlist(netlist)
    print(f"cells: {label} synthesized {len(synthesized)} cells in {netlist}")
    unknown = sorted({master for master in synthesized.values() if master not in sizes})
    if unknown:
        raise Unreadable(f"{netlist}: no size for {', '.join(unknown[:5])}")

    # Each live cell keeps its origin: synthesis, or the class and stage that added it
    origin = {name: ("synthesis", None) for name in synthesized}
    current = dict(synthesized)
    added = {}
    removed = {}
    changes = {}
    unclassed = []
    stages = []
    fill = 0
    spares = {}
    spare_stage = None
    spare_pins = {}
    rewired = []
    spare_faults = []
    for stage, path in stage_files(folder, final):
        components, fill, places = read_components(path)
        step = stage_key(stage)[1]
        stages.append(stage)

        # Count the cells that left
        for name in current.keys() - components.keys():
            kind = origin.pop(name)[0]
            removed[(kind, stage)] = removed.get((kind, stage), 0) + 1
            removed[(kind, "area")] = removed.get((kind, "area"), 0.0) + sizes[current[name]]

        # Class the cells that came
        for name in components.keys() - current.keys():
            master = components[name]
            if master not in sizes:
                raise Unreadable(f"{path}: no size for {master}")
            kind = class_of(name, master, step)
            if kind is None:
                unclassed.append(f"{stage} {name} {master}")
                kind = "unclassed"
            origin[name] = (kind, stage)
            added[(kind, stage)] = added.get((kind, stage), 0) + 1

        # Count the synthesized cells that changed master, by the kind of change
        for name in current.keys() & components.keys():
            before, after = current[name], components[name]
            if before == after or origin[name][0] != "synthesis":
                continue
            if step == "scan_swap" and before.startswith("DFF") and after.startswith("SDF"):
                change = "scan swap"
            elif base(before) == base(after):
                change = "threshold voltage"
            else:
                change = "size or function"
            changes[(change, stage)] = changes.get((change, stage), 0) + 1
        current = components
        print(f"cells: {label} {stage} holds {len(components)} cells besides {fill} fill and decap cells")

        # Take the spares as the spare stage placed them
        if step == "spares":
            spares = {name: (components[name], places[name]) for name, (kind, origin_stage) in origin.items()
                      if kind in SPARE_CLASSES and origin_stage == stage}
            if not spares:
                raise Unreadable(f"{path}: the spare stage adds no spare cells")
            spare_stage = stage
            spare_pins = read_spare_pins(path, spares)
            if not spare_pins:
                raise Unreadable(f"{path}: no spare pin in the NETS section")
        if not spares:
            continue

        # Hold every later stage to them
        faults = check_spares(spares, components, places, stage)
        spare_faults += faults
        held = sum(1 for name in spares if name in components)
        if faults:
            print(f"cells: {label} {stage} holds {held} of the {len(spares)} spares, {len(faults)} not as placed")
        else:
            print(f"cells: {label} {stage} holds {held} spares, all as placed")
        if step == "spares":
            print(f"cells: {label} {stage} connects {len(spare_pins)} spare pins")
            continue
        pins = read_spare_pins(path, spares)
        rewired = sorted(pin for pin in spare_pins.keys() | pins.keys() if spare_pins.get(pin) != pins.get(pin))
        if not rewired:
            print(f"cells: {label} {stage} keeps the {len(spare_pins)} spare pins on their nets")
            continue
        print(f"cells: {label} {stage} has {len(rewired)} spare {'pin' if len(rewired) == 1 else 'pins'} on another net: " +
              ", ".join(f"{name} {pin} ({spare_pins.get((name, pin), 'no net')} to {pins.get((name, pin), 'no net')})"
                        for name, pin in rewired[:5]) + (", ..." if len(rewired) > 5 else ""))

    if unclassed or spare_faults:
        for line in unclassed[:20]:
            print(f"cells: cannot class {line}")
        for line in spare_faults[:20]:
            print(f"cells: spare {line}")
        problems = [f"{len(unclassed)} added cells match no class"] if unclassed else []
        problems += [f"{len(spare_faults)} spare {'fault' if len(spare_faults) == 1 else 'faults'}"] if spare_faults else []
        raise Unreadable(f"{label}: {' and '.join(problems)}")

    # Sum each class in the final layout, and the synthesized cells against their first master
    present = {}
    area = {}
    kept = {"same": 0, "scan swap": 0, "threshold voltage": 0, "size or function": 0}
    resized_area = 0.0
    for name, master in current.items():
        kind = origin[name][0]
        present[kind] = present.get(kind, 0) + 1
        area[kind] = area.get(kind, 0.0) + sizes[master]
        if kind != "synthesis":
            continue
        first = scan_twin(synthesized[name]) if master.startswith("SDF") else synthesized[name]
        if first == master:
            kept["same" if first == synthesized[name] else "scan swap"] += 1
            continue
        kept["threshold voltage" if base(first) == base(master) else "size or function"] += 1
        resized_area += sizes[master] - sizes[first]

    # Check that the counts add up to the final layout
    total_added = sum(present.get(key, 0) for key in CLASS_TITLES)
    gone = sum(count for (kind, stage), count in removed.items() if kind == "synthesis" and stage != "area")
    if len(synthesized) - gone + total_added != len(current):
        raise Unreadable(f"{label}: {len(synthesized)} synthesized, {gone} removed and {total_added} added cells "
                         f"do not make the {len(current)} of {stages[-1]}")
    macros = sum(1 for master in current.values() if master.startswith("fake"))
    cell_area = sum(sizes[master] for master in current.values() if not master.startswith(("fake", "TAPCELL")))
    return {
        "label": label, "folder": folder, "netlist": netlist, "stages": stages, "synthesized": synthesized,
        "final": current, "fill": fill, "added": added, "removed": removed, "changes": changes, "present": present,
        "area": area, "kept": kept, "resized_area": resized_area, "macros": macros, "cell_area": cell_area,
        "spares": spares, "spare_stage": spare_stage, "spare_pins": len(spare_pins), "rewired": len(rewired),
        "steps": {stage_key(stage)[1] for stage in stages},
    }


def shown_classes(results):
    """Titles of the classes that get a row. The spare classes get one only beside a layout with a spare stage."""
    spare_stage = any("spares" in result["steps"] for result in results)
    return {key: title for key, title in CLASS_TITLES.items() if spare_stage or key not in SPARE_CLASSES}


def layout_table(result):
    """Lines of one layout's table: cells by class and by the stage that added, removed or changed them."""
    stages = [stage for stage in result["stages"]
              if any(stage == key[1] for key in list(result["added"]) + list(result["removed"]) + list(result["changes"]))]
    numbers = [stage_number(stage) for stage in stages]
    width = 26
    lines = [f"{result['label']}: {result['folder']}, synthesized netlist {result['netlist']}",
             "stages: " + ", ".join(stages), ""]
    lines.append(f"{'':{width}}" + "".join(f"{number:>7}" for number in numbers) + f"{'cells':>9}{'um2':>10}")

    def row(title, counts, cells, square):
        values = "".join(f"{counts.get(stage, 0) or '':>7}" for stage in stages)
        lines.append(f"{title:{width}}{values}{cells:>9}{square:>10.1f}")

    # Rows of the added classes
    titles = shown_classes([result])
    for key, title in titles.items():
        counts = {stage: count for (kind, stage), count in result["added"].items() if kind == key}
        row(title, counts, result["present"].get(key, 0), result["area"].get(key, 0.0))
    added_cells = sum(result["present"].get(key, 0) for key in CLASS_TITLES)
    added_area = sum(result["area"].get(key, 0.0) for key in CLASS_TITLES)
    row("added, in the layout", {}, added_cells, added_area)
    lines.append("")

    # Rows of the synthesized cells that were removed or changed
    counts = {stage: count for (kind, stage), count in result["removed"].items() if kind == "synthesis" and stage != "area"}
    row("synthesized, removed", counts, sum(counts.values()), result["removed"].get(("synthesis", "area"), 0.0))
    for change, title in (("scan swap", "synthesized, scan swap"), ("threshold voltage", "synthesized, Vt changes"),
                          ("size or function", "synthesized, resized")):
        counts = {stage: count for (kind, stage), count in result["changes"].items() if kind == change}
        square = result["resized_area"] if change == "size or function" else 0.0
        row(title, counts, result["kept"][change], square)
    lines.append(f"{'':{width}}(changes in each stage, and cells whose last master differs from the synthesized one)")

    # Rows of added cells that a later stage removed
    for key, title in titles.items():
        counts = {stage: count for (kind, stage), count in result["removed"].items() if kind == key and stage != "area"}
        if counts:
            row(f"{title}, removed later", counts, sum(counts.values()), result["removed"].get((key, "area"), 0.0))
    lines.append("")

    # Totals
    synthesized = len(result["synthesized"])
    final = len(result["final"])
    taps = result["present"].get("taps", 0)
    lines.append(f"synthesized {synthesized} cells ({synthesized - result['macros']} standard cells and "
                 f"{result['macros']} macros), {result['stages'][-1]} {final} cells besides {result['fill']} fill and decap")
    lines.append(f"{result['stages'][-1]} without taps and macros: {final - taps - result['macros']} standard cells, "
                 f"{result['cell_area']:.1f} um2")
    if result["spares"]:
        islands = {name[len(SPARE_PREFIX):len(SPARE_PREFIX) + 2] for name in result["spares"]}
        ties = result["present"].get("spare_ties", 0)
        lines.append(f"{result['spare_stage']} placed {len(result['spares'])} cells in {len(islands)} spare islands "
                     f"({len(result['spares']) - ties} spare cells and {ties} spare tie cells), "
                     f"and every later stage to {result['stages'][-1]} keeps them as placed")
        if result["rewired"]:
            lines.append(f"{result['stages'][-1]} has {result['rewired']} of the {result['spare_pins']} spare pins that "
                         f"{result['spare_stage']} connects on another net")
        else:
            lines.append(f"{result['stages'][-1]} keeps the {result['spare_pins']} spare pins that "
                         f"{result['spare_stage']} connects on their nets")
    return lines


def compare_table(results):
    """Lines of the side-by-side table of every layout's classes."""
    width = 26
    columns = [max(14, len(result["label"]) + 8) for result in results]
    lines = [f"{'':{width}}" + "".join(f"{result['label'] + ' cells':>{column}}{'um2':>10}"
                                      for result, column in zip(results, columns))]

    def row(title, values):
        lines.append(f"{title:{width}}" + "".join(f"{cells:>{column}}{square:>10.1f}" for (cells, square), column in zip(values, columns)))

    for key, title in list(shown_classes(results).items()) + [("synthesis", "synthesized, kept")]:
        row(title, [(result["present"].get(key, 0), result["area"].get(key, 0.0)) for result in results])
    row("synthesized, removed", [(sum(count for (kind, stage), count in result["removed"].items()
                                      if kind == "synthesis" and stage != "area"),
                                  result["removed"].get(("synthesis", "area"), 0.0)) for result in results])
    row("total", [(len(result["final"]), sum(result["area"].values())) for result in results])
    row("without taps and macros", [(len(result["final"]) - result["present"].get("taps", 0) - result["macros"],
                                     result["cell_area"]) for result in results])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the flow adds, by cause and stage")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "FLOW_DIR", "NETLIST"),
                        help="a flow folder and its synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file with cell sizes")
    parser.add_argument("--final", default="15_eco", help="the last stage read")
    parser.add_argument("--report", help="write the tables here")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        results = [trace(label, folder, netlist, sizes, arguments.final) for label, folder, netlist in arguments.layout]
    except Unreadable as error:
        print(f"cells: {error}")
        return 1

    # Write the tables
    lines = []
    for result in results:
        lines += layout_table(result) + [""]
    if len(results) > 1:
        lines += compare_table(results) + [""]
    for line in lines:
        print(f"cells: {line}" if line else "cells:")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# Written by scripts/added_cells.py (make added-cells or added-cells-compare) from "
                         f"{', '.join(result['folder'] for result in results)}\n")
            report.write("\n".join(lines))
        print(f"cells: wrote {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
