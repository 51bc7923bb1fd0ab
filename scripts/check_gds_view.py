#!/usr/bin/env python3
# ============================================================================
# check_gds_view.py  Top cell and merged SRAM layouts in the GDS
# ============================================================================
"""Usage: $PYTHON_EXE scripts/check_gds_view.py GDS [TOP]
   The SRAM masters are taken from $MACROS."""

import os
import sys

import klayout.db as db

# A merged SRAM holds its whole layout. An abstract streamed in its place
# would hold a few pin and boundary shapes, far below this count.
MINIMUM_SHAPES = 10000


def fail(message):
    print(f"GDS FAIL: {message}")
    print("check_gds_view: FAIL")
    sys.exit(1)


def counted_shapes(layout, cell):
    count = 0
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end() and count < MINIMUM_SHAPES:
            count += 1
            shapes.next()
    return count


def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__.strip())
    path = sys.argv[1]
    top_name = sys.argv[2] if len(sys.argv) == 3 else "seeder"
    macros = os.environ.get("MACROS", "").split()
    if not macros:
        fail("MACROS names no SRAM master")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} is not a readable GDS: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")

    # ---- Instances of each SRAM ------------------------------------------------
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    failures = []
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None:
            failures.append(f"no cell {macro}")
            continue
        count = placed.get(macro, 0)
        shapes = counted_shapes(layout, cell)
        print(f"{macro}: {count} instances in {top_name}, "
              f"{'at least ' if shapes >= MINIMUM_SHAPES else ''}{shapes} shapes in its hierarchy")
        if count == 0:
            failures.append(f"{macro} is not placed in {top_name}")
        if shapes < MINIMUM_SHAPES:
            failures.append(f"{macro} holds {shapes} shapes, fewer than a merged layout")
    print(f"{path}: top cell {top_name}, {sum(placed.values())} instances, "
          f"{sum(placed.get(macro, 0) for macro in macros)} of them SRAMs")
    for failure in failures:
        print(f"GDS FAIL: {failure}")
    print(f"check_gds_view: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
