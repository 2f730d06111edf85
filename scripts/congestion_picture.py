#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db
import numpy

from layout_picture import (Canvas, KINDS, LEGEND_SWATCH, LEGEND_TYPE, CORE_COLOUR, DIE_COLOUR, MACRO_KINDS,
                            classify, colour, draw_legend, instance_box, legend_places, macro_label, read_def,
                            read_lefs, row_boxes, spine_box, write_png)

# COLOUR SCALE
# Share of the free tracks that the wires take, light to dark up to the
# capacity, and one colour above it.
SCALE = [(0.0, "#ffffff"), (0.3, "#fff5c0"), (0.55, "#fdc865"), (0.75, "#f58a35"), (0.9, "#dc2f1e"),
         (1.0, "#7a0a12")]
OVER_COLOUR = "#d000d0"
NO_TRACKS_COLOUR = "#c8c8c8"
REPORT_COLOUR = "#000000"
SPINE_LINE = "#1f4e9c"
TICKS = (0, 25, 50, 75, 90, 100)
# Macros are veiled, so that the eye goes to the rows.
MACRO_VEIL = 0.55

# A database routed with smaller layer adjustments than those given shows
# as gcells whose usage is below what blockages and adjustments take alone,
# as a few at macro edges do anyway. One routed with larger adjustments is
# not caught, and its map reads too full.
MISMATCH_SHARE = 0.01


