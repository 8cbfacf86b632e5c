#!/usr/bin/env python3
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arrival_picture import DARK, MARGIN, WIDTH, draw_text, outline, write_png

REACH = (214, 236, 214)
SRAM = (170, 170, 170)
INKS = {'gate': (30, 90, 200), 'clk_core': (200, 30, 20), 'clk_cfg': (240, 150, 20)}


def fail(message):
    sys.exit(f'spare_picture: {message}')


def read_map(path):
    core, reach, srams, spares = None, None, [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                if fields[0] == 'core' and len(fields) == 5:
                    core = [float(value) for value in fields[1:]]
                elif fields[0] == 'reach' and len(fields) == 2:
                    reach = float(fields[1])
                elif fields[0] == 'sram' and len(fields) == 5:
                    srams.append([float(value) for value in fields[1:]])
                elif fields[0] == 'spare' and len(fields) == 5 and fields[2] in INKS:
                    spares.append((int(fields[1]), fields[2], float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if core is None or reach is None or not spares:
        fail(f'{path}: no core, reach or spare line')
    return core, reach, srams, spares


def draw(core, reach, srams, spares, title):
    scale = (WIDTH - 2 * MARGIN) / (core[2] - core[0])
    top = MARGIN + (30 if title else 0)
    plot_height = int(round((core[3] - core[1]) * scale))
    image = numpy.full((top + plot_height + 50, WIDTH, 3), 255, numpy.uint8)
    if title:
        draw_text(image, title.upper(), MARGIN, MARGIN - 6, 3, DARK)

    # reach of the groups, counted only where no SRAM lies between
    columns = core[0] + (numpy.arange(WIDTH - 2 * MARGIN) + 0.5) / scale
    rows = core[3] - (numpy.arange(plot_height) + 0.5) / scale
    x, y = numpy.meshgrid(columns, rows)
    covered = numpy.zeros(x.shape, bool)
    groups = {}
    for group, _, spare_x, spare_y in spares:
        groups.setdefault(group, []).append((spare_x, spare_y))
    centres = [numpy.mean(points, axis=0) for points in groups.values()]
    for centre_x, centre_y in centres:
        near = numpy.abs(x - centre_x) + numpy.abs(y - centre_y) <= reach
        for x0, y0, x1, y1 in srams:
            crossed = ((numpy.minimum(x, centre_x) < x1) & (numpy.maximum(x, centre_x) > x0)
                       & (numpy.minimum(y, centre_y) < y1) & (numpy.maximum(y, centre_y) > y0))
            near &= ~crossed
        covered |= near
    plot = image[top:top + plot_height, MARGIN:WIDTH - MARGIN]
    plot[covered] = REACH

    def pixel(px, py):
        return int(MARGIN + (px - core[0]) * scale), int(top + (core[3] - py) * scale)

    for x0, y0, x1, y1 in srams:
        left, bottom = pixel(x0, y0)
        right, upper = pixel(x1, y1)
        image[upper:bottom, left:right] = SRAM
        outline(image, left, upper, right, bottom, DARK, 1)
    for _, kind, spare_x, spare_y in sorted(spares, key=lambda spare: spare[1] != 'gate'):
        column, row = pixel(spare_x, spare_y)
        image[row - 2:row + 2, column - 2:column + 2] = INKS[kind]
    outline(image, MARGIN - 2, top - 2, WIDTH - MARGIN + 2, top + plot_height + 2, DARK, 2)

    legend = top + plot_height + 16
    left = MARGIN
    for label, ink in (('GATES', INKS['gate']), ('CLK_CORE FLOPS', INKS['clk_core']),
                       ('CLK_CFG FLOPS', INKS['clk_cfg']), (f'WITHIN {reach:.0f} UM', REACH)):
        image[legend:legend + 14, left:left + 14] = ink
        draw_text(image, label.replace('_', ' '), left + 22, legend, 2, DARK)
        left += 22 + len(label) * 12 + 40
    return image, len(centres), covered


def main():
    parser = argparse.ArgumentParser(description='Draws the spare groups and their reach over the floorplan.')
    parser.add_argument('map', help='text map of scripts/spare_map.tcl')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()
    try:
        core, reach, srams, spares = read_map(arguments.map)
    except OSError as error:
        fail(str(error))
    image, groups, covered = draw(core, reach, srams, spares, arguments.title)
    write_png(arguments.png, image)
    print(f'{arguments.png}: {len(spares)} spare cells in {groups} groups, '
          f'{100 * covered.mean():.1f}% of the core within {reach:.0f} um of a group')


if __name__ == '__main__':
    main()
