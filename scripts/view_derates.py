#!/usr/bin/env python3
# ============================================================================
# view_derates.py : sign-off's derates in every point of a timing model
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# ============================================================================
# Constraints
# ============================================================================

def sdc_statements(path):
    statements = []
    pending = ''
    for line in Path(path).read_text().splitlines():
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        line, pending = ' '.join((pending + line).split()), ''
        if line and not line.startswith('#'):
            statements.append(line)
    return statements


def names(text, kind):
    found = []
    for braced, bare in re.findall(r'\[get_' + kind + r' (?:\{([^}]*)\}|([^\s\]]+))\]', text):
        found.extend((braced or bare).split())
    return found


def read_constraints(path):
    """Derates, the clock of each port's delays, and what is timed without clock latency."""
    derates = {}
    port_clocks = {}
    unlatched_ports = set()
    unlatched_clocks = set()
    for statement in sdc_statements(path):
        command = statement.split()[0]
        if command == 'set_timing_derate':
            match = re.match(r'^set_timing_derate -(early|late)((?: -(?:cell_delay|net_delay))*) (\S+)$', statement)
            if not match:
                raise Failure(f'{path}: unread derate "{statement}"')
            side, kinds, factor = match.groups()
            for kind in kinds.split() or ['-cell_delay', '-net_delay']:
                derates[(side, kind)] = float(factor)
        elif command in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r' -clock \[get_clocks \{?(\w+)\}?\]', statement)
            ports = names(statement, 'ports')
            if not clock or len(ports) != 1:
                raise Failure(f'{path}: unread port delay "{statement[:80]}"')
            port_clocks.setdefault(ports[0], set()).add(clock.group(1))
        elif command == 'set_max_delay' and '-ignore_clock_latency' in statement:
            start = re.search(r' -from (\[get_\w+ [^\]]+\])', statement)
            end = re.search(r' -to (\[get_\w+ [^\]]+\])', statement)
            if start and start.group(1).startswith('[get_ports') and not end:
                unlatched_ports.update(names(start.group(1), 'ports'))
            elif start and end and start.group(1).startswith('[get_clocks') and end.group(1).startswith('[get_clocks'):
                for launch in names(start.group(1), 'clocks'):
                    for capture in names(end.group(1), 'clocks'):
                        unlatched_clocks.add((launch, capture))
            else:
                raise Failure(f'{path}: unread max delay "{statement[:80]}"')

    factors = {}
    for side in ('early', 'late'):
        found = {derates.get((side, kind)) for kind in ('-cell_delay', '-net_delay')}
        if len(found) != 1 or None in found:
            raise Failure(f'{path}: the {side} derate is not one factor on cells and nets')
        factors[side] = found.pop()
    if not factors['early'] <= 1.0 <= factors['late']:
        raise Failure(f'{path}: derates {factors} do not enclose 1')
    return factors, port_clocks, unlatched_ports, unlatched_clocks


# ============================================================================
# Clock arrivals
# ============================================================================

def read_arrivals(path):
    """Mean arrival of each clock by the slew at its pin and behind its port driver, and each input's longest path
    to a pin without a clock."""
    pins = {}
    drivers = {}
    unclocked = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split('\t')
        if fields[0] == 'pin' and len(fields) == 5:
            pins.setdefault(fields[1], {})[float(fields[3])] = float(fields[4])
        elif fields[0] == 'driver' and len(fields) == 6:
            cell, _, pin = fields[3].partition('/')
            drivers[fields[1]] = {'port': fields[2], 'cell': cell, 'pin': pin, 'slew': float(fields[4]),
                                  'arrival': float(fields[5])}
        elif fields[0] == 'unclocked' and len(fields) == 3:
            unclocked[fields[1]] = float(fields[2])
        else:
            raise Failure(f'{path}:{number}: unread arrival line')
    if not pins or sorted(pins) != sorted(drivers):
        raise Failure(f'{path}: clocks with slews ({sorted(pins)}) and with drivers ({sorted(drivers)}) differ')
    return pins, drivers, unclocked


