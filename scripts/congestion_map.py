#!/usr/bin/env python3
"""Draws a global route's congestion report over the macro outlines of a DEF
and bins its overflow over the die."""
import argparse
import collections
import re
import struct
import sys
import zlib

import numpy


def read_report(path):
    edges = []
    entry = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith('violation type:'):
                direction = text.split(':', 1)[1].split()[0]
                if direction not in ('Horizontal', 'Vertical'):
                    raise ValueError(f'{path}:{number}: unknown direction {direction}')
                entry = {'direction': direction[0], 'nets': []}
            elif entry is None:
                raise ValueError(f'{path}:{number}: line outside a violation: {text}')
            elif text.startswith('srcs:'):
                entry['nets'] = [name[4:] for name in text[5:].split()]
            elif text.startswith('comment:'):
                match = re.fullmatch(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)', text)
                if not match:
                    raise ValueError(f'{path}:{number}: unparsed comment: {text}')
                entry['capacity'], entry['usage'], entry['overflow'] = map(int, match.groups())
            elif text.startswith('bbox'):
                match = re.fullmatch(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', text)
                if not match or 'overflow' not in entry:
                    raise ValueError(f'{path}:{number}: unparsed box: {text}')
                entry['box'] = tuple(float(value) for value in match.groups()[:4])
                entry['layer'] = match.group(5)
                edges.append(entry)
                entry = None
            else:
                raise ValueError(f'{path}:{number}: unparsed line: {text}')
    if entry is not None:
        raise ValueError(f'{path}: last violation has no box')
    return edges


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            if re.search(r'CLASS BLOCK', body):
                width, height = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body).groups()
                sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    with open(path) as file:
        for line in file:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif die is None and line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = [value / units for value in numbers[:4]]
            elif line.lstrip().startswith('- ') and ' + ' in line:
                fields = line.split()
                if len(fields) > 2 and fields[2] in sizes:
                    match = re.search(r'\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
                    if not match:
                        raise ValueError(f'{path}: macro {fields[1]} without a location')
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    width, height = sizes[fields[2]]
                    if match.group(3) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    macros.append((fields[1], x, y, x + width, y + height))
            elif line.startswith('NETS'):
                break
    if units is None or die is None:
        raise ValueError(f'{path}: no UNITS or DIEAREA')
    return die, macros


def write_png(path, pixels, palette):
    height, width = pixels.shape
    raw = b''.join(b'\x00' + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b'PLTE', b''.join(bytes(colour) for colour in palette)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


# white background, grey macros, black outlines, then overflow from yellow to dark red
PALETTE = [(255, 255, 255), (200, 200, 200), (0, 0, 0)]
HEAT = [(255, 230, 110), (255, 170, 40), (240, 100, 20), (200, 30, 20), (120, 0, 40)]
PALETTE += HEAT


def draw(path, die, macros, edges, scale):
    width = int(round((die[2] - die[0]) / scale))
    height = int(round((die[3] - die[1]) / scale))
    pixels = numpy.zeros((height, width), dtype=numpy.uint8)

    def span(low, high, limit):
        return max(0, int(low / scale)), min(limit, max(int(low / scale) + 1, int(round(high / scale))))

    for _, x0, y0, x1, y1 in macros:
        left, right = span(x0 - die[0], x1 - die[0], width)
        bottom, top = span(y0 - die[1], y1 - die[1], height)
        pixels[height - top:height - bottom, left:right] = 1

    # both directions of one gcell add up
    overflow = collections.Counter()
    for edge in edges:
        overflow[edge['box']] += edge['overflow']
    for (x0, y0, x1, y1), value in overflow.items():
        level = 0 if value <= 1 else 1 if value <= 2 else 2 if value <= 4 else 3 if value <= 7 else 4
        left, right = span(x0 - die[0], x1 - die[0], width)
        bottom, top = span(y0 - die[1], y1 - die[1], height)
        pixels[height - top:height - bottom, left:right] = 3 + level

    for _, x0, y0, x1, y1 in macros:
        left, right = span(x0 - die[0], x1 - die[0], width)
        bottom, top = span(y0 - die[1], y1 - die[1], height)
        pixels[height - top:height - bottom, left] = 2
        pixels[height - top:height - bottom, right - 1] = 2
        pixels[height - top, left:right] = 2
        pixels[height - bottom - 1, left:right] = 2
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 2
    write_png(path, pixels, PALETTE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='congestion report of global_route')
    parser.add_argument('def_file', help='DEF with the die and the placed macros')
    parser.add_argument('--lef', action='append', required=True, help='LEF of the macros, repeated')
    parser.add_argument('--png', help='picture to write')
    parser.add_argument('--scale', type=float, default=4.0, help='microns a pixel')
    parser.add_argument('--bin', type=float, default=200.0, help='square of the overflow table in microns')
    parser.add_argument('--rows', type=int, default=15, help='bins listed')
    args = parser.parse_args()

    try:
        edges = read_report(args.report)
        sizes = read_block_sizes(args.lef)
        if not sizes:
            raise ValueError('no block macro in the LEF files')
        die, macros = read_def(args.def_file, sizes)
    except (OSError, ValueError) as error:
        print(f'congestion_map: {error}', file=sys.stderr)
        return 1

    totals = collections.Counter(edge['direction'] for edge in edges)
    overflow = collections.Counter()
    bins = collections.Counter()
    for edge in edges:
        overflow[edge['direction']] += edge['overflow']
        x0, y0, x1, y1 = edge['box']
        key = (int((x0 + x1) / 2 // args.bin), int((y0 + y1) / 2 // args.bin), edge['direction'])
        bins[key] += edge['overflow']
    print(f'{len(edges)} edges over capacity, overflow {sum(overflow.values())} '
          f'(horizontal {overflow["H"]} on {totals["H"]} edges, vertical {overflow["V"]} on {totals["V"]}), '
          f'{len(macros)} macros')
    print(f'{"x (um)":>13} {"y (um)":>13} dir overflow')
    for (column, row, direction), value in bins.most_common(args.rows):
        print(f'{column * args.bin:6.0f}-{(column + 1) * args.bin:<6.0f} {row * args.bin:6.0f}-{(row + 1) * args.bin:<6.0f}'
              f' {direction:>3} {value:8d}')
    if args.png:
        draw(args.png, die, macros, edges, args.scale)
        print(f'picture {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
