#!/usr/bin/env python3
# Hand-off GDS against the DEF

import fnmatch
import sys
from collections import Counter

import klayout.db as db

from gds_merge import ABSTRACT_ONLY, GDS_FILES, LEF_FILES, TECH_FILE


def read_layouts(def_path, gds_path):
    """Read the DEF as the GDS merge reads it, the GDS, and the kit's cell layouts."""
    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = LEF_FILES
    options.lefdef_config.read_lef_with_def = False
    routed = db.Layout()
    routed.read(def_path, options)
    streamed = db.Layout()
    streamed.read(gds_path)
    library = db.Layout()
    for path in GDS_FILES:
        library.read(path)
    return routed, streamed, library


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def region(layout, cell, index, recursive, dbu):
    """Return a cell's shapes on one layer, with or without its children, in the given database unit."""
    shapes = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    if abs(layout.dbu - dbu) > 1e-12:
        shapes = shapes.transformed(db.ICplxTrans(layout.dbu / dbu))
    return shapes


def compare_cells(first, first_cell, second, second_cell, recursive):
    """Return the layers whose merged shapes differ between two cells, with the area of each difference."""
    first_layers, second_layers = layer_keys(first), layer_keys(second)
    dbu = second.dbu
    differences = {}
    for key in sorted(set(first_layers) | set(second_layers)):
        one = region(first, first_cell, first_layers[key], recursive, dbu) if key in first_layers else db.Region()
        two = region(second, second_cell, second_layers[key], recursive, dbu) if key in second_layers else db.Region()
        if one.is_empty() and two.is_empty():
            continue
        xor = one ^ two
        if not xor.is_empty():
            differences[key] = xor.area() * dbu * dbu
    return differences


def main(gds_path, def_path):
    routed, streamed, library = read_layouts(def_path, gds_path)
    misses = 0
    routed_top, streamed_top = routed.top_cell(), streamed.top_cell()
    print(f"gds: top cell {streamed_top.name} in the GDS, {routed_top.name} in the DEF")
    if streamed_top.name != routed_top.name or len(streamed.top_cells()) != 1:
        print(f"gds: MISS the GDS has {len(streamed.top_cells())} top cells, {streamed_top.name} first")
        misses += 1
    if abs(streamed.dbu - routed.dbu) > 1e-12:
        print(f"gds: MISS database unit {streamed.dbu} um in the GDS, {routed.dbu} um in the DEF")
        misses += 1

    # Compare the placed instances, cells and vias alike
    def placements(layout, top):
        return Counter((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in top.each_inst())
    routed_places, streamed_places = placements(routed, routed_top), placements(streamed, streamed_top)
    only_routed = routed_places - streamed_places
    only_streamed = streamed_places - routed_places
    for (name, trans), count in sorted(only_routed.items())[:10]:
        print(f"gds: MISS {name} at {trans} in the DEF only ({count})")
    for (name, trans), count in sorted(only_streamed.items())[:10]:
        print(f"gds: MISS {name} at {trans} in the GDS only ({count})")
    misses += sum(only_routed.values()) + sum(only_streamed.values())
    vias = sum(count for (name, trans), count in routed_places.items() if name.startswith("VIA"))
    print(f"gds: {sum(routed_places.values())} placements in the DEF ({vias} of vias), {sum(streamed_places.values())} "
          f"in the GDS, {sum(only_routed.values())} in the DEF only, {sum(only_streamed.values())} in the GDS only")

    # Compare the wires, pins and outline drawn in the top cell itself
    differences = compare_cells(routed, routed_top, streamed, streamed_top, recursive=False)
    for (layer, datatype), area in sorted(differences.items()):
        print(f"gds: MISS top-level shapes on {layer}/{datatype} differ by {area:.4f} um2")
    misses += len(differences)
    print(f"gds: top-level shapes of {len(layer_keys(routed))} DEF layers compared, {len(differences)} differ")

    # Compare each placed cell with its own layout, or with its LEF view where the kit has none
    drawn = {library.cell(index).name: library.cell(index) for index in range(library.cells())}
    routed_cells = {routed.cell(index).name: routed.cell(index) for index in routed_top.each_child_cell()}
    streamed_cells = {streamed.cell(index).name: streamed.cell(index) for index in streamed_top.each_child_cell()}
    checked = Counter()
    for name in sorted(set(routed_cells) | set(streamed_cells)):
        if name not in streamed_cells or name not in routed_cells:
            print(f"gds: MISS cell {name} in the {'DEF' if name in routed_cells else 'GDS'} only")
            misses += 1
            continue
        if name in drawn:
            reference, reference_cell, kind = library, drawn[name], "kit layout"
        else:
            reference, reference_cell, kind = routed, routed_cells[name], "DEF view"
            if not name.startswith("VIA") and not any(fnmatch.fnmatch(name, pattern) for pattern in ABSTRACT_ONLY):
                print(f"gds: MISS cell {name} has no layout in the kit")
                misses += 1
        differences = compare_cells(reference, reference_cell, streamed, streamed_cells[name], recursive=True)
        for (layer, datatype), area in sorted(differences.items()):
            print(f"gds: MISS cell {name} differs from its {kind} on {layer}/{datatype} by {area:.4f} um2")
        misses += len(differences)
        checked[kind] += 1
    print(f"gds: {checked['kit layout']} cells against the kit's layouts, {checked['DEF view']} vias and macros against the DEF")
    print(f"gds: {misses} differences")
    return misses


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_gds.py LAYOUT.gds LAYOUT.def")
    sys.exit(1 if main(*sys.argv[1:]) else 0)
