#!/usr/bin/env python3
"""Routed wire of two DEFs of one design, compared by group of nets.

Usage: def_wire_compare.py BEFORE.def AFTER.def

The wire of a net is the sum of the Manhattan lengths of the segments of
its ROUTED and NEW statements in the NETS section, as the router counts its
total wire length (vias and special nets are not counted). Nets are grouped
by name: nets that repair and hold buffering made (net followed by a
number, whose numbers two runs give to different nets), clock nets, scan
nets and the named nets of synthesis. For named nets in both files the
largest growths are listed. The script stops with an error when a file has
no NETS section or no routed segment.
"""

import collections
import re
import sys

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')


def routed_wire(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if units is None or '\nNETS ' not in text or 'END NETS' not in text:
        sys.exit(f'{path}: no units or no NETS section')
    section = text[text.index('\nNETS '):text.index('END NETS')]
    lengths = {}
    for statement in section.split(';\n'):
        name = re.search(r'^\s*-\s+(\S+)', statement, re.M)
        if name is None:
            continue
        total = 0
        for segment in re.split(r'\b(?:ROUTED|NEW|FIXED|COVER)\b', statement)[1:]:
            segment = segment.split('+')[0]
            last_x = last_y = None
            for x, y in POINT.findall(segment):
                x = last_x if x == '*' else int(x)
                y = last_y if y == '*' else int(y)
                if last_x is not None:
                    total += abs(x - last_x) + abs(y - last_y)
                last_x, last_y = x, y
        lengths[name.group(1)] = total / int(units.group(1))
    if not any(lengths.values()):
        sys.exit(f'{path}: no routed segment')
    return lengths


def group(name):
    if re.fullmatch(r'net\d+', name):
        return 'repair and hold nets'
    if 'clk' in name or 'clock' in name:
        return 'clock nets'
    if 'scan' in name:
        return 'scan nets'
    return 'named nets'


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = (routed_wire(path) for path in sys.argv[1:])
    print(f'{"Group":<22} {"nets":>7} {"before um":>10} {"nets":>7} {"after um":>10} {"change":>8}')
    for name in ['named nets', 'repair and hold nets', 'clock nets', 'scan nets']:
        b = [v for n, v in before.items() if group(n) == name]
        a = [v for n, v in after.items() if group(n) == name]
        print(f'{name:<22} {len(b):>7} {sum(b):>10.0f} {len(a):>7} {sum(a):>10.0f} {sum(a) - sum(b):>+8.0f}')
    print(f'{"total":<22} {len(before):>7} {sum(before.values()):>10.0f} '
          f'{len(after):>7} {sum(after.values()):>10.0f} {sum(after.values()) - sum(before.values()):>+8.0f}')
    common = [n for n in before if n in after and group(n) == 'named nets']
    grown = sorted(common, key=lambda n: after[n] - before[n], reverse=True)[:5]
    print('largest growths of named nets: ' +
          ', '.join(f'{n} {after[n] - before[n]:+.1f}' for n in grown))


if __name__ == '__main__':
    main()
