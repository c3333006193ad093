#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of the final layout by edge
# ============================================================================

import argparse
import csv
import os
import re
import sys
import textwrap
from pathlib import Path

# edge    neighbour              order along the edge  what faces it
EDGES = [
    ('north', 'link deframer',       'west to east',   'The north edge faces the link deframer.'),
    ('south', 'converter interface', 'west to east',   'The south edge faces the converter interface.'),
    ('west',  'APB and test',        'north to south', 'The west edge carries the APB and test ports.'),
    ('east',  'none',                'south to north', 'The east edge faces no neighbour of the block.'),
]
SUPPLY_USES = ('POWER', 'GROUND')

# DEF orientation as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    'N':  (1, 0, 0, 1),   'S':  (-1, 0, 0, -1),
    'E':  (0, -1, 1, 0),  'W':  (0, 1, -1, 0),
    'FN': (-1, 0, 0, 1),  'FS': (1, 0, 0, -1),
    'FE': (0, 1, 1, 0),   'FW': (0, -1, -1, 0),
}


class Failure(Exception):
    pass


# ============================================================================
# DEF reader
# ============================================================================

def read_def_pins(path):
    """Die box and pins of a DEF, every shape in database units of the die."""
    if not Path(path).is_file():
        raise Failure(f'missing DEF {path}')
    text = Path(path).read_text()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, flags=re.MULTILINE)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;', text, flags=re.MULTILINE)
    body = re.search(r'^PINS (\d+)\s*;\n(.*?)^END PINS', text, flags=re.DOTALL | re.MULTILINE)
    if not units or not die or not body:
        raise Failure(f'{path}: no UNITS, DIEAREA or PINS section')

    pins = {}
    for record in re.split(r';\s*\n', body.group(2)):
        record = ' '.join(record.split())
        if not record:
            continue
        head = re.match(r'- (\S+) \+ NET (\S+)', record)
        if not head:
            raise Failure(f'{path}: unread pin record "{record[:60]}"')
        name = head.group(1)
        direction = re.search(r'\+ DIRECTION (\S+)', record)
        use = re.search(r'\+ USE (\S+)', record)
        pins[name] = {
            'net': head.group(2),
            'direction': direction.group(1) if direction else 'INPUT',
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': set(),
        }
        ports = record.split('+ PORT')[1:] or [record]
        for port in ports:
            if '+ POLYGON' in port or '+ VIA' in port:
                raise Failure(f'{path}: pin {name} has a polygon or via shape, which is not read')
            place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if not place or place.group(3) not in ORIENTATIONS:
                raise Failure(f'{path}: pin {name} is not placed')
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTATIONS[place.group(3)]
            layers = re.findall(r'\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port)
            if not layers:
                raise Failure(f'{path}: pin {name} has no shape')
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(value) for value in corners)
                xs = (x + a * x1 + b * y1, x + a * x2 + b * y2)
                ys = (y + c * x1 + d * y1, y + c * x2 + d * y2)
                pins[name]['shapes'].add((layer, min(xs), min(ys), max(xs), max(ys)))

    if len(pins) != int(body.group(1)):
        raise Failure(f'{path}: PINS gives {body.group(1)} pins, {len(pins)} read')
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


# ============================================================================
# Edges
# ============================================================================

