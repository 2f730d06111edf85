#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def flops_on(text, nets):
    found = {net: [] for net in nets}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(6)))
        if pins.get("D") in found and ("QN" in pins or "Q" in pins):
            found[pins["D"]].append((match, pins))
    return found


def rename(text, pairs, single):
    moves = {}
    spans = []
    found = flops_on(text, [net for net, _ in pairs])
    for net, register in pairs:
        flops = found[net]
        if not flops:
            raise SystemExit(f"name_eco_registers: no flop has its D on {net}")
        for count, (match, pins) in enumerate(flops):
            # Named as synthesis names a flop with no reset, and its copies as synthesis does.
            name = register if count == 0 else f"{register}_copy{count}"
            spans.append((match.start(4), match.end(4), f"\\{name}$_DFF_P_ "))
            if count and single:
                output = "QN" if "QN" in pins else "Q"
                if output not in flops[0][1]:
                    raise SystemExit(f"name_eco_registers: the copies of {register} differ in their outputs")
                moves[pins[output]] = flops[0][1][output]
    for start, end, name in sorted(spans, reverse=True):
        text = text[:start] + name + text[end:]

    # A copy keeps its own output net, which then drives nothing: its loads read the source.
    if moves:
        def move(match):
            pin, net = match.group(1), match.group(2)
            if net in moves and pin not in ("Q", "QN"):
                return f".{pin}({moves[net]})"
            return match.group(0)
        text = PIN.sub(move, text)
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the flops of an ECO named after the registers they hold.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", required=True, metavar="NET=NAME",
                        help="the flops whose D is on NET hold register NAME; a second one is its copy")
    parser.add_argument("--single", action="store_true",
                        help="move the loads of every copy to its source")
    args = parser.parse_args()
    pairs = []
    for item in args.register:
        net, separator, register = item.partition("=")
        if not separator or not net or not register:
            raise SystemExit(f"name_eco_registers: {item} is not NET=NAME")
        pairs.append((net, register))
    with open(args.netlist) as handle:
        text = handle.read()
    text = rename(text, pairs, args.single)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
