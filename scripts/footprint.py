#!/usr/bin/env python3
# ============================================================================
# footprint.py : die, pins and TopMetal1 straps against C0's
# ============================================================================
"""Write C0's footprint table, or hold a layout or abstract to it.

The footprint is the die, every pin's direction, use, layer and rectangles,
and every TopMetal1 strap of the supply nets, in DEF units. A drop-in must
match it exactly.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

from checkout_path import shown

STRAP_LAYER = 'TopMetal1'
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class ParseError(Exception):
    pass


class Footprint:
    def __init__(self):
        self.units = None
        self.die = None
        # pin name: (direction, use, sorted rectangles as (layer, x0, y0, x1, y1))
        self.pins = {}
        # (net, layer, x0, y0, x1, y1)
        self.straps = set()

    def add_pin(self, name, direction, use, rectangles):
        if name in self.pins:
            raise ParseError(f'pin {name} given twice')
        self.pins[name] = (direction, use, sorted(rectangles))


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def to_units(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f'{where}: {text} is not on the {units} per micron grid')
    return int(round(value))


# ============================================================================
# LEF abstract
# ============================================================================

def read_lef(path):
    """Footprint of the first macro in a LEF file, the block of a hand-off abstract."""
    lines = Path(path).read_text().splitlines()
    footprint = Footprint()
    units = None
    index = 0

    def fail(message):
        raise ParseError(f'{shown(path)} line {index + 1}: {message}')

    # Library header up to the macro
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 3 and words[:2] == ['DATABASE', 'MICRONS']:
            units = int(words[2].rstrip(';'))
        if words[:1] == ['MACRO']:
            break
        index += 1
    if index == len(lines):
        fail('no MACRO')
    if units is None:
        fail('no DATABASE MICRONS before the macro')
    name = lines[index].split()[1]
    footprint.units = units
    index += 1

    while index < len(lines):
        words = lines[index].replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            index += 1
            continue
        keyword = words[0]
        if keyword == 'END' and words[1:2] == [name]:
            break
        if keyword in ('FOREIGN', 'CLASS', 'SYMMETRY', 'SITE', 'PROPERTY', 'EEQ', 'SOURCE', 'FIXEDMASK'):
            index += 1
        elif keyword == 'ORIGIN':
            origin = (to_units(words[1], units, 'ORIGIN'), to_units(words[2], units, 'ORIGIN'))
            if origin != (0, 0):
                fail('ORIGIN is not 0 0, which the footprint does not take')
            index += 1
        elif keyword == 'SIZE':
            if len(words) < 5 or words[2] != 'BY':
                fail('SIZE not read')
            footprint.die = (0, 0, to_units(words[1], units, 'SIZE'), to_units(words[3], units, 'SIZE'))
            index += 1
        elif keyword == 'PIN':
            index = read_lef_pin(lines, index, units, footprint, fail)
        elif keyword == 'OBS':
            while index < len(lines) and lines[index].split() != ['END']:
                index += 1
            if index == len(lines):
                fail('OBS has no END')
            index += 1
        else:
            fail(f'unread statement {keyword}')
    else:
        fail(f'MACRO {name} has no END')

    if footprint.die is None:
        raise ParseError(f'{shown(path)}: MACRO {name} has no SIZE')
    straps_from_supply_pins(footprint)
    return footprint


LEF_PIN_KEYWORDS = ('TAPERRULE', 'SHAPE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY',
                    'PROPERTY')


def read_lef_pin(lines, index, units, footprint, fail):
    name = lines[index].split()[1]
    direction, use = 'INPUT', 'SIGNAL'
    rectangles = []
    index += 1
    while index < len(lines):
        words = lines[index].replace(';', ' ; ').split()
        if not words:
            index += 1
            continue
        keyword = words[0]
        if keyword == 'END':
            if words[1:2] != [name]:
                fail(f'pin {name} ends as {" ".join(words[1:2])}')
            footprint.add_pin(name, direction, use, rectangles)
            return index + 1
        if keyword == 'DIRECTION':
            direction = words[1]
        elif keyword == 'USE':
            use = words[1]
        elif keyword.startswith('ANTENNA') or keyword in LEF_PIN_KEYWORDS:
            pass
        elif keyword == 'PORT':
            layer = None
            index += 1
            while index < len(lines):
                words = lines[index].replace(';', ' ; ').split()
                if not words:
                    index += 1
                    continue
                if words[0] == 'END':
                    break
                if words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'CLASS':
                    pass
                elif words[0] == 'RECT':
                    values = words[1:]
                    if values[:1] == ['MASK']:
                        values = values[2:]
                    if layer is None or len(values) < 5 or values[4] != ';':
                        fail(f'pin {name}: RECT not read')
                    corners = [to_units(value, units, f'pin {name}') for value in values[:4]]
                    rectangles.append((layer, *box(*corners)))
                else:
                    fail(f'pin {name}: port statement {words[0]} is not read')
                index += 1
        else:
            fail(f'pin {name}: unread statement {keyword}')
        index += 1
    fail(f'pin {name} has no END')


def straps_from_supply_pins(footprint):
    """A supply pin rectangle on TopMetal1 that spans the die's height is a strap."""
    for name, (_, use, rectangles) in footprint.pins.items():
        if use not in ('POWER', 'GROUND'):
            continue
        for layer, x0, y0, x1, y1 in rectangles:
            if layer == STRAP_LAYER and (y0, y1) == (footprint.die[1], footprint.die[3]):
                footprint.straps.add((name, layer, x0, y0, x1, y1))


