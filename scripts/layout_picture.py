# Layout picture by unit

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lane0", "u_lane0", 0x1f77b4),
    ("lane1", "u_lane1", 0x17becf),
    ("stream", "u_stream[01]", 0xff7f0e),
    ("filter", "u_filter", 0x2ca02c),
    ("coal", "u_coal", 0xd62728),
    ("batch", "u_batch", 0x9467bd),
    ("egress", "u_egress", 0x8c564b),
    ("regs", "u_regs", 0xe377c2),
    ("reset", "u_reset", 0xbcbd22),
]
OTHER_COLOUR = 0xbdbdbd
ADDED_COLOUR = 0x000000
SPARE_COLOUR = 0x000000
SPARE_PATTERN = re.compile(r"^spare_(\d+)_")
MACRO_COLOUR = 0x202020
WIRE_COLOUR = 0xe4e4e4
UNIT_PATTERN = re.compile(r"^(%s)(?=[._\\]|$)" % "|".join(f"(?P<{name}>{prefix})" for name, prefix, _ in UNITS))


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    scale = 1000.0
    components = []
    with open(def_file) as design:
        text = design.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        scale = float(units.group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    return scale, die, components


def read_nets(def_file, largest):
    with open(def_file) as design:
        text = design.read()
    start = text.find("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)] if start >= 0 else ""
    nets = []
    for entry in section.split(";")[1:]:
        pins = re.findall(r"\( (\S+) \S+ \)", entry.split("+", 1)[0])
        members = [pin for pin in pins if pin != "PIN"]
        if 1 < len(members) <= largest:
            nets.append(members)
    return nets


def spread_units(units, nets, rounds):
    for _ in range(rounds):
        votes = {}
        for members in nets:
            found = [units[member] for member in members if units.get(member)]
            for member in members:
                if member in units and not units[member]:
                    for unit in found:
                        votes.setdefault(member, {}).setdefault(unit, 0)
                        votes[member][unit] += 1
        if not votes:
            break
        for member, counts in votes.items():
            units[member] = max(sorted(counts), key=counts.get)


def unit_of(name):
    found = UNIT_PATTERN.match(name)
    if not found:
        return None
    return next(unit for unit, _, _ in UNITS if found.group(unit))


def macro_label(name, short):
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    unit = name.split(".")[0]
    if short:
        return {"u_filter": "F", "u_coal": "C"}.get(unit, "S") + (bank.group(1) if bank else unit[-1])
    return f"{unit}[{bank.group(1)}]" if bank else unit


def glyphs(text, dbu, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, dbu, height / generator.dheight())


def add_text(cell, layer, text, x, y, height, vertical=False):
    shapes = glyphs(text, cell.layout().dbu, height)
    box = shapes.bbox()
    shapes.move(-box.center().x, -box.center().y)
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    cell.shapes(layer).insert(shapes.transformed(db.Trans(rotation, db.Vector(x, y))))


def main():
    def_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    title = os.environ.get("PICTURE_TITLE", "")
    draw_wires = os.environ.get("PICTURE_WIRES", "0") == "1"
    # With the DEF of an earlier layout, every cell that it lacks is marked, fill aside
    start_def = os.environ.get("PICTURE_START", "")
    # A picture under 600 px wide gets short macro labels, a key to them and no title, to stay readable
    short = width < 600
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_files = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_sizes(lef_files)
    scale, die, components = read_components(def_file)

    # Make one layer per unit, and layers for the rest
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    other_layer = layout.layer(20, 0)
    wire_layer = layout.layer(21, 0)
    macro_layer = layout.layer(22, 0)
    label_layer = layout.layer(23, 0)
    die_layer = layout.layer(24, 0)
    added_layer = layout.layer(25, 0)
    spare_layer = layout.layer(26, 0)
    start_names = None
    if start_def:
        start_names = {name for name, *_ in read_components(start_def)[2]}

    # Copy the routing on M2 to M7, to be drawn faintly under the cells
    if draw_wires:
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.macro_resolution_mode = 2
        routed = db.Layout()
        routed.read(def_file, options)
        for index in routed.layer_indexes():
            info = routed.get_info(index)
            if info.name in {f"M{level}" for level in range(2, 8)}:
                top.shapes(wire_layer).insert(routed.top_cell().shapes(index))
        print(f"picture: {top.shapes(wire_layer).size()} wire shapes from {def_file}")

    # Give each cell the unit of its name, and a cell without one the unit most common among its neighbours
    # Synthesis leaves only registers with hierarchical names. Nets of more than 40 pins (clocks, scan enable,
    # resets) are left out, since they would spread one unit over the whole die.
    units = {name: unit_of(name) for name, master, *_ in components
             if master in sizes and not master.startswith(("FILLER", "DECAP", "TAPCELL", "fake"))}
    spread_units(units, read_nets(def_file, 40), 4)

    # Draw every placed cell in its unit's colour, and outline the macros
    counts = {unit: 0 for unit, _, _ in UNITS}
    counts["other"] = 0
    macros = 0
    islands = {}
    die_height = die[3] - die[1]
    for name, master, x, y, orientation in components:
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cell_width, cell_height = (round(size * scale) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + cell_width, y + cell_height)
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
            label = macro_label(name, short)
            across, along = sorted((cell_width / scale, cell_height / scale))
            if short:
                height = min(0.8 * cell_width / scale / (0.8 * len(label)), die_height / scale / 25)
                add_text(top, label_layer, label, box.center().x, box.center().y, height)
            else:
                height = min(0.45 * across, 0.85 * along / (0.8 * len(label)), die_height / scale / 45)
                add_text(top, label_layer, label, box.center().x, box.center().y, height, cell_height > cell_width)
            macros += 1
            continue
        island = SPARE_PATTERN.match(name)
        if island:
            islands[island.group(1)] = islands.get(island.group(1), db.Box()) + box
            continue
        unit = units.get(name)
        top.shapes(layers[unit] if unit else other_layer).insert(box)
        counts[unit or "other"] += 1
        # Mark a new cell with a ring much larger than the cell, so that a single gate shows at this scale
        if start_names is not None and name not in start_names:
            ring = die_height // 150
            centre = box.center()
            outer = db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
            top.shapes(added_layer).insert(db.Region(outer) - db.Region(outer.enlarged(-ring // 3)))
            counts["added"] = counts.get("added", 0) + 1
    top.shapes(die_layer).insert(db.Box(*die))

    # Mark each spare island with a square ring, several times its size, so that it shows at this scale
    for box in islands.values():
        ring = die_height // 90
        centre = box.center()
        outer = db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
        top.shapes(spare_layer).insert(db.Region(outer) - db.Region(outer.enlarged(-ring // 3)))
    if islands:
        counts["spare islands"] = len(islands)

    # Put a legend to the east of the die
    legend_x = die[2] + die_height // 25
    swatch = die_height // 30
    row = die_height // 18
    entries = [(unit, layers[unit]) for unit, _, _ in UNITS] + [("other cells", other_layer)]
    if draw_wires:
        entries.append(("wiring", wire_layer))
    if start_names is not None:
        entries.append((f"added, {counts.get('added', 0)} cells", added_layer))
    if islands:
        entries.append((f"spare islands, {len(islands)}", spare_layer))
    for index, (label, layer) in enumerate(entries):
        y = die[3] - (index + 1) * row
        top.shapes(layer).insert(db.Box(legend_x, y, legend_x + swatch, y + swatch))
        text = glyphs(label, layout.dbu, swatch / scale * 0.9)
        top.shapes(label_layer).insert(text.moved(legend_x + swatch * 3 // 2 - text.bbox().left, y - text.bbox().bottom))
    if short:
        for index, label in enumerate(["S: stream table", "F: filter bank", "C: coal bank"]):
            y = die[3] - (len(entries) + 1.5 + index) * row
            text = glyphs(label, layout.dbu, swatch / scale * 0.9)
            top.shapes(label_layer).insert(text.moved(legend_x - text.bbox().left, int(y) - text.bbox().bottom))
    if title and not short:
        add_text(top, label_layer, title, (die[0] + die[2]) // 2, die[1] - die_height // 30, die_height / scale / 45)
    print("picture: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()) + f", {macros} macros")

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layers[unit], colour, 0) for unit, _, colour in UNITS]
    styles += [(other_layer, OTHER_COLOUR, 0), (macro_layer, MACRO_COLOUR, 1), (label_layer, MACRO_COLOUR, 0),
               (die_layer, MACRO_COLOUR, 1), (added_layer, ADDED_COLOUR, 0), (spare_layer, SPARE_COLOUR, 0)]
    if draw_wires:
        styles.insert(0, (wire_layer, WIRE_COLOUR, 0))
    for layer, colour, hollow in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    height = round(width * bounds.height() / bounds.width())
    view.save_image_with_options(picture, width, height, 0, 0, 0, bounds.enlarged(bounds.width() * 0.01), False)
    print(f"picture: wrote {picture}, {width} x {height} px")


if __name__ == "__main__":
    main()
