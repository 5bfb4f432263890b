"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import sys

import klayout.db as db

PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells come from their GDS by name, and the LEF serves only for vias and pins.
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    config.paths_relative_to_cwd = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Every master that the top places must have come with shapes from a GDS.
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # The block's pins are drawn on the pin datatype alone, so a copy on the drawing
    # datatype lets the wires above reach them.
    copied = 0
    for number in PIN_LAYERS.values():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1

    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
            cell.delete()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}: {len(list(top.each_inst()))} instances, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
