#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_([A-Za-z0-9]+)_ns$")
CHECKS = {"setup": "max", "hold": "min"}
NUMBER = r"-?\d+(?:\.\d+)?"
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$")
QUALIFIER = re.compile(r"^\s+\(.*\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
PIN_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)+[\^v] (\S+)(?: \(.*\))?$")
STEPS = (r"clock \S+ \((?:rise|fall) edge\)", "clock source latency", r"clock network delay \(\w+\)",
         "clock uncertainty", "clock reconvergence pessimism", "library (?:setup|hold|recovery|removal) time",
         "clock gating (?:setup|hold) time", "(?:input|output) external delay", "max_delay", "min_delay",
         "time borrowed from endpoint", "time given to startpoint", "data arrival time", "data required time")
TEXT_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)+(?:[\^v] )?({'|'.join(STEPS)})$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")

# The worst path of each report must equal the run's own figure in report.json, which ties the
# report to the run and its times to nanoseconds. Reports print four decimals, so they agree to half
# of the last one.
ROUNDING_NS = 0.00005


class ReportError(Exception):
    pass


def read_paths(path, path_type):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as fault:
        raise ReportError(f"{path}: {fault.strerror}")

    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        header = HEADER.match(line)
        if header and header.group(1) == "Startpoint":
            if current is not None:
                raise ReportError(f"{where}: a path starts before the last one gave its slack")
            current = {"start": header.group(2), "rows": []}
            continue
        if current is None:
            if line.strip():
                raise ReportError(f"{where}: unparsed line outside a path: {line.strip()}")
            continue

        if header:
            current["end"] = header.group(2)
        elif GROUP.match(line):
            current["group"] = GROUP.match(line).group(1)
        elif TYPE.match(line):
            if TYPE.match(line).group(1) != path_type:
                raise ReportError(f"{where}: path type {TYPE.match(line).group(1)}, expected {path_type}")
        elif SLACK.match(line):
            missing = [key for key in ("end", "group", "pin") if key not in current]
            if missing:
                raise ReportError(f"{where}: path from {current['start']} has no {', '.join(missing)}")
            end, pin = current["end"], current["pin"]
            if pin != end and not pin.startswith(end + "/"):
                raise ReportError(f"{where}: the last pin {pin} is not on the endpoint {end}")
            paths.append({"start": current["start"], "end": pin, "group": current["group"],
                          "slack": float(SLACK.match(line).group(1))})
            current = None
        elif PIN_ROW.match(line):
            current["rows"].append(PIN_ROW.match(line).group(1))
        elif TEXT_ROW.match(line):
            if TEXT_ROW.match(line).group(1) == "data arrival time" and "pin" not in current:
                if not current["rows"]:
                    raise ReportError(f"{where}: data arrival time with no pin before it")
                current["pin"] = current["rows"][-1]
        elif line.strip() and not (QUALIFIER.match(line) or COLUMNS.match(line) or RULE.match(line.strip())):
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def read_run(folder, count):
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as fault:
        raise ReportError(f"{folder}/report.json: {fault}")

    # The run's own slack figures name every mode and corner that it timed.
    figures = {}
    for key, value in report.get("figures", {}).items():
        match = FIGURE.match(key)
        if match:
            figures[(match.group(2), match.group(3), match.group(1))] = value
    if not figures:
        raise ReportError(f"{folder}/report.json: no slack figure by mode and corner")

    tables = []
    # Modes in name order, then the slow, typical and fast corners, setup ahead of hold
    order = lambda key: (key[0], "STF".find(key[1][0]), key[1], list(CHECKS).index(key[2]))
    for mode, corner, check in sorted(figures, key=order):
        path = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
        paths = read_paths(path, CHECKS[check])
        worst = min(item["slack"] for item in paths)
        if abs(worst - figures[(mode, corner, check)]) > ROUNDING_NS:
            raise ReportError(f"{path}: worst slack {worst} ns, but the run's figure is "
                              f"{figures[(mode, corner, check)]} ns")
        groups = {}
        for item in sorted(paths, key=lambda item: item["slack"]):
            groups.setdefault(item["group"], []).append(item)
        for group in sorted(groups, key=lambda group: groups[group][0]["slack"]):
            tables.append((mode, corner, check, group, groups[group][:count]))
    return report, tables


def ps(slack):
    return f"{slack * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Worst paths by mode, corner, check and path group of sign-off runs.")
    parser.add_argument("folders", nargs="+", help="sign-off run folders")
    parser.add_argument("--count", type=int, default=3, help="paths a group")
    parser.add_argument("--select", action="append", metavar="MODE/CORNER/CHECK",
                        help="print only these, for example func/SS/setup")
    parser.add_argument("--rst", action="store_true", help="print a list-table for each folder")
    args = parser.parse_args()

    runs = []
    for folder in args.folders:
        try:
            runs.append((folder, *read_run(folder, args.count)))
        except ReportError as fault:
            print(f"FAIL  worst paths: {fault}")
            return 1

    for folder, report, tables in runs:
        if args.select:
            tables = [table for table in tables if "/".join(table[:3]) in args.select]
            if not tables:
                print(f"FAIL  worst paths: {folder}: nothing matches {', '.join(args.select)}")
                return 1
        record = report.get("checks", {}).get("record", {})
        print(f"{folder}: {report.get('name')}, verdict {report.get('verdict')}, release {report.get('release')}, "
              f"record check {record.get('status')} ({'; '.join(record.get('notes', [])) or 'no note'})")
        if args.rst:
            print()
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            print("   * - check\n     - group\n     - start\n     - end\n     - slack (ps)")
            for mode, corner, check, group, paths in tables:
                for item in paths:
                    print(f"   * - {check}, {mode}, {corner}\n     - ``{group}``\n     - ``{item['start']}``\n"
                          f"     - ``{item['end']}``\n     - {ps(item['slack'])}")
            print()
            continue
        for mode, corner, check, group, paths in tables:
            print(f"  {mode} {corner} {check} {group}")
            for item in paths:
                print(f"    {ps(item['slack']):>8} ps  {item['start']}  ->  {item['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
