#!/usr/bin/env python3
# GDS digests by layer

import argparse
import hashlib
import itertools
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from gds_merge import TECH_FILE

LAYER_PROPERTIES = TECH_FILE[:-len(".lyt")] + ".lyp"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class DigestError(Exception):
    pass


def progress(message):
    print(f"gds_layers: {message}", file=sys.stderr, flush=True)


def layer_names():
    """Map each (layer, datatype) of the kit to a name such as M1, V1 or M4.PIN."""
    names = {}

    # Take the LEF/DEF layer map first, since the GDS merge writes its layers
    with open(TECH_FILE) as tech:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read()):
            names.setdefault((int(layer), int(datatype)), name)

    # Fill in from the layer properties, with the drawing purpose left bare
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@\d+$", entry.findtext("source") or "")
        title = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)$", entry.findtext("name") or "")
        if not source or not title:
            continue
        words = title.group(1).split()
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name = words[0].upper() if words[1].lower() == "drawing" else f"{words[0].upper()}.{words[1].upper()}"
        else:
            name = "".join(words).upper()
        key = (int(source.group(1)), int(source.group(2)))
        if key not in names and name not in names.values():
            names[key] = name

    if not names:
        raise DigestError(f"no layer names in {TECH_FILE} or {LAYER_PROPERTIES}")
    return names


def pair(key):
    return f"{key[0]}/{key[1]}"


def label(key, names):
    return f"{names[key]} ({pair(key)})" if key in names else f"layer {pair(key)}"


def shape_text(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    return f"{shape.type()} {shape}"


def trans_keys(instance):
    """Return one key per placed element of an instance, arrays expanded."""
    if instance.is_regular_array():
        placements = instance.cell_inst.each_cplx_trans()
    elif instance.is_complex():
        placements = [instance.cplx_trans]
    else:
        trans = instance.trans
        return [(int(trans.is_mirror()), float(trans.angle), 1.0, trans.disp.x, trans.disp.y)]
    return [(int(trans.is_mirror()), round(trans.angle, 9), round(trans.mag, 12), trans.disp.x, trans.disp.y)
            for trans in placements]


def trans_blob(keys):
    return "".join(f"{mirror} {angle:.12g} {mag:.12g} {x} {y}\n" for mirror, angle, mag, x, y in keys).encode()


def read_layout(path):
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells, not one")
    progress(f"read {path} in {time.time() - started:.1f} s: top cell {tops[0].name}, {layout.cells()} cells")
    return layout


def layer_digests(layout):
    """Return each layer's digest, stored shapes, flat shapes and placements under the top cell.

    A cell's digest on a layer hashes its own shapes there, sorted, and the sorted pairs of child digest and
    placement of every instance whose child carries the layer. Cells are taken from the leaves up, so the
    top cell's digest stands for the layer's whole flattened geometry. Two layouts with the same hierarchy give
    equal digests exactly when their geometry is equal. Geometry that is the same but placed through another
    hierarchy, or cut into other polygons, reads as changed, which errs on the safe side. Cell names and
    properties take no part.
    """
    started = time.time()
    layers = {}
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        key = (info.layer, info.datatype)
        if key in layers:
            raise DigestError(f"layer {pair(key)} appears twice in the layout")
        layers[key] = index

    top = layout.top_cell()
    used = set(top.called_cells()) | {top.cell_index()}
    digests, flat, placed = {}, {}, {}
    instance_count = 0
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)

        # Collect the placements of each child once
        children = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).extend(trans_keys(instance))
        for keys in children.values():
            keys.sort()
            instance_count += len(keys)
        blobs = {}

        digests[cell_index], flat[cell_index], placed[cell_index] = {}, {}, {}
        for key, layer_index in layers.items():
            shapes = sorted(shape_text(shape) for shape in cell.shapes(layer_index).each())
            carriers = [child for child in children if key in digests[child]]
            if not shapes and not carriers:
                continue

            # Hash the cell's own shapes
            digest = hashlib.sha256()
            digest.update(f"shapes {len(shapes)}\n".encode())
            digest.update("".join(text + "\n" for text in shapes).encode())

            # Hash the placements, grouped by child digest
            groups = {}
            for child in carriers:
                groups.setdefault(digests[child][key], []).append(child)
            for child_digest in sorted(groups):
                members = groups[child_digest]
                if len(members) == 1:
                    child = members[0]
                    if child not in blobs:
                        blobs[child] = trans_blob(children[child])
                    blob = blobs[child]
                    count = len(children[child])
                else:
                    merged = sorted(itertools.chain.from_iterable(children[child] for child in members))
                    blob = trans_blob(merged)
                    count = len(merged)
                digest.update(f"cell {child_digest} {count}\n".encode())
                digest.update(blob)

            digests[cell_index][key] = digest.hexdigest()
            flat[cell_index][key] = len(shapes) + sum(len(children[child]) * flat[child][key] for child in carriers)
            placed[cell_index][key] = sum(len(children[child]) * (1 + placed[child][key]) for child in carriers)

    # Count the stored shapes of each layer once per cell
    stored = {key: sum(layout.cell(index).shapes(layer_index).size() for index in used)
              for key, layer_index in layers.items()}
    top_index = top.cell_index()
    table = {key: (digests[top_index][key], stored[key], flat[top_index][key], placed[top_index][key])
             for key in digests[top_index]}
    if not table:
        raise DigestError("the top cell holds no geometry on any layer")
    progress(f"digests of {len(table)} layers over {len(used)} cells and {instance_count} placements "
             f"in {time.time() - started:.1f} s")
    return table


