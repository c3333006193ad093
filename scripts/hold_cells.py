#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells by unit and by kind of net
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from checkout_path import shown

# Hold repair names every cell that it adds hold*, as the hold-buffer share
# counts them
HOLD_NAME = re.compile(r'^hold\d+$')
HOLD_MASTERS = re.compile(r'^sg13g2_(buf_\d+|dlygate4sd\d_1)$')
REPAIR_BUFFER = re.compile(r'^sg13g2_buf_\d+$')
SCAN_FLOP = re.compile(r'^sg13g2_sdf\w+$')
CLOCK_GATE = 'sg13g2_slgcp_1'
CLOCK_PASS = re.compile(r'^sg13g2_(buf|inv)_\d+$')

# Units in the order of the report. A sink takes the first unit whose
# pattern matches its instance name.
UNITS = [
    (re.compile(r'^u_analysis_bank\.g_stream\[(\d)\]\.u_transform\.'), 'analysis transform {}'),
    (re.compile(r'^u_analysis_bank\.'), 'analysis delay lines'),
    (re.compile(r'^u_synthesis_bank\.g_stream\[(\d)\]\.u_transform\.'), 'synthesis transform {}'),
    (re.compile(r'^u_synthesis_bank\.'), 'synthesis delay lines'),
    (re.compile(r'^u_mac_array\.'), 'multiply array'),
    (re.compile(r'^u_routing_stage\.'), 'routing stage'),
    (re.compile(r'^g_stream\[(\d)\]\.u_stream_in\.'), 'stream input {}'),
    (re.compile(r'^g_stream\[(\d)\]\.u_stream_out\.'), 'stream output {}'),
    (re.compile(r'^u_coefficients\.'), 'coefficient memory'),
    (re.compile(r'^u_frame_sequencer\.'), 'frame sequencer'),
    (re.compile(r'^u_register_file\.'), 'register file'),
    (re.compile(r'^u_apb_slave\.'), 'APB slave'),
    (re.compile(r'^(u_core_reset|scan_lockup)'), 'resets and lockup'),
    (re.compile(r'^spare_c'), 'spare cells'),
    (re.compile(r'^scan_(in|out)_buffer_'), 'scan ports'),
    (re.compile(r'^PIN$'), 'ports'),
]
KINDS = ('scan stitch', 'functional', 'shared')


UNIT_RANK = {}


def unit_of(instance):
    for index, (pattern, name) in enumerate(UNITS):
        match = pattern.match(instance)
        if match:
            unit = name.format(*match.groups())
            UNIT_RANK[unit] = index
            return unit
    return 'other'


