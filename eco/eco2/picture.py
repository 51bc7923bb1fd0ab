#!/usr/bin/env python3
# ============================================================================
# picture.py  Recovery layout with the changed cells marked
# ============================================================================
"""Draw the recovery's GDS with a mark on every cell that it changed.

    picture.py GDS START_DEF DEF CHANGES TREE PICTURE [WIDTH]

CHANGES is the recovery's change report. Its "removed" cells are marked in
red at their places in START_DEF, and its "resized" and "added" cells in
blue and green at their places in DEF. The clock-tree cells that TREE, the
tree step's record, names are resized cells too and are marked in magenta.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

SHOWN = {
    "Metal1": (8, 0, 0x404040),
    "Metal5": (67, 0, 0x6060a0),
    "TopMetal1": (126, 0, 0x808080),
}
MARK = (1000, 0)
MARK_SIZE_UM = 6.0


KINDS = {"removed": 0xff2020, "resized": 0x2040ff, "added": 0x20a020, "tree": 0xe020e0}


def changed_cells(path, kind):
    names = set()
    for line in open(path):
        match = re.match(kind + r"\s+(\S+)", line)
        if match:
            names.add(match.group(1).replace("\\", ""))
    return names


def tree_cells(path):
    names = set()
    for line in open(path):
        match = re.match(r"lappend ::eco2_tree \{(\S+) ", line)
        if match:
            names.add(match.group(1).replace("\\", ""))
    return names


def places(path, names):
    found = {}
    units = 1000.0
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and match.group(1).replace("\\", "") in names:
            found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    missing = names - set(found)
    if missing:
        raise SystemExit("picture: %d cells not placed in %s, such as %s" % (len(missing), path, sorted(missing)[:3]))
    return found


if __name__ == "__main__":
    if len(sys.argv) not in (7, 8):
        raise SystemExit(__doc__)
    gds, start_def, def_path, changes, tree, picture = sys.argv[1:7]
    width = int(sys.argv[7]) if len(sys.argv) == 8 else 1800
    tree_names = tree_cells(tree)
    resized = changed_cells(changes, "resized")
    if tree_names - resized:
        raise SystemExit("picture: %d tree cells are not resized in %s" % (len(tree_names - resized), changes))
    points = {}
    for kind in KINDS:
        if kind == "tree":
            names = tree_names
        elif kind == "resized":
            names = resized - tree_names
        else:
            names = changed_cells(changes, kind)
        points[kind] = places(start_def if kind == "removed" else def_path, names) if names else {}
    if not points["removed"] and not points["resized"]:
        raise SystemExit("picture: no removed or resized cell in %s" % changes)

    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell("seeder")
    if top is None:
        raise SystemExit("picture: no cell seeder in %s" % gds)
    view.select_cell(top.cell_index(), index)

    # Marks on layers of their own, drawn last
    half = MARK_SIZE_UM / 2 / layout.dbu
    for number, kind in enumerate(KINDS):
        mark = layout.layer(MARK[0] + number, MARK[1])
        for x, y in points[kind].values():
            cx, cy = x / layout.dbu, y / layout.dbu
            top.shapes(mark).insert(db.Box(int(cx - half), int(cy - half), int(cx + half), int(cy + half)))

    view.clear_layers()
    for name, (number, datatype, color) in SHOWN.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (number, datatype, index + 1)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    for number, (kind, color) in enumerate(KINDS.items()):
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (MARK[0] + number, MARK[1], index + 1)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.name = kind
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(top.dbbox())
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(picture, width, height)
    print("picture: %s marked in %s" % (", ".join("%d %s" % (len(points[kind]), kind) for kind in KINDS), picture))
