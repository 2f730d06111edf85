#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT = 0.15
ANNOTATED = 0.95


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def standard_cell_power(path):
    """Total less macro power from a report_power table, in watts."""
    text = read(path)
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                rows[words[0]] = float(words[4])
            except ValueError:
                raise Fault(f"{path}: unreadable row: {line.strip()}")
    if "Total" not in rows or "Macro" not in rows:
        raise Fault(f"{path} has no power table with Total and Macro rows")
    # report_activity_annotation gives a count of pins for each source of activity.
    head = text.split("Group ")[0]
    sources = {found.group(1).strip(): int(found.group(2))
               for found in re.finditer(r"^(\w[\w ]*?)\s+(\d+)$", head, re.M)}
    if "unannotated" not in sources:
        raise Fault(f"{path} does not say how many pins the activity annotated")
    pins = sum(sources.values())
    annotated = pins - sources["unannotated"]
    if annotated < ANNOTATED * pins:
        raise Fault(f"{path}: activity for {annotated} of {pins} pins, {100 * ANNOTATED:.0f}% wanted")
    return rows["Total"] - rows["Macro"], rows, annotated, pins


def judge(idle_path, workload_path, limit):
    idle, idle_rows, idle_pins, pins = standard_cell_power(idle_path)
    load, load_rows, load_pins, _ = standard_cell_power(workload_path)
    if load <= 0.0:
        raise Fault(f"{workload_path}: no standard-cell power under load")
    for name, rows in (("idle", idle_rows), ("workload", load_rows)):
        parts = ", ".join(f"{key.lower()} {1e3 * value:.3f}" for key, value in rows.items())
        print(f"{name}: {parts} mW")
    print(f"annotated pins: idle {idle_pins} and workload {load_pins} of {pins}")
    ratio = idle / load
    print(f"FIGURE idle_power_ratio {ratio:.4f}")
    print(f"idle {1e3 * idle:.3f} mW of standard cells against {1e3 * load:.3f} mW under load, "
          f"{100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
    return ratio <= limit


def main(argv):
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("idle_report")
    parser.add_argument("workload_report")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args(argv)
    try:
        passed = judge(args.idle_report, args.workload_report, args.limit)
    except Fault as fault:
        print(f"IDLE POWER FAIL: {fault}")
        return 1
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