# ============================================================================
# DEF layout
# ============================================================================

def transform(orientation, x, y):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orientation]


def def_section(text, name, path):
    match = re.search(rf'\n{name} (\d+) ;\n(.*?)\nEND {name}\b', text, re.S)
    if not match:
        raise ParseError(f'{shown(path)}: no {name} section')
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = Path(path).read_text()
    footprint = Footprint()

    units = re.search(r'\nUNITS DISTANCE MICRONS (\d+) ;', text)
    if not units:
        raise ParseError(f'{shown(path)}: no UNITS DISTANCE MICRONS')
    footprint.units = int(units.group(1))

    die = re.search(r'\nDIEAREA ([^;]*);', text)
    points = re.findall(r'\( (-?\d+) (-?\d+) \)', die.group(1)) if die else []
    if len(points) != 2 or re.sub(r'\( -?\d+ -?\d+ \)', '', die.group(1)).strip():
        raise ParseError(f'{shown(path)}: DIEAREA is not one rectangle')
    footprint.die = box(*(int(value) for point in points for value in point))

    count, body = def_section(text, 'PINS', path)
    statements = [statement for statement in body.split(';') if statement.strip()]
    if len(statements) != count:
        raise ParseError(f'{shown(path)}: PINS gives {count} pins and holds {len(statements)}')
    for statement in statements:
        read_def_pin(statement.split(), footprint, path)

    count, body = def_section(text, 'SPECIALNETS', path)
    statements = [statement for statement in body.split(';') if statement.strip()]
    if len(statements) != count:
        raise ParseError(f'{shown(path)}: SPECIALNETS gives {count} nets and holds {len(statements)}')
    for statement in statements:
        read_def_special_net(statement.split(), footprint, path)
    return footprint


DEF_PIN_ATTRIBUTES = {'NET': 1, 'DIRECTION': 1, 'USE': 1, 'SPECIAL': 0, 'NETEXPR': 1,
                      'SUPPLYSENSITIVITY': 1, 'GROUNDSENSITIVITY': 1}


