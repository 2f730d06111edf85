#!/usr/bin/env python3
import argparse
import re
import sys

REPORT = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; "
                    r"all have free tracks\.")
TABLE = "[INFO GRT-0096] Final congestion report:"
TOTAL = re.compile(r"Total\s+\d+\s+\d+\s+\d+(?:\.\d+)?%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")

# Markers of the route stage (flow/gcu_top/route.tcl), in the order it prints them
FIRST_END = (re.compile(r"timing: 5_1_grt_first .*"), "timing: 5_1_grt_first", "the end of the first global route")
REPAIR_END = (re.compile(r"timing: 5_1_grt slow .*"), "timing: 5_1_grt slow", "the end of the repair on global routes")
DETAILED = (re.compile(r"\[INFO DRT-0194\] Start detail routing\."), "[INFO DRT-0194] Start detail routing.",
            "the start of detailed routing")
STAGE_END = (re.compile(r"route: \d+ signal nets have wire on M1"), "route: N signal nets have wire on M1",
             "the end of the repair on extracted wires")


class Fault(Exception):
    pass


def find(lines, marker, start):
    pattern, shown, meaning = marker
    for index in range(start, len(lines)):
        if pattern.fullmatch(lines[index].rstrip()):
            return index
    raise Fault(f"no line '{shown}' ({meaning})" + (f" after line {start}" if start else ""))


def last_report(reports, start, end):
    inside = [figure for number, figure in reports if start <= number < end]
    return inside[-1] if inside else None


def table_total(lines, start, end):
    tables = [index for index in range(start, end) if lines[index].rstrip() == TABLE]
    if not tables:
        raise Fault("no final congestion report in the first global route")
    for index in range(tables[-1] + 1, end):
        if not lines[index].strip():
            break
        if lines[index].startswith("Total"):
            match = TOTAL.fullmatch(lines[index].rstrip())
            if not match:
                raise Fault(f"unparsed Total row of the congestion report at line {index + 1}: {lines[index]}")
            return int(match.group(1))
    raise Fault(f"the congestion report at line {tables[-1] + 1} has no Total row")


def read_stage(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")

    # Reports of the router
    reports = []
    for index, line in enumerate(lines):
        if "GRT-9010" in line:
            match = REPORT.fullmatch(line.rstrip())
            if not match:
                raise Fault(f"unparsed overflow report at line {index + 1}: {line}")
            reports.append((index, (int(match.group(1)), int(match.group(2)))))

    # Segments
    first_end = find(lines, FIRST_END, 0)
    repair_end = find(lines, REPAIR_END, first_end + 1)
    detailed = find(lines, DETAILED, repair_end + 1)
    stage_end = find(lines, STAGE_END, detailed + 1)

    # Every marker is found by now, so a segment without a report had no overflow left.
    first = last_report(reports, 0, first_end) or (0, 0)
    total = table_total(lines, 0, first_end)
    if total != first[1]:
        raise Fault(f"the first global route's congestion report totals {total} tracks of overflow, "
                    f"but its last overflow report gives {first[1]}")
    start = last_report(reports, first_end, detailed) or (0, 0)

    # The repair on extracted wires may leave the global routes as they were, and then the
    # figure at the start of detailed routing still holds.
    last = last_report(reports, detailed, stage_end)
    return first, start, last or start, last is None


def main():
    parser = argparse.ArgumentParser(description="Gcell edges over the router's reserve in a route stage's log.")
    parser.add_argument("log")
    parser.add_argument("--first-max", type=int, metavar="N", help="most edges after the first global route")
    parser.add_argument("--last-max", type=int, metavar="N", help="most edges in the last report of the stage")
    args = parser.parse_args()
    for bound in (args.first_max, args.last_max):
        if bound is not None and bound < 0:
            parser.error("a bound must not be negative")

    try:
        first, start, last, carried = read_stage(args.log)
    except Fault as fault:
        print(f"OVERFLOW FAIL: {fault}")
        return 1

    print(f"overflow: first global route, {first[0]} gcell edges over the reserve by {first[1]} tracks")
    print(f"overflow: start of detailed routing, {start[0]} gcell edges by {start[1]} tracks")
    print(f"overflow: last report of the stage, {last[0]} gcell edges by {last[1]} tracks"
          + (", no report after detailed routing began" if carried else ""))

    # Bounds
    faults = []
    for name, figure, bound in (("first global route", first[0], args.first_max),
                                ("last report of the stage", last[0], args.last_max)):
        if bound is None:
            continue
        print(f"overflow: {name} bound {bound} gcell edges")
        if figure > bound:
            faults.append(f"{name} has {figure} gcell edges over the reserve, above the bound of {bound}")
    for fault in faults:
        print(f"OVERFLOW FAIL: {fault}")
    if faults:
        return 1
    bounds = [f"{name} at most {bound}" for name, bound in (("first", args.first_max), ("last", args.last_max))
              if bound is not None]
    print(f"OVERFLOW PASS: {first[0]} gcell edges at the first global route, {last[0]} in the last report"
          + (f" ({', '.join(bounds)})" if bounds else ", no bound given"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