def scale_colours(values):
    stops = numpy.array([stop for stop, _ in SCALE])
    table = numpy.array([colour(text) for _, text in SCALE])
    clipped = numpy.clip(values, 0, 1)
    result = numpy.stack([numpy.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)
    result[values > 1] = colour(OVER_COLOUR)
    return result


# GRID FILE
def read_grid(path):
    grid = {"layers": {}, "route": {}, "empty": {}}
    with open(path) as stream:
        lines = stream.read().split("\n")
    index = 0
    ended = False
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        key = words[0]
        if key == "end":
            ended = True
            break
        if key in ("database", "adjustments"):
            grid[key] = " ".join(words[1:])
        elif key == "units":
            grid["units"] = int(words[1])
        elif key == "die":
            grid["die"] = db.Box(*[int(value) for value in words[1:5]])
        elif key in ("x", "y"):
            grid[key] = numpy.array([int(value) for value in words[1:]])
        elif key in ("route", "empty") and len(words) == 4 and words[1] in ("capacity", "usage"):
            _, kind, layer, direction = words
            rows = lines[index:index + len(grid["y"])]
            index += len(grid["y"])
            try:
                values = numpy.array([[int(value) for value in row.split()] for row in rows])
            except ValueError:
                raise SystemExit(f"congestion_picture: unparsed values of {key} {kind} {layer} in {path}")
            if values.shape != (len(grid["y"]), len(grid["x"])):
                raise SystemExit(f"congestion_picture: {key} {kind} {layer} in {path} is not {len(grid['y'])} rows "
                                 f"of {len(grid['x'])}")
            grid[key].setdefault(layer, {})[kind] = values
            grid["layers"][layer] = direction
        else:
            raise SystemExit(f"congestion_picture: unparsed line {index} of {path}: {lines[index - 1][:60]}")
    if not ended or not grid["layers"] or "die" not in grid:
        raise SystemExit(f"congestion_picture: {path} is cut short")
    for route in ("route", "empty"):
        for layer in grid["layers"]:
            if set(grid[route].get(layer, {})) != {"capacity", "usage"}:
                raise SystemExit(f"congestion_picture: no {route} capacity and usage of {layer} in {path}")
    return grid


# Wires and free tracks of each direction, summed over its layers: the
# database's usage less the empty route's, and its capacity less the same.
def direction_use(grid):
    below = 0
    cells = 0
    totals = {}
    for layer, direction in grid["layers"].items():
        capacity = grid["route"][layer]["capacity"]
        usage = grid["route"][layer]["usage"]
        taken = grid["empty"][layer]["usage"]
        below += numpy.count_nonzero(usage < taken)
        cells += usage.size
        wires = numpy.maximum(usage - taken, 0)
        free = numpy.maximum(capacity - taken, 0)
        if direction not in totals:
            totals[direction] = [numpy.zeros_like(wires), numpy.zeros_like(free)]
        totals[direction][0] += wires
        totals[direction][1] += free
    if below > MISMATCH_SHARE * cells:
        raise SystemExit(f"congestion_picture: usage below that of blockages and adjustments alone in {below:,} of "
                         f"{cells:,} gcells: {grid.get('database', 'the database')} was routed with other layer "
                         f"adjustments than {grid.get('adjustments', 'those given')}")
    ratios = {}
    for direction, (wires, free) in totals.items():
        ratio = numpy.full(wires.shape, numpy.nan)
        open_cells = free > 0
        ratio[open_cells] = wires[open_cells] / free[open_cells]
        ratio[(free == 0) & (wires > 0)] = numpy.inf
        ratios[direction] = ratio
    return ratios, below, cells


# CONGESTION REPORT
# Each overflowing gcell edge, with its direction, capacity, usage and box.
def read_report(path):
    edges = []
    if not os.path.exists(path):
        return None
    entry = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            match = re.match(r"violation type:\s*(Horizontal|Vertical) congestion$", text)
            if not match:
                raise SystemExit(f"congestion_picture: unparsed line {number} of {path}: {text[:60]}")
            entry = {"direction": match.group(1).upper()}
            edges.append(entry)
        elif entry is None:
            raise SystemExit(f"congestion_picture: line {number} of {path} stands before any violation")
        elif text.startswith("srcs:"):
            continue
        elif text.startswith("comment:"):
            match = re.match(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)$", text)
            if not match:
                raise SystemExit(f"congestion_picture: unparsed line {number} of {path}: {text[:60]}")
            entry["capacity"], entry["usage"] = int(match.group(1)), int(match.group(2))
        elif text.startswith("bbox"):
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
            if not match:
                raise SystemExit(f"congestion_picture: unparsed line {number} of {path}: {text[:60]}")
            entry["box"] = [float(value) for value in match.groups()]
        else:
            raise SystemExit(f"congestion_picture: unparsed line {number} of {path}: {text[:60]}")
    for entry in edges:
        if "box" not in entry or "capacity" not in entry:
            raise SystemExit(f"congestion_picture: a violation of {path} has no box or no capacity")
    return edges


def grid_index(lines, value):
    return int(numpy.clip(numpy.searchsorted(lines, value, side="right") - 1, 0, len(lines) - 1))


# HEAT RASTER
# Each pixel takes the highest value of the gcells that start within it, so
# a single hot gcell stays visible where the picture has fewer pixels than
# the grid has gcells.
def pool_starts(lines, first, pitch, count):
    edges = first + pitch * numpy.arange(count)
    return numpy.clip(numpy.searchsorted(lines, edges, side="right") - 1, 0, len(lines) - 1)


def paint_heat(canvas, heat, grid, area):
    window = canvas.window
    first_column = max(0, (area.left - window.left) // canvas.pitch)
    last_column = min(canvas.columns, -(-(area.right - window.left) // canvas.pitch))
    first_line = max(0, (area.bottom - window.bottom) // canvas.pitch)
    last_line = min(canvas.lines, -(-(area.top - window.bottom) // canvas.pitch))
    column_starts = pool_starts(grid["x"], window.left + first_column * canvas.pitch, canvas.pitch,
                                last_column - first_column)
    line_starts = pool_starts(grid["y"], window.bottom + first_line * canvas.pitch, canvas.pitch,
                              last_line - first_line)
    # Gcells without a free track sort below every value.
    filled = numpy.where(numpy.isnan(heat), -1.0, heat)
    pooled = numpy.maximum.reduceat(numpy.maximum.reduceat(filled, line_starts, axis=0), column_starts, axis=1)
    pixels = scale_colours(pooled)
    pixels[pooled < 0] = colour(NO_TRACKS_COLOUR)
    canvas.pixels[first_line:last_line, first_column:last_column] = pixels


def gcell_box(grid, die, line, column):
    right = int(grid["x"][column + 1]) if column + 1 < len(grid["x"]) else die.right
    top = int(grid["y"][line + 1]) if line + 1 < len(grid["y"]) else die.top
    return db.Box(int(grid["x"][column]), int(grid["y"][line]), right, top)


# A box about the centre of another, at least this many pixels across
def at_least(canvas, box, pixels):
    half_x = max(box.width() // 2, canvas.size(pixels / 2))
    half_y = max(box.height() // 2, canvas.size(pixels / 2))
    centre = box.center()
    return db.Box(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)


# MAP
# The heat within area, macros veiled and outlined, gcells over capacity,
# the report's edges, spine, core and die.
def draw_map(canvas, layout, area):
    paint_heat(canvas, layout["heat"], layout["grid"], area)
    macros = db.Region()
    for label in MACRO_KINDS:
        for box in layout["macros"][label]:
            macros.insert(box)
    canvas.paint(macros, "#ffffff", MACRO_VEIL)
    marks = db.Region()
    for box in layout["over"]:
        marks.insert(at_least(canvas, box, 5))
    canvas.paint(marks.merged(), OVER_COLOUR)
    for label in MACRO_KINDS:
        for box, (name, master) in zip(layout["macros"][label], layout["names"][label]):
            if not box.overlaps(area):
                continue
            canvas.paint(canvas.frame(box.enlarged(-canvas.size(1), -canvas.size(1)), 2.5), layout["colours"][label])
            lines, size = macro_label(canvas, box, name, master)
            canvas.label(lines, size, max(box.left, area.left) + canvas.size(5),
                         min(box.top, area.top) - canvas.size(3), layout["colours"][label])
    spine = layout["spine"]
    if spine:
        canvas.paint(canvas.dashed_frame(spine, 1.5, 8, 5), SPINE_LINE)
    canvas.paint(canvas.dashed_frame(layout["core"], 1.5, 6, 4), CORE_COLOUR)
    canvas.paint(canvas.frame(layout["die"], 2), DIE_COLOUR)
    rings = db.Region()
    for box, _ in layout["edges"]:
        rings += canvas.frame(at_least(canvas, box, 12), 1.5)
    canvas.paint(rings.merged(), REPORT_COLOUR)


# Where the map has fewer than two pixels a gcell, the spine is drawn again
# below it at twice the scale or more, in a west and an east half.
def zoom_areas(layout, pitch, width):
    spine = layout["spine"]
    gcell = int(layout["grid"]["x"][1] - layout["grid"]["x"][0])
    if not spine or pitch * 2 <= gcell:
        return []
    die = layout["die"]
    margin = spine.height() // 8
    middle = (die.left + die.right) // 2
    bottom = max(die.bottom, spine.bottom - margin)
    top = min(die.top, spine.top + margin)
    areas = [("west", db.Box(die.left, bottom, middle, top)), ("east", db.Box(middle, bottom, die.right, top))]
    return [(half, area, -(-area.width() // width)) for half, area in areas]


# PICTURE
def main():
    parser = argparse.ArgumentParser(description="Draw the global route's use of each gcell over the die.")
    parser.add_argument("--grid", required=True,
                        help="capacity and usage of each gcell, from flow/common/congestion_map.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the same database as DEF, for macros and rows")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--report", default="", help="the stage's congestion report; absent where nothing overflows")
    parser.add_argument("--title", default="", help="the caption, naming the run")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    grid = read_grid(args.grid)
    ratios, below, cells = direction_use(grid)
    if set(ratios) != {"HORIZONTAL", "VERTICAL"}:
        raise SystemExit(f"congestion_picture: {args.grid} lacks layers of one direction")
    heat = numpy.fmax(ratios["HORIZONTAL"], ratios["VERTICAL"])
    report = read_report(args.report) if args.report else None

    sizes, classes, sites, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    if units != grid["units"] or die != grid["die"]:
        raise SystemExit(f"congestion_picture: {args.def_file} and {args.grid} differ in units or die")
    kinds = classify(design, sizes, classes)
    rows = row_boxes(design, sites, units)
    core = die
    if rows:
        core = rows[0]
        for box in rows[1:]:
            core = core + box
    blocks = [instance_box(component, sizes, units) for component in kinds["hardened block"]]

    # Gcells over capacity in this route, and the report's edges with the
    # use of their gcell in this route
    over = [gcell_box(grid, die, line, column) for line, column in numpy.argwhere(heat > 1)]
    edges = []
    for edge in report or []:
        left, bottom, right, top = (round(value * units) for value in edge["box"])
        column = grid_index(grid["x"], (left + right) // 2)
        line = grid_index(grid["y"], (bottom + top) // 2)
        edges.append((db.Box(left, bottom, right, top), ratios[edge["direction"]][line, column]))
    layout = {"grid": grid, "heat": heat, "die": die, "core": core, "spine": spine_box(blocks, core), "over": over,
              "edges": edges, "colours": {label: fill for label, _, fill in KINDS},
              "macros": {label: [instance_box(component, sizes, units) for component in kinds[label]]
                         for label in MACRO_KINDS},
              "names": {label: [(component[0], component[1]) for component in kinds[label]] for label in MACRO_KINDS}}

    # Legend entries and notes
    entries = [("frame", layout["colours"][label], f"{label} ({len(kinds[label])})") for label in MACRO_KINDS
               if kinds[label]]
    if layout["spine"]:
        entries.append(("dashed", SPINE_LINE, "spine"))
    entries.append(("fill", OVER_COLOUR, f"gcell over capacity in this route ({len(over):,})"))
    if report is not None:
        entries.append(("frame", REPORT_COLOUR, f"gcell edge over in the report ({len(edges)})"))
    if numpy.isnan(heat).any():
        entries.append(("fill", NO_TRACKS_COLOUR, "no free track"))
    entries.append(("dashed", CORE_COLOUR, "core"))
    entries.append(("frame", DIE_COLOUR, "die"))

    highest = {direction: numpy.nanmax(numpy.where(numpy.isinf(ratio), numpy.nan, ratio))
               for direction, ratio in ratios.items()}
    gcell = (grid["x"][1] - grid["x"][0]) / units
    layer_names = list(grid["layers"])
    notes = [f"Colour: wires over free tracks in each {gcell:.2f} um gcell, on the fuller of the horizontal and the "
             f"vertical layers ({layer_names[0]} to {layer_names[-1]})",
             f"Free tracks after blockages and the adjustments {grid.get('adjustments', '')}. Highest "
             f"{highest['HORIZONTAL']:.0%} horizontal, {highest['VERTICAL']:.0%} vertical"]
    if report is None:
        notes.append(f"Report {args.report or 'not given'}: absent")
    else:
        values = numpy.array([value for _, value in edges])
        notes.append(f"Report {args.report}: {len(edges)} gcell edges over; in this route "
                     f"{numpy.sum(values > 1)} over, {numpy.sum(values == 1)} full, {numpy.sum(values < 1)} below")

    # Window of the die, the zoomed halves of the spine and the legend below
    pitch = -(-die.width() // (args.width - 24))
    margin = 12 * pitch
    legend_width = args.width - 24 - 8
    zooms = zoom_areas(layout, pitch, args.width - 24)
    zoom_caption = LEGEND_TYPE * 1.25 + 14
    zoom_height = sum(zoom_caption + area.height() / zoom_pitch + 12 for _, area, zoom_pitch in zooms)
    scratch = Canvas(db.Box(0, 0, args.width * pitch, pitch), pitch, units)
    legend_count = max(line for _, line in legend_places(scratch, entries, legend_width)) + 1
    bar_height = LEGEND_SWATCH + LEGEND_TYPE * 1.25 + 14
    legend_height = round((zoom_height + LEGEND_TYPE * 1.25 + 24 + legend_count * (LEGEND_SWATCH + 10) + bar_height
                           + len(notes) * LEGEND_TYPE * 1.25 + 16) * pitch)
    window = db.Box(die.left - margin, die.bottom - margin - legend_height, die.left - margin + args.width * pitch,
                    die.top + margin)
    window = db.Box(window.left, window.top - (window.height() // pitch) * pitch, window.right, window.top)
    canvas = Canvas(window, pitch, units)
    draw_map(canvas, layout, die)

    # Zoomed halves, each drawn on a canvas of its own and copied in
    top = die.bottom - margin
    for half, area, zoom_pitch in zooms:
        scale = pitch / zoom_pitch
        canvas.label([f"Spine, {half} half, {scale:.1f} times the scale: x {area.left / units:.0f} to "
                      f"{area.right / units:.0f} um, y {area.bottom / units:.0f} to {area.top / units:.0f} um"],
                     LEGEND_TYPE, die.left, top, "#000000", halo=False)
        top -= canvas.size(zoom_caption)
        zoom = Canvas(area, zoom_pitch, units)
        draw_map(zoom, layout, area)
        line = (top - window.bottom) // pitch
        column = (die.left - window.left) // pitch
        height = min(zoom.lines, line)
        canvas.pixels[line - height:line, column:column + zoom.columns] = zoom.pixels[zoom.lines - height:]
        canvas.paint(canvas.frame(db.Box(die.left, top - canvas.size(height), die.left + canvas.size(zoom.columns),
                                         top), 1), "#606060")
        top -= canvas.size(height + 12)

    # Legend, colour bar and notes
    title = args.title or f"{design['name']} global route congestion, {grid.get('database', args.grid)}"
    top -= canvas.size(10)
    draw_legend(canvas, entries, title, top, die.left, legend_width)
    bar_top = top - canvas.size(LEGEND_TYPE * 1.25 + 10 + legend_count * (LEGEND_SWATCH + 10) + 6)
    bar_width = 400
    bar_line = (bar_top - window.bottom) // pitch
    bar_column = (die.left - window.left) // pitch
    canvas.pixels[bar_line - LEGEND_SWATCH:bar_line, bar_column:bar_column + bar_width] = \
        scale_colours(numpy.linspace(0, 1, bar_width))[None, :, :]
    canvas.paint(canvas.frame(db.Box(die.left, bar_top - canvas.size(LEGEND_SWATCH), die.left + canvas.size(bar_width),
                                     bar_top), 1), "#606060")
    over_left = die.left + canvas.size(bar_width + 40)
    canvas.paint(db.Region(db.Box(over_left, bar_top - canvas.size(LEGEND_SWATCH), over_left + canvas.size(40),
                                  bar_top)), OVER_COLOUR)
    tick_top = bar_top - canvas.size(LEGEND_SWATCH + 2)
    for tick in TICKS:
        x = die.left + canvas.size(tick / 100 * (bar_width - 1))
        canvas.paint(db.Region(db.Box(x - canvas.size(0.5), tick_top - canvas.size(4), x + canvas.size(0.5),
                                      tick_top)), "#000000")
        text = f"{tick}%"
        canvas.label([text], LEGEND_TYPE - 2, x - canvas.size(canvas.text_width(text, LEGEND_TYPE - 2) / 2),
                     tick_top - canvas.size(3), "#000000", halo=False)
    canvas.label(["over 100%"], LEGEND_TYPE - 2, over_left, tick_top - canvas.size(3), "#000000", halo=False)
    canvas.label(notes, LEGEND_TYPE, die.left, bar_top - canvas.size(bar_height), "#000000", halo=False)

    write_png(args.output, canvas.image())
    print(f"congestion_picture: {args.output}, {canvas.columns} x {canvas.lines} pixels, {len(grid['x'])} x "
          f"{len(grid['y'])} gcells, {len(over)} over, {below} of {cells} layer gcells below the empty route")
    for note in notes[1:]:
        print(f"congestion_picture: {note}")
    finite = numpy.where(numpy.isfinite(heat), heat, -1)
    for index in numpy.argsort(finite, axis=None)[::-1][:5]:
        line, column = divmod(int(index), heat.shape[1])
        print(f"congestion_picture: {heat[line, column]:.0%} at ({grid['x'][column] / units:.2f}, "
              f"{grid['y'][line] / units:.2f}) um")


if __name__ == "__main__":
    main()
