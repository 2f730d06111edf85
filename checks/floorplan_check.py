#!/usr/bin/env python3
import math
import re
import sys
from collections import defaultdict

USAGE = ("usage: floorplan_check.py [--spares-only | --unused-spares] "
         "gcu_slice|gcu_top|gcu_slice_compact|gcu_top_compact DEF SETTINGS LEF...")
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
ASYNC_FLOP = re.compile(r"^(ASYNC_DFF|DFFASR)")


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, library):
    """Sizes, classes and pins of every macro; routing layers in order."""
    with open(path) as handle:
        words = handle.read().split()
    macro = pin = site = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PROPERTYDEFINITIONS":
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
            continue
        if macro is None and word == "SITE":
            site = words[index + 1]
            index += 2
            continue
        if macro is None and site is not None and word == "SIZE":
            library["sites"][site] = (float(words[index + 1]), float(words[index + 3]))
            site = None
            index += 4
            continue
        if word == "MACRO":
            macro = {"name": words[index + 1], "pins": {}, "class": ""}
            library["macros"][macro["name"]] = macro
            index += 2
            continue
        if macro is None and word == "LAYER" and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            continue
        if macro is None and word == "TYPE" and layer is not None:
            if words[index + 1] == "ROUTING" and layer not in library["layers"]:
                library["layers"].append(layer)
            index += 2
            continue
        if macro is not None:
            if word == "SIZE":
                macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                index += 4
                continue
            if word == "CLASS" and pin is None:
                macro["class"] = words[index + 1]
                index += 2
                continue
            if word == "PIN":
                pin = {"name": words[index + 1], "direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][pin["name"]] = pin
                index += 2
                continue
            if pin is not None:
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[index + 1:index + 5]))
                    index += 5
                    continue
                elif word == "END" and words[index + 1] == pin["name"]:
                    pin = None
                    index += 2
                    continue
            if word == "END" and index + 1 < len(words) and words[index + 1] == macro["name"]:
                if "size" not in macro:
                    raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
                macro = None
                index += 2
                continue
        index += 1


