"""Count the hold cells of a routed DEF by the register pins that their chains feed."""
import argparse
import collections
import re
import sys

GROUPS = ('u_vtx_input', 'u_idx_input', 'u_regs_core', 'u_regs', 'gen_column', 'u_dealer', 'u_output', 'gen_slice')
STREAM_INPUTS = ('u_vtx_input/D', 'u_idx_input/D')


def section(text, name):
    start = text.find('\n' + name + ' ')
    end = text.find('END ' + name, start)
    if start < 0 or end < 0:
        sys.exit(f'hold_cells: the DEF has no {name} section')
    return text[start:end]


def group_of(inst, pin):
    inst = inst.replace('\\', '')
    for group in GROUPS:
        if inst.startswith(group + '.') or inst.startswith(group + '['):
            return group + ('/SI' if pin == 'SI' else '/D')
    return 'other' + ('/SI' if pin == 'SI' else '/D')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--stream-max', type=int, metavar='N',
                        help='fail above N hold cells on the data pins of u_vtx_input and u_idx_input')
    args = parser.parse_args()
    if args.stream_max is not None and args.stream_max < 0:
        parser.error('--stream-max must not be negative')
    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f'hold_cells: cannot read {args.def_file}: {error.strerror}')
    names = re.findall(r'^\s*- (\S+) ', section(text, 'COMPONENTS'), re.M)
    holds = {name for name in names if re.fullmatch(r'hold\d+', name)}
    if not holds:
        sys.exit('hold_cells: no cell named holdN in the DEF, so it is not a level after hold repair')

    loads = {}
    for net in section(text, 'NETS').split(';'):
        pins = re.findall(r'\( (\S+) (\S+) \)', net)
        for inst, pin in pins:
            if inst in holds and pin == 'Y':
                loads[inst] = [(i, p) for i, p in pins if (i, p) != (inst, 'Y')]

    cells = collections.Counter()
    ends = collections.defaultdict(set)
    for hold in holds:
        seen, pending, found = {hold}, [hold], set()
        while pending:
            for inst, pin in loads.get(pending.pop(), []):
                if inst in holds:
                    if inst not in seen:
                        seen.add(inst)
                        pending.append(inst)
                elif pin in ('D', 'SI'):
                    found.add((inst, pin))
        for group in {group_of(inst, pin) for inst, pin in found}:
            cells[group] += 1
        for inst, pin in found:
            ends[group_of(inst, pin)].add((inst, pin))

    print(f'hold cells {len(holds)}')
    for group, count in cells.most_common():
        print(f'{group:16s} cells {count:6d} register pins {len(ends[group]):6d}')

    # STREAM INPUTS
    # A DEF without one of the two input blocks would count 0 there, so the
    # bound is refused.
    if args.stream_max is None:
        return
    for group in STREAM_INPUTS:
        block = group.split('/')[0]
        if not any(group_of(name, 'D').startswith(block + '/') for name in names):
            print(f'HOLD CELLS FAIL: the DEF has no {block} cell, so its hold cells cannot be counted')
            sys.exit(1)
    total = sum(cells[group] for group in STREAM_INPUTS)
    split = ', '.join(f'{group} {cells[group]}' for group in STREAM_INPUTS)
    print(f'stream inputs {total} hold cells ({split}), bound {args.stream_max}')
    if total > args.stream_max:
        print(f'HOLD CELLS FAIL: {total} hold cells on the stream inputs, above the bound of {args.stream_max}')
        sys.exit(1)
    print(f'HOLD CELLS PASS: {total} hold cells on the stream inputs, at most {args.stream_max}')


if __name__ == '__main__':
    main()
