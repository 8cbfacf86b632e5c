#!/usr/bin/env python3
import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arrival_picture import DARK, MARGIN, WIDTH, draw_text, outline, write_png
from spare_picture import SRAM, read_map

UNUSED = (200, 200, 200)
INKS = [(200, 30, 20), (30, 90, 200), (20, 150, 60), (230, 130, 0), (150, 40, 170)]
REGISTER_FILE = (30, 30, 30)


def fail(message):
    sys.exit(f'eco_picture: {message}')


def read_plan(path):
    cells = []
    with open(path) as file:
        for number, row in enumerate(csv.DictReader(file), 2):
            try:
                point = (float(row['x_um']), float(row['y_um']))
                sources = [tuple(float(value) for value in item.split(',')) for item in row['sources'].split()]
            except (KeyError, ValueError):
                fail(f'{path}:{number}: unparsed row')
            cells.append((row['function'], point, sources))
    if not cells:
        fail(f'{path}: no cell of the change')
    return cells


def ink_of(function):
    if function.startswith('lane'):
        return INKS[int(function[4]) % len(INKS)]
    return REGISTER_FILE


def line(image, start, end, ink):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
    for step in range(steps + 1):
        column = int(round(start[0] + (end[0] - start[0]) * step / steps))
        row = int(round(start[1] + (end[1] - start[1]) * step / steps))
        image[row:row + 2, column:column + 2] = ink


def draw(core, srams, spares, cells, title):
    scale = (WIDTH - 2 * MARGIN) / (core[2] - core[0])
    top = MARGIN + (30 if title else 0)
    plot_height = int(round((core[3] - core[1]) * scale))
    image = numpy.full((top + plot_height + 50, WIDTH, 3), 255, numpy.uint8)
    if title:
        draw_text(image, title.upper(), MARGIN, MARGIN - 6, 3, DARK)

    def pixel(point):
        return int(MARGIN + (point[0] - core[0]) * scale), int(top + (core[3] - point[1]) * scale)

    for x0, y0, x1, y1 in srams:
        left, bottom = pixel((x0, y0))
        right, upper = pixel((x1, y1))
        image[upper:bottom, left:right] = SRAM
        outline(image, left, upper, right, bottom, DARK, 1)
    for _, _, spare_x, spare_y in spares:
        column, row = pixel((spare_x, spare_y))
        image[row - 1:row + 1, column - 1:column + 1] = UNUSED

    # wires of the change as straight lines from each input's driver
    for function, point, sources in cells:
        for source in sources:
            line(image, pixel(source), pixel(point), ink_of(function))
    for function, point, _ in cells:
        column, row = pixel(point)
        image[row - 4:row + 4, column - 4:column + 4] = ink_of(function)
    outline(image, MARGIN - 2, top - 2, WIDTH - MARGIN + 2, top + plot_height + 2, DARK, 2)

    legend = top + plot_height + 16
    left = MARGIN
    for label, ink in [(f'LANE {lane}', INKS[lane]) for lane in range(5)] + [('REGISTER FILE', REGISTER_FILE),
                                                                              ('SPARE LEFT', UNUSED)]:
        image[legend:legend + 14, left:left + 14] = ink
        draw_text(image, label, left + 22, legend, 2, DARK)
        left += 22 + len(label) * 12 + 30
    return image


def main():
    parser = argparse.ArgumentParser(description='Draws the spare cells that the ECO uses and its wires.')
    parser.add_argument('map', help='text map of scripts/spare_map.tcl on the base layout')
    parser.add_argument('plan', help='eco_plan.csv of scripts/eco_plan.py')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()
    try:
        core, _, srams, spares = read_map(arguments.map)
        cells = read_plan(arguments.plan)
    except OSError as error:
        fail(str(error))
    write_png(arguments.png, draw(core, srams, spares, cells, arguments.title))
    print(f'{arguments.png}: {len(cells)} spare cells of the change over {len(spares)} spare cells')


if __name__ == '__main__':
    main()