# DEF
def statements(text):
    """Split one DEF section into statements, each a list of words."""
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wired": defaultdict(set)}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) / units for value in match.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units, site))
    if not design["rows"]:
        raise Unreadable(f"{path}: no ROW")

    def section(name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        items = statements(match.group(2))
        if len(items) != int(match.group(1)):
            raise Unreadable(f"{path}: {name} says {match.group(1)} items and holds {len(items)}")
        return items

    for words in section("COMPONENTS"):
        if words[0] != "-":
            raise Unreadable(f"{path}: component statement {' '.join(words[:4])}")
        name, master = words[1], words[2]
        component = {"master": master, "status": None}
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[at + 2]) / units
                component["y"] = int(words[at + 3]) / units
                component["orient"] = words[at + 5]
                if component["orient"] not in TURNS:
                    raise Unreadable(f"{path}: component {name} has orientation {component['orient']}")
            elif word == "UNPLACED":
                component["status"] = word
        design["components"][name] = component

    for words in section("PINS"):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "shapes": []}
        shapes = []
        for at, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                shapes.append((words[at + 1], [int(words[at + offset]) / units for offset in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                if not shapes or words[at + 5] not in TURNS:
                    raise Unreadable(f"{path}: pin {name} is placed without a shape or orientation")
                x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                for layer, rect in shapes:
                    corners = [TURNS[words[at + 5]](cx, cy) for cx, cy in ((rect[0], rect[1]), (rect[2], rect[3]))]
                    pin["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                shapes = []
        design["pins"][name] = pin

    for words in section("NETS"):
        name = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        for place, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and place + 1 < len(words):
                design["wired"][words[place + 1]].add(name)
        design["nets"][name] = pins
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: expected a key and a layer range")
            settings[words[0]] = (words[1], words[2])
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            raise Unreadable(f"{path}: no {key}")
    return settings


# GEOMETRY
def outline(component, library):
    """Box of a placed component, with its orientation applied to the size."""
    width, height = library["macros"][component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, library):
    """Die side (west, east, south, north) that a macro's signal pins face."""
    master = library["macros"][component["master"]]
    width, height = master["size"]
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        raise Unreadable(f"{component['master']} has no signal pin shapes")
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"west": mean_x, "east": width - mean_x, "south": mean_y, "north": height - mean_y}
    side = min(gaps, key=gaps.get)
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    }
    if component["orient"] not in flips:
        raise Unreadable(f"macro turned {component['orient']}; only N, S, FN and FS are expected")
    return flips[component["orient"]].get(side, side)


def box_gap(a, b):
    """Distance between two boxes, or less than 0 by the overlap's narrower side."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return max(dx, dy)
    return math.hypot(max(dx, 0.0), max(dy, 0.0))


def core_of(design, library):
    """Box around every row, which is the core once rows are cut at macros."""
    rows = design["rows"]
    for row in rows:
        if row[4] not in library["sites"]:
            raise Unreadable(f"no LEF for site {row[4]}")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows),
            max(row[1] + library["sites"][row[4]][1] for row in rows))


# RULES
class Report:
    def __init__(self):
        self.faults = []

    def check(self, rule, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {rule}: {detail}")
        if not passed:
            self.faults.append(rule)


def check_utilization(report, design, library, core, low, high):
    area = 0.0
    for component in design["components"].values():
        x0, y0, x1, y1 = outline(component, library)
        area += (x1 - x0) * (y1 - y0)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = area / core_area
    report.check("utilization", low <= share <= high,
                 f"{100 * share:.1f}% of the {core_area:.0f} um2 core, target {100 * low:.0f} to {100 * high:.0f}%")


def check_keepouts(report, design, library, macros, halo):
    boxes = [outline(design["components"][name], library) for name in macros]
    worst = math.inf
    worst_name = ""
    for name, component in design["components"].items():
        if name in macros:
            continue
        cell = outline(component, library)
        for box in boxes:
            gap = box_gap(cell, box)
            if gap < worst:
                worst, worst_name = gap, name
    report.check("keep-outs", worst >= halo - 1e-6,
                 f"nearest cell to a macro is {worst_name} at {worst:.2f} um, keep-out {halo} um")


def check_layers(report, design, settings, library, lowest, highest):
    order = library["layers"]
    if lowest not in order or highest not in order:
        raise Unreadable(f"layers {lowest} or {highest} are not in the technology LEF")
    for key in ("signal_layers", "clock_layers"):
        bottom, top = settings[key]
        if bottom not in order or top not in order:
            raise Unreadable(f"settings: {key} names a layer that the technology LEF lacks")
        report.check(f"layers/{key}",
                     order.index(bottom) >= order.index(lowest) and order.index(top) <= order.index(highest),
                     f"{bottom} to {top}, allowed {lowest} to {highest}")
    strays = [layer for layer in design["wired"] if layer not in order]
    if strays:
        raise Unreadable(f"wires on {strays[0]}, which the technology LEF lacks")
    low_wires = set()
    for layer, nets in design["wired"].items():
        if order.index(layer) < order.index(lowest) or order.index(layer) > order.index(highest):
            low_wires |= nets
    report.check("layers/wires", not low_wires, f"{len(low_wires)} signal nets have wires outside {lowest} to {highest}")
    low_pins = [name for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND")
                and any(not (order.index(lowest) <= order.index(shape[0]) <= order.index(highest))
                        for shape in pin["shapes"])]
    report.check("layers/pins", not low_pins, f"{len(low_pins)} signal pins outside {lowest} to {highest}")


def check_supply_pins(report, design, library, top):
    """Each supply net has pin shapes on the top supply layer and none above it."""
    order = library["layers"]
    for use in ("POWER", "GROUND"):
        layers = {shape[0] for pin in design["pins"].values() if pin["use"] == use for shape in pin["shapes"]}
        if not layers <= set(order):
            raise Unreadable(f"{use.lower()} pins on a layer that the technology LEF lacks")
        highest = max(layers, key=order.index) if layers else "none"
        report.check(f"pins/{use.lower()}", highest == top, f"highest {use.lower()} pin layer {highest}, {top} wanted")


def trace_chains(report, design, library, ins, outs, balance):
    """Follow each chain from its scan input through SI and QN to its scan output.

    Buffers and inverters that repair put on a chain net are followed, and so
    are blocks, from their scan_in[k] to their scan_out[k]."""
    components = design["components"]
    scan_loads = defaultdict(list)
    repeaters = defaultdict(list)
    driven = {}
    port_net = {}
    block_in = {}
    block_out = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                port_net[pin] = net
                continue
            master = library["macros"][components[instance]["master"]]
            chain = re.match(r"^scan_(in|out)\[(\d+)\]$", pin)
            if master["class"] == "BLOCK" and chain:
                if chain.group(1) == "in":
                    block_in[net] = (instance, chain.group(2))
                else:
                    block_out[(instance, chain.group(2))] = net
            elif master["pins"][pin]["direction"] == "OUTPUT":
                driven[instance] = net
            elif pin == "SI":
                scan_loads[net].append(instance)
            elif master["name"].startswith(("BUF", "INV", "HB")):
                repeaters[net].append(instance)
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    # Flops with an asynchronous set or reset (the reset synchronizers) have
    # no scan twin and stay off the chains.
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    unscanned = [name for name, component in components.items() if ASYNC_FLOP.match(component["master"])]
    report.check("scan/swap", not plain,
                 f"{len(plain)} flops are not scan flops, {len(unscanned)} with asynchronous controls are left out")

    def next_stages(net, depth=0):
        """Flops and block chains that a chain net reaches, through repeaters."""
        found = [("flop", flop) for flop in scan_loads[net]]
        if net in block_in and block_in[net] in block_out:
            found.append(("block", block_out[block_in[net]]))
        if depth < 8:
            for repeater in repeaters[net]:
                if repeater in driven:
                    found += next_stages(driven[repeater], depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in design["nets"][net]:
            return True
        return depth < 8 and any(repeater in driven and reaches_port(driven[repeater], port, depth + 1)
                                 for repeater in repeaters[net])

    seen = set()
    lengths = []
    for scan_in, scan_out in zip(ins, outs):
        if scan_in not in port_net or scan_out not in port_net:
            report.check(f"scan/{scan_in}", False, "port missing or unconnected")
            continue
        net = port_net[scan_in]
        length = blocks = 0
        ended = False
        while True:
            stages = next_stages(net)
            if not stages:
                ended = reaches_port(net, scan_out)
                break
            if len(stages) != 1 or blocks > len(components):
                break
            kind, stage = stages[0]
            if kind == "block":
                blocks += 1
                net = stage
                continue
            if stage in seen or stage not in driven:
                break
            seen.add(stage)
            length += 1
            net = driven[stage]
        through = f" and {blocks} block chains" if blocks else ""
        report.check(f"scan/{scan_in}", ended and length + blocks > 0, f"{length} flops{through} to {scan_out}")
        lengths.append(length)
    report.check("scan/all", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    if balance and lengths:
        spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
        report.check("scan/balance", spread <= 0.05, f"chain lengths {min(lengths)} to {max(lengths)}")


def spare_groups(design, taken):
    groups = defaultdict(list)
    for name, component in design["components"].items():
        match = re.match(r"^(spare_g\d+)_", name)
        if match and name not in taken:
            groups[match.group(1)].append(name)
    return {group: names for group, names in groups.items()
            if not all(design["components"][name]["master"].startswith("TIE") for name in names)}


# A spare is inserted with every input but its clock and scan pins on its
# group's tie net and, unless it is a flop, with no net on its output. A spare
# that has left that state was taken by an ECO and counts as logic.
def taken_spares(design, library):
    pin_nets = defaultdict(dict)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN":
                pin_nets[instance][pin] = net
    taken = set()
    for name, component in design["components"].items():
        match = re.match(r"^(spare_g\d+)_", name)
        if not match:
            continue
        master = library["macros"][component["master"]]
        tie = f"{match.group(1)}_low"
        for pin, port in master["pins"].items():
            net = pin_nets[name].get(pin)
            if port["use"] in ("POWER", "GROUND"):
                continue
            if port["direction"] == "INPUT" and pin not in ("CLK", "SE", "SI") and net != tie:
                taken.add(name)
            if port["direction"] == "OUTPUT" and net is not None and not master["name"].startswith(("SDF", "TIE")):
                taken.add(name)
    return taken


def check_spares(report, design, library, core, reach, share, inside, taken):
    groups = spare_groups(design, taken)
    if not groups:
        report.check("spares/present", False, "no spare group")
        return groups
    centres = {}
    spare_area = cell_area = 0.0
    for name, component in design["components"].items():
        master = library["macros"][component["master"]]
        if master["class"] != "CORE":
            continue
        width, height = master["size"]
        if name.startswith("spare_g") and name not in taken:
            if not component["master"].startswith("TIE"):
                spare_area += width * height
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    for group, names in groups.items():
        boxes = [outline(design["components"][name], library) for name in names]
        centres[group] = (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes),
                          sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))
    report.check("spares/area", spare_area >= share * cell_area,
                 f"{spare_area:.1f} um2 of spares, {100 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2")

    worst, where = 0.0, None
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            if inside(x, y):
                nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres.values())
                if nearest > worst:
                    worst, where = nearest, (x, y)
            x += 1.0
        y += 1.0
    report.check("spares/reach", worst <= reach,
                 f"farthest point {worst:.1f} um from a group (at {where[0]:.0f}, {where[1]:.0f}), limit {reach} um")
    return groups


def check_spare_clocks(report, design, library, groups, gates):
    """Spare flops hang on clk through this many clock gates, buffers aside."""
    components = design["components"]
    driver = {}
    clock_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = library["macros"][components[instance]["master"]]
            if master["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = instance
            elif pin == "CLK":
                clock_of[instance] = net
            elif pin == "A" and master["name"].startswith(("BUF", "INV", "CKINV", "HB")):
                clock_of[instance] = net

    def gates_to_clk(net, depth=0):
        """Clock gates between the port clk and this net, or None if it is not reached."""
        if ("PIN", "clk") in design["nets"].get(net, []):
            return 0
        source = driver.get(net)
        if source is None or source not in clock_of or depth > 32:
            return None
        above = gates_to_clk(clock_of[source], depth + 1)
        if above is None:
            return None
        return above + components[source]["master"].startswith("ICG")

    flops = [name for names in groups.values() for name in names if components[name]["master"].startswith("SDF")]
    wrong = [name for name in flops if gates_to_clk(clock_of.get(name)) != gates]
    report.check("spares/clock", bool(flops) and not wrong,
                 f"{len(flops) - len(wrong)} of {len(flops)} spare flops have the {gates} clock gates wanted above them")


# LEVELS
# The compact derivative's outline: die area ceilings, utilization, and the
# least room east of the banks and between the slice's M5 pins.
COMPACT = {
    "slice_area": 11300.0,
    "slice_utilization": (0.63, 0.73),
    "east_rows": 14.04,
    "pin_layer": "M5",
    "pin_pitch": 0.144,
    "top_area": 132000.0,
}


def check_slice(report, design, settings, library, compact=False):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = core_of(design, library)
    report.check("die", abs(width / height - 2.0) <= 0.02, f"{width:.2f} x {height:.2f} um, 1:2 wanted")
    if compact:
        report.check("die/area", width * height <= COMPACT["slice_area"],
                     f"{width * height:.0f} um2, at most {COMPACT['slice_area']:.0f}")
        check_utilization(report, design, library, core, *COMPACT["slice_utilization"])
    else:
        check_utilization(report, design, library, core, 0.47, 0.57)

    components = design["components"]
    banks = [name for name, c in components.items() if c["master"] == "fakeram7_128x64"]
    pending = [name for name, c in components.items() if c["master"] == "fakeram7_64x256"]
    report.check("macros/count", len(banks) == 4 and len(pending) == 1,
                 f"{len(banks)} banks and {len(pending)} pending SRAMs, 4 and 1 wanted")
    if len(banks) != 4 or len(pending) != 1:
        return
    unfixed = [name for name in banks + pending if components[name]["status"] != "FIXED"]
    report.check("macros/fixed", not unfixed, f"{len(unfixed)} macros not fixed")

    boxes = {name: outline(components[name], library) for name in banks + pending}
    edges = {name: pin_edge(components[name], library) for name in banks + pending}
    west = sorted((name for name in banks if edges[name] == "east"), key=lambda n: boxes[n][1])
    east = sorted((name for name in banks if edges[name] == "west"), key=lambda n: boxes[n][1])
    report.check("macros/banks", len(west) == 2 and len(east) == 2,
                 f"{len(west)} banks with pins east and {len(east)} with pins west, 2 and 2 wanted")
    if len(west) == 2 and len(east) == 2:
        channel = min(boxes[n][0] for n in east) - max(boxes[n][2] for n in west)
        columns = max(boxes[n][2] for n in west) <= min(boxes[n][0] for n in east)
        report.check("macros/gather channel", columns and 20.0 <= channel <= 30.0,
                     f"{channel:.2f} um between the pin edges, about 25 wanted")
        stacked = all(abs(boxes[a][0] - boxes[b][0]) < 0.01 for a, b in (west, east))
        report.check("macros/2x2", stacked, "each pair of banks stands in one column")
    tops = [max(boxes[name][3] for name in column) for column in (west, east, pending) if column]
    top_gap = max(core[3] - top for top in tops)
    report.check("macros/top edge", top_gap <= 2.16 + 1e-6, f"largest gap to the core's top edge {top_gap:.2f} um")

    block = boxes[pending[0]]
    report.check("macros/pending pins", edges[pending[0]] == "east", f"pending SRAM pins face {edges[pending[0]]}")
    bank_west = min(box[0] for name, box in boxes.items() if name in banks)
    report.check("macros/pending west half", (block[0] + block[2]) / 2 < (die[0] + die[2]) / 2 and block[2] <= bank_west,
                 f"pending SRAM spans {block[0]:.1f} to {block[2]:.1f} um, banks from {bank_west:.1f}")
    report.check("macros/pending rows", block[0] - core[0] >= 14.0,
                 f"{block[0] - core[0]:.2f} um of rows west of the pending SRAM, 14 wanted")
    if compact:
        bank_east = max(box[2] for name, box in boxes.items() if name in banks)
        east_rows = core[2] - bank_east - 2.16
        report.check("macros/east rows", east_rows >= COMPACT["east_rows"] - 1e-6,
                     f"{east_rows:.2f} um of rows east of the banks' halo, {COMPACT['east_rows']} wanted")
    check_keepouts(report, design, library, set(banks + pending), 2.0)

    mid = (die[0] + die[2]) / 2
    faults = []
    groups = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"{name} is not placed")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if y0 > die[1] + 1e-6:
            faults.append(f"{name} is not on the bottom edge")
        x = (x0 + x1) / 2
        prefix = name.split("_")[0] if "_" in name else name
        groups[prefix].append(x)
    report.check("pins/bottom edge", not faults, faults[0] if faults else "every signal pin")
    required = ("vtx", "rec", "idx", "cfg", "clk", "rst", "scan")
    missing = [prefix for prefix in required if prefix not in groups]
    if missing:
        raise Unreadable(f"no pins with prefix {', '.join(missing)}")
    report.check("pins/vertex west", max(groups["vtx"]) < mid, f"vertex pins end at {max(groups['vtx']):.1f} um")
    report.check("pins/record east", min(groups["rec"]) > mid, f"record pins start at {min(groups['rec']):.1f} um")
    between = groups["idx"] + groups["cfg"]
    report.check("pins/between", max(groups["vtx"]) < min(between) and max(between) < min(groups["rec"]),
                 f"index and configuration pins from {min(between):.1f} to {max(between):.1f} um")
    middle = groups["clk"] + groups["rst"] + groups["scan"]
    report.check("pins/middle", all(abs(x - mid) <= 0.1 * (die[2] - die[0]) for x in middle),
                 f"clock, reset and scan pins from {min(middle):.1f} to {max(middle):.1f} um, middle {mid:.1f}")
    if compact:
        signal = [pin for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]]
        off_layer = [pin for pin in signal if pin["shapes"][0][0] != COMPACT["pin_layer"]]
        report.check("pins/layer", not off_layer,
                     f"{len(off_layer)} of {len(signal)} signal pins off {COMPACT['pin_layer']}")
        centres = sorted((pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 for pin in signal)
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        report.check("pins/pitch", pitch >= COMPACT["pin_pitch"] - 1e-6,
                     f"nearest signal pins {pitch:.3f} um apart, {COMPACT['pin_pitch']} wanted")
    check_supply_pins(report, design, library, "M6")

    check_layers(report, design, settings, library, "M2", "M6")
    trace_chains(report, design, library, [f"scan_in[{k}]" for k in range(4)],
                 [f"scan_out[{k}]" for k in range(4)], balance=True)

    slice_spares(report, design, library, core, boxes, west, east, block)


# A routed layout is held to the spare targets alone, against its cell area
# with the tree, hold and repair cells in it.
def slice_spares(report, design, library, core, boxes=None, west=None, east=None, block=None, taken=None):
    components = design["components"]
    if boxes is None:
        banks = [name for name, c in components.items() if c["master"] == "fakeram7_128x64"]
        pending = [name for name, c in components.items() if c["master"] == "fakeram7_64x256"]
        if len(banks) != 4 or len(pending) != 1:
            raise Unreadable(f"{len(banks)} banks and {len(pending)} pending SRAMs, 4 and 1 wanted")
        boxes = {name: outline(components[name], library) for name in banks + pending}
        edges = {name: pin_edge(components[name], library) for name in banks}
        west = [name for name in banks if edges[name] == "east"]
        east = [name for name in banks if edges[name] == "west"]
        block = boxes[pending[0]]
    groups = check_spares(report, design, library, core, 25.0, 0.02, lambda x, y: True, taken or frozenset())

    # The dense group is held for B0's gather change, which draws on it, so
    # the spares left after an ECO are not asked for it.
    if taken is None:
        channel_x = (max(boxes[n][2] for n in west) + min(boxes[n][0] for n in east)) / 2 if west and east else None
        dense = []
        for group, names in groups.items():
            flops = sum(components[n]["master"].startswith("SDF") for n in names)
            gates = sum(not components[n]["master"].startswith(("SDF", "TIE")) for n in names)
            xs = [outline(components[n], library) for n in names]
            centre = sum((b[0] + b[2]) / 2 for b in xs) / len(xs)
            if channel_x is not None and abs(centre - channel_x) < 12.5 and flops >= 8 and gates >= 24:
                dense.append(group)
        report.check("spares/gather channel", bool(dense), f"dense groups in the channel: {dense}")
    else:
        print("skip  spares/gather channel: the dense group was held for B0's gather change")

    west_groups = [g for g, names in groups.items()
                   if all(outline(components[n], library)[2] <= block[0] for n in names)]
    report.check("spares/west of pending", bool(west_groups), f"{len(west_groups)} groups west of the pending SRAM")
    check_spare_clocks(report, design, library, groups, 1)


def check_top(report, design, settings, library, compact=False):
    die = design["die"]
    core = core_of(design, library)
    if compact:
        area = (die[2] - die[0]) * (die[3] - die[1])
        report.check("die/area", area <= COMPACT["top_area"],
                     f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area:.0f} um2, at most {COMPACT['top_area']:.0f}")
    components = design["components"]
    slices = [name for name, c in components.items() if c["master"] == "gcu_slice"]
    report.check("macros/count", 6 <= len(slices) <= 8, f"{len(slices)} slices, 6 to 8 wanted")
    if not slices:
        return
    boxes = {name: outline(components[name], library) for name in slices}
    edges = {name: pin_edge(components[name], library) for name in slices}
    middle = (die[1] + die[3]) / 2
    north = [n for n in slices if boxes[n][1] > middle]
    south = [n for n in slices if boxes[n][3] < middle]
    report.check("macros/rows", len(north) + len(south) == len(slices) and abs(len(north) - len(south)) <= 1,
                 f"{len(north)} slices north and {len(south)} south of the spine")
    wrong = [n for n in north if components[n]["orient"] != "N" or edges[n] != "south"]
    wrong += [n for n in south if components[n]["orient"] != "FS" or edges[n] != "north"]
    report.check("macros/orientation", not wrong, f"{len(wrong)} slices not R0 north and MX south with pins to the spine")
    gaps = []
    for row in (north, south):
        row = sorted(row, key=lambda n: boxes[n][0])
        gaps += [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])]
        if row:
            gaps += [boxes[row[0]][0] - die[0], die[2] - boxes[row[-1]][2]]
    report.check("macros/channels", bool(gaps) and max(gaps) <= 10.0 + 1e-6,
                 f"widest channel {max(gaps):.2f} um, at most 10 wanted")
    unfixed = [name for name in slices if components[name]["status"] != "FIXED"]
    report.check("macros/fixed", not unfixed, f"{len(unfixed)} slices not fixed")
    check_keepouts(report, design, library, set(slices), 0.0)

    sides = {"vtx": "west", "idx": "west", "rec": "east", "axi": "south", "scan": "south", "clk": "south", "rst": "south"}
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"{name} is not placed")
            continue
        want = sides.get(name.split("_")[0])
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        side = {"west": x0 <= die[0] + 1e-6, "east": x1 >= die[2] - 1e-6,
                "south": y0 <= die[1] + 1e-6, "north": y1 >= die[3] - 1e-6}
        if want is None or not side[want]:
            faults.append(f"{name} is not on the {want or 'any agreed'} edge")
    report.check("pins/sides", not faults, faults[0] if faults else "every signal pin on its edge")
    check_supply_pins(report, design, library, "M7")

    check_layers(report, design, settings, library, "M2", "M7")
    ins = sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    outs = sorted((p for p in design["pins"] if p.startswith("scan_out[")), key=lambda p: int(p[9:-1]))
    trace_chains(report, design, library, ins, outs, balance=False)

    top_spares(report, design, library, core)


def top_spares(report, design, library, core, taken=None):
    components = design["components"]
    slice_boxes = [outline(c, library) for c in components.values() if c["master"] == "gcu_slice"]
    if not slice_boxes:
        raise Unreadable("no slice in the top")
    groups = check_spares(report, design, library, core, 25.0, 0.02,
                          lambda x, y: not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in slice_boxes),
                          taken or frozenset())
    check_spare_clocks(report, design, library, groups, 0)


def main(argv):
    unused_only = argv[:1] == ["--unused-spares"]
    spares_only = unused_only or argv[:1] == ["--spares-only"]
    if spares_only:
        argv = argv[1:]
    if len(argv) < 4 or argv[0] not in ("gcu_slice", "gcu_top", "gcu_slice_compact", "gcu_top_compact"):
        print(USAGE, file=sys.stderr)
        return 2
    level, def_path, settings_path, lef_paths = argv[0], argv[1], argv[2], argv[3:]
    compact = level.endswith("_compact")
    base = level.removesuffix("_compact")
    report = Report()
    try:
        library = {"macros": {}, "layers": [], "sites": {}}
        for path in lef_paths:
            read_lef(path, library)
        design = read_def(def_path)
        settings = read_settings(settings_path)
        unknown = {c["master"] for c in design["components"].values()} - set(library["macros"])
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(sorted(unknown)[:3])}")
        unplaced = [name for name, c in design["components"].items() if c["status"] not in ("PLACED", "FIXED")]
        if unplaced:
            raise Unreadable(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance != "PIN" and instance not in design["components"]:
                    raise Unreadable(f"net {net} names no component {instance}")
        if spares_only:
            taken = taken_spares(design, library) if unused_only else None
            if unused_only:
                print(f"spares: {len(taken)} spare cells taken by an ECO are counted as logic")
            (slice_spares if base == "gcu_slice" else top_spares)(report, design, library, core_of(design, library),
                                                                  taken=taken)
        else:
            (check_slice if base == "gcu_slice" else check_top)(report, design, settings, library, compact)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as fault:
        print(f"FAIL  read: {type(fault).__name__}: {fault}")
        return 1
    if report.faults:
        print(f"{'spare' if spares_only else 'floorplan'} check of {level}: {len(report.faults)} faults ({', '.join(report.faults)})")
        return 1
    print(f"{'spare' if spares_only else 'floorplan'} check of {level}: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