def read_def_pin(words, footprint, path):
    if words[:1] != ['-'] or len(words) < 2:
        raise ParseError(f'{shown(path)}: pin statement not read: {" ".join(words[:6])}')
    name = words[1].replace('\\', '')
    direction, use = 'INPUT', 'SIGNAL'
    ports = [[[], None]]
    index = 2

    def fail(message):
        raise ParseError(f'{shown(path)}: pin {name}: {message}')

    while index < len(words):
        if words[index] != '+':
            fail(f'{words[index]} is not read')
        keyword = words[index + 1] if index + 1 < len(words) else ''
        index += 2
        if keyword in DEF_PIN_ATTRIBUTES:
            value = words[index:index + DEF_PIN_ATTRIBUTES[keyword]]
            if keyword == 'DIRECTION':
                direction = value[0]
            elif keyword == 'USE':
                use = value[0]
            index += DEF_PIN_ATTRIBUTES[keyword]
        elif keyword == 'PORT':
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == 'LAYER':
            layer = words[index]
            index += 1
            if words[index] == 'MASK':
                index += 2
            corners = ' '.join(words[index:index + 8])
            match = re.fullmatch(r'\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', corners)
            if not match:
                fail(f'LAYER {layer} rectangle not read')
            ports[-1][0].append((layer, *(int(value) for value in match.groups())))
            index += 8
        elif keyword in ('PLACED', 'FIXED', 'COVER'):
            match = re.fullmatch(r'\( (-?\d+) (-?\d+) \) (\S+)', ' '.join(words[index:index + 5]))
            if not match or match.group(3) not in ORIENTATIONS:
                fail(f'{keyword} point not read')
            ports[-1][1] = (int(match.group(1)), int(match.group(2)), match.group(3))
            index += 5
        else:
            fail(f'+ {keyword} is not read')

    rectangles = []
    for shapes, place in ports:
        if shapes and place is None:
            fail('a port with shapes is not placed')
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = transform(place[2], x0, y0)
            bx, by = transform(place[2], x1, y1)
            rectangles.append((layer, *box(place[0] + ax, place[1] + ay, place[0] + bx, place[1] + by)))
    footprint.add_pin(name, direction, use, rectangles)


DEF_NET_ATTRIBUTES = {'USE': 1, 'SOURCE': 1, 'WEIGHT': 1, 'ORIGINAL': 1, 'PATTERN': 1, 'ESTCAP': 1,
                      'VOLTAGE': 1, 'FIXEDBUMP': 0}
WIRING = ('ROUTED', 'FIXED', 'COVER', 'SHIELD')


def read_def_special_net(words, footprint, path):
    if words[:1] != ['-'] or len(words) < 2:
        raise ParseError(f'{shown(path)}: special net statement not read: {" ".join(words[:6])}')
    net = words[1].replace('\\', '')
    index = 2

    def fail(message):
        raise ParseError(f'{shown(path)}: special net {net}: {message} at word {index}')

    # Connections
    while index < len(words) and words[index] == '(':
        close = words.index(')', index)
        index = close + 1

    while index < len(words):
        if words[index] != '+':
            fail(f'{words[index]} is not read')
        keyword = words[index + 1] if index + 1 < len(words) else ''
        index += 2
        if keyword in DEF_NET_ATTRIBUTES:
            index += DEF_NET_ATTRIBUTES[keyword]
        elif keyword in WIRING:
            if keyword == 'SHIELD':
                index += 1
            index = read_def_wiring(words, index, net, footprint, fail)
        else:
            fail(f'+ {keyword} is not read')


