#!/usr/bin/env python3
# ============================================================================
# unit_placement.py : where each unit's cells sit in the placed strip
# ============================================================================

import argparse
import colorsys
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STREAMS = 4
COLUMNS = ['slice 0', 'slice 1', 'centre', 'slice 2', 'slice 3']
SLICE_COLUMN = {0: 'slice 0', 1: 'slice 1', 2: 'slice 2', 3: 'slice 3'}

# Unit kinds of one stream: instance pattern on the unescaped name
STREAM_KINDS = [
    ('lanes',          'Lanes {a}, {b}',          r'u_mac_array\.g_slice\[{s}\]'),
    ('analysis',       'Analysis transform {s}',  r'u_analysis_bank\.g_stream\[{s}\]'),
    ('synthesis',      'Synthesis transform {s}', r'u_synthesis_bank\.g_stream\[{s}\]'),
    ('stream in',      'Stream in {s}',           r'g_stream\[{s}\]\.u_stream_in'),
    ('stream out',     'Stream out {s}',          r'g_stream\[{s}\]\.u_stream_out'),
    ('analysis line',  'Analysis line {s}',       r'u_analysis_bank\.u_analysis_line{s}'),
    ('synthesis line', 'Synthesis line {s}',      r'u_synthesis_bank\.u_synthesis_line{s}'),
]
CENTRE_KINDS = [
    ('routing map',     'Routing stage, map',  r'u_routing_stage\.g_entry\[\d+\]'),
    ('routing stage',   'Routing stage, rest', r'u_routing_stage'),
    ('frame sequencer', 'Frame sequencer',     r'u_frame_sequencer'),
    ('register file',   'Register file',       r'u_register_file'),
    ('apb slave',       'APB slave',           r'u_apb_slave'),
    ('coefficients',    'Coefficient memory',  r'u_coefficients'),
    ('core reset',      'Core reset',          r'u_core_reset'),
]
# Whole units measured over their parts, listed ahead of the first part
WHOLE_UNITS = [
    ('Routing stage', 'u_routing_stage', 'centre', [('routing map', None), ('routing stage', None)]),
]

# Stepping C0 keeps the delay lines of two streams in one memory pair, and
# each pair spans the slices of both its streams
PAIRS = 2
LINE_KINDS = ('analysis line', 'synthesis line')
PAIR_KINDS = [
    ('analysis pair',  'Analysis pair {p} (streams {a}, {b})',  r'u_analysis_bank\.u_analysis_pair{p}'),
    ('synthesis pair', 'Synthesis pair {p} (streams {a}, {b})', r'u_synthesis_bank\.u_synthesis_pair{p}'),
]

# Macro of each stream slice and of the centre column
LINE_MACROS = {'analysis': 'u_analysis_bank.u_analysis_line{s}.u_sram',
               'synthesis': 'u_synthesis_bank.u_synthesis_line{s}.u_sram'}
PAIR_MACROS = {'analysis': 'u_analysis_bank.u_analysis_pair{p}.u_sram',
               'synthesis': 'u_synthesis_bank.u_synthesis_pair{p}.u_sram'}
ROUTING_MACRO = 'u_routing_stage.u_routing_buffer.u_sram'
COEFFICIENT_MACRO = 'u_coefficients.u_sram'

FILLER = re.compile(r'^sg13g2_(fill|decap)_')
TAP = re.compile(r'tap', re.IGNORECASE)
SCAN_FLOP = re.compile(r'^sg13g2_sdf')
TIE = re.compile(r'^sg13g2_tie')
REPEATER = re.compile(r'^sg13g2_(buf|inv|dlygate)\w*$')
# Scan stitching follows placement, so it says nothing about a cell's unit
SCAN_PINS = {'SCD', 'SCE'}
MAX_DEPTH = 200


class DefError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SystemExit(f'unit_placement: cannot read LEF {path}: {error.strerror}')
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\s*$', text, flags=re.MULTILINE | re.DOTALL):
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, flags=re.MULTILINE)
            if not size:
                raise SystemExit(f'unit_placement: {path}: macro {name} has no SIZE')
            pins = {}
            for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body,
                                            flags=re.MULTILINE | re.DOTALL):
                direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
                use = re.search(r'USE\s+(\w+)', pin_body)
                pins[pin] = (direction.group(1) if direction else 'INPUT', use.group(1) if use else 'SIGNAL')
            masters[name] = {'width': float(size.group(1)), 'height': float(size.group(2)),
                             'block': bool(re.search(r'^\s*CLASS\s+BLOCK', body, flags=re.MULTILINE)),
                             'pins': pins}
    if not masters:
        raise SystemExit('unit_placement: no LEF macros read')
    return masters


# ============================================================================
# DEF
# ============================================================================

HEADER = re.compile(r'^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|TECHNOLOGY)\b')
SKIPPED_SECTIONS = ('VIAS', 'NONDEFAULTRULES', 'SPECIALNETS', 'PROPERTYDEFINITIONS', 'REGIONS', 'GROUPS',
                    'STYLES', 'FILLS', 'SLOTS', 'SCANCHAINS', 'HISTORY')
