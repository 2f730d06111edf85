#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Each instance is drawn as its outline on the layer of its kind, first
# match wins. Kinds without a colour are left out.
KINDS = [
    ("slices", lambda name, master: master == "gcu_slice", "#9cb4c8"),
    ("spares", lambda name, master: name.startswith("spare_g"), "#e03030"),
    ("buffers", lambda name, master: name.startswith(("rebuffer", "load_slew", "max_length", "hold", "input", "output")),
     "#f0a020"),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "slice_clock_delay")), "#20b050"),
    ("taps and end caps", lambda name, master: master.startswith("TAPCELL") or name.startswith("PHY_EDGE"), None),
    ("flops", lambda name, master: master.startswith(("SDF", "DFF", "ASYNC")), "#4060e0"),
    ("logic", lambda name, master: not master.startswith("FILLER"), "#a0a0a0"),
]


# The reader gives a hardened block with no layout an empty cell, so its box
# is taken from its LEF size and its DEF placement.
def block_boxes(def_file, lef_files, dbu):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"CLASS BLOCK", body):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height))
    boxes = {}
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes[name.replace("\\", "")] = db.Box(round(left / dbu), round(bottom / dbu),
                                             round((left + width) / dbu), round((bottom + height) / dbu))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the placed top as cell outlines coloured by kind.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.instance_property_name = 1
    config.macro_resolution_mode = 1
    for kind in ("routing", "special_routing", "pins", "lef_pins", "via_geometry",
                 "placement_blockages", "blockages", "labels", "lef_labels"):
        setattr(config, "produce_" + kind, False)
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    blocks = block_boxes(args.def_file, args.lef, source.dbu)
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("picture")
    layers = [picture.layer(index + 1, 0) for index in range(len(KINDS))]
    counts = [0] * len(KINDS)
    for instance in top.each_inst():
        master = instance.cell.name
        name = instance.property(1)
        if name is None:
            continue
        box = blocks.get(str(name), instance.bbox())
        for index, (_, matches, _) in enumerate(KINDS):
            if matches(str(name), master):
                cell.shapes(layers[index]).insert(box)
                counts[index] += 1
                break
    die = top.bbox()
    outline = picture.layer(100, 0)
    cell.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                         db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                         db.Point(die.left, die.bottom)], 0))
    for (label, _, _), count in zip(KINDS, counts):
        print(f"picture: {count} {label}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (_, _, colour) in enumerate(KINDS):
        if colour is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.fill_color = 0xff000000 | int(colour[1:], 16)
        properties.frame_color = 0xff000000 | int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0"
    frame.frame_color = 0xff000000
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * die.height() / die.width())
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