def read_def_wiring(words, index, net, footprint, fail):
    """One wiring statement and its NEW segments, up to the next net attribute."""
    while True:
        layer, width = words[index], words[index + 1]
        if not re.fullmatch(r'\d+', width):
            fail(f'wire width {width} not read')
        index += 2
        while index + 1 < len(words) and words[index] == '+' and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
            index += 3
        points, vias = [], []
        while index < len(words) and words[index] not in ('+', 'NEW'):
            if words[index] == '(':
                close = words.index(')', index)
                points.append(words[index + 1:close])
                index = close + 1
            elif re.fullmatch(r'[A-Za-z_][\w.$]*', words[index]):
                vias.append(words[index])
                index += 1
                if index < len(words) and words[index] == 'DO':
                    index += 7
            else:
                fail(f'{words[index]} is not read')
        if layer == STRAP_LAYER:
            if vias or len(points) != 2 or any(len(point) != 2 for point in points):
                fail(f'{STRAP_LAYER} wire other than a two-point path')
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            half = int(width) // 2
            if x0 == x1:
                footprint.straps.add((net, layer, *box(x0 - half, y0, x0 + half, y1)))
            elif y0 == y1:
                footprint.straps.add((net, layer, *box(x0, y0 - half, x1, y0 + half)))
            else:
                fail(f'{STRAP_LAYER} wire is neither vertical nor horizontal')
        if index < len(words) and words[index] == 'NEW':
            index += 1
            continue
        return index


# ============================================================================
# Table
# ============================================================================

def write_table(footprint, path, sources, target):
    lines = ['# ' + '=' * 76,
             f'# {Path(path).name} : C0\'s die, pins and TopMetal1 straps',
             '# ' + '=' * 76,
             f'# Generated by scripts/footprint.py ({target})',
             '# from the files below, which agreed item for item. Coordinates are in',
             '# DEF units. Regenerate rather than edit.']
    for kind, source in sources:
        digest = hashlib.md5(Path(source).read_bytes()).hexdigest()
        lines.append(f'# {kind:<4} {shown(source):<40} md5 {digest}')
    lines.append('')
    lines.append(f'units  {footprint.units}')
    lines.append(f'die    {" ".join(str(value) for value in footprint.die)}')
    lines.append('')

    width = max(len(name) for name in footprint.pins)
    lines.append(f'# pin  {"name":<{width}}  direction  use     layer      x0        y0        x1        y1')
    for name in sorted(footprint.pins, key=pin_order):
        direction, use, rectangles = footprint.pins[name]
        for layer, x0, y0, x1, y1 in rectangles:
            lines.append(f'pin    {name:<{width}}  {direction:<9}  {use:<6}  {layer:<9}  '
                         f'{x0:<8}  {y0:<8}  {x1:<8}  {y1}')
    lines.append('')
    lines.append('# strap  net  layer      x0        y0        x1        y1')
    for net, layer, x0, y0, x1, y1 in sorted(footprint.straps):
        lines.append(f'strap    {net:<3}  {layer:<9}  {x0:<8}  {y0:<8}  {x1:<8}  {y1}')
    Path(path).write_text('\n'.join(lines) + '\n')


