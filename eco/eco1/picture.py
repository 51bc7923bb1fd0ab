#!/usr/bin/env python3
# ============================================================================
# picture.py  ECO layout with the added cells marked
# ============================================================================
"""Draw the ECO's GDS with a red mark on every cell that the ECO added.

    picture.py GDS DEF CHANGES PICTURE [WIDTH]

CHANGES is the ECO's change report, whose "added" lines name the cells, and
DEF gives their places.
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
MARK_SIZE_UM = 12.0


def added_cells(path):
    names = set()
    for line in open(path):
        match = re.match(r"added\s+(\S+)", line)
        if match:
            names.add(match.group(1))
    if not names:
        raise SystemExit("picture: no added cell in %s" % path)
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
        raise SystemExit("picture: %d added cells not placed in %s, such as %s" % (len(missing), path, sorted(missing)[:3]))
    return found


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    gds, def_path, changes, picture = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 1800
    names = added_cells(changes)
    points = places(def_path, {name.replace("\\", "") for name in names})

    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.cell("seeder")
    if top is None:
        raise SystemExit("picture: no cell seeder in %s" % gds)
    view.select_cell(top.cell_index(), index)

    # Marks on a layer of their own, drawn last
    mark = layout.layer(*MARK)
    half = MARK_SIZE_UM / 2 / layout.dbu
    for x, y in points.values():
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
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@%d" % (MARK[0], MARK[1], index + 1)
    node.fill_color = 0xff2020
    node.frame_color = 0xff2020
    node.dither_pattern = 0
    node.name = "added"
    view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(top.dbbox())
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(picture, width, height)
    print("picture: %d added cells marked in %s" % (len(points), picture))
