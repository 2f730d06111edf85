#!/usr/bin/env python3
import argparse
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.tl as tl
import numpy

# CELL KINDS
# Each placed instance takes the first kind that matches it. Kinds without a
# colour are not drawn, and macros are drawn as outlined boxes with names.
BUFFER_PREFIXES = ("rebuffer", "load_slew", "max_length", "max_cap", "split", "wire", "hold", "input", "output")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clknet", "slice_clock_delay", "delaybuf")
KINDS = [
    ("hardened block", lambda name, master, block: block and not master.startswith("fakeram"), "#1f4e9c"),
    ("SRAM macro", lambda name, master, block: block, "#8a5a00"),
    ("spare cell", lambda name, master, block: name.startswith("spare_g"), "#e00000"),
    ("filler", lambda name, master, block: master.startswith(("FILLER", "DECAP")), None),
    ("tap and end cap", lambda name, master, block: master.startswith("TAPCELL") or name.startswith("PHY_EDGE"),
     "#b8b8b8"),
    ("clock buffer and gate", lambda name, master, block: name.startswith(CLOCK_PREFIXES) or master.startswith("ICG"),
     "#109a40"),
    ("repair buffer", lambda name, master, block: name.startswith(BUFFER_PREFIXES), "#f08c00"),
    ("flop", lambda name, master, block: master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")), "#2f55d4"),
    ("logic", lambda name, master, block: True, "#7d8a99"),
]
MACRO_KINDS = ("hardened block", "SRAM macro")

# Faint colours of the signal layers in the routed picture
LAYER_COLOURS = {"M1": "#606060", "M2": "#3f7fd8", "M3": "#2ea84f", "M4": "#e58a00", "M5": "#8e4fd0",
                 "M6": "#00a3b4", "M7": "#c8a000", "M8": "#6b8e23", "M9": "#a0522d"}

BLOCK_FILL = "#d6e6f7"
SRAM_FILL = "#fbefc8"
SPINE_COLOUR = "#d000d0"
ROW_COLOURS = ("#ececec", "#e0e0e0")
DIE_COLOUR = "#000000"
CORE_COLOUR = "#707070"


def colour(text):
    return numpy.array([int(text[index:index + 2], 16) / 255 for index in (1, 3, 5)])


# LEF AND DEF
def read_lefs(files):
    sizes = {}
    classes = {}
    sites = {}
    layers = []
    for path in files:
        macro = None
        site = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "LAYER" and macro is None and site is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
                elif words[1] == layer:
                    layer = None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
    return sizes, classes, sites, layers


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                       re.S)


# Reads the header, rows and components, and stops at the end of the components,
# since a routed DEF holds its wires after them.
def read_def(path):
    design = {"rows": [], "components": [], "units": 1000, "name": ""}
    statement = ""
    in_components = False
    for line in open(path):
        if in_components:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            statement = ""
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            xs, ys = points[0::2], points[1::2]
            design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12])))
        elif words[0] == "COMPONENTS":
            in_components = True
    if "die" not in design or not design["components"]:
        raise SystemExit(f"layout_picture: no die area or no placed components in {path}")
    return design


# PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    previous = numpy.vstack([numpy.zeros((1, width * 3), numpy.uint8), pixels.reshape(height, width * 3)[:-1]])
    filtered = pixels.reshape(height, width * 3) - previous
    raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), filtered]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