def pin_order(name):
    match = re.match(r'^(.*?)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_table(path):
    footprint = Footprint()
    pins = defaultdict(list)
    kinds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        where = f'{shown(path)} line {number}'
        try:
            if words[0] == 'units' and len(words) == 2:
                footprint.units = int(words[1])
            elif words[0] == 'die' and len(words) == 5:
                footprint.die = tuple(int(value) for value in words[1:])
            elif words[0] == 'pin' and len(words) == 9:
                name, direction, use, layer = words[1:5]
                if kinds.setdefault(name, (direction, use)) != (direction, use):
                    raise ParseError(f'{where}: pin {name} changes its direction or use')
                pins[name].append((layer, *(int(value) for value in words[5:])))
            elif words[0] == 'strap' and len(words) == 7:
                footprint.straps.add((words[1], words[2], *(int(value) for value in words[3:])))
            else:
                raise ParseError(f'{where}: not read: {line.strip()}')
        except ValueError:
            raise ParseError(f'{where}: not read: {line.strip()}')
    if footprint.units is None or footprint.die is None or not pins or not footprint.straps:
        raise ParseError(f'{shown(path)}: units, die, pins or straps missing')
    for name, rectangles in pins.items():
        footprint.add_pin(name, *kinds[name], rectangles)
    return footprint


# ============================================================================
# Comparison
# ============================================================================

def rectangle_text(rectangle):
    return f'{rectangle[0]} ( {rectangle[1]} {rectangle[2]} ) ( {rectangle[3]} {rectangle[4]} )'


def differences(reference, layout, reference_name, layout_name):
    found = []
    if reference.units != layout.units:
        found.append(f'units: {reference_name} {reference.units}, {layout_name} {layout.units}')
        return found
    if reference.die != layout.die:
        found.append(f'die: {reference_name} {reference.die}, {layout_name} {layout.die}')

    for name in sorted(set(reference.pins) | set(layout.pins), key=pin_order):
        if name not in layout.pins:
            found.append(f'pin {name}: missing from {layout_name}')
            continue
        if name not in reference.pins:
            found.append(f'pin {name}: in {layout_name} only')
            continue
        wanted, got = reference.pins[name], layout.pins[name]
        if wanted[:2] != got[:2]:
            found.append(f'pin {name}: {reference_name} {wanted[0]} {wanted[1]}, {layout_name} {got[0]} {got[1]}')
        missing = sorted(set(wanted[2]) - set(got[2]))
        extra = sorted(set(got[2]) - set(wanted[2]))
        if len(missing) == 1 and len(extra) == 1:
            found.append(f'pin {name}: {rectangle_text(missing[0])} in {reference_name}, '
                         f'{rectangle_text(extra[0])} in {layout_name}')
        else:
            found += [f'pin {name}: {rectangle_text(rectangle)} missing from {layout_name}' for rectangle in missing]
            found += [f'pin {name}: {rectangle_text(rectangle)} in {layout_name} only' for rectangle in extra]
        if len(wanted[2]) != len(got[2]) and not missing and not extra:
            found.append(f'pin {name}: {len(wanted[2])} rectangles in {reference_name}, {len(got[2])} in {layout_name}')

    for strap in sorted(reference.straps - layout.straps):
        found.append(f'strap {strap[0]}: {rectangle_text(strap[1:])} missing from {layout_name}')
    for strap in sorted(layout.straps - reference.straps):
        found.append(f'strap {strap[0]}: {rectangle_text(strap[1:])} in {layout_name} only')
    return found


def summary(footprint):
    signal = sum(use not in ('POWER', 'GROUND') for _, use, _ in footprint.pins.values())
    supply = sum(len(rectangles) for _, use, rectangles in footprint.pins.values() if use in ('POWER', 'GROUND'))
    return (f'die {footprint.die[2]} x {footprint.die[3]}, {signal} signal pins, {len(footprint.pins) - signal} '
            f'supply pins with {supply} rectangles, {len(footprint.straps)} {STRAP_LAYER} straps')


# ============================================================================
# Planted faults
# ============================================================================

def track_step(def_text, layer, axis):
    match = re.search(rf'\nTRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;', def_text)
    if not match:
        raise ParseError(f'no {axis} tracks of {layer}')
    return int(match.group(1))


def plant_pin(def_text, pin, step_text):
    """Move one signal pin along its edge by one track of its layer."""
    escaped = re.escape(pin)
    pattern = re.compile(rf'(\n\s*- {escaped} \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)'
                         rf'[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)')
    match = pattern.search(def_text)
    if not match:
        raise ParseError(f'pin {pin} not found')
    layer = match.group(2)
    x0, y0, x1, y1 = (int(match.group(index)) for index in range(3, 7))
    x, y = int(match.group(7)), int(match.group(8))

    # A pin taller than wide lies on the north or south edge and moves in x
    if abs(y1 - y0) > abs(x1 - x0):
        step = track_step(step_text, layer, 'X')
        x += step
        said = f'x {x}'
    else:
        step = track_step(step_text, layer, 'Y')
        y += step
        said = f'y {y}'
    text = def_text[:match.start()] + f'{match.group(1)}{x} {y}{match.group(9)}' + def_text[match.end():]
    return text, f'pin {pin} moved by one {layer} track ({step} units) to {said}'


def plant_strap(def_text, net, step_text):
    """Shift the net's first TopMetal1 strap by one TopMetal1 track."""
    start = def_text.find('\nSPECIALNETS ')
    net_start = def_text.find(f'\n    - {net} ', start) if start >= 0 else -1
    net_end = def_text.find('\n    - ', net_start + 1)
    net_end = def_text.find('\nEND SPECIALNETS', net_start) if net_end < 0 else net_end
    pattern = re.compile(rf'((?:NEW|\+ ROUTED) {STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( )(-?\d+)( -?\d+ \) \( )(-?\d+)( -?\d+ \))')
    match = pattern.search(def_text, net_start, net_end) if net_start >= 0 else None
    if not match:
        raise ParseError(f'no {STRAP_LAYER} strap of {net}')
    step = track_step(step_text, STRAP_LAYER, 'X')
    x0, x1 = int(match.group(3)) + step, int(match.group(5)) + step
    text = def_text[:match.start()] + f'{match.group(1)}{x0}{match.group(4)}{x1}{match.group(6)}' + \
        def_text[match.end():]
    return text, f'{net} strap at x {match.group(3)} shifted by one {STRAP_LAYER} track ({step} units) to x {x0}'


def microns(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def plant_lef_pin(lef_text, pin, tracks):
    """Move one signal pin's first rectangle along its edge by one track of its layer."""
    pattern = re.compile(rf'(\n  PIN {re.escape(pin)}\n[^$]*?LAYER (\S+) ;\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+'
                         rf'(-?[\d.]+)(\s*;)')
    match = pattern.search(lef_text)
    if not match:
        raise ParseError(f'pin {pin} not found')
    layer = match.group(2)
    x0, y0, x1, y1 = (float(match.group(index)) for index in range(3, 7))
    units = int(re.search(r'DATABASE MICRONS (\d+)', lef_text).group(1))
    if abs(y1 - y0) > abs(x1 - x0):
        step = track_step(tracks, layer, 'X') / units
        x0, x1 = x0 + step, x1 + step
    else:
        step = track_step(tracks, layer, 'Y') / units
        y0, y1 = y0 + step, y1 + step
    corners = ' '.join(microns(value) for value in (x0, y0, x1, y1))
    text = lef_text[:match.start()] + f'{match.group(1)}{corners}{match.group(7)}' + lef_text[match.end():]
    return text, f'pin {pin} moved by one {layer} track ({microns(step)} um) to {corners}'


def plant_lef_strap(lef_text, net, tracks, height):
    """Shift the net's first full-height TopMetal1 rectangle by one TopMetal1 track."""
    pattern = re.compile(rf'(\n  PIN {re.escape(net)}\n.*?RECT\s+)(-?[\d.]+)(\s+0\s+)(-?[\d.]+)(\s+{re.escape(height)}\s*;)',
                         re.S)
    match = pattern.search(lef_text)
    if not match:
        raise ParseError(f'no full-height {STRAP_LAYER} rectangle of {net}')
    units = int(re.search(r'DATABASE MICRONS (\d+)', lef_text).group(1))
    step = track_step(tracks, STRAP_LAYER, 'X') / units
    x0, x1 = microns(float(match.group(2)) + step), microns(float(match.group(4)) + step)
    text = lef_text[:match.start()] + f'{match.group(1)}{x0}{match.group(3)}{x1}{match.group(5)}' + \
        lef_text[match.end():]
    return text, f'{net} strap at x {match.group(2)} shifted by one {STRAP_LAYER} track ({microns(step)} um) to x {x0}'


# ============================================================================
# Commands
# ============================================================================

def read_layout(arguments):
    if arguments.def_path:
        return read_def(arguments.def_path), shown(arguments.def_path)
    return read_lef(arguments.lef), shown(arguments.lef)


def command_write(arguments):
    from_lef = read_lef(arguments.lef)
    from_def = read_def(arguments.def_path)
    found = differences(from_lef, from_def, 'the LEF', 'the DEF')
    for line in found:
        print(f'FAIL  {line}')
    if found:
        print(f'footprint: the LEF and the DEF differ in {len(found)} items, no table written')
        return 1
    write_table(from_lef, arguments.table, [('LEF', arguments.lef), ('DEF', arguments.def_path)], arguments.target)
    print(f'footprint: {shown(arguments.table)} written, {summary(from_lef)}')
    return 0


def command_check(arguments):
    reference = read_table(arguments.table)
    layout, name = read_layout(arguments)
    found = differences(reference, layout, 'C0', 'the layout')
    lines = [f'drop-in check of {name} against {shown(arguments.table)}',
             f'C0:         {summary(reference)}',
             f'layout:     {summary(layout)}',
             '']
    lines += [f'FAIL  {line}' for line in found]
    lines.append(f'{len(found)} differences')
    lines.append(f'drop-in: {"FAIL" if found else "PASS"}')
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:3] + lines[4:][:20] + (lines[-2:] if len(found) > 20 else [])))
    return 1 if found else 0