def linear(points, x):
    """Value at x of a piecewise linear curve through points, extended beyond its ends."""
    xs = sorted(points)
    if len(xs) < 2:
        raise Failure('a curve of fewer than two points')
    at = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
    x0, x1 = xs[at - 1], xs[at]
    return points[x0] + (points[x1] - points[x0]) * (x - x0) / (x1 - x0)


def bilinear(index_1, index_2, table, x, y):
    rows = {value: linear(dict(zip(index_2, row)), y) for value, row in zip(index_1, table)}
    return linear(rows, x)


# ============================================================================
# Liberty
# ============================================================================

def numbers(text):
    return [float(value) for value in text.split(',')]


def read_templates(text):
    templates = {}
    for name, body in re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', text, flags=re.DOTALL):
        template = {}
        for key, word in re.findall(r'(variable_\d)\s*:\s*(\w+)\s*;', body):
            template[key] = word
        for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body):
            template[key] = numbers(values)
        templates[name] = template
    return templates


def driver_edge(liberty_files, cell, pin, slew, load):
    """Delay and output slew of a rising edge through a driving cell into a lumped load."""
    for path in liberty_files:
        text = Path(path).read_text()
        found = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
        if not found:
            continue
        templates = read_templates(text)
        start = found.end()
        body = text[start:text.find('\n  cell', start) if text.find('\n  cell', start) > 0 else len(text)]
        output = re.search(r'\n\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', body)
        if not output:
            raise Failure(f'{path}: cell {cell} has no pin {pin}')
        result = {}
        for table in ('cell_rise', 'rise_transition'):
            group = re.search(table + r'\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', body[output.end():], flags=re.DOTALL)
            if not group:
                raise Failure(f'{path}: {cell}/{pin} has no {table} table')
            template = dict(templates.get(group.group(1), {}))
            for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', group.group(2)):
                template[key] = numbers(values)
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', group.group(2).split('values', 1)[1])]
            axes = [template.get('variable_1'), template.get('variable_2')]
            if axes == ['input_net_transition', 'total_output_net_capacitance']:
                lookup = lambda capacitance: bilinear(template['index_1'], template['index_2'], rows, slew, capacitance)
            elif axes == ['total_output_net_capacitance', 'input_net_transition']:
                lookup = lambda capacitance: bilinear(template['index_1'], template['index_2'], rows, capacitance, slew)
            else:
                raise Failure(f'{path}: {cell}/{pin} {table} has axes {axes}')
            result[table] = (lookup(load), lookup(0.0))
        # The input delay holds the driver's own delay, so a driving cell adds
        # only what the load puts on it.
        return result['cell_rise'][0] - result['cell_rise'][1], result['rise_transition'][0]
    raise Failure(f'no Liberty file given holds cell {cell}')


def pin_capacitance(text, pin):
    block = re.search(r'\n    pin\("' + re.escape(pin) + r'"\)\s*\{(.*?)\n    \}', text, flags=re.DOTALL)
    value = re.search(r'rise_capacitance\s*:\s*(\S+)\s*;', block.group(1)) if block else None
    if not value:
        raise Failure(f'the model has no rise capacitance on pin {pin}')
    return float(value.group(1))


def read_tables(lines):
    """Each moved table by pin, related pin, timing type and name, with its line span."""
    tables = {}
    pin = group = None
    index = 0
    while index < len(lines):
        line = lines[index]
        named = re.match(r'^    pin\("([^"]+)"\)\s*\{', line)
        if named:
            pin = named.group(1)
        elif re.match(r'^\s*timing\(\)\s*\{', line):
            group = {'related': None, 'type': None, 'early': False}
        elif group is not None:
            related = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
            kind = re.match(r'^\s*timing_type\s*:\s*(\w+)\s*;', line)
            table = re.match(r'^\s*(\w+)\((\w+)\)\s*\{', line)
            if related:
                group['related'] = related.group(1)
            elif kind:
                group['type'] = kind.group(1)
            elif re.match(r'^\s*sdf_cond\s*:', line):
                group['early'] = True
            elif table:
                end = index + 1
                while not re.match(r'^\s*\}', lines[end]):
                    end += 1
                key = (pin, group['related'], group['type'], group['early'], table.group(1))
                if key in tables:
                    raise Failure(f'line {index + 1}: a second {key} table')
                tables[key] = {'template': table.group(2), 'start': index, 'end': end,
                               'body': ''.join(lines[index + 1:end])}
                index = end
        index += 1
    return tables


