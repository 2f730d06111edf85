#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION = 0.52
SPARE_SHARE = 0.02
PHYSICAL = ("TAPCELL", "DECAP")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# LEF
# Comments and quoted property text are dropped first, since both can hold
# keywords such as SITE.
def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        text = re.sub(r'"[^"]*"', " ", re.sub(r"#[^\n]*", " ", read(path)))
        text = re.sub(r"\bPROPERTYDEFINITIONS\b.*?\bEND PROPERTYDEFINITIONS\b", " ", text, flags=re.S)
        words = text.split()
        owner = None
        for index, word in enumerate(words[:-1]):
            if owner is None:
                if word in ("MACRO", "SITE"):
                    owner = {"kind": word, "name": words[index + 1], "class": None, "size": None}
                continue
            if word == "CLASS" and owner["class"] is None:
                owner["class"] = words[index + 1]
            elif word == "SIZE" and owner["size"] is None:
                try:
                    owner["size"] = (float(words[index + 1]), float(words[index + 3]))
                except (ValueError, IndexError):
                    raise Unreadable(f"{path}: unreadable SIZE of {owner['name']}")
            elif word == "END" and words[index + 1] == owner["name"]:
                if owner["size"] is None:
                    raise Unreadable(f"{path}: {owner['kind']} {owner['name']} has no SIZE")
                (macros if owner["kind"] == "MACRO" else sites)[owner["name"]] = owner
                owner = None
        if owner is not None:
            raise Unreadable(f"{path}: {owner['kind']} {owner['name']} has no END")
    if not macros:
        raise Unreadable(f"no MACRO in {' '.join(paths)}")
    return macros, sites


# DEF
def section(text, path, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise Unreadable(f"{path}: no {name} section")
    items = [part.split() for part in text[start.end():end].split(";") if part.strip()]
    if len(items) != int(start.group(1)):
        raise Unreadable(f"{path}: {name} says {start.group(1)} items and holds {len(items)}")
    return items


def measure(path, level, macros, sites):
    """Areas in um2 of one routed level, by kind of component."""
    text = read(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise Unreadable(f"{path}: no DESIGN")
    if design.group(1) != level:
        raise Unreadable(f"{path} holds {design.group(1)}, not {level}")
    if not re.search(r"^UNITS DISTANCE MICRONS \d+ ;", text, re.M):
        raise Unreadable(f"{path}: no UNITS")

    # Core: the box around every row, in the units of the DEF.
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"{path}: no LEF for site {site}")
        width, height = sites[site]["size"]
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + (int(count_x) - 1) * int(step_x) / units + width,
                      y + (int(count_y) - 1) * int(step_y) / units + height))
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    area = {"cells": 0.0, "spares": 0.0, "ties": 0.0, "physical": 0.0, "fill": 0.0, "blocks": 0.0}
    for words in section(text, path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component statement {' '.join(words[:4])}")
        name, master = words[1], words[2]
        if master not in macros:
            raise Unreadable(f"{path}: no LEF macro {master} for {name}")
        width, height = macros[master]["size"]
        if macros[master]["class"] != "CORE":
            kind = "blocks"
        elif master.startswith("FILLER"):
            kind = "fill"
        elif master.startswith(PHYSICAL):
            kind = "physical"
        elif name.startswith("spare_g"):
            kind = "ties" if master.startswith("TIE") else "spares"
        else:
            kind = "cells"
        area[kind] += width * height
    area["core"] = core
    area["placed"] = sum(value for kind, value in area.items() if kind not in ("fill", "core"))
    return area


# REPORT
def growth(before, after):
    change = after - before
    return f"{change:+10.1f} {100 * change / before:+7.2f}%" if before else f"{change:+10.1f}"


def judge(level, reference, candidate, utilization=UTILIZATION):
    faults = []

    def check(rule, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {rule}: {detail}")
        if not passed:
            faults.append(rule)

    print(f"{'um2':18} {'reference':>10} {'grade':>10} {'growth':>10}")
    for kind, label in (("cells", "standard cells"), ("spares", "spares"), ("physical", "taps"),
                        ("blocks", "macros"), ("placed", "placed, no fill")):
        print(f"{label:18} {reference[kind]:10.1f} {candidate[kind]:10.1f} {growth(reference[kind], candidate[kind])}")
    change = candidate["cells"] - reference["cells"]
    print(f"FIGURE area_growth_{level}_um2 {change:.1f}")
    print(f"FIGURE area_growth_{level}_percent {100 * change / reference['cells']:.2f}")

    # The slice's growth is bounded by its core's utilization target.
    if level == "gcu_slice":
        ceiling = utilization * candidate["core"]
        check("utilization", candidate["placed"] <= ceiling,
              f"{candidate['placed']:.1f} um2 placed, {100 * candidate['placed'] / candidate['core']:.2f}% of the "
              f"{candidate['core']:.1f} um2 core; {ceiling:.1f} um2 at {100 * utilization:.0f}%, which leaves "
              f"{ceiling - candidate['placed']:.1f} of {ceiling - reference['placed']:.1f} um2 of growth")

    # Spares are counted against the cells outside them, ties left out.
    share = candidate["spares"] / candidate["cells"]
    headroom = candidate["spares"] / SPARE_SHARE - candidate["cells"]
    check("spares", share >= SPARE_SHARE,
          f"{candidate['spares']:.1f} um2 of spares, {100 * share:.2f}% of {candidate['cells']:.1f} um2 of cells "
          f"(reference {100 * reference['spares'] / reference['cells']:.2f}%); cells can grow {headroom:.1f} um2 "
          f"more before spares fall below {100 * SPARE_SHARE:.0f}%")
    return faults


def main(argv):
    parser = argparse.ArgumentParser(description="routed cell area of a level against a reference layout")
    parser.add_argument("level", choices=("gcu_slice", "gcu_top"))
    parser.add_argument("reference", help="routed DEF of the reference release")
    parser.add_argument("candidate", help="routed DEF of the grade")
    parser.add_argument("lefs", nargs="+", metavar="lef")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="the slice's utilization target, 0.52 unless the outline differs")
    args = parser.parse_args(argv)
    try:
        macros, sites = read_lefs(args.lefs)
        reference = measure(args.reference, args.level, macros, sites)
        candidate = measure(args.candidate, args.level, macros, sites)
        if reference["cells"] <= 0.0 or candidate["cells"] <= 0.0:
            raise Unreadable("a layout without standard cells")
    except Unreadable as fault:
        print(f"AREA FAIL: {fault}")
        return 1
    print(f"area of {args.level}: {args.candidate} against {args.reference}")
    faults = judge(args.level, reference, candidate, args.utilization)
    if faults:
        print(f"AREA FAIL: {args.level}: {', '.join(faults)}")
        return 1
    print(f"AREA PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
