#!/usr/bin/env python3
import argparse
import re
import sys

# The testbench holds scan_en high and shifts a pseudo-random pattern into
# every chain at once. Inputs change on the falling edge and every chain end
# is sampled 1 ns later, so a path of L flops gives out[t] = in[t - L], or its
# complement. Every scan flop is an SDFH with QN alone, so each flop inverts.
MARK = 64


class Fault(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def module_text(text, name, path):
    match = re.search(rf"^module {name} \(.*?^endmodule", text, re.M | re.S)
    if not match:
        raise Fault(f"{path} has no module {name}")
    return match.group(0)


def chain_count(module, path):
    match = re.search(r"^\s*input \[(\d+):0\] scan_in;", module, re.M)
    if not match or not re.search(r"^\s*output \[\d+:0\] scan_out;", module, re.M):
        raise Fault(f"{path} has no scan_in and scan_out buses")
    return int(match.group(1)) + 1


def scan_flops(module):
    return len(re.findall(r"^\s*SDFH\w+ ", module, re.M))


def slice_instances(module):
    return re.findall(r"^\s*gcu_slice (\\\S+|\w+)\s+\(", module, re.M)


def netlist_facts(level, netlists):
    texts = [read(path) for path in netlists]
    top = module_text(texts[0], level, netlists[0])
    facts = {"chains": chain_count(top, netlists[0]), "flops": scan_flops(top), "slices": []}
    if level == "gcu_top":
        if len(netlists) != 2:
            raise Fault("the top needs its netlist and the slice's")
        part = module_text(texts[1], "gcu_slice", netlists[1])
        facts["slices"] = slice_instances(top)
        if not facts["slices"]:
            raise Fault(f"{netlists[0]} instantiates no gcu_slice")
        facts["slice_flops"] = scan_flops(part)
        facts["slice_chains"] = chain_count(part, netlists[1])
    if facts["flops"] == 0:
        raise Fault(f"{netlists[0]} has no scan flop")
    return facts


# BENCH
def write_bench(level, facts, out):
    chains = facts["chains"]
    # Twice the mean chain length, so that an unbalanced chain fails too.
    flops = facts["flops"] + len(facts["slices"]) * facts.get("slice_flops", 0)
    cycles = 2 * -(-flops // chains) + 4 * MARK
    probes = []
    for name in facts["slices"]:
        probes += [f"dut.{name} .scan_in", f"dut.{name} .scan_out"]
    clocks = ".clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1)" if level == "gcu_top" else ".clk(clk), .rst_n(1'b1)"
    probe_width = max(1, len(probes) * facts.get("slice_chains", 0))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire  [{chains - 1}:0] scan_out;",
        f"  wire  [{probe_width - 1}:0] probes;",
        "  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;",
        "",
        f"  {level} dut ({clocks}, .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        f"  assign probes = {{{', '.join(probes)}}};" if probes else "  assign probes = 1'b0;",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
        f"    $display(\"SHIFT chains {chains} probes {len(probes)} cycles {cycles}\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        f"      for (int k = 0; k < {chains}; k++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 7);",
        "        state = state ^ (state << 17);",
        "        scan_in[k] = state[40];",
        "      end",
        "      #1 $display(\"S %b %b %b\", scan_in, scan_out, probes);",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# JUDGEMENT
def read_streams(path):
    header = None
    rows = []
    ended = False
    for line in read(path).splitlines():
        if line.startswith("SHIFT chains"):
            words = line.split()
            header = {"chains": int(words[2]), "probes": int(words[4]), "cycles": int(words[6])}
        elif line.startswith("S "):
            rows.append(line.split()[1:])
        elif line.startswith("SHIFT END"):
            ended = True
    if header is None or not ended or len(rows) != header["cycles"]:
        raise Fault(f"{path}: the simulation did not run to its end ({len(rows)} cycles logged)")
    # Flops start unknown in four states, so x and z are allowed until a
    # chain is flushed; find_path never matches them afterwards.
    if any(len(row) != 3 or not all(set(word) <= set("01xz") for word in row) for row in rows):
        raise Fault(f"{path}: a line is malformed")

    def column(field, width, bit):
        return "".join(row[field][width - 1 - bit] for row in rows)

    chains = header["chains"]
    inputs = [column(0, chains, k) for k in range(chains)]
    outputs = [column(1, chains, k) for k in range(chains)]
    width = len(rows[0][2])
    probes = [column(2, width, bit) for bit in range(width)] if header["probes"] else []
    return inputs, outputs, probes


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_path(stream, inputs):
    """Input chain, delay in cycles and inversion that explain the stream, or None."""
    cycles = len(stream)
    mark = stream[cycles - MARK:]
    for chain, source in enumerate(inputs):
        for inverted, pattern in ((0, mark), (1, invert(mark))):
            at = source.find(pattern)
            if at < 0:
                continue
            delay = cycles - MARK - at
            expected = source[:cycles - delay]
            if (invert(expected) if inverted else expected) == stream[delay:] and cycles - delay >= 2 * MARK:
                return chain, delay, inverted
    return None


def judge(level, facts, log):
    inputs, outputs, probes = read_streams(log)
    if len(inputs) != facts["chains"]:
        raise Fault(f"{log} has {len(inputs)} chains, the netlist {facts['chains']}")
    faults = []
    lengths = []
    for chain, stream in enumerate(outputs):
        found = find_path(stream, inputs)
        if found is None:
            faults.append(f"scan_out[{chain}] follows no scan input")
            lengths.append(0)
            continue
        source, delay, inverted = found
        if source != chain:
            faults.append(f"scan_out[{chain}] follows scan_in[{source}]")
        if inverted != delay % 2:
            faults.append(f"chain {chain}: {delay} flops but {'inverted' if inverted else 'not inverted'}")
        lengths.append(delay)
        print(f"chain {chain}: {delay} flops, {'inverted' if inverted else 'not inverted'}")

    own = lengths
    if level == "gcu_top":
        own = top_segments(facts, inputs, probes, lengths, faults)
    total = sum(own)
    if total != facts["flops"]:
        faults.append(f"{total} flops on the chains of {level}, {facts['flops']} scan flops in its netlist")
    print(f"{level}: {len(lengths)} chains, {total} of {facts['flops']} own scan flops shifted, "
          f"lengths {min(lengths)} to {max(lengths)}")
    return faults


def top_segments(facts, inputs, probes, lengths, faults):
    """Each core chain c runs through slice c // 2's chains 2 * (c % 2) and
    2 * (c % 2) + 1 in that order, with the top's own flops before, between or
    after them, and the AXI chain stays in the top."""
    per_slice = facts["slice_chains"]
    found = {}
    for index, name in enumerate(facts["slices"]):
        for pin in ("scan_in", "scan_out"):
            base = (2 * len(facts["slices"]) - 1 - (2 * index + (pin == "scan_out"))) * per_slice
            for bit in range(per_slice):
                stream = probes[base + bit]
                found[(index, pin, bit)] = find_path(stream, inputs)
    own = []
    for chain in range(facts["chains"] - 1):
        index, first = chain // 2, 2 * (chain % 2)
        steps = [(index, "scan_in", first), (index, "scan_out", first),
                 (index, "scan_in", first + 1), (index, "scan_out", first + 1)]
        if index >= len(facts["slices"]):
            faults.append(f"chain {chain} has no slice to pass through")
            continue
        seen = [found[step] for step in steps]
        if any(path is None or path[0] != chain for path in seen):
            faults.append(f"chain {chain} does not reach slice {facts['slices'][index]} pins {first} and {first + 1}")
            own.append(0)
            continue
        delays = [path[1] for path in seen] + [lengths[chain]]
        if delays != sorted(delays):
            faults.append(f"chain {chain}: segments out of order, delays {delays}")
        top_part = delays[0] + delays[2] - delays[1] + delays[4] - delays[3]
        print(f"chain {chain}: {delays[0]} top flops, slice chains {first} and {first + 1} "
              f"of {delays[1] - delays[0]} and {delays[3] - delays[2]}, {delays[4] - delays[3]} top flops after")
        own.append(top_part)
    own.append(lengths[-1])
    return own


def main(argv):
    parser = argparse.ArgumentParser(description="scan shift through every chain of a placed netlist")
    parser.add_argument("action", choices=("bench", "judge"))
    parser.add_argument("level", choices=("gcu_slice", "gcu_top"))
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", help="testbench to write")
    parser.add_argument("--log", help="simulation log to judge")
    args = parser.parse_args(argv)
    try:
        facts = netlist_facts(args.level, args.netlists)
        if args.action == "bench":
            if not args.out:
                raise Fault("bench needs --out")
            write_bench(args.level, facts, args.out)
            return 0
        if not args.log:
            raise Fault("judge needs --log")
        faults = judge(args.level, facts, args.log)
    except Fault as fault:
        print(f"SCAN SHIFT FAIL: {fault}")
        return 1
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"SCAN SHIFT {'FAIL' if faults else 'PASS'} {args.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