def table_values(table, templates):
    template = dict(templates.get(table['template'], {}))
    for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', table['body']):
        template[key] = numbers(values)
    body = table['body'].split('values', 1)
    if len(body) != 2:
        raise Failure(f'a {table["template"]} table without values')
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', body[1])]
    if len(rows) != len(template.get('index_1', [])) or \
       any(len(row) != len(template.get('index_2', [0])) for row in rows):
        raise Failure(f'a table does not match its template {table["template"]}')
    return template, rows


def format_value(value):
    text = f'{value:.5f}'.rstrip('0').rstrip('.')
    return '0' if text in ('-0', '') else text


# ============================================================================
# Bends between table points
# ============================================================================
# The user's timer interpolates each table linearly between its points, so
# a bend of the curve between them moves every point by what the chord can
# miss, the safe way.

def bends(xs, ys, sign, pick=min):
    """Gap on the unsafe side between a curve through the points and its chords, interval by interval, from the
    second divided differences on either side, the lesser or the greater of the two. Sign +1 asks how far a chord
    can fall below the curve (a bend down), -1 how far it can rise above it."""
    second = [2 * ((ys[k + 2] - ys[k + 1]) / (xs[k + 2] - xs[k + 1]) - (ys[k + 1] - ys[k]) / (xs[k + 1] - xs[k]))
              / (xs[k + 2] - xs[k]) for k in range(len(xs) - 2)]
    gaps = []
    for k in range(len(xs) - 1):
        near = [max(0.0, -sign * second[index]) for index in (k - 1, k) if 0 <= index < len(second)]
        gaps.append((xs[k + 1] - xs[k]) ** 2 / 8 * pick(near, default=0.0))
    return gaps


def clock_bends(points, xs, sign):
    """Gap on the unsafe side between the clock's mean arrival, sampled at the middle of each interval, and the chord
    across it. Sign +1 asks how far the chord falls below the arrival, -1 how far it rises above it."""
    gaps = []
    for k in range(len(xs) - 1):
        middle = (xs[k] + xs[k + 1]) / 2
        sampled = [arrival for slew, arrival in points.items() if abs(slew - middle) <= 1e-6]
        ends = [arrival for x in xs[k:k + 2] for slew, arrival in points.items() if abs(slew - x) <= 1e-9]
        if len(sampled) != 1 or len(ends) != 2:
            raise Failure(f'no mean clock arrival at {middle:g} ns or at the ends of that interval')
        gaps.append(max(0.0, sign * (sampled[0] - sum(ends) / 2)))
    return gaps


def interpolation_guard(template, rows, sign, clock_axis=None, clock_gaps=None):
    """At each point, the most that bilinear interpolation can miss on the unsafe side in the cells around it. Along
    the clock slew axis the gaps come from the clock's own arrival where given, elsewhere from the table's bends."""
    first, second = template['index_1'], template.get('index_2')
    if second is None:
        gaps = bends(first, [row[0] for row in rows], sign, max if clock_axis == 0 else min)
        if clock_axis == 0 and clock_gaps is not None:
            gaps = [max(gap, clock_gap) for gap, clock_gap in zip(gaps, clock_gaps)]
        return [[max(gaps[max(i - 1, 0):i + 1])] for i in range(len(first))]
    along_second = [bends(second, row, sign, max if clock_axis == 1 else min) for row in rows]
    along_first = [bends(first, [row[j] for row in rows], sign, max if clock_axis == 0 else min)
                   for j in range(len(second))]
    if clock_axis == 1 and clock_gaps is not None:
        along_second = [[max(gap, clock_gap) for gap, clock_gap in zip(gaps, clock_gaps)] for gaps in along_second]
    if clock_axis == 0 and clock_gaps is not None:
        along_first = [[max(gap, clock_gap) for gap, clock_gap in zip(gaps, clock_gaps)] for gaps in along_first]
    cells = [[max(along_second[i][j], along_second[i + 1][j]) + max(along_first[j][i], along_first[j + 1][i])
              for j in range(len(second) - 1)] for i in range(len(first) - 1)]
    return [[max(cells[a][b] for a in (i - 1, i) for b in (j - 1, j)
                 if 0 <= a < len(first) - 1 and 0 <= b < len(second) - 1)
             for j in range(len(second))] for i in range(len(first))]