def unit_order(name):
    return (UNIT_RANK.get(name, len(UNITS)), name)


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths, problems):
    directions = {}
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            size = re.search(r'\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
            pins = {}
            for pin, pin_body in re.findall(r'\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)', body, re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
                pins[pin] = direction.group(1) if direction else 'INPUT'
            directions[name] = pins
    if not directions:
        problems.append('no MACRO in the LEF files')
    return directions, areas


def read_def(path, problems):
    text = Path(path).read_text()
    units = re.search(r'\nUNITS DISTANCE MICRONS (\d+) ;', text)
    dbu = int(units.group(1)) if units else 1
    if not units:
        problems.append(f'no UNITS in {shown(path)}')

    components = {}
    section = re.search(r'\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        problems.append(f'no COMPONENTS section in {shown(path)}')
    else:
        for entry in section.group(2).split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', match.group(3))
            location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None
            components[match.group(1).replace('\\', '')] = (match.group(2), location)
        if len(components) != int(section.group(1)):
            problems.append(f'COMPONENTS declares {section.group(1)} and holds {len(components)}')

    port_directions = {}
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if not section:
        problems.append(f'no PINS section in {shown(path)}')
    else:
        for entry in section.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+).*?\+ DIRECTION (\w+)', entry, re.S)
            if match:
                port_directions[match.group(1).replace('\\', '')] = match.group(2)

    members = {}
    net_of = {}
    section = re.search(r'\nNETS (\d+) ;(.*?)\nEND NETS', text, re.S)
    if not section:
        problems.append(f'no NETS section in {shown(path)}')
    else:
        count = 0
        for entry in section.group(2).split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            count += 1
            net = match.group(1).replace('\\', '')
            head = match.group(2).split('+')[0]
            pins = []
            for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                instance = instance.replace('\\', '')
                pin = pin.replace('\\', '')
                pins.append((instance, pin))
                net_of[instance, pin] = net
            members[net] = pins
        if count != int(section.group(1)):
            problems.append(f'NETS declares {section.group(1)} and holds {count}')
    return dbu, components, port_directions, members, net_of


# ============================================================================
# Layout
# ============================================================================

class Layout:
    def __init__(self, def_path, lef_paths):
        self.problems = []
        self.pin_directions, self.areas = read_lef(lef_paths, self.problems)
        self.dbu, self.components, self.ports, self.members, self.net_of = read_def(def_path, self.problems)

    def direction(self, instance, pin):
        if instance == 'PIN':
            # A block input drives its net, and an output is a load
            return 'OUTPUT' if self.ports.get(pin) == 'INPUT' else 'INPUT'
        master = self.components[instance][0]
        if master not in self.pin_directions:
            self.problems.append(f'{instance}: master {master} is in no LEF')
            return None
        return self.pin_directions[master].get(pin)

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None

    def is_hold(self, instance):
        return instance != 'PIN' and HOLD_NAME.match(instance) is not None

    def is_repair_buffer(self, instance):
        """Buffers that repair put between a hold cell and its load."""
        return (instance != 'PIN' and not instance.startswith('scan_')
                and REPAIR_BUFFER.match(self.master(instance) or '') is not None)

    def driver(self, net):
        drivers = [(i, p) for i, p in self.members.get(net, []) if self.direction(i, p) == 'OUTPUT']
        if len(drivers) != 1:
            self.problems.append(f'net {net}: {len(drivers)} drivers')
            return None
        return drivers[0]

    def loads(self, net):
        return [(i, p) for i, p in self.members.get(net, []) if self.direction(i, p) == 'INPUT']

    def output_net(self, instance):
        nets = [self.net_of[instance, pin] for pin, direction in self.pin_directions[self.master(instance)].items()
                if direction == 'OUTPUT' and (instance, pin) in self.net_of]
        return nets[0] if len(nets) == 1 else None

    def input_net(self, instance):
        nets = [self.net_of[instance, pin] for pin, direction in self.pin_directions[self.master(instance)].items()
                if direction == 'INPUT' and (instance, pin) in self.net_of]
        return nets[0] if len(nets) == 1 else None

    def sinks(self, hold):
        """Pins beyond every hold cell and buffer downstream of one."""
        found = []
        frontier = [hold]
        seen = set()
        while frontier:
            instance = frontier.pop()
            if instance in seen:
                continue
            seen.add(instance)
            net = self.output_net(instance)
            if net is None:
                self.problems.append(f'{instance}: no output net')
                continue
            loads = self.loads(net)
            if not loads:
                self.problems.append(f'{instance}: output net {net} has no load')
            for load in loads:
                if self.is_hold(load[0]) or self.is_repair_buffer(load[0]):
                    frontier.append(load[0])
                else:
                    found.append(load)
        return found

    def source(self, hold):
        """Pin ahead of every hold cell upstream of one, and their count."""
        instance = hold
        depth = 0
        while True:
            net = self.input_net(instance)
            if net is None:
                self.problems.append(f'{instance}: no input net')
                return None, depth
            driver = self.driver(net)
            if driver is None or not self.is_hold(driver[0]):
                return driver, depth
            instance = driver[0]
            depth += 1
            if depth > 1000:
                self.problems.append(f'{hold}: hold cells form a loop')
                return None, depth

    def clock_gate(self, instance):
        """Clock gate above a register's clock pin, or the clock root."""
        net = self.net_of.get((instance, 'CLK'))
        if net is None:
            net = self.net_of.get((instance, 'A_CLK'))
        for _ in range(64):
            if net is None:
                return '-'
            driver = self.driver(net)
            if driver is None:
                return '-'
            cell, _ = driver
            if cell == 'PIN':
                return 'ungated'
            master = self.master(cell)
            if master == CLOCK_GATE:
                return re.sub(r'\.u_cell$', '', cell)
            if not CLOCK_PASS.match(master):
                return f'{cell} ({master})'
            net = self.input_net(cell)
        self.problems.append(f'{instance}: clock path deeper than 64 cells')
        return '-'


def is_scan_sink(layout, instance, pin):
    if instance == 'PIN':
        return pin.startswith('scan_out[')
    master = layout.master(instance)
    if SCAN_FLOP.match(master or '') and pin == 'SCD':
        return True
    if instance == 'scan_lockup' and pin == 'D':
        return True
    return instance.startswith('scan_out_buffer_') and pin == 'A'


# ============================================================================
# Count
# ============================================================================

def count(def_path, lef_paths):
    layout = Layout(def_path, lef_paths)
    holds = sorted(name for name in layout.components if layout.is_hold(name))
    records = []
    for hold in holds:
        master = layout.master(hold)
        if not HOLD_MASTERS.match(master):
            layout.problems.append(f'{hold}: master {master} is no buffer or delay cell')
        sinks = layout.sinks(hold)
        if not sinks:
            layout.problems.append(f'{hold}: reaches no load')
            continue
        scan = [is_scan_sink(layout, i, p) for i, p in sinks]
        if all(scan):
            kind = 'scan stitch'
        elif not any(scan):
            kind = 'functional'
        else:
            kind = 'shared'
        units = Counter(unit_of(i) for i, _ in sinks)
        unit = units.most_common(1)[0][0]
        source, depth = layout.source(hold)
        records.append({'cell': hold, 'master': master, 'kind': kind, 'unit': unit,
                        'sinks': sinks, 'source': source, 'depth': depth})
    return layout, holds, records


def stitch_detail(layout, record):
    """Launch and capture of a scan stitch, with their gates and distance."""
    source = record['source']
    launch = source[0] if source else '-'
    capture = record['sinks'][0][0]
    distance = '-'
    here = layout.components.get(launch, (None, None))[1]
    there = layout.components.get(capture, (None, None))[1]
    if here and there:
        distance = f'{abs(here[0] - there[0]) + abs(here[1] - there[1]):.1f}'
    launch_gate = layout.clock_gate(launch) if launch in layout.components else '-'
    capture_gate = layout.clock_gate(capture) if capture in layout.components else '-'
    return launch, capture, launch_gate, capture_gate, distance


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Count hold cells by unit and by kind of net.')
    parser.add_argument('--layout', action='append', required=True, metavar='NAME=DEF',
                        help='a layout and its DEF, once for each column')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--cells', help='folder for one table a layout with a line per hold cell')
    arguments = parser.parse_args()

    columns = []
    failed = []
    for layout_argument in arguments.layout:
        name, _, path = layout_argument.partition('=')
        if not path or not Path(path).is_file():
            failed.append(f'{name}: no DEF {path or "given"}')
            continue
        layout, holds, records = count(path, arguments.lef)
        if not holds:
            layout.problems.append('no hold cells')
        table = defaultdict(Counter)
        for record in records:
            table[record['unit']][record['kind']] += 1
        for problem in layout.problems:
            failed.append(f'{name}: {problem}')
        counted = len(records)
        if counted != len(holds):
            failed.append(f'{name}: {len(holds)} hold cells, {counted} of them counted')
        columns.append((name, path, len(holds), table, layout, records))

    lines = []
    for name, path, total, _, _, _ in columns:
        lines.append(f'{name:<8} {shown(path)}')
    lines.append('')

    width = 8
    units = sorted({unit for column in columns for unit in column[3]}, key=unit_order)
    lines.append(f'{"":<24}' + ''.join(f'{column[0]:<{width * 4}}' for column in columns))
    lines.append(f'{"unit":<24}' + ''.join(f'{"scan":>{width}}{"func":>{width}}{"shared":>{width}}{"total":>{width}}'
                                           for _ in columns))

    def row(label, counts):
        return f'{label:<24}' + ''.join(
            ''.join(f'{count[kind]:>{width}}' for kind in KINDS) + f'{sum(count.values()):>{width}}'
            for count in counts)

    for unit in units:
        lines.append(row(unit, [column[3][unit] for column in columns]))
    transforms = []
    totals = []
    for column in columns:
        transform = Counter()
        total = Counter()
        for unit, unit_count in column[3].items():
            total.update(unit_count)
            if 'transform' in unit:
                transform.update(unit_count)
        transforms.append(transform)
        totals.append(total)
    lines.append(row('transforms', transforms))
    lines.append(row('total', totals))
    lines.append(f'{"hold cell area um2":<24}' + ''.join(
        f'{sum(column[4].areas.get(record["master"], 0.0) for record in column[5]):>{width * 4}.1f}'
        for column in columns))
    lines.append('')

    if arguments.cells:
        Path(arguments.cells).mkdir(parents=True, exist_ok=True)
        for name, _, _, _, layout, records in columns:
            table_path = Path(arguments.cells) / f'hold_cells_{name}.tsv'
            with open(table_path, 'w') as channel:
                channel.write('cell\tmaster\tkind\tunit\tchain depth\tsource\tsinks\t'
                              'launch gate\tcapture gate\tdistance um\n')
                for record in records:
                    source = '/'.join(record['source']) if record['source'] else '-'
                    sinks = ' '.join('/'.join(sink) for sink in record['sinks'])
                    if record['kind'] == 'scan stitch':
                        _, _, launch_gate, capture_gate, distance = stitch_detail(layout, record)
                    else:
                        launch_gate = capture_gate = distance = '-'
                    channel.write(f'{record["cell"]}\t{record["master"]}\t{record["kind"]}\t{record["unit"]}\t'
                                  f'{record["depth"]}\t{source}\t{sinks}\t{launch_gate}\t{capture_gate}\t'
                                  f'{distance}\n')
            lines.append(f'cells  {shown(table_path)}')
        lines.append('')

    for problem in failed[:50]:
        lines.append(f'FAIL  {problem}')
    if len(failed) > 50:
        lines.append(f'FAIL  and {len(failed) - 50} more')
    lines.append('verdict  ' + ('FAIL' if failed else 'PASS'))

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