SECTION_START = re.compile(r'^(COMPONENTS|PINS|BLOCKAGES|NETS|' + '|'.join(SKIPPED_SECTIONS) + r')\s+(\d+)\s*;$')
PLACEMENT = re.compile(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b')
PIN_GROUP = re.compile(r'\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)')
PIN_GROUPS = re.compile(r'(?:\s*\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\))*\s*')


def read_def(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f'unit_placement: cannot read DEF {path}: {error.strerror}')

    design = {'units': None, 'die': None, 'rows': [], 'components': {}, 'pins': {}, 'blockages': [],
              'nets': {}, 'sections': set()}
    number = 0

    def fail(message, at=None):
        raise DefError(f'{path}:{at if at is not None else number}: {message}')

    def records(name, declared):
        # Yield (first line number, text) of each record up to END name
        nonlocal number
        text = []
        first = None
        count = 0
        while True:
            number += 1
            if number > len(lines):
                fail(f'{name} section has no END {name} ({count} of {declared} records read)')
            line = lines[number - 1].strip()
            if not line or line.startswith('#'):
                continue
            if line == f'END {name}':
                if text:
                    fail(f'record not closed by ";" before END {name}', first)
                if count != declared:
                    fail(f'{name} declares {declared} records, {count} found')
                return
            if not text:
                if not line.startswith('- '):
                    fail(f'unreadable DEF line in {name}: {line[:80]}')
                first = number
            elif not (line.startswith('+') or line.startswith('(') or line.startswith('NEW ')
                      or line.startswith('RECT') or line.startswith('POLYGON') or line == ';'):
                fail(f'unreadable DEF line in {name}: {line[:80]}')
            text.append(line)
            if line.endswith(';'):
                count += 1
                yield first, text
                text = []

    while number < len(lines):
        number += 1
        line = lines[number - 1].strip()
        if not line or line.startswith('#'):
            continue
        if line == 'END DESIGN':
            break
        section = SECTION_START.match(line)
        if section:
            name, declared = section.group(1), int(section.group(2))
            design['sections'].add(name)
            if name in SKIPPED_SECTIONS:
                start = number
                while True:
                    number += 1
                    if number > len(lines):
                        fail(f'{name} section has no END {name}', start)
                    if lines[number - 1].strip() == f'END {name}':
                        break
            elif name == 'COMPONENTS':
                read_components(design, records(name, declared), fail)
            elif name == 'PINS':
                read_pins(design, records(name, declared), fail)
            elif name == 'BLOCKAGES':
                read_blockages(design, records(name, declared), fail)
            else:
                read_nets(design, records(name, declared), fail)
            continue
        if not HEADER.match(line) or not line.endswith(';'):
            fail(f'unreadable DEF line: {line[:80]}')
        if line.startswith('UNITS'):
            match = re.match(r'^UNITS DISTANCE MICRONS (\d+) ;$', line)
            if not match:
                fail(f'unreadable DEF line: {line[:80]}')
            design['units'] = int(match.group(1))
        elif line.startswith('DIEAREA'):
            match = re.match(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$', line)
            if not match:
                fail(f'unreadable DEF line: {line[:80]}')
            design['die'] = [int(value) for value in match.groups()]
        elif line.startswith('ROW'):
            match = re.match(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$', line)
            if not match:
                fail(f'unreadable DEF line: {line[:80]}')
            design['rows'].append([int(value) for value in match.groups()])
    else:
        fail('no END DESIGN')

    for name in ('COMPONENTS', 'PINS', 'NETS'):
        if name not in design['sections']:
            fail(f'no {name} section')
    if design['units'] is None or design['die'] is None or not design['rows']:
        fail('no UNITS, DIEAREA or ROW statements')

    # to microns
    units = design['units']
    for component in design['components'].values():
        component['x'] /= units
        component['y'] /= units
    for pin in design['pins'].values():
        if pin['x'] is not None:
            pin['x'] /= units
            pin['y'] /= units
    design['blockages'] = [[value / units for value in box] for box in design['blockages']]
    design['die'] = [value / units for value in design['die']]
    return design


def read_components(design, records, fail):
    for first, text in records:
        record = ' '.join(text)
        match = re.match(r'^- (\S+) (\S+)(.*);$', record)
        if not match or (match.group(3).strip() and not match.group(3).strip().startswith('+')):
            fail(f'unreadable component: {record[:80]}', first)
        placed = PLACEMENT.search(match.group(3))
        if not placed:
            fail(f'component {match.group(1)} is not placed', first)
        design['components'][match.group(1)] = {
            'master': match.group(2), 'status': placed.group(1),
            'x': int(placed.group(2)), 'y': int(placed.group(3)), 'orient': placed.group(4)}


def read_pins(design, records, fail):
    for first, text in records:
        record = ' '.join(text)
        name = re.match(r'^- (\S+)', record).group(1)
        net = re.search(r'\+ NET (\S+)', record)
        direction = re.search(r'\+ DIRECTION (\w+)', record)
        if not net or not direction:
            fail(f'pin {name} has no NET or DIRECTION', first)
        placed = PLACEMENT.search(record)
        design['pins'][name] = {'net': net.group(1), 'direction': direction.group(1),
                                'special': '+ SPECIAL' in record,
                                'x': int(placed.group(2)) if placed else None,
                                'y': int(placed.group(3)) if placed else None}


def read_blockages(design, records, fail):
    for first, text in records:
        record = ' '.join(text)
        if record.startswith('- PLACEMENT'):
            rect = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', record)
            if not rect:
                fail(f'unreadable placement blockage: {record[:80]}', first)
            if '+ SOFT' not in record and '+ PARTIAL' not in record:
                design['blockages'].append([int(value) for value in rect.groups()])
        elif not record.startswith('- LAYER'):
            fail(f'unreadable blockage: {record[:80]}', first)


def read_nets(design, records, fail):
    for first, text in records:
        # Connections come before the first option; routing follows it
        head = []
        for line in text:
            if line.startswith('+') or line.startswith('NEW '):
                break
            cut = line.find(' + ')
            head.append(line if cut < 0 else line[:cut])
            if cut >= 0:
                break
        head = ' '.join(head).rstrip(';').strip()
        match = re.match(r'^- (\S+)(.*)$', head)
        if not match or not PIN_GROUPS.fullmatch(match.group(2)):
            fail(f'unreadable net: {head[:80]}', first)
        opening = []
        for line in text:
            if line.startswith('NEW ') or re.match(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', line):
                break
            opening.append(line)
        use = re.search(r'\+ USE (\w+)', ' '.join(opening))
        design['nets'][match.group(1)] = {'pins': PIN_GROUP.findall(match.group(2)),
                                          'use': use.group(1) if use else 'SIGNAL'}


# ============================================================================
# Strip columns
# ============================================================================

def core_box(design):
    units = design['units']
    rows = design['rows']
    pitch = min(abs(a[1] - b[1]) for a in rows for b in rows if a[1] != b[1])
    return (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[0] + row[2] * row[4] for row in rows) / units, (max(row[1] for row in rows) + pitch) / units)


def find_columns(design, masters):
    # Slices 0 and 1 keep their line macros on their west side and slices 2
    # and 3 on their east side, so the macros give every column edge.
    components = design['components']
    lx, ly, ux, uy = core_box(design)

    def macro(name):
        if name not in components:
            raise SystemExit(f'unit_placement: macro {name} not in the DEF')
        component = components[name]
        master = masters[component['master']]
        return component['x'], component['y'], component['x'] + master['width'], component['y'] + master['height']

    routing = macro(ROUTING_MACRO)
    around = [box for box in design['blockages']
              if box[0] <= routing[0] and box[2] >= routing[2] and box[1] <= routing[1] and box[3] >= routing[3]]
    if not around:
        raise SystemExit(f'unit_placement: no keep-out around {ROUTING_MACRO}')
    keep_out = min(around, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    halo = routing[0] - keep_out[0]

    if paired(design):
        # A pair's two slices meet under its middle
        pairs = {(kind, pair): macro(pattern.format(p=pair))
                 for kind, pattern in PAIR_MACROS.items() for pair in range(PAIRS)}
        middle = [(pairs['analysis', pair][0] + pairs['analysis', pair][2]) / 2 for pair in range(PAIRS)]
        edges = [lx, middle[0], routing[0] - halo, routing[2] + halo, middle[1], ux]
    else:
        lines = {(kind, stream): macro(pattern.format(s=stream))
                 for kind, pattern in LINE_MACROS.items() for stream in range(STREAMS)}
        edges = [lx, lines['analysis', 1][0], routing[0] - halo, routing[2] + halo, lines['analysis', 2][2], ux]
    columns = {name: (edges[index], edges[index + 1]) for index, name in enumerate(COLUMNS)}

    if paired(design):
        for (kind, pair), box in pairs.items():
            low, high = columns[SLICE_COLUMN[2 * pair]][0], columns[SLICE_COLUMN[2 * pair + 1]][1]
            if box[0] < low - 0.01 or box[2] > high + 0.01:
                raise SystemExit(f'unit_placement: {PAIR_MACROS[kind].format(p=pair)} lies outside slices '
                                 f'{2 * pair} and {2 * pair + 1} ({low:.2f} to {high:.2f} um)')
    else:
        for (kind, stream), box in lines.items():
            low, high = columns[SLICE_COLUMN[stream]]
            if box[0] < low - 0.01 or box[2] > high + 0.01:
                raise SystemExit(f'unit_placement: {LINE_MACROS[kind].format(s=stream)} lies outside '
                                 f'{SLICE_COLUMN[stream]} ({low:.2f} to {high:.2f} um)')
    centre = columns['centre']
    coefficients = macro(COEFFICIENT_MACRO)
    if coefficients[0] < centre[0] or coefficients[2] > centre[1]:
        raise SystemExit(f'unit_placement: {COEFFICIENT_MACRO} lies outside the centre column')
    return columns, halo, (lx, ly, ux, uy)


def column_of(x, columns):
    for name in COLUMNS:
        low, high = columns[name]
        if low <= x < high:
            return name
    return COLUMNS[0] if x < columns[COLUMNS[0]][0] else COLUMNS[-1]


# ============================================================================
# Units
# ============================================================================

def paired(design):
    return PAIR_MACROS['analysis'].format(p=0) in design['components']


def stream_kinds(paired_lines=False):
    return [entry for entry in STREAM_KINDS if not (paired_lines and entry[0] in LINE_KINDS)]


def unit_table(paired_lines=False):
    units = []
    for stream in range(STREAMS):
        for kind, title, pattern in stream_kinds(paired_lines):
            units.append({'key': (kind, stream), 'kind': kind, 'stream': stream,
                          'title': title.format(s=stream, a=2 * stream, b=2 * stream + 1),
                          'instance': pattern.format(s=stream).replace('\\', ''),
                          'pattern': re.compile('^' + pattern.format(s=stream) + r'\.'),
                          'home': SLICE_COLUMN[stream]})
    # A pair's home is both its slices, so it counts in neither column alone
    for pair in range(PAIRS if paired_lines else 0):
        for kind, title, pattern in PAIR_KINDS:
            units.append({'key': (kind, pair), 'kind': kind, 'stream': None, 'pair': pair,
                          'title': title.format(p=pair, a=2 * pair, b=2 * pair + 1),
                          'instance': pattern.format(p=pair).replace('\\', ''),
                          'pattern': re.compile('^' + pattern.format(p=pair) + r'\.'),
                          'home': f'slices {2 * pair}, {2 * pair + 1}',
                          'homes': [SLICE_COLUMN[2 * pair], SLICE_COLUMN[2 * pair + 1]]})
    for kind, title, pattern in CENTRE_KINDS:
        units.append({'key': (kind, None), 'kind': kind, 'stream': None, 'title': title,
                      'instance': pattern.replace('\\', '').replace('[d+]', '[*]'),
                      'pattern': re.compile('^' + pattern + r'\.'), 'home': 'centre'})
    return units


def unescape(name):
    return name.replace('\\', '')


class Netlist:
    def __init__(self, design, masters):
        self.names = list(design['components'])
        self.index = {name: index for index, name in enumerate(self.names)}
        self.components = [design['components'][name] for name in self.names]
        self.masters = masters
        missing = sorted({c['master'] for c in self.components if c['master'] not in masters})
        if missing:
            raise SystemExit(f'unit_placement: masters not in the LEF: {" ".join(missing[:5])}')

        count = len(self.names)
        self.fanout = [set() for _ in range(count)]
        self.fanin = [set() for _ in range(count)]
        self.clock_driver = [False] * count
        # Per net: driver (cell index or port name) and sinks (cell index, pin)
        self.signal_nets = {}
        self.output_net = {}
        for net_name, net in design['nets'].items():
            drivers, sinks = [], []
            for instance, pin in net['pins']:
                if instance == 'PIN':
                    port = design['pins'].get(pin)
                    if port is None:
                        raise SystemExit(f'unit_placement: net {net_name} names unknown port {pin}')
                    (drivers if port['direction'] == 'INPUT' else sinks).append(('port', pin))
                    continue
                cell = self.index.get(instance)
                if cell is None:
                    raise SystemExit(f'unit_placement: net {net_name} names unknown instance {instance}')
                direction, use = masters[self.components[cell]['master']]['pins'].get(pin, (None, None))
                if direction is None:
                    raise SystemExit(f'unit_placement: {instance} has no pin {pin} in its LEF macro')
                if use in ('POWER', 'GROUND'):
                    continue
                (drivers if direction == 'OUTPUT' else sinks).append((cell, pin))
            if net['use'] == 'CLOCK':
                for cell, _ in drivers:
                    if cell != 'port':
                        self.clock_driver[cell] = True
                continue
            if net['use'] in ('POWER', 'GROUND'):
                continue
            self.signal_nets[net_name] = (drivers, sinks)
            for driver, _ in drivers:
                if driver != 'port':
                    self.output_net[driver] = net_name
            functional = [cell for cell, pin in sinks if cell != 'port' and pin not in SCAN_PINS]
            for driver, _ in drivers:
                if driver == 'port':
                    continue
                self.fanout[driver].update(functional)
                # A constant says nothing about the unit of the cell it feeds
                if TIE.match(self.components[driver]['master']):
                    continue
                for cell in functional:
                    self.fanin[cell].add(driver)

    def center(self, cell):
        component = self.components[cell]
        master = self.masters[component['master']]
        return component['x'] + master['width'] / 2.0, component['y'] + master['height'] / 2.0

    def box(self, cell):
        component = self.components[cell]
        master = self.masters[component['master']]
        return component['x'], component['y'], component['x'] + master['width'], component['y'] + master['height']


def classify(netlist, units):
    # Cell classes: filler, tap, clock tree, macro, named or unnamed
    classes = []
    named = []
    for cell, name in enumerate(netlist.names):
        master = netlist.components[cell]['master']
        plain = unescape(name)
        unit = next((unit['key'] for unit in units if unit['pattern'].match(plain)), None)
        if FILLER.match(master) or name.startswith('FILLER_'):
            kind = 'filler'
        elif TAP.search(master):
            kind = 'tap'
        elif netlist.masters[master]['block']:
            kind = 'macro'
        elif netlist.clock_driver[cell] and REPEATER.match(master) and unit is None:
            kind = 'clock tree'
        elif unit is not None:
            kind = 'named'
        else:
            kind = 'unnamed'
        classes.append(kind)
        named.append(unit if kind in ('named', 'macro') else None)
    return classes, named


def nearest_unit(start, links, seeds, walkable):
    # Units of the named cells at the fewest cell stages from start
    seen = {start}
    frontier = [start]
    for _ in range(MAX_DEPTH):
        reached = []
        following = []
        for cell in frontier:
            for other in links[cell]:
                if other in seen:
                    continue
                seen.add(other)
                if seeds[other] is not None:
                    reached.append(seeds[other])
                elif walkable[other]:
                    following.append(other)
        if reached:
            votes = Counter(reached).most_common()
            if len(votes) > 1 and votes[0][1] == votes[1][1]:
                return 'even'
            return votes[0][0]
        if not following:
            return None
        frontier = following
    return None


def port_trees(netlist):
    # Cells that an input port reaches through buffers and inverters alone
    tree = {}
    for net_name, (drivers, sinks) in netlist.signal_nets.items():
        if not drivers or drivers[0][0] != 'port':
            continue
        port = drivers[0][1]
        pending = [net_name]
        while pending:
            following = []
            for name in pending:
                for cell, _ in netlist.signal_nets[name][1]:
                    if cell == 'port' or cell in tree:
                        continue
                    if REPEATER.match(netlist.components[cell]['master']) and cell in netlist.output_net:
                        tree[cell] = port
                        following.append(netlist.output_net[cell])
            pending = following
    return tree


def attribute(netlist, classes, named):
    # Forward first, then backward; an even split on both sides leaves the cell shared
    walkable = [kind == 'unnamed' for kind in classes]
    units = list(named)
    rule = [None] * len(classes)
    for cell, kind in enumerate(classes):
        if kind != 'unnamed':
            continue
        forward = nearest_unit(cell, netlist.fanout, named, walkable)
        if forward not in (None, 'even'):
            units[cell], rule[cell] = forward, 'forward'
            continue
        backward = nearest_unit(cell, netlist.fanin, named, walkable)
        if backward not in (None, 'even'):
            units[cell], rule[cell] = backward, 'even, backward' if forward == 'even' else 'backward'
            continue
        rule[cell] = 'shared' if 'even' in (forward, backward) else 'no named cell'
    return units, rule


# ============================================================================
# Measurements
# ============================================================================

def measure(netlist, classes, owner, units, columns):
    cells = defaultdict(list)
    for cell, kind in enumerate(classes):
        if kind in ('named', 'unnamed') and owner[cell] is not None:
            cells[owner[cell]].append(cell)
    rows = []
    listed = list(units)
    for title, instance, home, parts in WHOLE_UNITS:
        first = next(index for index, unit in enumerate(listed) if unit['key'] in parts)
        listed.insert(first, {'key': None, 'parts': parts, 'kind': None, 'stream': None, 'title': title,
                              'instance': instance, 'home': home})
    for unit in listed:
        members = cells.get(unit['key'], []) if unit['key'] else [cell for part in unit['parts']
                                                                  for cell in cells.get(part, [])]
        if not members:
            raise SystemExit(f"unit_placement: no cells found for {unit['instance']}")
        centres = [netlist.center(cell) for cell in members]
        boxes = [netlist.box(cell) for cell in members]
        by_column = Counter(column_of(x, columns) for x, _ in centres)
        named_columns = Counter(column_of(netlist.center(cell)[0], columns) for cell in members
                                if classes[cell] == 'named')
        most, most_count = by_column.most_common(1)[0]
        homes = unit.get('homes', [unit['home']])
        rows.append(dict(unit, cells=len(members),
                         named=sum(1 for cell in members if classes[cell] == 'named'),
                         box=(min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes)),
                         centroid=(sum(x for x, _ in centres) / len(centres),
                                   sum(y for _, y in centres) / len(centres)),
                         home_share=100.0 * sum(by_column[home] for home in homes) / len(members),
                         named_home_share=100.0 * sum(named_columns[home] for home in homes)
                         / max(1, sum(named_columns.values())),
                         most=most, most_share=100.0 * most_count / len(members),
                         columns=by_column))
    return rows


def signals(netlist, owner, classes):
    # Each driver's net and the nets behind its buffers and inverters, as one signal
    repeater = [classes[cell] == 'unnamed' and bool(REPEATER.match(netlist.components[cell]['master']))
                and len(netlist.fanin[cell]) <= 1 for cell in range(len(classes))]
    output_net = netlist.output_net
    found = []
    for net_name, (drivers, sinks) in netlist.signal_nets.items():
        if not drivers or (drivers[0][0] != 'port' and repeater[drivers[0][0]]):
            continue
        root = drivers[0][0]
        if root != 'port' and TIE.match(netlist.components[root]['master']):
            continue
        reached = []
        pending = [net_name]
        depth = 0
        while pending and depth < MAX_DEPTH:
            depth += 1
            following = []
            for name in pending:
                for cell, pin in netlist.signal_nets[name][1]:
                    if cell == 'port' or pin in SCAN_PINS:
                        continue
                    if repeater[cell] and cell in output_net:
                        following.append(output_net[cell])
                    elif not repeater[cell]:
                        reached.append(cell)
            pending = following
        if reached:
            found.append({'net': net_name, 'root': root, 'sinks': reached})
    return found


def stem(name):
    return re.sub(r'\[\d+\]', '[]', unescape(name)).split('$')[0]


def describe(netlist, root, named):
    # An anonymous net is named after the registers nearest behind its driver
    seen = {root}
    frontier = [root]
    for _ in range(MAX_DEPTH):
        reached = []
        following = []
        for cell in frontier:
            for other in netlist.fanin[cell]:
                if other in seen:
                    continue
                seen.add(other)
                (reached if named[other] is not None else following).append(other)
        if reached:
            stems = Counter(stem(netlist.names[cell]) for cell in reached).most_common()
            more = f' and {len(stems) - 1} more' if len(stems) > 1 else ''
            return f'logic after {stems[0][0]}{more}'
        if not following:
            return 'logic'
        frontier = following
    return 'logic'


def group_name(netlist, signal, named, described):
    net = stem(signal['net'])
    root = signal['root']
    if re.fullmatch(r'_\d+_|net\d+', net) and root != 'port':
        if root not in described:
            described[root] = describe(netlist, root, named)
        net = described[root]
    return net


def pulls(netlist, owner, named, rows, found, titles, columns, worst_count, smallest):
    # Signals that join each of the worst units to another unit
    worst = sorted((row for row in rows if row['key'] and row['cells'] >= smallest),
                   key=lambda row: row['home_share'])[:worst_count]
    described = {}
    reach = {row['key']: Counter() for row in worst}
    for row in worst:
        row['signals'] = 0
    groups = {row['key']: defaultdict(lambda: {'nets': 0, 'sinks': 0, 'spans': [], 'far': []})
              for row in worst}
    for signal in found:
        root = signal['root']
        source = owner[root] if root != 'port' else ('port', None)
        source_x = netlist.center(root)[0] if root != 'port' else None
        sink_units = Counter(owner[cell] for cell in signal['sinks'])
        xs = [netlist.center(cell)[0] for cell in signal['sinks']] + ([source_x] if source_x is not None else [])
        span = max(xs) - min(xs)
        for key, table in groups.items():
            inside = sink_units.get(key, 0)
            if source == key and set(sink_units) - {key}:
                direction = 'out'
                far = [netlist.center(cell)[0] for cell in signal['sinks'] if owner[cell] != key]
                partners = sorted({titles.get(unit, 'unattributed') for unit in sink_units if unit != key})
            elif source != key and inside:
                direction = 'in'
                far = [source_x] if source_x is not None else []
                partners = [titles.get(source, 'ports' if root == 'port' else 'unattributed')]
            else:
                continue
            net = group_name(netlist, signal, named, described)
            group = table[(direction, net, ', '.join(partners) if len(partners) <= 2 else f'{len(partners)} units')]
            group['nets'] += 1
            group['sinks'] += len(signal['sinks'])
            group['spans'].append(span)
            group['far'].extend(far)
            reach[key].update(column_of(x, columns) for x in far)
            next(row for row in worst if row['key'] == key)['signals'] += 1
    return worst, groups, reach


def biggest_groups(netlist, owner, named, found, titles, count):
    # Cross-unit signals of the whole strip, grouped as above, by summed span
    table = defaultdict(lambda: {'nets': 0, 'sinks': 0, 'spans': [], 'units': set(), 'drivers': set()})
    described = {}
    for signal in found:
        root = signal['root']
        source = owner[root] if root != 'port' else None
        sink_units = {owner[cell] for cell in signal['sinks']}
        if sink_units <= {source}:
            continue
        net = group_name(netlist, signal, named, described)
        xs = [netlist.center(cell)[0] for cell in signal['sinks']]
        if root != 'port':
            xs.append(netlist.center(root)[0])
        group = table[net]
        group['nets'] += 1
        group['sinks'] += len(signal['sinks'])
        group['spans'].append(max(xs) - min(xs))
        group['units'] |= sink_units | {source}
        group['drivers'].add(titles.get(source, 'ports' if root == 'port' else 'unattributed'))
    return sorted(table.items(), key=lambda item: -sum(item[1]['spans']))[:count]


# ============================================================================
# Report
# ============================================================================

def rst_table(header, lines, intro):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = '  '.join('=' * width for width in widths)

    def format_line(cells):
        return '  '.join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lead = [intro, ''] if intro else []
    return lead + [rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule, '']


def wrap(text, width=76):
    words = text.split()
    lines, line = [], ''
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f'{line} {word}'.strip()
    return lines + [line] if line else lines


def write_report(path, def_path, columns, halo, classes, rule, trees, census, rows, worst, groups, reach,
                 top_groups, biggest):
    text = []
    edges = ', '.join(f'{name} {low:.2f} to {high:.2f}' for name, (low, high) in columns.items())
    text += wrap(f'Columns of the core in um, from the macros of {def_path} and the {halo:.0f} um keep-out '
                 f'of the routing buffer: {edges}.') + ['']

    counts = Counter(classes)
    rules = Counter(value for value in rule if value is not None)
    buffered = Counter(re.sub(r'\[\d+\]', '', trees[cell]) for cell, value in enumerate(rule)
                       if value == 'no named cell' and cell in trees)
    port_names = ' and '.join(f'``{port}``' for port in sorted(buffered))
    alone = rules['no named cell'] - sum(buffered.values())
    class_lines = [
        ('Filler', counts['filler'], 'excluded'),
        ('Tap', counts['tap'], 'excluded'),
        ('Clock tree buffers and inverters', counts['clock tree'], 'excluded'),
        ('Macros', counts['macro'], 'drawn as outlines, not counted'),
        ('Named by hierarchy', counts['named'], 'counted in their unit'),
        ('Unnamed, by fan-out cone', rules['forward'], 'counted in their unit'),
        ('Unnamed, by fan-in cone', rules['backward'], 'counted in their unit'),
        ('Unnamed, fan-out split evenly, by fan-in cone', rules['even, backward'], 'counted in their unit'),
        ('Unnamed, split evenly both ways', rules['shared'], 'unattributed'),
        (f'Unnamed, buffers of the {port_names} ports', sum(buffered.values()), 'unattributed'),
        ('Unnamed, no named cell in either cone', alone, 'unattributed'),
        ('Components in the DEF', len(classes), ''),
    ]
    text += rst_table(['Cells', 'Count', 'Treatment'], class_lines,
                      'The components of the layout fall into the classes below.')

    text += wrap('Every unnamed cell is given the unit of the named cells that its fan-out cone reaches first, '
                 'counted in cell stages over signal nets, with scan pins and clock nets left out. Where the '
                 'named cells at that depth belong to several units, the unit with the most of them is taken. '
                 'A cell whose fan-out reaches no named cell, or splits evenly between units, takes the unit '
                 'that its fan-in cone reaches first by the same rule. Tie cells are not followed in the fan-in '
                 'cone, because a constant says nothing about the unit it feeds. A cell that finds no single '
                 'unit either way is counted as unattributed. A macro counts as a named cell of its wrapper. '
                 'The box is that of the cells, the centroid the mean of their centres, and a cell is inside a '
                 'column when its centre is. The table below gives each unit.') + ['']
    lines = []
    for row in rows:
        box = row['box']
        lines.append((row['title'], row['instance'], row['home'], f"{row['cells']:,}", f"{row['named']:,}",
                      f'{box[0]:.0f} to {box[2]:.0f}', f'{box[1]:.0f} to {box[3]:.0f}',
                      f"{row['centroid'][0]:.0f}, {row['centroid'][1]:.0f}", f"{row['home_share']:.1f}",
                      f"{row['named_home_share']:.1f}",
                      f"{row['most']} ({row['most_share']:.0f} %)"))
    text += rst_table(['Unit', 'Instance', 'Home', 'Cells', 'Named', 'Box x um', 'Box y um', 'Centroid um',
                       'Home %', 'Named home %', 'Most cells in'], lines, None)

    lines = []
    for column in COLUMNS:
        members = [row for row in rows if row['home'] == column and row['key']]
        cells = sum(row['cells'] for row in members)
        inside = sum(row['columns'][column] for row in members)
        placed = sum(row['columns'][column] for row in rows if row['key'])
        low, high = columns[column]
        lines.append((column, f'{high - low:.0f}', f'{cells:,}', f'{inside:,}', f'{100.0 * inside / cells:.1f}',
                      f'{placed:,}', f"{census[column]['flops']:,}",
                      f"{census[column]['flops'] / (high - low):.2f}", f"{census[column]['clock tree']:,}"))
    if any('homes' in row for row in rows):
        text += wrap('A memory pair spans two slices, so its cells count among the units of neither.') + ['']
    text += rst_table(['Column', 'Width um', 'Cells of its units', 'Of them inside', 'Inside %', 'Unit cells in it',
                       'Flops in it', 'Flops per um', 'Clock tree cells'],
                      lines, 'The columns hold the unit cells, the flops and the clock tree cells as below.')

    lines = []
    for row in worst:
        ends = reach[row['key']]
        total = sum(ends.values())
        lines.append([row['title'], row['home'], f"{row['signals']:,}"]
                     + [f'{100.0 * ends[column] / total:.0f}' if total else '-' for column in COLUMNS])
    text += rst_table(['Unit', 'Home', 'Signals'] + [f'{column} %' for column in COLUMNS], lines,
                      'For the units least inside their home, the table below gives the number of signals '
                      'that join them to other units and the share of the far ends of those signals '
                      '(the sinks in other units, or the driver) in each column.')

    lines = []
    for row in worst:
        table = groups[row['key']]
        ranked = sorted(table.items(), key=lambda item: -item[1]['nets'])[:top_groups]
        for (direction, net, partners), group in ranked:
            far = group['far']
            lines.append((row['title'], direction, net, partners, group['nets'], group['sinks'],
                          f"{sum(group['spans']) / len(group['spans']):.0f}", f"{max(group['spans']):.0f}",
                          f'{sum(far) / len(far):.0f}' if far else '-'))
    text += rst_table(['Unit', 'Dir', 'Signal group', 'Other side', 'Signals', 'Fan-out', 'Span um', 'Max um',
                       'Far x um'], lines,
                      'The signals that join these units to other units are grouped below by the name of their '
                      'driving net, or by the registers nearest behind an unnamed driver. A signal is a driver '
                      'with its buffers and inverters, its fan-out counts every sink, its span is the x extent '
                      'of driver and sinks, and far x is the mean x of its ends in the other units.')

    lines = []
    for net, group in biggest:
        drivers = sorted(group['drivers'])
        lines.append((net, drivers[0] if len(drivers) == 1 else f'{len(drivers)} units', len(group['units']),
                      group['nets'], group['sinks'], f"{sum(group['spans']) / len(group['spans']):.0f}",
                      f"{max(group['spans']):.0f}", f"{sum(group['spans']) / 1000.0:.1f}"))
    text += rst_table(['Signal group', 'Driven by', 'Units joined', 'Signals', 'Fan-out', 'Span um', 'Max um',
                       'Summed span mm'], lines,
                      'Over the whole strip, the groups of signals that join two or more units and span the '
                      'most in sum are the following.')
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


# ============================================================================
# Picture
# ============================================================================

KIND_HUES = {'lanes': 0.0, 'analysis': 0.60, 'synthesis': 0.33, 'stream in': 0.78, 'stream out': 0.08,
             'analysis line': 0.52, 'synthesis line': 0.16, 'analysis pair': 0.52, 'synthesis pair': 0.16}
CENTRE_COLOURS = {'routing map': 0x000000, 'routing stage': 0xd81b9a, 'frame sequencer': 0x6d4c41,
                  'register file': 0x00796b, 'apb slave': 0xf06292, 'coefficients': 0x607d8b, 'core reset': 0x757575}
UNATTRIBUTED = 0xc8c8c8
LEGEND_NAMES = {'lanes': 'lane pair', 'analysis': 'analysis transform', 'synthesis': 'synthesis transform',
                'stream in': 'stream in', 'stream out': 'stream out', 'analysis line': 'analysis line',
                'synthesis line': 'synthesis line'}


def colour(kind, stream, pair=None):
    if stream is None and pair is None:
        return CENTRE_COLOURS[kind]
    lightness = (0.30, 0.44, 0.58, 0.72)[stream] if pair is None else (0.34, 0.62)[pair]
    red, green, blue = colorsys.hls_to_rgb(KIND_HUES[kind], lightness, 0.80)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


def draw(path, width, netlist, classes, owner, units, columns, core):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('strip')
    layers = {}

    def layer(name, fill, hollow=False):
        if name not in layers:
            layers[name] = (layout.layer(len(layers) + 1, 0), fill, hollow)
        return layers[name][0]

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    text_generator = db.TextGenerator.default_generator()

    def label(text, x, y, height, centred=False):
        region = text_generator.text(text, layout.dbu, height)
        if centred:
            x -= region.bbox().width() / 2000.0
        top.shapes(layer('text', 0x000000)).insert(region.moved(round(x * 1000), round(y * 1000)))

    # Cells by unit
    for unit in units:
        layer(unit['key'], colour(unit['kind'], unit['stream'], unit.get('pair')))
    for cell, kind in enumerate(classes):
        if kind not in ('named', 'unnamed'):
            continue
        key = owner[cell]
        target = layers[key][0] if key is not None else layer('unattributed', UNATTRIBUTED)
        top.shapes(target).insert(box(*netlist.box(cell)))

    # Core, macros and columns
    lx, ly, ux, uy = core
    outline = layer('outline', 0x000000, hollow=True)
    top.shapes(outline).insert(box(lx, ly, ux, uy))
    for cell, kind in enumerate(classes):
        if kind == 'macro':
            top.shapes(outline).insert(box(*netlist.box(cell)))
    for name in COLUMNS[1:]:
        edge = columns[name][0]
        top.shapes(layer('edges', 0x000000)).insert(box(edge - 1.5, ly - 25, edge + 1.5, uy + 25))
    for name in COLUMNS:
        low, high = columns[name]
        label(name.upper(), (low + high) / 2, uy + 14, 24, centred=True)

    # Legend: one row per kind, one swatch per stream
    size = 26
    pitch_y = 42
    text_height = 26
    legend_top = ly - 60
    kinds = stream_kinds(any('pair' in unit for unit in units))
    names = [LEGEND_NAMES[kind].upper() for kind, _, _ in kinds]
    widest = max(text_generator.text(name, layout.dbu, text_height).bbox().width() for name in names)
    swatch_x = lx + widest / 1000.0 + 40
    label('STREAM', swatch_x - 180, legend_top + 6, text_height)
    for stream in range(STREAMS):
        label(str(stream), swatch_x + 6 + 70 * stream, legend_top + 6, text_height)
    for index, (kind, _, _) in enumerate(kinds):
        y = legend_top - (index + 1) * pitch_y
        label(names[index], lx, y, text_height)
        for stream in range(STREAMS):
            x = swatch_x + 70 * stream
            top.shapes(layers[(kind, stream)][0]).insert(box(x, y - 2, x + size, y + size - 2))
    column_x = swatch_x + 70 * STREAMS + 200
    centre_entries = [(title, (kind, None)) for kind, title, _ in CENTRE_KINDS] + [('Unattributed', 'unattributed')]
    centre_entries += [(unit['title'], unit['key']) for unit in units if 'pair' in unit]
    for index, (title, key) in enumerate(centre_entries):
        x = column_x + 720 * (index // 4)
        y = legend_top - (index % 4 + 1) * pitch_y
        target = layers[key][0] if key in layers else layer(key, UNATTRIBUTED)
        top.shapes(target).insert(box(x, y - 2, x + size, y + size - 2))
        label(title.upper(), x + 46, y, text_height)
    x = column_x + 720 * -(-len(centre_entries) // 4)
    y = legend_top - pitch_y
    top.shapes(outline).insert(box(x, y - 2, x + size, y + size - 2))
    label('MACRO', x + 46, y, text_height)
    top.shapes(layer('edges', 0x000000)).insert(box(x + 11.5, y - 2 - pitch_y, x + 14.5, y + size - 2 - pitch_y))
    label('COLUMN EDGE', x + 46, y - pitch_y, text_height)
    bottom = legend_top - (max(len(kinds), 4) + 1) * pitch_y

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (number, fill, hollow) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(number).layer}/0@{index + 1}'
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(lx - 20, bottom, ux + 20, uy + 60)
    height = round(width * area.height() / area.width())
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(path), width, height, 0, 0, 0, area, False)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Placement of each unit in the strip.')
    parser.add_argument('--def', dest='def_path', required=True, help='placed or final DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--table', required=True, help='reStructuredText tables to write')
    parser.add_argument('--picture', required=True, help='PNG to write')
    parser.add_argument('--width', type=int, default=1600, help='picture width in pixels')
    parser.add_argument('--worst', type=int, default=9, help='units whose pulling signals are listed')
    parser.add_argument('--smallest', type=int, default=100, help='fewest cells of a unit so listed')
    parser.add_argument('--groups', type=int, default=5, help='signal groups listed per unit')
    parser.add_argument('--biggest', type=int, default=12, help='signal groups listed for the whole strip')
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    try:
        design = read_def(arguments.def_path)
    except DefError as error:
        print(f'unit_placement: {error}', file=sys.stderr)
        return 1
    columns, halo, core = find_columns(design, masters)

    units = unit_table(paired(design))
    titles = {unit['key']: unit['title'] for unit in units}
    netlist = Netlist(design, masters)
    classes, named = classify(netlist, units)
    owner, rule = attribute(netlist, classes, named)
    trees = port_trees(netlist)
    rows = measure(netlist, classes, owner, units, columns)
    found = signals(netlist, owner, classes)
    worst, groups, reach = pulls(netlist, owner, named, rows, found, titles, columns, arguments.worst,
                                 arguments.smallest)
    biggest = biggest_groups(netlist, owner, named, found, titles, arguments.biggest)
    census = {column: Counter() for column in COLUMNS}
    for cell, kind in enumerate(classes):
        column = column_of(netlist.center(cell)[0], columns)
        if kind == 'clock tree':
            census[column]['clock tree'] += 1
        elif SCAN_FLOP.match(netlist.components[cell]['master']):
            census[column]['flops'] += 1

    write_report(arguments.table, arguments.def_path, columns, halo, classes, rule, trees, census, rows, worst,
                 groups, reach, arguments.groups, biggest)
    draw(arguments.picture, arguments.width, netlist, classes, owner, units, columns, core)
    print(f'unit_placement: {len(rows)} units, tables in {arguments.table}, picture in {arguments.picture}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