def command_plant(arguments):
    source = Path(arguments.def_path or arguments.lef).read_text()
    tracks = Path(arguments.tracks).read_text() if arguments.tracks else source
    if arguments.def_path:
        if arguments.pin:
            text, said = plant_pin(source, arguments.pin, tracks)
        else:
            text, said = plant_strap(source, arguments.strap, tracks)
    else:
        footprint = read_lef(arguments.lef)
        if arguments.pin:
            text, said = plant_lef_pin(source, arguments.pin, tracks)
        else:
            text, said = plant_lef_strap(source, arguments.strap, tracks, microns(footprint.die[3] / footprint.units))
    if text == source:
        raise ParseError('nothing was changed')
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(said)
    return 0


def main():
    parser = argparse.ArgumentParser(description='C0\'s die, pins and TopMetal1 straps as a table, and a layout '
                                                 'or abstract held to it.')
    commands = parser.add_subparsers(dest='command', required=True)

    write = commands.add_parser('write', help='write the table from C0\'s LEF, cross-checked against its DEF')
    write.add_argument('--lef', required=True, help='C0\'s hand-off LEF')
    write.add_argument('--def', dest='def_path', required=True, help='C0\'s final DEF')
    write.add_argument('--table', required=True)
    write.add_argument('--target', required=True, help='make target named in the table\'s header')

    check = commands.add_parser('check', help='hold a DEF or LEF to the table')
    check.add_argument('--table', required=True)
    source = check.add_mutually_exclusive_group(required=True)
    source.add_argument('--def', dest='def_path')
    source.add_argument('--lef')
    check.add_argument('--report', required=True)

    plant = commands.add_parser('plant', help='write a copy with one pin moved or one strap shifted by a track')
    source = plant.add_mutually_exclusive_group(required=True)
    source.add_argument('--def', dest='def_path')
    source.add_argument('--lef')
    item = plant.add_mutually_exclusive_group(required=True)
    item.add_argument('--pin')
    item.add_argument('--strap', metavar='NET')
    plant.add_argument('--tracks', help='DEF whose TRACKS give the track step (default: the DEF planted in)')
    plant.add_argument('--out', required=True)

    arguments = parser.parse_args()
    if arguments.command == 'plant' and arguments.lef and not arguments.tracks:
        parser.error('plant --lef needs --tracks')
    try:
        return {'write': command_write, 'check': command_check, 'plant': command_plant}[arguments.command](arguments)
    except (ParseError, OSError) as error:
        print(f'FAIL  {error}')
        print(f'{arguments.command}: FAIL')
        return 1


if __name__ == '__main__':
    sys.exit(main())
