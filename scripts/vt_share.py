#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Threshold-voltage flavours of the standard cells in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="highest SLVT share, percent of cells")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = {name: 0 for name in FLAVOURS.values()}
    for match in CELL.finditer(text):
        counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no standard cell found in {args.netlist}", file=sys.stderr)
        return 1

    for name, count in counts.items():
        print(f"{name:5} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"cells {total:8d}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"vt_share: SLVT is {share:.1f}% of cells, above {args.max_slvt:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
