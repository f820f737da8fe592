import argparse
import os
import sys

import klayout.db as kdb


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the level's GDS as the flow streamed it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="GDS",
                        help="layout of a hardened block that the level instances, put in place of its cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {tops}, expected {args.top}")
    print(f"{args.top}: {args.gds}, {layout.cells()} cells, bbox {layout.top_cell().dbbox()} um")

    # A block is read over its cell of the same name, whose old content the
    # flow merged when the level was streamed.
    for path in args.block:
        block = kdb.Layout()
        block.read(path)
        name = block.top_cell().name
        old = layout.cell(name)
        if old is None:
            sys.exit(f"{args.top} instances no cell {name} (from {path})")
        old_shapes = shape_count(layout, old)
        old_box = old.dbbox()
        options = kdb.LoadLayoutOptions()
        options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, options)
        new = layout.cell(name)
        new_shapes = shape_count(layout, new)
        if new_shapes != shape_count(block, block.top_cell()):
            sys.exit(f"{name}: {new_shapes} shapes after the merge, {path} has {shape_count(block, block.top_cell())}")
        if new.dbbox() != old_box:
            sys.exit(f"{name}: bbox {new.dbbox()} from {path}, the flow's cell had {old_box}")
        print(f"{name}: {new_shapes} shapes from {path}, in place of the flow's {old_shapes}")

    # cells left without layout
    for cell in layout.each_cell():
        if cell.child_cells() == 0 and shape_count(layout, cell) == 0:
            uses = sum(1 for _ in cell.each_parent_inst())
            print(f"{cell.name}: no layout, {uses} instances")

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out + ".part", options)
    os.replace(args.out + ".part", args.out)
    print(f"{args.top}: written {args.out}")


if __name__ == "__main__":
    main()
