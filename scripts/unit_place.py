#!/usr/bin/env python3
# ============================================================================
# unit_place.py : control units against their places in the strip
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_placement  # noqa: E402
from checkout_path import shown  # noqa: E402

ROUTING_MACRO = 'u_routing_stage.u_routing_buffer.u_sram'
PLACES = re.compile(r'^(buffer|middle|west|slice\{s\})$')
SLICES = range(4)
LANES = range(2)
FILLER = re.compile(r'^sg13g2_(fill|decap)_|tap', re.IGNORECASE)


class CheckError(Exception):
    pass


# ============================================================================
# Tables
# ============================================================================

def read_rules(path, copies):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read unit table {path}: {error.strerror}')
    rules, skipped = [], []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'zone':
            continue
        if words[0] not in ('unit', 'copy') or len(words) != 7 or not PLACES.match(words[2]) \
                or words[5] not in ('yes', 'no'):
            raise CheckError(f'{path}:{number}: unread line: {line.strip()}')
        try:
            fill, limit = float(words[3]), float(words[4])
        except ValueError:
            raise CheckError(f'{path}:{number}: unread line: {line.strip()}')
        if not 0 < fill <= 1:
            raise CheckError(f'{path}:{number}: fill {words[3]} is not a share')
        if words[0] == 'copy' and copies == 'skip':
            skipped.append(words[1])
            continue
        slices = SLICES if '{s}' in line else [None]
        lanes = LANES if '{c}' in line else [None]
        for slice_number in slices:
            for lane in lanes:
                def expand(text):
                    return text.replace('{s}', str(slice_number)).replace('{c}', str(lane))
                rules.append({'rule': words[0], 'unit': expand(words[1]), 'place': expand(words[2]),
                              'limit': limit, 'pattern': expand(words[6]),
                              'match': re.compile('^' + re.escape(expand(words[6])).replace(r'\*', '.*') + '$')})
    if not rules:
        raise CheckError(f'{path}: no unit rule')
    return rules, skipped


def read_columns(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f'cannot read outline table {path}: {error.strerror}')
    columns = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == 'column':
            columns[words[1]] = (float(words[2]), float(words[3]))
    for slice_number in SLICES:
        if f'slice{slice_number}' not in columns:
            raise CheckError(f'{path}: no column slice{slice_number}')
    return columns


# ============================================================================
# Measures
# ============================================================================

def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(share * len(ordered))) - 1)]


def cell_centre(component, masters):
    master = masters[component['master']]
    return component['x'] + master['width'] / 2.0, component['y'] + master['height'] / 2.0


def measure(design, masters, rules, columns):
    components = design['components']
    missing = sorted({component['master'] for component in components.values()
                      if component['master'] not in masters})
    if missing:
        raise CheckError(f'masters not in the LEF: {" ".join(missing[:5])}')
    if ROUTING_MACRO not in components:
        raise CheckError(f'no routing buffer macro {ROUTING_MACRO}')
    lx, ly, ux, uy = unit_placement.core_box(design)
    middle = (lx + ux) / 2.0

    # The buffer's pins face the logic band, on the edge away from the core's
    buffer = components[ROUTING_MACRO]
    size = masters[buffer['master']]
    pin_x = buffer['x'] + size['width'] / 2.0
    below_middle = buffer['y'] + size['height'] / 2.0 < (ly + uy) / 2.0
    pin_y = buffer['y'] + size['height'] if below_middle else buffer['y']

    cells = {rule['unit']: [] for rule in rules}
    for name, component in components.items():
        master = masters[component['master']]
        if master['block'] or FILLER.search(component['master']):
            continue
        plain = unit_placement.unescape(name)
        for rule in rules:
            if rule['match'].match(plain):
                cells[rule['unit']].append(cell_centre(component, masters))
                break

    results = []
    for rule in rules:
        centres = cells[rule['unit']]
        place = rule['place']
        result = {'rule': rule, 'cells': len(centres)}
        results.append(result)
        if not centres:
            result.update(passed=False, text=f"no cell matches {rule['pattern']}")
            continue
        centroid = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        result['centroid'] = centroid
        if place == 'buffer':
            value = percentile([abs(x - pin_x) + abs(y - pin_y) for x, y in centres], 0.9)
            result.update(value=value, passed=value <= rule['limit'],
                          text=f"90th percentile {value:.1f} um from the routing buffer's pin edge at "
                               f"({pin_x:.1f}, {pin_y:.1f}) (limit {rule['limit']:.0f} um)")
        elif place == 'middle':
            value = abs(centroid[0] - middle)
            result.update(value=value, passed=value <= rule['limit'],
                          text=f"centroid {value:.1f} um from the strip's middle at x {middle:.1f} "
                               f"(limit {rule['limit']:.0f} um)")
        elif place == 'west':
            value = percentile([x - lx for x, _ in centres], 0.9)
            result.update(value=value, passed=value <= rule['limit'],
                          text=f"90th percentile {value:.1f} um from the west core edge "
                               f"(limit {rule['limit']:.0f} um)")
        else:
            low, high = columns[place]
            inside = sum(1 for x, _ in centres if low <= x < high)
            value = 100.0 * inside / len(centres)
            result.update(value=value, passed=value >= rule['limit'],
                          text=f"{value:.1f} % in {place} ({low:.2f} to {high:.2f} um, "
                               f"at least {rule['limit']:.0f} %)")
    return results


