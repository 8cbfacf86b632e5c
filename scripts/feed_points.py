#!/usr/bin/env python3
import argparse
import math
import re
import sys

# TopMetal2 width and space rules of the kit (TM2.a, TM2.b, TM2.bR)
MIN_WIDTH = 2.0
MIN_SPACE = 2.0
WIDE_LINE = 5.0
WIDE_SPACE = 5.0


class FeedError(Exception):
    pass


def read_pins(path, layer):
    try:
        text = open(path).read()
    except OSError as error:
        raise FeedError(f'cannot read {path}: {error}')

    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.MULTILINE)
    die = re.search(r'^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.MULTILINE)
    section = re.search(r'^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS', text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise FeedError(f'{path} lacks UNITS, a rectangular DIEAREA or a PINS section')
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    shapes = {}
    for statement in section.group(1).split(';'):
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        if tokens[0] != '-':
            raise FeedError(f'unparsed pin statement: {statement.strip()[:80]}')
        net = None
        use = None
        ports = []
        index = 2
        while index < len(tokens):
            if tokens[index] != '+':
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == 'NET':
                net = tokens[index + 2]
            elif keyword == 'USE':
                use = tokens[index + 2]
            elif keyword == 'PORT' or not ports and keyword in ('LAYER', 'POLYGON', 'VIA', 'FIXED', 'PLACED', 'COVER'):
                ports.append({'boxes': [], 'polygons': 0, 'place': None})
            if keyword == 'LAYER':
                name = tokens[index + 2]
                start = tokens.index('(', index)
                numbers = [int(token) for token in tokens[start:start + 8] if token not in '()']
                ports[-1]['boxes'].append((name, numbers))
            elif keyword == 'POLYGON' and tokens[index + 2] == layer:
                ports[-1]['polygons'] += 1
            elif keyword in ('FIXED', 'PLACED', 'COVER'):
                x, y, orient = tokens[index + 3], tokens[index + 4], tokens[index + 6]
                ports[-1]['place'] = (int(x), int(y), orient)
            index += 2

        if use not in ('POWER', 'GROUND'):
            continue
        for port in ports:
            if port['polygons']:
                raise FeedError(f'{net} has a {layer} polygon, which is not a strap')
            mine = [numbers for name, numbers in port['boxes'] if name == layer]
            if not mine:
                continue
            if port['place'] is None:
                raise FeedError(f'a port of {net} is not placed')
            x, y, orient = port['place']
            if orient != 'N':
                raise FeedError(f'a port of {net} has orientation {orient}, only N is read')
            for x1, y1, x2, y2 in mine:
                box = (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)
                shapes.setdefault(net, []).append(tuple(value / scale for value in box))
    return die_box, shapes


def strap_centres(first, pitch, width, low, high):
    # every strap of the net whose band reaches into [low, high]
    centre = first + math.floor((low - width / 2 - first) / pitch) * pitch
    centres = []
    while centre - width / 2 < high:
        if centre + width / 2 > low:
            centres.append(centre)
        centre += pitch
    return centres


def check_assumption(pitch, width, firsts):
    if width < MIN_WIDTH:
        raise FeedError(f'TopMetal2 strap width {width} um is under the {MIN_WIDTH} um minimum')
    phases = sorted(first % pitch for first in firsts.values())
    gaps = [later - earlier for earlier, later in zip(phases, phases[1:] + [phases[0] + pitch])]
    space = min(gaps) - width
    needed = WIDE_SPACE if width > WIDE_LINE else MIN_SPACE
    if space < needed:
        raise FeedError(f'TopMetal2 straps {width} um wide stand {space:g} um apart, under the {needed} um rule')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', default='build/flow/final.def')
    parser.add_argument('--out', default='signoff/xtc_feed.toml')
    parser.add_argument('--layer', default='TopMetal1')
    parser.add_argument('--pitch', type=float, default=200.0)
    parser.add_argument('--width', type=float, default=30.0)
    parser.add_argument('--net', action='append', metavar='NET:FIRST',
                        help='supply net and the centre of its first TopMetal2 strap above the block origin')
    args = parser.parse_args()

    try:
        firsts = {}
        for entry in args.net or ['VDD:50', 'VSS:150']:
            name, _, first = entry.partition(':')
            try:
                firsts[name] = float(first)
            except ValueError:
                raise FeedError(f'--net {entry} is not NET:FIRST')
        check_assumption(args.pitch, args.width, firsts)

        die, shapes = read_pins(args.def_file, args.layer)
        points = {}
        for net, first in firsts.items():
            straps = shapes.get(net, [])
            if not straps:
                raise FeedError(f'no {args.layer} straps of {net} in {args.def_file}')
            centres = strap_centres(first, args.pitch, args.width, die[1], die[3])
            points[net] = []
            for x1, y1, x2, y2 in sorted(straps):
                if x2 - x1 >= y2 - y1:
                    raise FeedError(f'{args.layer} shape of {net} at x = {x1:g} um is not a vertical strap')
                crossings = []
                for centre in centres:
                    low = max(y1, centre - args.width / 2)
                    high = min(y2, centre + args.width / 2)
                    if high > low:
                        crossings.append((round((x1 + x2) / 2, 3), round((low + high) / 2, 3)))
                if not crossings:
                    raise FeedError(f'{args.layer} strap of {net} at x = {(x1 + x2) / 2:g} um, '
                                    f'y = {y1:g} to {y2:g} um, meets no TopMetal2 strap')
                points[net].extend(crossings)
            print(f'{net}: {len(straps)} {args.layer} straps, {len(centres)} TopMetal2 straps, '
                  f'{len(points[net])} feed points')
    except FeedError as error:
        print(f'FEED FAIL: {error}')
        return 1

    lines = [f'# generated by scripts/feed_points.py from {args.def_file}; regenerate, do not edit',
             f'# chip TopMetal2 straps {args.width:g} um wide, each net every {args.pitch:g} um, first centres '
             + ', '.join(f'{net} y = {first:g} um' for net, first in firsts.items()),
             '[power]']
    for net, crossings in points.items():
        lines.append(f'sources.{net} = [')
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in crossings]
        lines.append(']')
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print(f'FEED PASS: {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