# CANVAS
# Shapes are drawn in the DEF's units. Every region is turned into the area
# that it covers in each pixel, so edges, thin lines and text come out smooth
# and a layer of wires smaller than a pixel shows as its density.
class Canvas:
    def __init__(self, window, pitch, units):
        self.window = window
        self.pitch = pitch
        self.units = units
        self.columns = window.width() // pitch
        self.lines = window.height() // pitch
        self.pixels = numpy.ones((self.lines, self.columns, 3))
        self.font = db.TextGenerator.default_generator()

    def coverage(self, region):
        box = region.bbox()
        if box.empty():
            return None, None
        first_column = max(0, (box.left - self.window.left) // self.pitch)
        first_line = max(0, (box.bottom - self.window.bottom) // self.pitch)
        last_column = min(self.columns, (box.right - self.window.left) // self.pitch + 1)
        last_line = min(self.lines, (box.top - self.window.bottom) // self.pitch + 1)
        if last_column <= first_column or last_line <= first_line:
            return None, None
        origin = db.Point(self.window.left + first_column * self.pitch, self.window.bottom + first_line * self.pitch)
        area = region.rasterize(origin, db.Vector(self.pitch, self.pitch), last_column - first_column,
                                last_line - first_line)
        return numpy.array(area) / self.pitch ** 2, (first_line, last_line, first_column, last_column)

    def blend(self, alpha, rows, fill):
        first_line, last_line, first_column, last_column = rows
        target = self.pixels[first_line:last_line, first_column:last_column]
        alpha = alpha[:, :, None]
        target[:] = target * (1 - alpha) + colour(fill) * alpha

    def paint(self, region, fill, opacity=1.0, gain=1.0):
        area, rows = self.coverage(region)
        if area is not None:
            self.blend(numpy.clip(area * gain, 0, 1) * opacity, rows, fill)
        return area

    def size(self, pixels):
        return round(pixels * self.pitch)

    def frame(self, box, width):
        half = self.size(width / 2)
        return db.Region(box.enlarged(half, half)) - db.Region(box.enlarged(-half, -half))

    def dashed_frame(self, box, width, dash, gap):
        half = self.size(width / 2)
        step = self.size(dash + gap)
        length = self.size(dash)
        region = db.Region()
        for start, end, fixed, horizontal in ((box.left, box.right, box.bottom, True), (box.left, box.right, box.top, True),
                                              (box.bottom, box.top, box.left, False), (box.bottom, box.top, box.right, False)):
            for position in range(start, end, step):
                stop = min(end, position + length)
                if horizontal:
                    region.insert(db.Box(position, fixed - half, stop, fixed + half))
                else:
                    region.insert(db.Box(fixed - half, position, fixed + half, stop))
        return region

    def text(self, string, height, x, y):
        magnification = self.size(height) / (self.font.height() * self.font.dbu() * self.units)
        region = self.font.text(string, 1 / self.units, magnification)
        return region.moved(x, y)

    def text_width(self, string, height):
        return self.text(string, height, 0, 0).bbox().width() / self.pitch

    def label(self, lines, height, x, y, fill, halo=True):
        region = db.Region()
        for index, line in enumerate(lines):
            region += self.text(line, height, x, y - self.size(height * 1.25 * (index + 1)))
        if halo:
            self.paint(region.sized(self.size(1.5)), "#ffffff", 0.8)
        self.paint(region, fill)

    def image(self):
        return numpy.flipud(numpy.round(self.pixels * 255).astype(numpy.uint8))


# The name and master of a macro, in the largest type up to 15 pixels that
# fits the box, with the name split at its dots where it is too long.
def macro_label(canvas, box, name, master):
    width = box.width() / canvas.pitch * 0.92
    height = box.height() / canvas.pitch * 0.9
    for lines in ([name, master], name.split(".") + [master]):
        widest = max(canvas.text_width(line, 10) for line in lines) / 10
        size = min(15, width / widest, height / (1.25 * len(lines) + 0.5))
        if size >= 7:
            return lines, size
    return [name], max(5, min(15, width / (canvas.text_width(name, 10) / 10)))


# LEGEND
# Entries run left to right in lines as wide as the die, each a swatch in the
# style of its shapes and a label.
LEGEND_TYPE = 13
LEGEND_SWATCH = 14


def legend_places(canvas, entries, width):
    places = []
    column = 0
    line = 0
    for _, _, text in entries:
        size = LEGEND_SWATCH + 6 + canvas.text_width(text, LEGEND_TYPE) + 22
        if column + size > width and column:
            column = 0
            line += 1
        places.append((column, line))
        column += size
    return places


def draw_legend(canvas, entries, title, top, left, width):
    canvas.label([title], LEGEND_TYPE, left, top, "#000000", halo=False)
    first = top - canvas.size(LEGEND_TYPE * 1.25 + 10)
    for (style, fill, text), (column, line) in zip(entries, legend_places(canvas, entries, width)):
        x = left + canvas.size(column)
        y = first - canvas.size(line * (LEGEND_SWATCH + 10))
        box = db.Box(x, y - canvas.size(LEGEND_SWATCH), x + canvas.size(LEGEND_SWATCH), y)
        if style == "fill":
            canvas.paint(db.Region(box), fill)
        elif style == "faint":
            canvas.paint(db.Region(box), fill, 0.6)
        elif style == "frame":
            canvas.paint(canvas.frame(box.enlarged(-canvas.size(1.5), -canvas.size(1.5)), 3), fill)
        elif style == "block":
            canvas.paint(db.Region(box), fill[0])
            canvas.paint(canvas.frame(box.enlarged(-canvas.size(1), -canvas.size(1)), 2), fill[1])
        elif style == "tint":
            canvas.paint(db.Region(box), fill, 0.12)
            canvas.paint(canvas.frame(box.enlarged(-canvas.size(1.5), -canvas.size(1.5)), 3), fill)
        elif style == "dashed":
            canvas.paint(canvas.dashed_frame(box.enlarged(-canvas.size(1), -canvas.size(1)), 2, 4, 3), fill)
        canvas.label([text], LEGEND_TYPE, x + canvas.size(LEGEND_SWATCH + 6), y + canvas.size(1), "#000000",
                     halo=False)


# GEOMETRY OF THE DESIGN
def instance_box(component, sizes, units):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def classify(design, sizes, classes):
    missing = sorted({master for _, master, _, _, _ in design["components"] if master not in sizes})
    if missing:
        raise SystemExit(f"layout_picture: no LEF size for {', '.join(missing[:5])}")
    kinds = {label: [] for label, _, _ in KINDS}
    for component in design["components"]:
        name, master = component[0], component[1]
        block = classes.get(master) == "BLOCK"
        for label, matches, _ in KINDS:
            if matches(name, master, block):
                kinds[label].append(component)
                break
    return kinds


def row_boxes(design, sites, units):
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (step_x / units, step_y / units))
        right = x + (columns - 1) * step_x + round(width * units)
        top = y + (lines - 1) * step_y + round(height * units)
        boxes.append(db.Box(x, y, right, top))
    return boxes


# The spine is the region between the lower and the upper row of hardened
# blocks, across the core.
def spine_box(blocks, core):
    if not blocks:
        return None
    middle = (core.bottom + core.top) / 2
    lower = [box for box in blocks if box.center().y < middle]
    upper = [box for box in blocks if box.center().y >= middle]
    if not lower or not upper:
        return None
    bottom = max(box.top for box in lower)
    top = min(box.bottom for box in upper)
    if top <= bottom:
        return None
    return db.Box(core.left, bottom, core.right, top)


def spare_groups(components, sizes, units):
    groups = {}
    for component in components:
        match = re.match(r"spare_(g\d+)", component[0])
        key = match.group(1) if match else component[0]
        box = instance_box(component, sizes, units)
        groups[key] = groups[key] + box if key in groups else box
    return groups


def read_wires(def_file, lef_files, layers):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    for kind in ("pins", "lef_pins", "via_geometry", "placement_blockages", "blockages", "labels", "lef_labels",
                 "obstructions", "cell_outlines", "fills", "regions", "special_routing"):
        setattr(config, "produce_" + kind, False)
    config.produce_routing = True
    config.routing_datatype = 0
    config.routing_suffix = ""
    # The reader warns of every layer and purpose left out. Masters without
    # a LEF are found by the caller, so the warnings are turned off.
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    layout = db.Layout()
    layout.read(def_file, options)
    tl.Logger.set_verbosity(verbosity)
    top = layout.top_cell()
    wires = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in layers and info.datatype == 0:
            wires[info.name] = db.Region(top.begin_shapes_rec(index))
    # The regions refer to the layout, which must outlive them.
    return wires, round(1 / layout.dbu), layout


# PICTURE
def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a floorplan picture.")
    parser.add_argument("stage", choices=("place", "route"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--layers", default="", help="routing layers drawn in the routed picture, such as M2,M4,M6")
    parser.add_argument("--wire-opacity", type=float, default=0.5, help="strongest colour of a layer of wires")
    parser.add_argument("--title", default="", help="the caption, naming the run")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes, classes, sites, routing_layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    kinds = classify(design, sizes, classes)
    die = design["die"]
    rows = row_boxes(design, sites, units)
    core = die
    if rows:
        core = rows[0]
        for box in rows[1:]:
            core = core + box

    # Window of the die with a margin, and the legend below it
    pitch = -(-die.width() // (args.width - 24))
    margin = 12 * pitch
    layers = [layer for layer in (args.layers.split(",") if args.layers else routing_layers[1:]) if layer]
    if args.stage == "route":
        wires, scale, source = read_wires(args.def_file, args.lef, layers)
        layers = [layer for layer in layers if layer in wires and not wires[layer].is_empty()]
        if not layers:
            raise SystemExit(f"layout_picture: no routed wires in {args.def_file}")
    colours = {label: fill for label, _, fill in KINDS}
    entries = []
    if args.stage == "place":
        counts = {label: len(kinds[label]) for label in colours}
        for label in ("logic", "flop", "repair buffer", "clock buffer and gate", "tap and end cap"):
            if counts[label]:
                entries.append(("fill", colours[label], f"{label} ({counts[label]:,})"))
    else:
        for layer in layers:
            entries.append(("faint", LAYER_COLOURS.get(layer, "#808080"), f"{layer} wires"))
    blocks = [instance_box(component, sizes, units) for component in kinds["hardened block"]]
    spine = spine_box(blocks, core)
    groups = spare_groups(kinds["spare cell"], sizes, units)
    if blocks:
        entries.append(("block", (BLOCK_FILL, colours["hardened block"]), f"hardened block ({len(blocks)})"))
    if kinds["SRAM macro"]:
        entries.append(("block", (SRAM_FILL, colours["SRAM macro"]), f"SRAM macro ({len(kinds['SRAM macro'])})"))
    if spine:
        entries.append(("tint", SPINE_COLOUR, "spine"))
    if groups:
        entries.append(("frame", colours["spare cell"],
                        f"spare group ({len(groups)} groups, {len(kinds['spare cell']):,} cells)"))
    entries.append(("fill", ROW_COLOURS[1], "rows"))
    entries.append(("dashed", CORE_COLOUR, "core"))
    entries.append(("frame", DIE_COLOUR, "die"))

    # The legend is laid out once on a scratch canvas to learn its height.
    legend_width = args.width - 24 - 8
    scratch = Canvas(db.Box(0, 0, args.width * pitch, pitch), pitch, units)
    legend_count = max(line for _, line in legend_places(scratch, entries, legend_width)) + 1
    legend_height = round((LEGEND_TYPE * 1.25 + 24 + legend_count * (LEGEND_SWATCH + 10) + 8) * pitch)
    window = db.Box(die.left - margin, die.bottom - margin - legend_height, die.left - margin + args.width * pitch,
                    die.top + margin)
    window = db.Box(window.left, window.top - (window.height() // pitch) * pitch, window.right, window.top)
    canvas = Canvas(window, pitch, units)

    # Rows, macros and the spine below the cells and wires
    row_height = min((box.height() for box in rows), default=0)
    stripes = [db.Region(), db.Region()]
    for box in rows:
        stripes[(box.bottom // row_height) % 2 if row_height >= 3 * pitch else 0].insert(box)
    for index, region in enumerate(stripes):
        canvas.paint(region, ROW_COLOURS[index], 1.0 if args.stage == "place" else 0.6)
    for label, fill in (("hardened block", BLOCK_FILL), ("SRAM macro", SRAM_FILL)):
        for component in kinds[label]:
            canvas.paint(db.Region(instance_box(component, sizes, units)), fill)
    if spine:
        canvas.paint(db.Region(spine), SPINE_COLOUR, 0.08)

    # Cells or wires
    if args.stage == "place":
        for label in ("tap and end cap", "logic", "flop", "repair buffer", "clock buffer and gate"):
            region = db.Region()
            for component in kinds[label]:
                region.insert(instance_box(component, sizes, units))
            canvas.paint(region, colours[label], gain=1.4)
    else:
        for layer in layers:
            region = wires[layer].transformed(db.ICplxTrans(units / scale)) if scale != units else wires[layer]
            canvas.paint(region, LAYER_COLOURS.get(layer, "#808080"), args.wire_opacity, gain=2.5)
    if spine:
        canvas.paint(canvas.frame(spine, 3), SPINE_COLOUR)

    # Spare groups, each cell and a box around the group
    spare_cells = db.Region()
    for component in kinds["spare cell"]:
        spare_cells.insert(instance_box(component, sizes, units))
    if args.stage == "place":
        canvas.paint(spare_cells, colours["spare cell"], gain=3)
    group_frames = db.Region()
    for box in groups.values():
        group_frames += canvas.frame(box.enlarged(canvas.size(2.5), canvas.size(2.5)), 2)
    canvas.paint(group_frames, colours["spare cell"])

    # Outlines and names
    for label in MACRO_KINDS:
        for component in kinds[label]:
            box = instance_box(component, sizes, units)
            canvas.paint(canvas.frame(box.enlarged(-canvas.size(1), -canvas.size(1)), 2.5), colours[label])
            lines, size = macro_label(canvas, box, component[0], component[1])
            canvas.label(lines, size, box.left + canvas.size(5), box.top - canvas.size(3), colours[label])
    if spine:
        canvas.label(["spine"], 15, spine.left + canvas.size(8), spine.top - canvas.size(3), SPINE_COLOUR)
    canvas.paint(canvas.dashed_frame(core, 1.5, 6, 4), CORE_COLOUR)
    canvas.paint(canvas.frame(die, 2), DIE_COLOUR)

    # Legend
    title = args.title or f"{design['name']} {args.stage}d, {args.def_file}"
    draw_legend(canvas, entries, title, die.bottom - margin - canvas.size(10), die.left, legend_width)

    write_png(args.output, canvas.image())
    summary = ", ".join(f"{len(kinds[label]):,} {label}" for label, _, fill in KINDS if kinds[label] and fill)
    print(f"layout_picture: {args.output}, {canvas.columns} x {canvas.lines} pixels, {summary}")
    if spine:
        print(f"layout_picture: spine {spine.bottom / units:.2f} to {spine.top / units:.2f} um, "
              f"{spine.height() / units:.2f} um high")


if __name__ == "__main__":
    main()
