#!/usr/bin/env python3
import argparse
import math
import struct
import sys
import zlib

import numpy

# 5x7 glyphs, one hex byte a row from the top, bit 4 at the left
FONT = {
    '0': '0e 11 13 15 19 11 0e', '1': '04 0c 04 04 04 04 0e', '2': '0e 11 01 02 04 08 1f',
    '3': '1f 02 04 02 01 11 0e', '4': '02 06 0a 12 1f 02 02', '5': '1f 10 1e 01 01 11 0e',
    '6': '06 08 10 1e 11 11 0e', '7': '1f 01 02 04 08 08 08', '8': '0e 11 11 0e 11 11 0e',
    '9': '0e 11 11 0f 01 02 0c', '.': '00 00 00 00 00 0c 0c', ' ': '00 00 00 00 00 00 00',
    '-': '00 00 00 1f 00 00 00', ':': '00 0c 0c 00 0c 0c 00', '/': '00 01 02 04 08 10 00',
    '(': '02 04 08 08 08 04 02', ')': '08 04 02 02 02 04 08', ',': '00 00 00 00 0c 04 08',
    '_': '00 00 00 00 00 00 1f', 'n': '00 00 16 19 11 11 11', 's': '00 00 0e 10 0e 01 1e',
    'A': '0e 11 11 11 1f 11 11', 'B': '1e 11 11 1e 11 11 1e', 'C': '0e 11 10 10 10 11 0e',
    'D': '1c 12 11 11 11 12 1c', 'E': '1f 10 10 1e 10 10 1f', 'F': '1f 10 10 1e 10 10 10',
    'G': '0e 11 10 17 11 11 0f', 'H': '11 11 11 1f 11 11 11', 'I': '0e 04 04 04 04 04 0e',
    'J': '07 02 02 02 02 12 0c', 'K': '11 12 14 18 14 12 11', 'L': '10 10 10 10 10 10 1f',
    'M': '11 1b 15 15 11 11 11', 'N': '11 11 19 15 13 11 11', 'O': '0e 11 11 11 11 11 0e',
    'P': '1e 11 11 1e 10 10 10', 'Q': '0e 11 11 11 15 12 0d', 'R': '1e 11 11 1e 14 12 11',
    'S': '0f 10 10 0e 01 01 1e', 'T': '1f 04 04 04 04 04 04', 'U': '11 11 11 11 11 11 0e',
    'V': '11 11 11 11 11 0a 04', 'W': '11 11 11 15 15 15 0a', 'X': '11 11 0a 04 0a 11 11',
    'Y': '11 11 11 0a 04 04 04', 'Z': '1f 01 02 04 08 10 1f',
}

# blue early to red late, light enough in the middle to show on white
RAMP = numpy.array([(40, 60, 190), (30, 140, 240), (30, 200, 180), (140, 210, 60), (245, 170, 30),
                    (200, 30, 20)], dtype=float)

WIDTH = 1200
MARGIN = 20
DARK = (30, 30, 30)


def fail(message):
    sys.exit(f'arrival_picture: {message}')


def read_map(path):
    core, srams, registers = None, [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'core' and len(fields) == 5 and core is None:
                    core = [float(value) for value in fields[1:]]
                elif fields[0] == 'sram' and len(fields) == 8:
                    srams.append((fields[1], *[float(value) for value in fields[2:]]))
                elif fields[0] == 'reg' and len(fields) == 4:
                    registers.append([float(value) for value in fields[1:]])
                else:
                    raise ValueError
            except ValueError:
                fail(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if core is None or not registers:
        fail(f'{path}: no core line or no registers')
    values = core + [value for sram in srams for value in sram[1:]] + [value for reg in registers for value in reg]
    if not all(math.isfinite(value) for value in values) or core[2] <= core[0] or core[3] <= core[1]:
        fail(f'{path}: core outline or a number out of range')
    return core, srams, numpy.array(registers)


def colour(value, low, high):
    position = (numpy.asarray(value, dtype=float) - low) / (high - low) * (len(RAMP) - 1)
    steps = numpy.arange(len(RAMP))
    return numpy.stack([numpy.interp(position, steps, RAMP[:, channel]) for channel in range(3)], -1).astype(numpy.uint8)


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(image, text, left, top, size, ink):
    for index, character in enumerate(text):
        if character not in FONT:
            fail(f'no glyph for {character!r} in {text!r}')
        rows = [int(row, 16) for row in FONT[character].split()]
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    x = left + (index * 6 + column) * size
                    y = top + row * size
                    image[max(y, 0):y + size, max(x, 0):x + size] = ink


def outline(image, left, top, right, bottom, ink, thickness):
    image[top:top + thickness, left:right] = ink
    image[bottom - thickness:bottom, left:right] = ink
    image[top:bottom, left:left + thickness] = ink
    image[top:bottom, right - thickness:right] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)]).tobytes()

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        file.write(chunk(b'IEND', b''))