# ============================================================================
# Derates
# ============================================================================
# Sign-off derates every delay of a path and counts each port budget from
# the reference register's clock arrival under the same derate: late where
# it launches, early where it captures. The model's user counts the budget
# from the mean arrival, so the arcs carry that difference too.
#   setup check   data late and capture early (written so), launch late
#   hold check    data early and capture late (written so), launch early
#   delay, late   whole arc late, capture reference late
#   delay, early  whole arc early, capture reference early
#
# The model times the clock tree from an ideal ramp at the pin, and its user
# times the driver into the pin's lumped capacitance. Behind the
# specification's driver that places the clock later than the layout does,
# by the correction named below, which moves the checks and delays that it
# would leave optimistic. It is not taken back where it would help.
#
# A path under set_max_delay -ignore_clock_latency takes its setup arcs from
# the model written with ideal clocks, since an arc against the propagated
# clock would credit it with the capture latency.

CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}

# Every point also carries a reserve on its unsafe side. The per-point
# derates and the interpolation guard left a port up to 2.9 ps optimistic
# at drivers and edges between the table points on the layout of run W2.
# With a 3 ps reserve one out*_tready setup was still 0.6 ps optimistic at
# the slowest point on release 1.4's layout (release run R6), and with 4 ps
# the compact outline's out2_tready hold was 1.1 ps optimistic at the
# strong point (run X1), where 468 um of wire lie between the pin and its
# input buffer. The reserve is 6 ps.
RESERVE = 0.006
CLOCK_AXES = ('related_pin_transition', 'input_net_transition')


class Clocks:
    def __init__(self, pins, drivers, model_text, liberty_files):
        self.pins = pins
        self.correction = {}
        self.driver_offset = {}
        for clock, driver in drivers.items():
            load = pin_capacitance(model_text, driver['port'])
            delay, slew = driver_edge(liberty_files, driver['cell'], driver['pin'], driver['slew'], load)
            at_pin = linear(pins[clock], slew)
            self.correction[clock] = delay + at_pin - driver['arrival']
            self.driver_offset[clock] = driver['arrival'] - at_pin

    def reference(self, clock, slew=None, driven=True):
        """Mean arrival at a clock pin slew, or at the slowest one, with the specified driver's delay in front
        where it is driven. A driver's delay raises the derate that a budget pays, and only a chip that keeps the
        specified driver earns it back."""
        points = self.pins[clock]
        driver = max(self.driver_offset[clock], 0.0) if driven else 0.0
        if slew is None:
            return max(points.values()) + driver
        for known, arrival in points.items():
            if abs(known - slew) <= 1e-9:
                return arrival + driver
        raise Failure(f'no mean arrival of clock {clock} at a slew of {slew:g} ns')


