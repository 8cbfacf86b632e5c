import argparse
import sys

import klayout.db as db
import klayout.lay as lay


FIELDS = {'die': 4, 'macro': 5, 'buffer': 4, 'wire': 5, 'gate': 2, 'sram': 2}


def read_trunk(path):
    records = {kind: [] for kind in FIELDS}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            kind = fields[0]
            if kind not in FIELDS:
                raise ValueError(f'{path}:{number}: unknown record: {line.strip()}')
            if len(fields) != FIELDS[kind] + 1:
                raise ValueError(f'{path}:{number}: expected {FIELDS[kind]} fields after {kind}: {line.strip()}')
            try:
                if kind == 'macro':
                    record = [fields[1]] + [float(value) for value in fields[2:]]
                elif kind == 'buffer':
                    level = fields[2] if fields[2] == 'root' else int(fields[2])
                    if level != 'root' and level < 0:
                        raise ValueError
                    record = [fields[1], level, float(fields[3]), float(fields[4])]
                elif kind == 'wire':
                    if fields[5] not in ('Metal4', 'Metal5'):
                        raise ValueError
                    record = [float(value) for value in fields[1:5]] + [fields[5]]
                else:
                    record = [float(value) for value in fields[1:]]
            except ValueError:
                raise ValueError(f'{path}:{number}: unreadable record: {line.strip()}') from None
            records[kind].append(record)
    if len(records['die']) != 1:
        raise ValueError(f'{path}: needs exactly one die record, found {len(records["die"])}')
    x0, y0, x1, y1 = records['die'][0]
    if x1 <= x0 or y1 <= y0:
        raise ValueError(f'{path}: empty die outline')
    return records


# tap, then upward through the levels, the root apart
LEVEL_COLOURS = [0x10a040, 0x10a0b0, 0x3050d0, 0x9030c0, 0xd030a0, 0x806020]
ROOT_COLOUR = 0xd01010


def level_order(level):
    return (1, 0) if level == 'root' else (0, level)


def draw(records, path, width):
    x0, y0, x1, y1 = records['die'][0]
    scale = (x1 - x0) / (width - 8)
    margin = 4 * scale
    legend = 24 * scale
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('trunk')
    styles = []

    def layer(colour, fill=True):
        number = len(styles) + 1
        styles.append((number, colour, fill))
        return cell.shapes(layout.layer(number, 0))

    def square(shapes, x, y, pixels):
        half = pixels * scale / 2
        shapes.insert(db.DBox(x - half, y - half, x + half, y + half))

    die = layer(0x909090, fill=False)
    die.insert(db.DBox(x0, y0, x1, y1))

    macros = layer(0xc8d4e8)
    for name, left, bottom, right, top in records['macro']:
        macros.insert(db.DBox(left, bottom, right, top))

    gates = layer(0x8c8c8c)
    for x, y in records['gate']:
        square(gates, x, y, 2)

    wires = {'Metal4': layer(0x2060e0), 'Metal5': layer(0xe08020)}
    for left, bottom, right, top, name in records['wire']:
        points = [db.DPoint(left, bottom), db.DPoint(right, top)]
        wires[name].insert(db.DPath(points, 4 * scale, 2 * scale, 2 * scale))

    srams = layer(0x202020)
    for x, y in records['sram']:
        square(srams, x, y, 5)

    buffers = {}
    for name, level, x, y in sorted(records['buffer'], key=lambda record: level_order(record[1])):
        if level not in buffers:
            colour = ROOT_COLOUR if level == 'root' else LEVEL_COLOURS[level % len(LEVEL_COLOURS)]
            buffers[level] = layer(colour)
        square(buffers[level], x, y, 9)

    # legend strip above the die
    labels = layer(0x000000)
    swatches = [(wires['Metal4'], 'Metal4'), (wires['Metal5'], 'Metal5'), (gates, 'gate'), (srams, 'sram')]
    for level in sorted(buffers, key=level_order):
        name = 'root' if level == 'root' else 'tap' if level == 0 else f'level {level}'
        swatches.append((buffers[level], name))
    step = (x1 - x0) / max(len(swatches), 8)
    middle = y1 + margin + legend / 2
    for index, (shapes, name) in enumerate(swatches):
        x = x0 + step * index
        square(shapes, x + 8 * scale, middle, 9)
        label = db.DText(name, db.DTrans(x + 16 * scale, middle), 12 * scale, 0)
        label.valign = db.VAlign.VAlignCenter
        labels.insert(label)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'true')
    view.set_config('text-color', '#000000')
    view.set_config('text-point-mode', 'false')
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0@1'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin + legend)
    view.zoom_box(box)
    view.save_image(path, width, int(round(width * box.height() / box.width())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('trunk', help='trunk description written by the clock tree stage')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--width', type=int, default=1200, help='picture width in pixels')
    args = parser.parse_args()
    if args.width < 100:
        parser.error('width below 100 pixels')

    try:
        records = read_trunk(args.trunk)
        draw(records, args.png, args.width)
    except (OSError, ValueError, RuntimeError) as error:
        print(f'trunk_picture: {error}', file=sys.stderr)
        return 1

    print(f'trunk_picture: {len(records["wire"])} wires, {len(records["buffer"])} buffers, '
          f'{len(records["gate"])} gates, {len(records["macro"])} macros, picture {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
