#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

NUMBER = r"-?\d+(?:\.\d+)?"
DIRECTION = re.compile(r"DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)(?: TRISTATE)? ;$")
USE = re.compile(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|TIEOFF|RESET) ;$")
LAYER = re.compile(r"LAYER (\S+) ;$")
RECT = re.compile(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;$")
SIZE = re.compile(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;$")
SUPPLY = ("POWER", "GROUND")


class LefError(Exception):
    def __init__(self, message, kind="parse"):
        super().__init__(message)
        self.kind = kind


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return Counter(layer for layer, _ in self.shapes)

    def sizes(self):
        return Counter((layer, rect[2] - rect[0], rect[3] - rect[1]) for layer, rect in self.shapes)

    def stripe_widths(self):
        return Counter({(layer, min(rect[2] - rect[0], rect[3] - rect[1])): 1 for layer, rect in self.shapes})

    def rectangles(self):
        return Counter(self.shapes)

    def edges(self, width, height):
        found = set()
        for _, (x0, y0, x1, y1) in self.shapes:
            if y0 == 0:
                found.add("bottom")
            if y1 == height:
                found.add("top")
            if x0 == 0:
                found.add("left")
            if x1 == width:
                found.add("right")
        return ",".join(sorted(found)) or "inside"


def read_abstract(path, macro):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as fault:
        raise LefError(f"{path}: {fault.strerror}", "file")

    size = None
    pins = {}
    state = "outside"
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split())
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue

        # OUTSIDE THE MACRO
        if state == "outside":
            if line == f"MACRO {macro}":
                state = "macro"
            elif line.startswith("MACRO "):
                state = "other:" + line.split()[1]
            continue
        if state.startswith("other:"):
            if line == "END " + state[6:]:
                state = "outside"
            continue

        # MACRO STATEMENTS
        if state == "macro":
            if line == f"END {macro}":
                state = "done"
                break
            if line.startswith("PIN "):
                fields = line.split()
                if len(fields) != 2:
                    raise LefError(f"{where}: unparsed PIN line: {line}")
                if fields[1] in pins:
                    raise LefError(f"{where}: pin {fields[1]} is defined twice")
                pin = Pin(fields[1])
                pins[pin.name] = pin
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif line.startswith("SIZE "):
                match = SIZE.match(line)
                if not match:
                    raise LefError(f"{where}: unparsed SIZE line: {line}")
                size = (Decimal(match.group(1)), Decimal(match.group(2)))
            continue
        if state == "obs":
            if line == "END":
                state = "macro"
            continue

        # PIN BLOCK
        # Every line of a pin block must be understood, so that nothing in it goes uncompared.
        if state == "pin":
            if line == f"END {pin.name}":
                if pin.direction is None:
                    raise LefError(f"{where}: pin {pin.name} has no DIRECTION")
                if not pin.shapes:
                    raise LefError(f"{where}: pin {pin.name} has no shape")
                state = "macro"
            elif DIRECTION.match(line):
                pin.direction = DIRECTION.match(line).group(1)
            elif USE.match(line):
                pin.use = USE.match(line).group(1)
            elif line == "PORT":
                state = "port"
                layer = None
            else:
                raise LefError(f"{where}: unparsed line in pin {pin.name}: {line}")
            continue
        if state == "port":
            if line == "END":
                state = "pin"
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer is None:
                    raise LefError(f"{where}: RECT before any LAYER in pin {pin.name}")
                x0, y0, x1, y1 = (Decimal(value) for value in RECT.match(line).groups())
                pin.shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                raise LefError(f"{where}: unparsed line in pin {pin.name}: {line}")
            continue

    if state == "outside":
        raise LefError(f"{path}: no MACRO {macro}")
    if state != "done":
        raise LefError(f"{path}: MACRO {macro} is not closed (last block {state})")
    if size is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no PIN")
    return size, pins


def text(value):
    return format(value.normalize(), "f")


def describe(counter):
    words = []
    for key, count in sorted(counter.items(), key=str):
        parts = key if isinstance(key, tuple) else (key,)
        word = " ".join(text(part) if isinstance(part, Decimal) else part for part in parts)
        words.append(word if count == 1 else f"{word} x{count}")
    return ", ".join(words)


def counts(counter):
    return ", ".join(f"{key} {count}" for key, count in sorted(counter.items()))


def shape_list(pin):
    return " ".join(f"{layer} {' '.join(text(value) for value in rect)}" for layer, rect in sorted(pin.shapes, key=str))


def compare(reference, candidate, ignore_positions):
    (ref_width, ref_height), ref_pins = reference
    (new_width, new_height), new_pins = candidate
    if ignore_positions:
        kinds = ["pins", "direction", "use", "layer", "shape", "edge"]
    else:
        kinds = ["outline", "pins", "direction", "use", "layer", "shape", "position"]
    found = {kind: [] for kind in kinds}

    if not ignore_positions and (ref_width, ref_height) != (new_width, new_height):
        found["outline"].append(f"SIZE {text(new_width)} BY {text(new_height)}, "
                                f"reference {text(ref_width)} BY {text(ref_height)}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        found["pins"].append(f"{name} is missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        found["pins"].append(f"{name} is new")

    for name in sorted(set(ref_pins) & set(new_pins)):
        old, new = ref_pins[name], new_pins[name]
        if old.direction != new.direction:
            found["direction"].append(f"{name} {new.direction}, reference {old.direction}")
        if old.use != new.use:
            found["use"].append(f"{name} {new.use}, reference {old.use}")
        if old.layers().keys() != new.layers().keys() or (
                old.use not in SUPPLY and old.layers() != new.layers()):
            found["layer"].append(f"{name} on {describe(new.layers())}, reference {describe(old.layers())}")
            continue
        if ignore_positions:
            # The supply stripes run across the core, so another outline changes their count and
            # length. Only their layers and widths are held to the reference.
            if old.use in SUPPLY:
                if old.stripe_widths() != new.stripe_widths():
                    found["shape"].append(f"{name} stripe widths {describe(new.stripe_widths())}, "
                                          f"reference {describe(old.stripe_widths())}")
                continue
            if old.sizes() != new.sizes():
                found["shape"].append(f"{name} sizes {describe(new.sizes())}, reference {describe(old.sizes())}")
                continue
            old_edge = old.edges(ref_width, ref_height)
            new_edge = new.edges(new_width, new_height)
            if old_edge != new_edge:
                found["edge"].append(f"{name} on {new_edge}, reference {old_edge}")
        else:
            if old.sizes() != new.sizes():
                found["shape"].append(f"{name} sizes {describe(new.sizes())}, reference {describe(old.sizes())}")
            elif old.rectangles() != new.rectangles():
                found["position"].append(f"{name} at {shape_list(new)}, reference {shape_list(old)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the pin blocks of two LEF abstracts of one macro.")
    parser.add_argument("reference", help="the abstract that the other must match")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="gcu_slice")
    parser.add_argument("--ignore-positions", action="store_true",
                        help="for another outline: compare sizes and the edge of each pin, not positions")
    args = parser.parse_args()

    abstracts = []
    for path in (args.reference, args.candidate):
        try:
            abstracts.append(read_abstract(path, args.macro))
        except LefError as fault:
            print(f"FAIL  pins {fault.kind}: {fault}")
            print("PIN COMPARE FAIL")
            return 1
    found = compare(abstracts[0], abstracts[1], args.ignore_positions)

    # SUMMARY
    reference_pins = abstracts[0][1]
    shared = sorted(set(reference_pins) & set(abstracts[1][1]))
    by_layer = Counter(layer for name in shared for layer in reference_pins[name].layers())
    supply = sum(1 for name in shared if reference_pins[name].use in SUPPLY)
    width, height = abstracts[0][0]
    by_edge = Counter(reference_pins[name].edges(width, height) for name in shared)
    mode = "sizes and edges, not positions" if args.ignore_positions else "shapes and positions"
    print(f"reference {args.reference}: {len(reference_pins)} pins, SIZE "
          f"{text(abstracts[0][0][0])} BY {text(abstracts[0][0][1])}")
    print(f"candidate {args.candidate}: {len(abstracts[1][1])} pins, SIZE "
          f"{text(abstracts[1][0][0])} BY {text(abstracts[1][0][1])}")
    print(f"compared {len(shared)} pins ({len(shared) - supply} signal, {supply} supply) by {mode}; "
          f"by layer: {counts(by_layer)}; by edge in the reference: {counts(by_edge)}")

    status = 0
    for kind, lines in found.items():
        if lines:
            status = 1
            print(f"FAIL  pins {kind}: {len(lines)} differences")
            for line in lines[:5]:
                print(f"      {line}")
        else:
            print(f"pass  pins {kind}: no difference")
    total = sum(len(lines) for lines in found.values())
    print(f"PIN COMPARE {'FAIL' if status else 'PASS'}: {total} differences")
    return status


if __name__ == "__main__":
    sys.exit(main())