def move_table(key, template, rows, clocks, derates, facts):
    pin, clock, timing_type, early_group, name = key
    port_clocks, unlatched_ports, unlatched_clocks = facts
    if clock not in clocks.pins:
        raise Failure(f'{pin}: arc related to {clock}, which has no mean arrival')
    early, late = derates['early'], derates['late']
    correction = clocks.correction[clock]
    own = port_clocks.get(pin, set()) == {clock}
    unlatched = pin in unlatched_ports or any((launch, clock) in unlatched_clocks
                                              for launch in port_clocks.get(pin, set()))
    axes = [template.get('variable_1'), template.get('variable_2')]
    axis = next((index for index, variable in enumerate(axes) if variable in CLOCK_AXES), None)
    if axis is None:
        raise Failure(f'{pin}: {name} table has no clock slew axis ({axes})')

    # The clock term of a check or delay bends as the clock tree answers the
    # pin slew, which the clock's own arrival between the table's slews
    # shows. Setup and early delays hold it early, the others late.
    sign = -1 if early_group else 1
    held_early = timing_type == 'setup_rising' or early_group
    clock_gaps = None
    if not unlatched:
        factor = early if held_early else late
        clock_gaps = [factor * gap for gap in clock_bends(clocks.pins[clock], template[f'index_{axis + 1}'],
                                                          -1 if held_early else 1)]
    guard = interpolation_guard(template, rows, sign, axis, clock_gaps)

    driven = timing_type in CHECKS
    moved = []
    for row_index, row in enumerate(rows):
        values = []
        for column_index, value in enumerate(row):
            value += sign * (guard[row_index][column_index] + RESERVE)
            slew = template[f'index_{axis + 1}'][row_index if axis == 0 else column_index]
            if own and not unlatched:
                reference = clocks.reference(clock, slew, driven)
            else:
                reference = max(clocks.reference(launch, None, driven) for launch in port_clocks.get(pin, {clock}))
            if timing_type == 'setup_rising':
                value += (late - 1.0) * reference + (0.0 if unlatched else max(correction, 0.0))
            elif timing_type == 'hold_rising':
                value += (1.0 - early) * reference + max(-correction, 0.0)
            elif not early_group:
                value = value * late - ((late - 1.0) * reference if own else 0.0) + max(-correction, 0.0)
            else:
                value = value * early + ((1.0 - early) * reference if own else 0.0) - max(correction, 0.0)
            values.append(value)
        moved.append(values)
    return moved


def floor_table(template, rows, delay):
    """A setup table raised, one clock slew at a time, until its point at the least data slew covers a path to a
    pin without a clock, which needs no setup time."""
    axes = [template.get('variable_1'), template.get('variable_2')]
    if 'constrained_pin_transition' not in axes:
        raise Failure(f'a setup table without a data slew axis ({axes})')
    data = axes.index('constrained_pin_transition')
    slews = template[f'index_{data + 1}']
    least = slews.index(min(slews))
    if data == 1:
        return [[value + max(0.0, delay - row[least]) for value in row] for row in rows]
    lifts = [max(0.0, delay - value) for value in rows[least]]
    return [[value + lift for value, lift in zip(row, lifts)] for row in rows]


def write_table(lines, table, template, rows, with_indices):
    indent = re.match(r'^(\s*)', lines[table['start']]).group(1)
    text = []
    if with_indices:
        for key in ('index_1', 'index_2'):
            if key in template:
                text.append(f'{indent}  {key}("' + ','.join(format_value(value) for value in template[key]) + '");\n')
    text.append(' values(' + ',\\\n '.join('"' + ','.join(format_value(value) for value in row) + '"'
                                         for row in rows) + ');\n')
    return text


