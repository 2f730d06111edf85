#!/usr/bin/env python3
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a PNG with the platform's layer colours.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout layer file (.lyp)")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", default="", help="layer/datatype pairs to show, such as 30/0,40/0; default all")
    parser.add_argument("--levels", type=int, default=1, help="cell levels drawn below the top cell")
    parser.add_argument("--stipple", action="store_true", help="draw the layers' fill patterns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(args.layer_properties)
    # By default only the top cell's wires and pins are drawn, without fill, and cells show as outlines.
    view.set_config("no-stipple", "false" if args.stipple else "true")
    view.min_hier_levels = 0
    view.max_hier_levels = args.levels
    view.set_config("grid-visible", "false")
    shown = {tuple(int(part) for part in pair.split("/")) for pair in args.layers.split(",") if pair}
    if shown:
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            properties.visible = (properties.source_layer, properties.source_datatype) in shown
            layers.next()
    view.set_config("cell-box-text-font", "0")
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f"picture: {args.output}, {args.width} x {height}")


if __name__ == "__main__":
    main()