def file_sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error}")
    return digest.hexdigest()


def digest_lines(gds_path, def_path, names):
    layout = read_layout(gds_path)
    lines = []
    if def_path:
        lines.append(f"def {file_sha256(def_path)} {def_path}")
    lines.append(f"unit {layout.dbu:.12g}")
    lines.append(f"top {layout.top_cell().name}")
    lines.append("# layer name sha256 shapes flat placements")
    for key, (digest, stored, flat, placed) in sorted(layer_digests(layout).items()):
        lines.append(f"{pair(key):<7} {names.get(key, '-'):<11} {digest} {stored:>8} {flat:>10} {placed:>8}")
    return lines


def parse_sums(path):
    """Read a sums file into its DEF checksum, unit, top cell and layer digests."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error}")
    sums = {"def": None, "unit": None, "top": None, "layers": {}}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        layer = re.fullmatch(r"(\d+)/(\d+)", fields[0])
        layer_line = layer and len(fields) == 6 and re.fullmatch(r"[0-9a-f]{64}", fields[2]) \
            and all(count.isdigit() for count in fields[3:])
        if fields[0] == "def" and len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            sums["def"] = fields[1]
        elif fields[0] in ("unit", "top") and len(fields) == 2:
            sums[fields[0]] = fields[1]
        elif layer_line:
            key = (int(layer.group(1)), int(layer.group(2)))
            if key in sums["layers"]:
                raise DigestError(f"{path}:{number}: layer {pair(key)} recorded twice")
            sums["layers"][key] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
        else:
            raise DigestError(f"{path}:{number}: cannot parse '{line}'")
    for field in ("def", "unit", "top"):
        if sums[field] is None:
            raise DigestError(f"{path} has no {field} line")
    if not sums["layers"]:
        raise DigestError(f"{path} has no layer lines")
    return sums


def check(arguments, names):
    sums = parse_sums(arguments.sums)
    differences = 0

    # Compare the DEF byte for byte
    def_digest = file_sha256(arguments.def_file)
    if def_digest == sums["def"]:
        print(f"check: DEF {arguments.def_file} same, sha256 {def_digest}")
    else:
        print(f"check: DEF {arguments.def_file} differs, sha256 {def_digest} against {sums['def']} recorded")
        differences += 1

    # Compare the GDS layer by layer
    layout = read_layout(arguments.gds)
    for field, value in (("unit", f"{layout.dbu:.12g}"), ("top", layout.top_cell().name)):
        if value != sums[field]:
            print(f"check: GDS {field} differs, {value} against {sums[field]} recorded")
            differences += 1
    table = layer_digests(layout)
    for key in sorted(set(table) | set(sums["layers"])):
        if key not in table:
            print(f"check: {label(key, names)} differs, recorded but absent from {arguments.gds}")
            differences += 1
        elif key not in sums["layers"]:
            print(f"check: {label(key, names)} differs, found in {arguments.gds} but not recorded")
            differences += 1
        elif table[key][0] != sums["layers"][key][0]:
            recorded = sums["layers"][key][2]
            print(f"check: {label(key, names)} differs, {table[key][2]} flat shapes against {recorded} recorded")
            differences += 1
        else:
            print(f"check: {label(key, names)} same, {table[key][2]} flat shapes")

    print(f"check: {differences} {'difference' if differences == 1 else 'differences'} from {arguments.sums}")
    return 1 if differences else 0


def allowed_layers(items, names):
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for item in items:
        layer = re.fullmatch(r"(\d+)/(\d+)", item)
        if layer:
            allowed.add((int(layer.group(1)), int(layer.group(2))))
        elif item in by_name:
            allowed.add(by_name[item])
        else:
            raise DigestError(f"unknown layer {item} in the allowed list")
    return allowed


def compare(arguments, names):
    allowed = allowed_layers(arguments.allow, names)
    first, second = read_layout(arguments.first), read_layout(arguments.second)
    blocking = 0

    # Compare the unit and top cell
    for field, one, two in (("unit", first.dbu, second.dbu), ("top cell", first.top_cell().name, second.top_cell().name)):
        if one != two:
            print(f"compare: {field} differs, {one} in A and {two} in B")
            blocking += 1

    # Compare each layer
    table_a, table_b = layer_digests(first), layer_digests(second)
    changed = 0
    for key in sorted(set(table_a) | set(table_b)):
        if key not in table_b:
            status = "in A only"
        elif key not in table_a:
            status = "in B only"
        elif table_a[key][0] != table_b[key][0]:
            status = f"changed, {table_a[key][2]} to {table_b[key][2]} flat shapes"
        else:
            print(f"compare: {label(key, names):<20} same")
            continue
        changed += 1
        if key in allowed:
            status += " (allowed)"
        else:
            blocking += 1
        print(f"compare: {label(key, names):<20} {status}")

    print(f"compare: {changed} of {len(set(table_a) | set(table_b))} layers differ, {blocking} not allowed")
    return 1 if blocking else 0


def move(arguments, names):
    by_name = {name: key for key, name in names.items()}
    if arguments.layer not in by_name:
        raise DigestError(f"unknown layer {arguments.layer}")
    layout = read_layout(arguments.source)
    layer_index = layout.find_layer(*by_name[arguments.layer])
    top = layout.top_cell()
    shapes = [] if layer_index is None else list(itertools.islice(top.shapes(layer_index).each(), 1))
    if not shapes:
        raise DigestError(f"the top cell of {arguments.source} has no shape on {arguments.layer}")

    # Move the first shape by one micron east
    before = str(shapes[0])
    shapes[0].transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
    print(f"move: {arguments.layer} shape {before} moved to {shapes[0]}")
    layout.write(arguments.target)
    print(f"move: wrote {arguments.target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests and comparisons of a GDS by layer")
    modes = parser.add_subparsers(dest="mode", required=True)
    digest = modes.add_parser("digest", help="print each layer's digest and counts")
    digest.add_argument("gds")
    digest.add_argument("--def", dest="def_file", help="add the sha256 of this DEF")
    pairwise = modes.add_parser("compare", help="compare two GDS files layer by layer")
    pairwise.add_argument("first", metavar="A.gds")
    pairwise.add_argument("second", metavar="B.gds")
    pairwise.add_argument("--allow", nargs="+", default=[], metavar="LAYER", help="layers allowed to change (M1 or 19/0)")
    recorded = modes.add_parser("check", help="compare a DEF and GDS with a sums file")
    recorded.add_argument("sums")
    recorded.add_argument("--def", dest="def_file", required=True)
    recorded.add_argument("--gds", required=True)
    shifted = modes.add_parser("move", help="write a copy with one top-level shape moved, for demonstrations")
    shifted.add_argument("source", metavar="IN.gds")
    shifted.add_argument("target", metavar="OUT.gds")
    shifted.add_argument("layer", metavar="LAYER")
    arguments = parser.parse_args()

    try:
        names = layer_names()
        if arguments.mode == "digest":
            print("\n".join(digest_lines(arguments.gds, arguments.def_file, names)))
            return 0
        return {"compare": compare, "check": check, "move": move}[arguments.mode](arguments, names)
    except (DigestError, OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"gds_layers: FAILED: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
