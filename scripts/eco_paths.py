#!/usr/bin/env python3
"""Worst slacks of the paths that a layout change touches, before and after.

Each table is written by flow/eco_paths.tcl: lines of kind, name, scene,
setup and hold slack in ps, '-' where no path exists.
"""
import sys


def read(path):
    table = {}
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        kind, name, scene, setup, hold = line.split()
        table[(kind, name, scene)] = (setup, hold)
    if not table:
        sys.exit(f'eco paths: {path} holds no slack')
    return table


def worst(values):
    numbers = [float(value) for value in values if value != '-']
    return f'{min(numbers):+.1f}' if numbers else '-'


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    groups = {
        'registers of the leaf, captured': 'register',
        'registers of the leaf, launched': 'launch',
        'through the changed nets': 'net',
    }
    scenes = sorted({key[2] for key in after})
    print(f'{"paths":34} {"scene":11} {"setup before":>13} {"setup after":>12} {"hold before":>12} {"hold after":>11}')
    for label, kind in groups.items():
        for scene in scenes:
            old = [value for key, value in before.items() if key[0] == kind and key[2] == scene]
            new = [value for key, value in after.items() if key[0] == kind and key[2] == scene]
            print(f'{label:34} {scene:11} {worst(v[0] for v in old):>13} {worst(v[0] for v in new):>12} '
                  f'{worst(v[1] for v in old):>12} {worst(v[1] for v in new):>11}')


if __name__ == '__main__':
    main()
