#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# PLAN FIGURES
PLAN_SLICES = 8
LANES = 4
CHANNEL_UM = 10.0
PLAN_SLICE_UM = (156.0, 78.0)
ROW_UM = 0.270

# Port widths of the slice ports at the spine
VERTEX_BUS = 192 + 2 + 1            # vtx_data, vtx_keep, vtx_last
INDEX_BUS = 96 + 4 + 1 + 24         # idx_data, idx_keep, idx_last, idx_meshlet
LANE = 160 + 1                      # one record and its valid
CONFIG_BUS = 3 * 32 + 8             # cfg_origin_x/y/z, cfg_shift
STREAM_HANDSHAKES = 4               # vtx_valid, vtx_ready, idx_valid, idx_ready
CENTER_HANDSHAKES = 3 + 1 + 4       # sts_*, rst_n, two chains in and out

# Horizontal track capacity per um of spine height. One M2 track of seven
# under each row is the rail, and the spine's M6 straps are pairs of 0.288 um
# every 10.8 um, each taking five tracks.
TRACKS_PER_UM = {
    "M2": 6 / ROW_UM,
    "M4": 1 / 0.048,
    "M6": 1 / 0.064 - 2 * 5 / 10.8,
}

# The global router keeps a quarter of each layer back, and we want the peak
# bin at no more than 70% of what is left.
ROUTER_SHARE = 0.75
TARGET_USE = 0.70

# Local nets of the top's own cells take this many horizontal tracks per um of
# row height that is fully covered by cells. It is an assumption, checked
# against the global router after the first placement.
LOCAL_TRACKS_PER_UM = 25.0
MAX_SPINE_UTILIZATION = 0.50

# Scan flops, repair and the clock tree add 8 to 24% to a netlist's cell area
# by the end of routing, so we take the upper figure.
LAYOUT_GROWTH = 1.24

# The 96 record queue entries of 160 bits are most of the top. Each bit is a
# scan flop and its share of a 12-way read multiplexer, and the placer pulls
# each column's queues toward its slices' record pins in the east half. The
# rest of the top (18,000 cells of about 0.12 um2 in the plan) is spread
# evenly along the spine.
QUEUE_AREA = 96 * 160 * (0.3645 + 0.10)
PLAN_OTHER_AREA = 18000 * 0.12

BIN_UM = 2.0


def slice_size(lef_path):
    if not lef_path:
        return PLAN_SLICE_UM
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+gcu_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"error: no SIZE of gcu_slice in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def netlist_cell_area(netlist_path, lef_paths):
    areas = cell_areas(lef_paths)
    total = 0.0
    count = 0
    slices = 0
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist_path):
        found = instance.match(line)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = found.group(1)
        if master == "gcu_slice":
            slices += 1
            continue
        if master not in areas:
            unknown.add(master)
            continue
        total += areas[master]
        count += 1
    if unknown:
        sys.exit(f"error: no LEF size for {', '.join(sorted(unknown))}")
    if count == 0 or slices == 0:
        sys.exit(f"error: no cells or no slices read from {netlist_path}")
    return total, count, slices


def column_edges(width, columns):
    return [CHANNEL_UM + c * (width + CHANNEL_UM) for c in range(columns)]


def wire_groups(width, columns, die_width):
    """Each group is (name, wires, west x, east x) along the spine."""
    edges = column_edges(width, columns)
    middle = [x + width / 2 for x in edges]
    record_pins = [x + 3 * width / 4 for x in edges]
    center = die_width / 2

    # Lane l starts at column l, since no column west of it may fill it.
    groups = [("stream buses", VERTEX_BUS + INDEX_BUS, 0.0, middle[-1])]
    for c in range(columns):
        groups.append((f"stream handshakes {c}", 2 * STREAM_HANDSHAKES, 0.0, middle[c]))
    for lane in range(min(LANES, columns)):
        groups.append((f"record lane {lane}", LANE, record_pins[lane], die_width))
    groups.append(("record ready", columns, record_pins[0], die_width))
    groups.append(("configuration", CONFIG_BUS, middle[0], middle[-1]))
    for c in range(columns):
        west, east = sorted((center, middle[c]))
        groups.append((f"center handshakes {c}", 2 * CENTER_HANDSHAKES, west, east))
    return groups


def cell_regions(width, columns, die_width, cell_area):
    """Each region is (west x, east x, cell area in it)."""
    queue = min(QUEUE_AREA * LAYOUT_GROWTH, cell_area)
    regions = [(0.0, die_width, cell_area - queue)]
    for x in column_edges(width, columns):
        regions.append((x + width / 2, x + width + CHANNEL_UM, queue / columns))
    return regions


