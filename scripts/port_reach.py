#!/usr/bin/env python3
# ============================================================================
# port_reach.py : stream pins against their boundary registers
# ============================================================================
"""Measure how far every stream port lies from its boundary registers.

An input port's registers are those that its fan-out cone reaches through
combinational cells and buffers, and an output port's are those of its
fan-in cone. The register reach is the Manhattan distance from the pin's
placed point to the centre of the farthest of them. The pin wire is the
distance from the pin to the farthest cell on the pin's own net, the wire
that the neighbour drives, or that faces its load, with no cell of the
block between. Either beyond its limit fails the port.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from checkout_path import shown

# Register reach by stepping, set by the setup budget of the tightest stream
# port path at the stepping's fastest grade, with the specification section
# that derives it. The timing models' hold at the fast corner sets the pin
# wire, whatever the period.
REGISTER_REACH_UM = {'b0': (1100.0, '19.5'), 'c0': (1100.0, '19.5'), 'c1': (400.0, '20.1')}
PIN_WIRE_UM = 400.0

STREAM_PORT = re.compile(r'^(in|out)(\d+)_(tdata|tvalid|tready)(?:\[(\d+)\])?$')
STREAM_BITS = {'tdata': 32, 'tvalid': 1, 'tready': 1}
# Ports that the block drives
DRIVEN = {('in', 'tready'), ('out', 'tdata'), ('out', 'tvalid')}

# LEF classes that carry no logic
NOT_LOGIC = {'CORE WELLTAP', 'CORE SPACER', 'CORE ANTENNACELL', 'ENDCAP', 'COVER'}
CONE_DEPTH = 64


# ============================================================================
# Readers
# ============================================================================

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r'\nUNITS DISTANCE MICRONS (\d+) ;', text)
    if not units:
        sys.exit(f'port_reach: no UNITS in {path}')
    dbu = int(units.group(1))

    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        sys.exit(f'port_reach: no COMPONENTS in {path}')
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[match.group(1).replace('\\', '')] = (match.group(2), location)

    pins = {}
    section = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if not section:
        sys.exit(f'port_reach: no PINS in {path}')
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+\+ NET (\S+)(.*)', entry, re.S)
        if not match:
            continue
        rect = re.search(r'\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', match.group(3))
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', match.group(3))
        point = None
        if rect and place:
            point = (int(place.group(1)) + (int(rect.group(1)) + int(rect.group(3))) // 2,
                     int(place.group(2)) + (int(rect.group(2)) + int(rect.group(4))) // 2)
        pins[match.group(1).replace('\\', '')] = (match.group(2).replace('\\', ''), point)

    members = defaultdict(list)
    net_of = {}
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        sys.exit(f'port_reach: no NETS in {path}')
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        net = match.group(1).replace('\\', '')
        head = match.group(2).split('+')[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            instance = instance.replace('\\', '')
            members[net].append((instance, pin))
            net_of[instance, pin] = net
    return dbu, components, pins, members, net_of


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
            size = re.search(r'\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            kind = re.search(r'\n\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;', body)
            directions = {}
            for pin, pin_body in re.findall(r'\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b', body, re.S):
                direction = re.search(r'DIRECTION\s+(\w+)', pin_body)
                use = re.search(r'USE\s+(\w+)', pin_body)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                directions[pin] = direction.group(1) if direction else 'INPUT'
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), ' '.join(kind.group(1).split()),
                                 directions)
    return masters


def read_sequential(paths):
    """Cells of the Liberty files that hold state: flops, latches and clock gates."""
    sequential = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) \
                    or 'clock_gating_integrated_cell' in body:
                sequential.add(name)
    return sequential


# ============================================================================
# Cones
# ============================================================================

class Layout:
    def __init__(self, def_path, lef_paths, liberty_paths):
        self.dbu, self.components, self.pins, self.members, self.net_of = read_def(def_path)
        self.masters = read_lef(lef_paths)
        self.sequential = read_sequential(liberty_paths)
        self.problems = []

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            self.problems.append(f'{instance}: master {name} is in no LEF')
            return None
        return self.masters[name]

    def is_register(self, instance):
        master = self.master(instance)
        return master is not None and (master[2] == 'BLOCK' or self.components[instance][0] in self.sequential)

    def centre(self, instance):
        master, location = self.components[instance][0], self.components[instance][1]
        if location is None:
            self.problems.append(f'{instance}: not placed')
            return None
        width, height = self.masters[master][0], self.masters[master][1]
        if location[2] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (location[0] / self.dbu + width / 2, location[1] / self.dbu + height / 2)

    def pins_of(self, instance, direction):
        master = self.master(instance)
        if master is None:
            return []
        return [pin for pin, pin_direction in master[3].items() if pin_direction == direction]

    def fan_out(self, net):
        """Registers and their pins that a net reaches through logic."""
        reached = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if depth > CONE_DEPTH:
                self.problems.append(f'net {net}: cone deeper than {CONE_DEPTH} cells')
                continue
            for instance, pin in self.members.get(net, []):
                if instance == 'PIN':
                    continue
                master = self.master(instance)
                if master is None or master[2] in NOT_LOGIC or master[3].get(pin) != 'INPUT':
                    continue
                if self.is_register(instance):
                    reached.add((instance, pin))
                    continue
                for output in self.pins_of(instance, 'OUTPUT'):
                    if (instance, output) in self.net_of:
                        frontier.append((self.net_of[instance, output], depth + 1))
        return reached

    def fan_in(self, net):
        """Registers and their pins that drive a net through logic."""
        reached = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if depth > CONE_DEPTH:
                self.problems.append(f'net {net}: cone deeper than {CONE_DEPTH} cells')
                continue
            drivers = [(instance, pin) for instance, pin in self.members.get(net, [])
                       if instance != 'PIN' and self.master(instance) is not None
                       and self.master(instance)[3].get(pin) == 'OUTPUT']
            if not drivers:
                if not any(instance == 'PIN' for instance, _ in self.members.get(net, [])):
                    self.problems.append(f'net {net}: no driver')
                continue
            for instance, pin in drivers:
                if self.is_register(instance):
                    reached.add((instance, pin))
                    continue
                for source in self.pins_of(instance, 'INPUT'):
                    if (instance, source) in self.net_of:
                        frontier.append((self.net_of[instance, source], depth + 1))
        return reached


# ============================================================================
# Check
# ============================================================================

def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def measure(layout):
    """One row per stream port: its pin, registers and distances."""
    ports = {}
    for name, (net, point) in layout.pins.items():
        match = STREAM_PORT.match(name)
        if match:
            ports[name] = (match, net, point)

    streams = sorted({int(match.group(2)) for match, _, _ in ports.values()})
    expected = []
    for stream in streams:
        for side in ('in', 'out'):
            for kind, bits in STREAM_BITS.items():
                expected += [f'{side}{stream}_{kind}[{bit}]' for bit in range(bits)] if bits > 1 \
                    else [f'{side}{stream}_{kind}']
    missing = [name for name in expected if name not in ports]
    if not streams:
        layout.problems.append('no stream port among the pins')
    if missing:
        layout.problems.append(f'{len(missing)} stream ports missing: {" ".join(missing[:8])}')

    rows = []
    for name in expected:
        if name not in ports:
            continue
        match, net, point = ports[name]
        side, stream, kind = match.group(1), int(match.group(2)), match.group(3)
        driven = (side, kind) in DRIVEN
        if point is None:
            layout.problems.append(f'{name}: pin not placed')
            continue
        pin_point = (point[0] / layout.dbu, point[1] / layout.dbu)
        registers = layout.fan_in(net) if driven else layout.fan_out(net)
        if not registers:
            layout.problems.append(f'{name}: no register in its {"fan-in" if driven else "fan-out"} cone')
            continue

        reach = []
        for instance, pin in registers:
            centre = layout.centre(instance)
            if centre is not None:
                reach.append((distance(pin_point, centre), instance, pin))
        if not reach:
            continue
        reach.sort()

        wire = []
        for instance, pin in layout.members.get(net, []):
            if instance == 'PIN' or layout.master(instance) is None or layout.master(instance)[2] in NOT_LOGIC:
                continue
            centre = layout.centre(instance)
            if centre is not None:
                wire.append((distance(pin_point, centre), instance))
        wire.sort()

        rows.append({'port': name, 'stream': stream, 'side': side, 'direction': 'output' if driven else 'input',
                     'registers': len(reach), 'nearest': reach[0], 'farthest': reach[-1],
                     'wire': wire[-1] if wire else (0.0, '-')})
    return rows


def report_lines(rows, layout, def_path, stepping):
    register_limit, section = REGISTER_REACH_UM[stepping]
    lines = [f'port reach of {shown(def_path)}',
             f'limits of stepping {stepping.upper()}: register {register_limit:.0f} um (specification section '
             f'{section}), pin wire {PIN_WIRE_UM:.0f} um (section 19.5)',
             '']

    # Worst of each stream interface and direction
    lines.append('Worst port of each stream interface and direction')
    header = f'{"stream":<7} {"interface":<10} {"direction":<10} {"ports":>5} {"register um":>11} {"pin wire um":>11}  ' \
             f'{"port":<16} farthest register'
    lines += [header, '-' * len(header)]
    groups = defaultdict(list)
    for row in rows:
        groups[row['stream'], row['side'], row['direction']].append(row)
    for (stream, side, direction), members in sorted(groups.items()):
        worst = max(members, key=lambda row: row['farthest'][0])
        wire = max(row['wire'][0] for row in members)
        lines.append(f'{stream:<7} {side:<10} {direction:<10} {len(members):>5} {worst["farthest"][0]:>11.1f} '
                     f'{wire:>11.1f}  {worst["port"]:<16} {worst["farthest"][1]}/{worst["farthest"][2]}')
    lines.append('')

    # Every port
    lines.append('Every stream port: registers in its cone, nearest and farthest register, pin wire and its cell')
    header = f'{"port":<16} {"registers":>9} {"nearest um":>10} {"farthest um":>11} {"pin wire um":>11}  ' \
             f'{"farthest register":<56} pin wire cell'
    lines += [header, '-' * len(header)]
    for row in rows:
        register = f'{row["farthest"][1]}/{row["farthest"][2]}'
        lines.append(f'{row["port"]:<16} {row["registers"]:>9} {row["nearest"][0]:>10.1f} {row["farthest"][0]:>11.1f} '
                     f'{row["wire"][0]:>11.1f}  {register:<56} {row["wire"][1]}')
    lines.append('')

    failures = [f'FAIL  {row["port"]}: register {row["farthest"][1]}/{row["farthest"][2]} at '
                f'{row["farthest"][0]:.1f} um, beyond {register_limit:.0f} um'
                for row in rows if row['farthest'][0] > register_limit]
    failures += [f'FAIL  {row["port"]}: pin wire to {row["wire"][1]} {row["wire"][0]:.1f} um, beyond {PIN_WIRE_UM:.0f} um'
                 for row in rows if row['wire'][0] > PIN_WIRE_UM]
    failures += [f'FAIL  {problem}' for problem in dict.fromkeys(layout.problems)]
    lines += failures
    if rows:
        register = max(rows, key=lambda row: row['farthest'][0])
        wire = max(rows, key=lambda row: row['wire'][0])
        lines.append(f'worst register {register["port"]} at {register["farthest"][0]:.1f} um, '
                     f'worst pin wire {wire["port"]} at {wire["wire"][0]:.1f} um, '
                     f'{sum(row["farthest"][0] > register_limit or row["wire"][0] > PIN_WIRE_UM for row in rows)} '
                     f'of {len(rows)} ports beyond a limit')
    failed = bool(failures) or not rows
    lines.append(f'port reach: {"FAIL" if failed else "PASS"}')
    return lines, failed


def plant(layout, rows, port, kind, def_path):
    """Cell to move for a planted fault, and the die corner farthest from the pin."""
    row = next((row for row in rows if row['port'] == port), None)
    die = re.search(r'\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', Path(def_path).read_text())
    if row is None or not die:
        sys.exit(f'port_reach: {port} has no row, or the DEF no DIEAREA')
    instance = row['farthest'][1] if kind == 'register' else row['wire'][1]
    point = layout.pins[port][1]
    low = (int(die.group(1)), int(die.group(2)))
    high = (int(die.group(3)), int(die.group(4)))
    corner = max([(x, y) for x in (low[0], high[0]) for y in (low[1], high[1])],
                 key=lambda corner: distance(point, corner))

    # 20 um inside the die, on the 0.48 um site and 3.78 um row grid
    inset = 20 * layout.dbu
    x = corner[0] + inset if corner[0] == low[0] else corner[0] - inset
    y = corner[1] + inset if corner[1] == low[1] else corner[1] - inset
    x -= x % 480
    y -= y % 3780
    escaped = re.sub(r'([\[\]])', r'\\\1', instance)
    return f'{escaped} {x} {y}'


def main():
    parser = argparse.ArgumentParser(description='Distance from every stream pin to its boundary registers.')
    parser.add_argument('--def', dest='def_path', required=True, help='placed or final DEF')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True, help='Liberty that names the sequential cells')
    parser.add_argument('--report', required=True)
    parser.add_argument('--stepping', required=True, choices=sorted(REGISTER_REACH_UM),
                        help='stepping whose register reach applies')
    parser.add_argument('--plant', nargs=2, metavar=('PORT', 'KIND'),
                        help='print the farthest register (KIND register) or pin wire cell (KIND wire) of PORT, '
                             'as the DEF names it, and the die corner farthest from its pin in DEF units')
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path, arguments.lef, arguments.liberty)
    rows = measure(layout)
    lines, failed = report_lines(rows, layout, arguments.def_path, arguments.stepping)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text('\n'.join(lines) + '\n')

    if arguments.plant:
        port, kind = arguments.plant
        if kind not in ('register', 'wire'):
            sys.exit(f'port_reach: plant kind {kind} is neither register nor wire')
        print(plant(layout, rows, port, kind, arguments.def_path))
        return 0

    print('\n'.join(lines[:4 + len({(row['stream'], row['side'], row['direction']) for row in rows}) + 2]))
    print('\n'.join(line for line in lines if line.startswith(('FAIL', 'worst', 'port reach:'))))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
