#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

# GDS layers that the block may not draw on: TopMetal2 belongs to the top level
FORBIDDEN_LAYERS = {(134, 0): "TopMetal2", (134, 2): "TopMetal2 pin"}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    config = kdb.LEFDEFReaderConfiguration()
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.gds
    # Every cell comes from its GDS; one that has none stays an empty ghost,
    # which the checks below refuse.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.dbu = 0.001

    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    return layout


def problems(layout, top_name):
    found = []
    top = layout.cell(top_name)
    if top is None:
        return [f"no top cell {top_name}"]
    if len(layout.top_cells()) != 1:
        found.append("top cells: " + " ".join(cell.name for cell in layout.top_cells()))

    # Cells placed without a layout of their own
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            found.append(f"cell {cell.name} has no layout")

    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) in FORBIDDEN_LAYERS:
            if not top.begin_shapes_rec(layer_index).at_end():
                found.append(f"shapes on {FORBIDDEN_LAYERS[(info.layer, info.datatype)]}")

    pins = 0
    labels = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = top.shapes(layer_index)
        if info.datatype == PIN_DATATYPE:
            pins += shapes.size()
        if info.datatype == LABEL_DATATYPE:
            labels += sum(1 for shape in shapes.each() if shape.is_text())
    if pins == 0 or labels == 0:
        found.append(f"{pins} pin shapes and {labels} pin labels in the top cell")
    return found


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    found = problems(layout, arguments.top)
    if found:
        for line in found:
            print(f"gds.py: {line}", file=sys.stderr)
        return 1
    layout.write(arguments.out)
    top = layout.cell(arguments.top)
    print(f"wrote {arguments.out}: {top.child_instances()} instances, "
          f"{len(list(top.each_child_cell()))} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