def bus_key(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def signal_pins_by_edge(die, pins):
    lx, ly, ux, uy = die
    edges = {edge: [] for edge, _, _, _ in EDGES}
    for name, pin in pins.items():
        if pin['use'] in SUPPLY_USES:
            continue
        if len(pin['shapes']) != 1:
            raise Failure(f'pin {name} has {len(pin["shapes"])} shapes, the order needs one')
        layer, x1, y1, x2, y2 = next(iter(pin['shapes']))
        touches = {'west': x1 == lx, 'east': x2 == ux, 'south': y1 == ly, 'north': y2 == uy}
        sides = [edge for edge, touching in touches.items() if touching]
        if len(sides) != 1:
            raise Failure(f'pin {name} touches {len(sides)} die edges, so it has no edge of its own')
        edges[sides[0]].append({'name': name, 'direction': pin['direction'].lower(), 'layer': layer,
                                'x': (x1 + x2) / 2, 'y': (y1 + y2) / 2})
    order = {'north': lambda pin: (pin['x'], bus_key(pin['name'])),
             'south': lambda pin: (pin['x'], bus_key(pin['name'])),
             'west':  lambda pin: (-pin['y'], bus_key(pin['name'])),
             'east':  lambda pin: (pin['y'], bus_key(pin['name']))}
    for edge in edges:
        edges[edge].sort(key=order[edge])
    return edges


def supply_straps(pins, units):
    """Width, centres and layer of each supply pin's straps."""
    straps = {}
    for name, pin in sorted(pins.items()):
        if pin['use'] not in SUPPLY_USES:
            continue
        heights = max(y2 - y1 for _, _, y1, _, y2 in pin['shapes'])
        full = sorted({(layer, x1, x2) for layer, x1, y1, x2, y2 in pin['shapes'] if y2 - y1 == heights})
        layers = sorted({layer for layer, _, _ in full})
        widths = sorted({x2 - x1 for _, x1, x2 in full})
        if len(layers) != 1 or len(widths) != 1:
            raise Failure(f'supply pin {name} has straps on {len(layers)} layers at {len(widths)} widths')
        centres = [(x1 + x2) / 2 / units for _, x1, x2 in full]
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        straps[name] = {'use': pin['use'].lower(), 'layer': layers[0], 'width': widths[0] / units,
                        'count': len(centres), 'first': centres[0], 'last': centres[-1],
                        'pitch': pitches[0] if len(pitches) == 1 else None}
    return straps


# ============================================================================
# Writers
# ============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=78) + ['']


def um(value, units):
    return f'{value / units:.3f}'


def write_doc(path, source, outline, units, die, edges, straps):
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    signals = sum(len(pins) for pins in edges.values())
    title = 'Pin order of the router block'
    block = 'The block ``carrier_router``'
    if outline in ('c0', 'c1'):
        title += f' of stepping {outline.upper()}'
        block = f'In stepping {outline.upper()} the block ``carrier_router``'
    elif outline != 'strip':
        title += f' in the {outline} outline'
        block = f'In the {outline} outline the block ``carrier_router``'
    lines = [
        f'.. Generated by scripts/pin_order.py from {source}. Do not edit by hand.',
        '.. ' + '=' * 74,
        f'.. {Path(path).name} : pins of the final layout by edge',
        '.. ' + '=' * 74,
        '',
        '=' * len(title),
        title,
        '=' * len(title),
        '',
        '1 Pins',
        '======',
        '',
    ]
    lines += paragraph(f'{block} is {width:.2f} by {height:.2f} um, with the origin at the '
                       f'lower-left corner of the die. Its {signals} signal pins sit on the die edges as listed '
                       'below.')
    rows = []
    for edge, neighbour, order, _ in EDGES:
        pins = edges[edge]
        layers = ', '.join(sorted({pin['layer'] for pin in pins})) or '-'
        rows.append([edge, neighbour, str(len(pins)), layers, order if pins else '-'])
    lines += table(['Edge', 'Neighbour', 'Pins', 'Layer', 'Order in the tables'], rows)
    lines.append('')
    lines += paragraph('Each signal pin is one rectangle that starts at the die edge, and each coordinate in the '
                       'tables is the centre of that rectangle in um. The supply pins are straps over the whole '
                       'block.')

    number = 2
    for edge, _, order, sentence in EDGES:
        pins = edges[edge]
        heading = f'{number} {edge.capitalize()} edge'
        lines += [heading, '=' * len(heading), '']
        if pins:
            lines += paragraph(f'{sentence} Its {len(pins)} pins are listed below from {order}.')
            rows = [[str(index), f'``{pin["name"]}``', pin['direction'], pin['layer'],
                     um(pin['x'], units), um(pin['y'], units)]
                    for index, pin in enumerate(pins, 1)]
            lines += table(['No.', 'Pin', 'Direction', 'Layer', 'X (um)', 'Y (um)'], rows) + ['']
        else:
            lines += paragraph(f'{sentence} It carries no pins.')
        number += 1

    heading = f'{number} Supply pins'
    lines += [heading, '=' * len(heading), '']
    lines += paragraph('The supply pins are straps that run from the south to the north edge. The table gives '
                       'their layer, width and spacing.')
    rows = []
    for name, strap in straps.items():
        pitch = f'{strap["pitch"]:.2f}' if strap['pitch'] is not None else 'uneven'
        rows.append([f'``{name}``', strap['use'], strap['layer'], str(strap['count']), f'{strap["width"]:.2f}',
                     f'{strap["first"]:.2f}', f'{strap["last"]:.2f}', pitch])
    lines += table(['Pin', 'Use', 'Layer', 'Straps', 'Width (um)', 'First X (um)', 'Last X (um)', 'Pitch (um)'],
                   rows)
    lines.append('')
    Path(path).write_text('\n'.join(lines))


def write_csv(path, units, edges):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['edge', 'position', 'pin', 'direction', 'layer', 'x_um', 'y_um'])
        for edge, _, _, _ in EDGES:
            for index, pin in enumerate(edges[edge], 1):
                writer.writerow([edge, index, pin['name'], pin['direction'], pin['layer'],
                                 um(pin['x'], units), um(pin['y'], units)])


def main():
    parser = argparse.ArgumentParser(description='Pin order of the final layout by edge.')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--doc', required=True, help='reStructuredText pin order to write')
    parser.add_argument('--csv', required=True, help='CSV pin order to write')
    parser.add_argument('--outline', default='strip', help='outline of the layout, named in the title')
    args = parser.parse_args()

    try:
        units, die, pins = read_def_pins(args.def_path)
        edges = signal_pins_by_edge(die, pins)
        straps = supply_straps(pins, units)
    except Failure as failure:
        print(f'pin_order: {failure}', file=sys.stderr)
        return 1
    source = os.path.relpath(os.path.abspath(args.def_path))
    if source.startswith('..'):
        source = args.def_path
    write_doc(args.doc, source, args.outline, units, die, edges, straps)
    write_csv(args.csv, units, edges)
    counts = ', '.join(f'{len(edges[edge])} {edge}' for edge, _, _, _ in EDGES)
    print(f'pin_order: {counts}; {args.doc} and {args.csv} written')
    return 0


if __name__ == '__main__':
    sys.exit(main())
