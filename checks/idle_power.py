#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

LIMIT = 0.15
ANNOTATED = 0.95
CORE_PERIOD_NS = 0.943
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SLICE = re.compile(r"^gen_slice\[(\d+)\]\.u_slice/(.*)$")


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
        if len(words) == 6 and words[0] in GROUPS:
            try:
                rows[words[0]] = [float(word) for word in words[1:5]]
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

    # Every driver with a load must have the extracted wire behind it.
    wires = re.search(r"^parasitics: (\d+) drivers without parasitics, (\d+) of them with loads$", head, re.M)
    if not wires:
        raise Fault(f"{path} does not say how the parasitics were annotated")
    if int(wires.group(2)):
        missing = re.findall(r"^parasitics: no wire on (\S+)$", head, re.M)
        raise Fault(f"{path}: {wires.group(2)} drivers with loads have no parasitics ({', '.join(missing[:3])})")
    return rows["Total"][3] - rows["Macro"][3], rows, annotated, pins, int(wires.group(1))


def judge(idle_path, workload_path, limit):
    idle, idle_rows, idle_pins, pins, unwired = standard_cell_power(idle_path)
    load, load_rows, load_pins, _, _ = standard_cell_power(workload_path)
    if load <= 0.0:
        raise Fault(f"{workload_path}: no standard-cell power under load")

    print(f"{'mW':14} {'sequential':>11} {'combinational':>14} {'clock':>8} {'macro':>8} {'total':>8}")
    for name, rows in (("idle", idle_rows), ("workload", load_rows)):
        values = [1e3 * rows.get(group, [0.0] * 4)[3] for group in GROUPS if group != "Pad"]
        print(f"{name:14} {values[0]:11.3f} {values[1]:14.3f} {values[2]:8.3f} {values[3]:8.3f} {values[4]:8.3f}")
    print(f"annotated pins: idle {idle_pins} and workload {load_pins} of {pins}")
    print(f"parasitics: every loaded driver has them ({unwired} drivers without a load have none)")
    ratio = idle / load
    print(f"FIGURE idle_power_ratio {ratio:.4f}")
    print(f"idle {1e3 * idle:.3f} mW of standard cells against {1e3 * load:.3f} mW under load, "
          f"{100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
    return ratio <= limit


# BREAKDOWN
def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    cells = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 3:
            raise Fault(f"{path}: unreadable line: {line.strip()}")
        cells[plain(words[0])] = (words[1], words[2] == "1")
    if not cells:
        raise Fault(f"{path} lists no instance")
    return cells


def read_instance_power(path):
    power = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 5 and re.match(r"^[0-9.e+-]+$", words[3]):
            power[plain(words[4])] = float(words[3])
    if not power:
        raise Fault(f"{path} has no instance power")
    return power


def read_densities(path):
    densities = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 2:
            raise Fault(f"{path}: unreadable line: {line.strip()}")
        densities[plain(words[0])] = float(words[1])
    return densities


def read_clock_loads(path):
    """Load instances of each clock driver instance."""
    loads = {}
    for line in read(path).splitlines():
        pins = [plain(word) for word in line.split()]
        if not pins:
            continue
        loads[pins[0].rsplit("/", 1)[0]] = [pin.rsplit("/", 1)[0] for pin in pins[1:]]
    if not loads:
        raise Fault(f"{path} lists no clock driver")
    return loads


def split_level(name):
    found = SLICE.match(name)
    return ("slice", found.group(2)) if found else ("top", name)


def tree_shares(cells, loads, idle):
    """Idle power of the clock tree buffers, shared over the flops, gates and SRAMs below each one."""
    memo = {}

    def sinks(name):
        if name not in memo:
            counts = collections.Counter()
            memo[name] = counts
            for load in loads.get(name, []):
                reference, tree = cells.get(load, ("", False))
                if tree and not reference.startswith("ICG"):
                    counts.update(sinks(load))
                else:
                    counts[load] += 1
        return memo[name]

    shares = collections.defaultdict(float)
    for name in loads:
        reference, tree = cells[name]
        if reference.startswith("ICG"):
            continue
        below = sinks(name)
        total = sum(below.values())
        for sink, count in below.items():
            shares[sink] += idle[name] * count / total
    return shares


def fold(name):
    """Register or cell name with its indices folded, for grouping."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\d+", "N", name)


def state(density, period_ns):
    if density is None:
        return "no clock pin"
    # Half the core clock's edge rate, so that the AXI clock counts as running.
    if density >= 0.5e9 / period_ns:
        return "running"
    if density > 0.0:
        return "partly"
    return "stopped"


def classify(local, reference, tree, clock_density, output_density, period_ns):
    if reference.startswith("fakeram"):
        return "SRAM macro"
    if tree and reference.startswith("ICG"):
        return f"clock gate, {'open' if output_density else 'closed'}"
    if tree:
        return f"clock tree, {state(output_density, period_ns)}"
    if clock_density is not None:
        owner = "spare flop" if local.startswith("spare_") else "flop"
        return f"{owner}, clock {state(clock_density, period_ns)}"
    if local.startswith("hold"):
        return "hold buffer"
    if local.startswith("spare_"):
        return "spare gate"
    return "other logic"


def breakdown(directory, out_path, period_ns):
    """Idle and load power by level and kind of cell, written to out_path."""
    cells = read_instances(os.path.join(directory, "instances.txt"))
    idle = read_instance_power(os.path.join(directory, "idle.cells"))
    load = read_instance_power(os.path.join(directory, "workload.cells"))
    densities = read_densities(os.path.join(directory, "idle.clocks"))
    loads = read_clock_loads(os.path.join(directory, "clock_loads.txt"))
    missing = [name for name in cells if name not in idle or name not in load]
    if missing:
        raise Fault(f"{len(missing)} instances have no power in a run, such as {missing[0]}")

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_slice = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_register = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    by_tree = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    open_gates = collections.defaultdict(list)
    kinds = {}
    for name, (reference, tree) in cells.items():
        level, local = split_level(name)
        clock_density = densities.get(f"{name}/CLK")
        output_density = densities.get(f"{name}/Y", densities.get(f"{name}/GCLK"))
        kind = classify(local, reference, tree, clock_density, output_density, period_ns)
        kinds[name] = kind
        if kind == "SRAM macro":
            continue
        row = by_kind[(level, kind)]
        row[0] += 1
        row[1] += idle[name]
        row[2] += load[name]
        if level == "slice":
            column = 0 if kind.startswith("clock tree") else 1 if kind.startswith("clock gate") else \
                2 if "flop" in kind else 3
            by_slice[int(SLICE.match(name).group(1))][column] += idle[name]
        if "flop" in kind:
            entry = by_register[(level, fold(local))]
            entry[0] += 1
            entry[1] += kind.endswith("running")
            entry[2] += idle[name]
            entry[3] += load[name]
        if kind.startswith("clock tree"):
            entry = by_tree[(level, fold(local), reference)]
            entry[0] += 1
            entry[1] += kind.endswith("running")
            entry[2] += idle[name]
            entry[3] += load[name]
        if kind == "clock gate, open":
            open_gates[level].append(local if level == "top" else name)

    idle_total = sum(row[1] for row in by_kind.values())
    lines = [f"Standard-cell power by level and kind of cell, uW (slice: all eight together); "
             f"idle total {1e3 * idle_total:.3f} mW", ""]
    lines.append(f"{'level':6} {'kind':28} {'cells':>7} {'idle':>10} {'share':>6} {'load':>10}")
    for (level, kind), (count, idle_power, load_power) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        lines.append(f"{level:6} {kind:28} {count:7d} {1e6 * idle_power:10.1f} "
                     f"{100 * idle_power / idle_total:5.1f}% {1e6 * load_power:10.1f}")

    lines += ["", "Idle power of each slice, uW", "",
              f"{'slice':6} {'tree':>9} {'gates':>9} {'flops':>9} {'logic':>9} {'total':>9}"]
    for index, values in sorted(by_slice.items()):
        lines.append(f"{index:<6d} " + " ".join(f"{1e6 * value:9.1f}" for value in values) +
                     f" {1e6 * sum(values):9.1f}")

    lines += ["", "Clock tree cells by name and type, uW (running: toggling in the idle run)", "",
              f"{'level':6} {'cells':>6} {'running':>8} {'idle':>9} {'load':>9}  name / type"]
    for (level, name, reference), (count, running, idle_power, load_power) in sorted(
            by_tree.items(), key=lambda item: -item[1][2])[:30]:
        lines.append(f"{level:6} {count:6d} {running:8d} {1e6 * idle_power:9.1f} {1e6 * load_power:9.1f}  "
                     f"{name} / {reference}")

    # What keeps each running tree busy: every buffer's idle power is shared
    # over the sinks below it, down to the flops, clock gates and SRAMs.
    fed = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for sink, share in tree_shares(cells, loads, idle).items():
        level, local = split_level(sink)
        entry = fed[(level, kinds.get(sink, "other").split(",")[0], fold(local))]
        entry[0] += 1
        entry[1] += share
        entry[2] += idle[sink] if sink in idle and kinds.get(sink) != "SRAM macro" else 0.0
    lines += ["", "Clock tree idle power by what it feeds, uW (each buffer shared over the sinks below it)", "",
              f"{'level':6} {'sinks':>6} {'tree':>9} {'sinks':>9} {'both':>9}  kind / group"]
    for (level, kind, group), (count, share, own) in sorted(
            fed.items(), key=lambda item: -(item[1][1] + item[1][2]))[:40]:
        lines.append(f"{level:6} {count:6d} {1e6 * share:9.1f} {1e6 * own:9.1f} {1e6 * (share + own):9.1f}  "
                     f"{kind} / {group}")

    lines += ["", "Registers by group, uW (running: clock toggling in the idle run)", "",
              f"{'level':6} {'flops':>6} {'running':>8} {'idle':>9} {'load':>9}  group"]
    for (level, group), (count, running, idle_power, load_power) in sorted(
            by_register.items(), key=lambda item: -item[1][2])[:40]:
        lines.append(f"{level:6} {count:6d} {running:8d} {1e6 * idle_power:9.1f} {1e6 * load_power:9.1f}  {group}")

    for level in ("top", "slice"):
        gates = sorted(open_gates[level])
        lines += ["", f"Clock gates open in the idle run, {level}: {len(gates)}"]
        lines += [f"  {gate}" for gate in gates[:60]]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"breakdown in {out_path}; idle power by kind, whole block:")
    totals = collections.defaultdict(float)
    for (level, kind), (count, idle_power, load_power) in by_kind.items():
        totals[kind] += idle_power
    for kind, value in sorted(totals.items(), key=lambda item: -item[1]):
        print(f"  {kind:28} {1e3 * value:8.3f} mW {100 * value / idle_total:5.1f}%")


def main(argv):
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("idle_report")
    parser.add_argument("workload_report")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--period-ns", type=float, default=CORE_PERIOD_NS, help="core clock period of the runs")
    parser.add_argument("--breakdown", help="write idle and load power by kind of cell to this file, "
                        "from the instance files beside the idle report")
    args = parser.parse_args(argv)
    try:
        passed = judge(args.idle_report, args.workload_report, args.limit)
        if args.breakdown:
            breakdown(os.path.dirname(args.idle_report) or ".", args.breakdown, args.period_ns)
    except Fault as fault:
        print(f"IDLE POWER FAIL: {fault}")
        return 1
    print(f"IDLE POWER {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