def derate_model(model_path, ideal_path, constraints, arrivals, liberty_files):
    derates, port_clocks, unlatched_ports, unlatched_clocks = read_constraints(constraints)
    pins, drivers, unclocked = read_arrivals(arrivals)
    model_text = Path(model_path).read_text()
    ideal_text = Path(ideal_path).read_text()
    lines = model_text.splitlines(keepends=True)
    templates = read_templates(model_text)
    ideal_templates = read_templates(ideal_text)
    ideal_tables = read_tables(ideal_text.splitlines(keepends=True))
    clocks = Clocks(pins, drivers, model_text, liberty_files)
    facts = (port_clocks, unlatched_ports, unlatched_clocks)

    replaced = {}
    floored = set()
    counts = {'setup': 0, 'hold': 0, 'late': 0, 'early': 0, 'unlatched': 0}
    for key, table in read_tables(lines).items():
        pin, clock, timing_type, early_group, name = key
        if timing_type in CHECKS and name in ('rise_constraint', 'fall_constraint'):
            counts[CHECKS[timing_type]] += 1
        elif timing_type == 'rising_edge' and name in ('cell_rise', 'cell_fall'):
            counts['early' if early_group else 'late'] += 1
        elif timing_type in ('rising_edge', 'min_pulse_width', 'minimum_period', 'min_clock_tree_path',
                             'max_clock_tree_path') or name.endswith('_transition'):
            continue
        else:
            raise Failure(f'{pin}: {timing_type} {name} tables are not derated here')

        template, rows = table_values(table, templates)
        with_indices = False
        unlatched = pin in unlatched_ports or any((launch, clock) in unlatched_clocks
                                                  for launch in port_clocks.get(pin, set()))
        if timing_type == 'setup_rising' and unlatched:
            if key not in ideal_tables:
                raise Failure(f'the model with ideal clocks has no {key} table')
            ideal_template, rows = table_values(ideal_tables[key], ideal_templates)
            if [ideal_template.get(f'variable_{axis}') for axis in (1, 2)] != \
               [template.get(f'variable_{axis}') for axis in (1, 2)]:
                raise Failure(f'{pin}: the ideal-clock {name} table has other axes')
            with_indices = ideal_template.get('index_1') != template.get('index_1') or \
                ideal_template.get('index_2') != template.get('index_2')
            template = ideal_template
            counts['unlatched'] += 1
            if pin in unclocked:
                rows = floor_table(template, rows, unclocked[pin])
                floored.add(pin)
        rows = move_table(key, template, rows, clocks, derates, facts)
        replaced[table['start']] = (table['end'], write_table(lines, table, template, rows, with_indices))

    if not counts['setup'] or not counts['hold'] or counts['late'] != counts['early']:
        raise Failure(f'unexpected arcs: {counts}')
    if set(unclocked) - floored:
        raise Failure(f'{sorted(set(unclocked) - floored)[0]} has a path to a pin without a clock and no setup arc '
                      f'timed without clock latency to hold it')
    output = []
    index = 0
    while index < len(lines):
        output.append(lines[index])
        if index in replaced:
            end, text = replaced[index]
            output.extend(text)
            output.append(lines[end])
            index = end
        index += 1
    corrections = ', '.join(f'{clock} {value * 1000:+.1f} ps' for clock, value in sorted(clocks.correction.items()))
    note = (f'/* Finished by scripts/view_derates.py: early derate {derates["early"]:g}, late {derates["late"]:g}, '
            f'on every arc and on the mean clock arrival; clock pin corrections behind the specified drivers: '
            f'{corrections}. */\n')
    output.insert(1, note)
    return ''.join(output), counts, clocks


def main():
    parser = argparse.ArgumentParser(description="Put sign-off's derates into every point of a timing model.")
    parser.add_argument('model', help='timing model as written with propagated clocks')
    parser.add_argument('output')
    parser.add_argument('--ideal', required=True, help='the same model written with ideal clocks')
    parser.add_argument('--sdc', required=True, help='constraints that the models were written from')
    parser.add_argument('--arrivals', required=True, help='mean clock arrivals by clock pin slew and behind drivers')
    parser.add_argument('--liberty', nargs='+', required=True, help="the corner's cell Liberty, for the drivers")
    args = parser.parse_args()

    try:
        text, counts, clocks = derate_model(args.model, args.ideal, args.sdc, args.arrivals, args.liberty)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f'view_derates: {failure}', file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f'{args.output}: {counts["setup"]} setup tables ({counts["unlatched"]} without clock latency), '
          f'{counts["hold"]} hold, {counts["late"]} late and {counts["early"]} early delay tables')
    for clock in sorted(clocks.correction):
        print(f'  {clock}: pin correction {clocks.correction[clock] * 1000:+.1f} ps, '
              f'driver {clocks.driver_offset[clock] * 1000:+.1f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
