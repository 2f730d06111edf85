#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layout of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="prefix of cells that have no layout")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--drawn-datatype", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology file gives the layer map. Its LEF paths count from the
    # DEF's folder, so they are replaced by full ones, or the vias are lost.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # Cells read from LEF hold only pins and obstructions. They are emptied
    # and filled again from the cell layouts by name. A cell that comes in
    # twice (the kit's cells inside a block's own GDS) replaces the first
    # copy rather than doubling its shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    used = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in used if cell.is_empty()
             and not any(cell.name.startswith(prefix) for prefix in args.allow_empty)]
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

    # Pin shapes are copied onto the drawn metal of their layer, so that a
    # wire of the level above that ends on a pin meets metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        drawn = layout.layer(info.layer, args.drawn_datatype)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    # Only the top cell and what it instantiates are written, without dates,
    # so that the same layout always gives the same file.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.output, save_options)
    print(f"merge: {args.output}, {sum(1 for _ in result.each_cell())} cells, {copied} pin shapes copied to "
          f"datatype {args.drawn_datatype}")


if __name__ == "__main__":
    main()
