#!/usr/bin/env python3
"""GDS merge of the routed layout"""

import fnmatch
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_FILE = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
LEF_FILES = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
)]
GDS_FILES = [os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]

# The SRAMs of the kit have no layout, so they stay as their LEF views: outline and pins.
# Their insides go unchecked by the design rule and layout checks.
ABSTRACT_ONLY = ["fakeram_*", "fakeregfile_*"]


def main(def_path, gds_path):
    # Read the DEF with every LEF named outright
    # The technology file's own LEF paths count from the DEF's folder, which drops the vias of a DEF kept elsewhere.
    technology = db.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = LEF_FILES
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print("gds: read %s, top cell %s, %d cells" % (def_path, top.name, layout.cells()))

    # Load the cell layouts
    library = db.Layout()
    for path in GDS_FILES:
        library.read(path)
    drawn = {library.cell(index).name: library.cell(index) for index in range(library.cells())}

    # Put each cell's layout in place of its LEF view
    replaced = 0
    abstract = []
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.name in drawn:
            cell.clear()
            cell.copy_tree(drawn[cell.name])
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in ABSTRACT_ONLY):
            abstract.append(cell.name)
        else:
            missing.append(cell.name)
    print("gds: %d cells take their layout from the library" % replaced)
    for name in sorted(abstract):
        print("gds: %s has no layout and stays as its LEF outline and pins" % name)
    if missing:
        print("gds: no layout for %s" % ", ".join(sorted(missing)))
        return 1

    # Check that the routing came with its vias
    via_layer = layout.find_layer(45, 0)
    if via_layer is None or top.begin_shapes_rec(via_layer).at_end():
        print("gds: the layout holds no V4 vias, so the DEF lost its vias")
        return 1

    layout.write(gds_path)
    print("gds: wrote %s" % gds_path)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py LAYOUT.def OUTPUT.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
