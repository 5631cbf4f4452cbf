#!/usr/bin/env python3
"""Put the routed wiring of the touched nets into the edited DEF, whose other nets keep their wiring."""

import argparse
import sys


def net_entries(lines, path):
    start = lines.index(next(line for line in lines if line.startswith('NETS ')))
    end = lines.index('END NETS\n', start)
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith('- '):
            sys.exit(f'{path}: line {index + 1} does not start a net: {line.strip()}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
            if index >= end:
                sys.exit(f'{path}: net at line {first + 1} has no end')
        name = line.split()[1]
        entries[name] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(entry):
    head = entry[0].split('+', 1)[0]
    return head.split()[2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('edited', help='DEF after the edit, the touched nets without wires')
    parser.add_argument('routed', help='DEF of the routing session')
    parser.add_argument('touched', help='the touched nets, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    with open(args.edited) as handle:
        edited = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    _, edited_end, edited_nets = net_entries(edited, args.edited)
    _, _, routed_nets = net_entries(routed, args.routed)

    replacements = {}
    for name in touched:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f'net {name} is missing from {"the edited" if name not in edited_nets else "the routed"} DEF')
        first, last = edited_nets[name]
        old = edited[first:last]
        routed_first, routed_last = routed_nets[name]
        new = routed[routed_first:routed_last]
        if connections(old) != connections(new):
            sys.exit(f'net {name} has other pins in the routed DEF')
        if any('ROUTED' in line for line in old):
            sys.exit(f'net {name} still has wires in the edited DEF')
        if not any('ROUTED' in line for line in new):
            sys.exit(f'net {name} has no wires in the routed DEF')
        replacements[first] = (last, new)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, new = replacements[index]
            output.extend(new)
            index = last
        else:
            output.append(edited[index])
            index += 1
    with open(args.output, 'w') as handle:
        handle.writelines(output)
    print(f'splice: {len(replacements)} nets routed into {args.output}')


if __name__ == '__main__':
    main()
