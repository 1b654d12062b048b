"""GDS of the final layout: the DEF's wires and vias with the cells' and SRAMs' own layouts."""

import argparse
import os
import sys

import klayout.db as db

PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # KLayout takes relative LEF paths from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Abstracts from the LEFs give way to the real layouts
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index() or cell.name in found:
                continue
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
    missing = sorted(name for name in placed - found if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Pin shapes of the top are drawn metal too, so the wires that end on them are whole
    for number in PIN_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    layout.write(args.output)
    print(f"gds: {args.output}, {len(placed)} masters, top cell {top.name}")


if __name__ == "__main__":
    main()
