#!/usr/bin/env python3
"""Splice the routing of the changed nets into a patched DEF.

The patched DEF holds the whole layout with the changed nets unrouted. The
routed DEF comes from a scratch session in which every other net was held as
special wiring, so only the changed nets' entries are taken from it.
"""
import argparse
import sys


def net_entries(lines):
    """Map each net of the NETS section to its (first, last) line indexes."""
    start = next((i for i, line in enumerate(lines) if line.startswith('NETS ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None:
        raise ValueError('no NETS section')
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith('- '):
            raise ValueError(f'unexpected line {index + 1}: {line.strip()[:60]}')
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
            if index >= end:
                raise ValueError(f'net {name} has no end')
        entries[name] = (first, index)
        index += 1
    return entries, start, end


def connections(lines, span):
    text = ' '.join(line.strip() for line in lines[span[0]:span[1] + 1])
    return text.split(' + ')[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines()
    routed = open(args.routed).read().splitlines()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    patched_entries, _, _ = net_entries(patched)
    routed_entries, _, _ = net_entries(routed)

    replacement = {}
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f'splice: net {name} is missing from a DEF')
        if connections(patched, patched_entries[name]) != connections(routed, routed_entries[name]):
            sys.exit(f'splice: net {name} connects differently in the two DEFs')
        first, last = routed_entries[name]
        replacement[patched_entries[name][0]] = (patched_entries[name][1], routed[first:last + 1])

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, 'w') as file:
        file.write('\n'.join(out) + '\n')
    routed_count = sum(1 for name in changed
                       if any('ROUTED' in line for line in routed[routed_entries[name][0]:routed_entries[name][1] + 1]))
    print(f'splice: {len(changed)} changed nets, {routed_count} with wiring, into {args.out}')


if __name__ == '__main__':
    main()