def overlap(x0, x1, west, east):
    return max(0.0, min(x1, east) - max(x0, west))


def long_demand(groups, x0, x1):
    # Bounding-box wire density: a group whose box spans the spine's height
    # puts one horizontal track per wire on every bin that its box covers.
    return sum(wires * overlap(x0, x1, west, east) for _, wires, west, east in groups) / (x1 - x0)


def local_demand(regions, x0, x1):
    # Cell area over bin length is the row height that cells fill there.
    filled = sum(area / (east - west) * overlap(x0, x1, west, east) for west, east, area in regions)
    return filled / (x1 - x0) * LOCAL_TRACKS_PER_UM


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", help="abstract of gcu_slice; the plan's outline without it")
    parser.add_argument("--netlist", help="synthesized top; the plan's cell area without it")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard-cell LEF (repeat)")
    parser.add_argument("--tcl", help="write the chosen height here for the floorplan")
    args = parser.parse_args()

    width, height = slice_size(args.slice_lef)
    if args.netlist:
        lefs = [p for pattern in args.cell_lef for p in glob.glob(pattern)]
        if not lefs:
            sys.exit("error: --netlist needs --cell-lef")
        netlist_area, cells, slices = netlist_cell_area(args.netlist, lefs)
        area_source = f"{cells} cells in {os.path.basename(args.netlist)}"
    else:
        netlist_area = QUEUE_AREA + PLAN_OTHER_AREA
        slices = PLAN_SLICES
        area_source = "plan estimate"
    columns = (slices + 1) // 2
    die_width = columns * width + (columns + 1) * CHANNEL_UM
    groups = wire_groups(width, columns, die_width)
    cell_area = netlist_area * LAYOUT_GROWTH
    regions = cell_regions(width, columns, die_width, cell_area)

    bins = []
    x = 0.0
    while x < die_width - 1e-9:
        x1 = min(die_width, x + BIN_UM)
        bins.append((x, long_demand(groups, x, x1), local_demand(regions, x, x1)))
        x = x1
    peak_x, peak_long, peak_local = max(bins, key=lambda item: item[1] + item[2])
    peak = peak_long + peak_local

    tracks_per_um = sum(TRACKS_PER_UM.values()) * ROUTER_SHARE
    for_routing = peak / (tracks_per_um * TARGET_USE)
    for_cells = cell_area / (die_width * MAX_SPINE_UTILIZATION)
    rows = math.ceil(max(for_routing, for_cells) / (2 * ROW_UM))
    chosen = round(rows * 2 * ROW_UM, 3)
    capacity = tracks_per_um * chosen

    print(f"slices                   {slices} in {columns} columns, {width:.3f} x {height:.3f} um each")
    print(f"die, before rounding     {die_width:.3f} x {2 * height + chosen:.3f} um")
    print(f"top cell area            {netlist_area:.0f} um2 ({area_source}), {cell_area:.0f} um2 placed")
    print()
    print(f"{'wire group':28s}{'wires':>6s}{'from um':>10s}{'to um':>10s}")
    for name, wires, west, east in groups:
        print(f"{name:28s}{wires:6d}{west:10.1f}{east:10.1f}")
    print()
    print(f"{'x um':>10s}{'long':>8s}{'local':>8s}{'use':>8s}")
    for x0, demand, local in bins[::max(1, len(bins) // 24)]:
        print(f"{x0:10.1f}{demand:8.0f}{local:8.0f}{(demand + local) / capacity:8.0%}")
    print()
    print(f"peak bin                 {peak_x:.1f} um, {peak_long:.0f} long and {peak_local:.0f} local tracks")
    print("tracks per um of height  " + ", ".join(f"{k} {v:.1f}" for k, v in TRACKS_PER_UM.items())
          + f", {tracks_per_um:.1f} for the router")
    print(f"height for routing       {for_routing:.2f} um at {TARGET_USE:.0%} of the router's tracks")
    print(f"height for cells         {for_cells:.2f} um at {MAX_SPINE_UTILIZATION:.0%} utilization")
    print(f"chosen spine height      {chosen:.3f} um ({2 * rows} rows)")
    print(f"peak use at that height  {peak / capacity:.0%}, margin {1 - peak / capacity:.0%}")
    print(f"SPINE_HEIGHT_UM {chosen:.3f}")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write(f"set spine_height {chosen:.3f}\n")


if __name__ == "__main__":
    main()
