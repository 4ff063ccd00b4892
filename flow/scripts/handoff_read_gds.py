import argparse
import re
import sys

import klayout.db as kdb


def shapes_below(layout, cell):
    """Shapes of the cell and of every cell it calls, each cell counted once."""
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        total += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("design")
    parser.add_argument("--block", action="append", default=[], metavar="CELL:COUNT",
                        help="hardened block placed COUNT times in the design, which must have layout")
    parser.add_argument("--allow-empty", default="", metavar="REGEX",
                        help="cells that may be empty, such as macros without layout in the kit")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        sys.exit(f"{args.gds}: top cells {tops}, expected only {args.design}")
    top = layout.cell(args.design)

    own_shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    placed = {}
    for instance in top.each_inst():
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + size
    print(f"{args.design}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
          f"{own_shapes} shapes in the top cell, {sum(placed.values())} instances in it, "
          f"{shapes_below(layout, top)} shapes over the hierarchy")

    failures = []
    for block in args.block:
        name, count = block.split(":")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        shapes = shapes_below(layout, cell)
        print(f"{name}: placed {placed.get(name, 0)} times, {shapes} shapes, "
              f"{len(list(cell.called_cells()))} cells below it")
        if placed.get(name, 0) != int(count):
            failures.append(f"{name} placed {placed.get(name, 0)} times, expected {count}")
        if shapes == 0:
            failures.append(f"{name} is an empty reference")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        failures.append(f"{len(empty)} placed cells are empty: {empty[:5]}")
    allowed_empty = sorted(name for name in placed if layout.cell(name).is_empty() and name not in empty)
    if allowed_empty:
        print(f"empty by design: {', '.join(allowed_empty)}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("READ OK")


main()
