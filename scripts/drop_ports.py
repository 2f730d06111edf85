#!/usr/bin/env python3
import argparse
import re
import sys


def drop(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if header is None:
        raise SystemExit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"drop_ports: {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The dropped output stays as a plain wire, so the cells that drove it are untouched.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