# ============================================================================
# Planted fault
# ============================================================================

def plant(def_path, design, masters, rules, unit, columns, out_path):
    # The unit's cells keep their pattern, shifted by one slice width east,
    # or west from slice 3 and the east half
    rule = next((rule for rule in rules if rule['unit'] == unit), None)
    if rule is None:
        raise CheckError(f'no rule for unit {unit}')
    lx, _, ux, _ = unit_placement.core_box(design)
    low, high = columns['slice0']
    shift = high - low
    names = [name for name, component in design['components'].items()
             if not masters[component['master']]['block']
             and rule['match'].match(unit_placement.unescape(name))
             and next(r for r in rules if r['match'].match(unit_placement.unescape(name))) is rule]
    if not names:
        raise CheckError(f'no cell of unit {unit} to move')
    mean_x = sum(design['components'][name]['x'] for name in names) / len(names)
    if mean_x + shift > ux or mean_x > (lx + ux) / 2.0:
        shift = -shift
    units = design['units']
    wanted = set(names)
    placed = re.compile(r'^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))')
    moved = 0
    text = []
    for line in Path(def_path).read_text().splitlines(keepends=True):
        found = placed.match(line)
        if found and found.group(2) in wanted:
            line = f'{found.group(1)}{int(found.group(3)) + round(shift * units)}{found.group(4)}' + \
                   line[found.end():]
            moved += 1
        text.append(line)
    if moved != len(names):
        raise CheckError(f'{moved} of {len(names)} cells of {unit} found on one line each')
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    Path(out_path).write_text(''.join(text))
    return moved, shift


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Control units of the strip against their places.')
    parser.add_argument('--def', dest='def_path', required=True, help='placed or final DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--table', required=True, help="the outline's unit table")
    parser.add_argument('--outline', required=True, help="the outline's die and column table")
    parser.add_argument('--copies', choices=('check', 'skip'), required=True,
                        help='skip leaves out the copy rules, for a netlist without copies')
    parser.add_argument('--report', help='report to write')
    parser.add_argument('--plant', nargs=2, metavar=('UNIT', 'DEF'),
                        help="write a copy of the DEF with the unit's cells moved one slice")
    arguments = parser.parse_args()

    def named(path):
        try:
            return shown(path)
        except ValueError:
            return path

    lines = [f'layout   {named(arguments.def_path)}', f'table    {named(arguments.table)}']
    status = 0
    try:
        masters = unit_placement.read_lef(arguments.lef)
        rules, skipped = read_rules(arguments.table, arguments.copies)
        columns = read_columns(arguments.outline)
        design = unit_placement.read_def(arguments.def_path)
        if arguments.plant:
            moved, shift = plant(arguments.def_path, design, masters, rules, arguments.plant[0], columns,
                                 arguments.plant[1])
            print(f'unit_place: {moved} cells of {arguments.plant[0]} moved {shift:+.2f} um in {arguments.plant[1]}')
            return 0
        results = measure(design, masters, rules, columns)
    except (CheckError, unit_placement.DefError) as error:
        lines.append(f'FAIL  {error}')
        results, skipped, status = [], [], 1
    except SystemExit as error:
        lines.append(f'FAIL  {error}')
        results, skipped, status = [], [], 1

    for unit in skipped:
        lines.append(f'SKIP  {unit}: copy rule left out by UNIT_COPIES=skip')
    for result in results:
        rule = result['rule']
        verdict = 'PASS' if result['passed'] else 'FAIL'
        status |= not result['passed']
        lines.append(f"{verdict}  {rule['unit']}: {result['text']}, {result['cells']} cells")
    lines.append('')
    lines.append(f"{'unit':<12} {'place':<8} {'cells':>6} {'centroid um':>16} {'figure':>8} {'limit':>7}")
    for result in results:
        rule = result['rule']
        centroid = result.get('centroid')
        lines.append(f"{rule['unit']:<12} {rule['place']:<8} {result['cells']:>6} "
                     f"{f'{centroid[0]:.1f}, {centroid[1]:.1f}' if centroid else '-':>16} "
                     f"{result['value'] if 'value' in result else float('nan'):>8.1f} {rule['limit']:>7.0f}")
    lines.append('')
    lines.append(f"verdict  {'FAIL' if status else 'PASS'}{', copies skipped' if skipped else ''}")

    text = '\n'.join(lines) + '\n'
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print(text, end='')
    return status


if __name__ == '__main__':
    sys.exit(main())
