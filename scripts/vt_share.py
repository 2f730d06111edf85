#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Fill, tap and decap cells carry no logic. They take the flavour of the rows
# around them, so counting them would dilute the share with empty rows.
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


class Module:
    def __init__(self):
        self.cells = collections.Counter()
        self.physical = collections.Counter()
        self.children = collections.Counter()


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\bendmodule\b", text):
            found = MODULE.search(chunk)
            if not found:
                continue
            module = modules.setdefault(found.group(1), Module())
            for match in CELL.finditer(chunk):
                flavour = FLAVOURS[match.group(2)]
                if match.group(1).startswith(PHYSICAL):
                    module.physical[flavour] += 1
                else:
                    module.cells[flavour] += 1
            for match in INSTANCE.finditer(chunk):
                module.children[match.group(1)] += 1
    return modules


def flatten(modules, name, depth=0):
    """Cells and physical cells of one module with every copy of the modules below it."""
    if depth > 16:
        raise ValueError(f"module {name} nests too deep")
    module = modules[name]
    cells = collections.Counter(module.cells)
    physical = collections.Counter(module.physical)
    for child, copies in module.children.items():
        if child in modules and child != name:
            child_cells, child_physical = flatten(modules, child, depth + 1)
            for flavour, count in child_cells.items():
                cells[flavour] += copies * count
            for flavour, count in child_physical.items():
                physical[flavour] += copies * count
    return cells, physical


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage flavours of the standard cells in a netlist.")
    parser.add_argument("netlists", nargs="+", metavar="netlist")
    parser.add_argument("--top", help="count this module with every copy of the modules that the netlists define "
                        "below it; without it, every cell of the files is counted once")
    parser.add_argument("--name", help="print FIGURE lines under this name")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="highest SLVT share, percent of cells")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlists)
        if args.top:
            if args.top not in modules:
                print(f"vt_share: no module {args.top} in {' '.join(args.netlists)}", file=sys.stderr)
                return 1
            cells, physical = flatten(modules, args.top)
        else:
            cells, physical = collections.Counter(), collections.Counter()
            for module in modules.values():
                cells.update(module.cells)
                physical.update(module.physical)
    except (OSError, ValueError) as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 1
    total = sum(cells.values())
    if total == 0:
        print(f"vt_share: no standard cell found in {' '.join(args.netlists)}", file=sys.stderr)
        return 1

    for name in FLAVOURS.values():
        print(f"{name:5} {cells[name]:8d} {100.0 * cells[name] / total:6.1f}%")
    print(f"cells {total:8d}")
    share = 100.0 * cells["SLVT"] / total
    if physical:
        with_fill = 100.0 * (cells["SLVT"] + physical["SLVT"]) / (total + sum(physical.values()))
        parts = ", ".join(f"{physical[name]} {name}" for name in FLAVOURS.values() if physical[name])
        print(f"fill, tap and decap cells, not counted: {sum(physical.values())} ({parts}); "
              f"SLVT would be {with_fill:.1f}% with them")
    if args.name:
        print(f"FIGURE slvt_share_{args.name} {share:.2f}")
        if physical:
            print(f"FIGURE slvt_share_{args.name}_with_fill {with_fill:.2f}")
    if share > args.max_slvt:
        print(f"vt_share: SLVT is {share:.1f}% of cells, above {args.max_slvt:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