def draw(core, srams, registers, title):
    times = numpy.concatenate([registers[:, 2], [sram[5] for sram in srams]])
    low, high = times.min(), times.max()
    if high - low < 1e-6:
        low, high = low - 0.05, high + 0.05

    # floorplan, y up
    scale = (WIDTH - 2 * MARGIN) / (core[2] - core[0])
    top = MARGIN + (30 if title else 0)
    plot_height = int(round((core[3] - core[1]) * scale))
    image = numpy.full((top + plot_height + 90, WIDTH, 3), 255, numpy.uint8)

    def pixel(x, y):
        return int(MARGIN + (x - core[0]) * scale), int(top + (core[3] - y) * scale)

    if title:
        draw_text(image, title.upper(), MARGIN, MARGIN - 6, 3, DARK)

    for _, x0, y0, x1, y1, time, _ in srams:
        left, bottom = pixel(x0, y0)
        right, upper = pixel(x1, y1)
        fill = colour(time, low, high)
        image[upper:bottom, left:right] = fill
        outline(image, left, upper, right, bottom, DARK, 2)
        label = f'{time:.3f} ns'
        size = 2 if text_width(label, 2) <= right - left - 6 else 1
        ink = DARK if fill @ numpy.array([0.3, 0.59, 0.11]) > 140 else (255, 255, 255)
        draw_text(image, label, (left + right - text_width(label, size)) // 2, (upper + bottom - 7 * size) // 2, size, ink)

    # late registers on top
    order = numpy.argsort(registers[:, 2])
    inks = colour(registers[order, 2], low, high)
    for (x, y, _), ink in zip(registers[order], inks):
        column, row = pixel(x, y)
        image[row - 1:row + 1, column - 1:column + 1] = ink

    outline(image, MARGIN - 2, top - 2, WIDTH - MARGIN + 2, top + plot_height + 2, DARK, 2)

    # colour bar, ticks every 0.1 ns
    bar_top = top + plot_height + 24
    bar_left, bar_right = MARGIN + 40, WIDTH - MARGIN - 60
    image[bar_top:bar_top + 18, bar_left:bar_right] = colour(
        numpy.linspace(low, high, bar_right - bar_left), low, high)[numpy.newaxis]
    outline(image, bar_left - 1, bar_top - 1, bar_right + 1, bar_top + 19, DARK, 1)
    for tick in numpy.arange(math.ceil(low * 10 - 1e-6), math.floor(high * 10 + 1e-6) + 1) / 10:
        column = int(round(bar_left + (tick - low) / (high - low) * (bar_right - bar_left - 1)))
        image[bar_top + 18:bar_top + 26, column] = DARK
        label = f'{tick:.1f}'
        draw_text(image, label, column - text_width(label, 2) // 2, bar_top + 30, 2, DARK)
    draw_text(image, 'ns', bar_right + 14, bar_top + 2, 2, DARK)
    return image


def main():
    parser = argparse.ArgumentParser(description='Draws register and SRAM clock arrival over the floorplan.')
    parser.add_argument('map', help='text map of scripts/clock_arrival_map.tcl')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()
    try:
        core, srams, registers = read_map(arguments.map)
    except OSError as error:
        fail(str(error))
    write_png(arguments.png, draw(core, srams, registers, arguments.title))
    print(f'{arguments.png}: {len(registers)} registers from {registers[:, 2].min():.3f} to '
          f'{registers[:, 2].max():.3f} ns, {len(srams)} SRAMs')


if __name__ == '__main__':
    main()
