"""Write a copy of a slice timing view whose clock insertion delay is lowered by a lead, for the top's tree builder."""
import argparse
import re
import sys


def lower(text, lead):
    lines = text.split('\n')
    depth = 0
    group_depth = None
    group_type = None
    lowered = 0
    groups = 0
    for number, line in enumerate(lines):
        if group_depth is None and re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            group_depth = depth
            group_type = None
        if group_depth is not None:
            found = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if found:
                group_type = found.group(1)
                if group_type in ('min_clock_tree_path', 'max_clock_tree_path'):
                    groups += 1
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', line)
            if values and group_type in ('min_clock_tree_path', 'max_clock_tree_path'):
                numbers = [float(value) for value in values.group(1).split(',')]
                if min(numbers) - lead <= 0:
                    sys.exit(f'slice_tree_view: line {number + 1}: an insertion delay of {min(numbers)} ps '
                             f'is not above the lead of {lead} ps')
                lowered_values = ','.join(f'{value - lead:.2f}' for value in numbers)
                lines[number] = line[:values.start(1)] + lowered_values + line[values.end(1):]
                lowered += 1
        depth += line.count('{') - line.count('}')
        if group_depth is not None and depth <= group_depth:
            group_depth = None
            group_type = None
    return '\n'.join(lines), groups, lowered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('view')
    parser.add_argument('--lead', type=float, required=True, help='ps')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    text = open(args.view).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit('slice_tree_view: the view does not state its times in ps')
    if args.lead <= 0:
        sys.exit('slice_tree_view: the lead must be above 0 ps')
    text, groups, lowered = lower(text, args.lead)
    if groups != 2 or lowered != 4:
        sys.exit(f'slice_tree_view: expected the min and max clock tree paths of one clock pin with a rise and a fall '
                 f'table each, found {groups} groups and {lowered} tables')
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(f'slice_tree_view: clock insertion delay lowered by {args.lead:g} ps in {lowered} tables, written to {args.output}')


if __name__ == '__main__':
    main()
