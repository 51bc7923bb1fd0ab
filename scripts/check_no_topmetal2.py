#!/usr/bin/env python3
# ============================================================================
# check_no_topmetal2.py  No TopMetal2 shape anywhere in the block's GDS
# ============================================================================
"""Usage: $PYTHON_EXE scripts/check_no_topmetal2.py GDS [TOP]
   or: klayout -b -rd gds=GDS [-rd top=TOP] -r scripts/check_no_topmetal2.py"""

import os
import re
import sys

import klayout.db as db

# Cells of the SRAM bit kit that the kit ships without shapes.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    print("check_no_topmetal2: FAIL")
    sys.exit(1)


def topmetal2_layer():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    if not os.path.isfile(path):
        fail(f"layer map {path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "TopMetal2" and fields[2].isdigit():
                return int(fields[2])
    fail(f"no TopMetal2 layer in {path}")


def main():
    # Inside klayout the arguments come as -rd variables.
    if "gds" in globals():
        path = globals()["gds"]
        top_name = globals().get("top", "seeder")
    elif len(sys.argv) in (2, 3):
        path = sys.argv[1]
        top_name = sys.argv[2] if len(sys.argv) == 3 else "seeder"
    else:
        fail(__doc__.strip())
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

    # ---- Read -------------------------------------------------------------
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} is not a readable GDS: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{path} has no cell {top_name} (top cells: {tops})")
    if top.is_empty():
        fail(f"top cell {top_name} is empty")

    # ---- Hierarchy ----------------------------------------------------------
    # A macro streamed as an empty abstract would pass unseen, so every leaf
    # cell under the top must hold shapes.
    number = topmetal2_layer()
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    empty = [cell.name for cell in cells
             if cell.child_cells() == 0 and cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
    macros = sorted({cell.name for cell in cells if re.match(r"RM_IHPSG13_\dP_\d+x\d+_", cell.name)})

    # ---- TopMetal2 ------------------------------------------------------------
    layers = [(info, index) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
              if info.layer == number]
    local = {}
    flat = 0
    first = []
    for info, index in layers:
        for cell in cells:
            count = cell.shapes(index).size()
            if count:
                key = (cell.name, f"{info.layer}/{info.datatype}")
                local[key] = local.get(key, 0) + count
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            flat += 1
            if len(first) < 10:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first.append(f"{info.layer}/{info.datatype} {box.to_dtype(layout.dbu)} in {shapes.cell().name}")
            shapes.next()

    # ---- Verdict --------------------------------------------------------------
    print(f"{path}: top cell {top_name}, {len(cells)} cells under it, TopMetal2 is GDS layer {number}")
    print(f"macros: {', '.join(macros) if macros else 'none'}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"other top cells, not checked: {', '.join(others)}")
    print(f"TopMetal2 datatypes in the file: {', '.join(str(info.datatype) for info, _ in layers) or 'none'}")
    print(f"TopMetal2 shapes: {sum(local.values())} in cells, {flat} placed in {top_name}")
    for (name, layer), count in sorted(local.items()):
        print(f"  {name:50s} {layer:8s} {count}")
    for line in first:
        print(f"  at {line}")
    failures = []
    if flat or local:
        failures.append(f"{flat} TopMetal2 shapes placed in {top_name}, {sum(local.values())} drawn in {len(local)} cell layers")
    if empty:
        failures.append(f"{len(empty)} leaf cells without shapes: {', '.join(sorted(empty)[:10])}")
    for failure in failures:
        print(f"TOPMETAL2 FAIL: {failure}")
    print(f"check_no_topmetal2: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
