# ============================================================================
# route_log.py : laypnr's global-route log and congestion reports
# ============================================================================
import re
from pathlib import Path

RESOURCES = re.compile(r'^(\w+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$')
CONGESTION = re.compile(r'^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$')
FIRST_OVERFLOW = re.compile(r'^\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges')
EXTRA_ITERATION = re.compile(r'^\[INFO GRT-0102\] Start extra iteration (\d+)/(\d+)$')
TIGHTEST = re.compile(r'^\[INFO GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: '
                      r'(\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%\.$')
WIRE = re.compile(r'^\[INFO GRT-0018\] Total wirelength: (\d+) um$')
NETS = re.compile(r'^\[INFO GRT-0014\] Routed nets: (\d+)$')
WRITTEN = re.compile(r'^wrote (\S+/)?(congestion[\w-]*\.rpt) ')
# Reports of every few extra iterations of the first route
ITERATION_REPORT = re.compile(r'^congestion-\d+\.rpt$')
GCELL = re.compile(r'violation type: (Horizontal|Vertical) congestion\s*\n\s*srcs:(.*)\n'
                   r'\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n'
                   r'\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)')


EDGES_OVER = re.compile(r'^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks')


class LogError(Exception):
    pass


def read(path):
    """Routing resources, the final congestion table, the tightest area and
    the congestion reports of the route and its repairs in the order
    written. A section that is missing or a line of a table that is not
    read raises LogError."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LogError(f'cannot read {path}: {error.strerror}')

    found = {'resources': [], 'layers': [], 'total': None, 'first_overflow': None, 'iterations': 0,
             'tightest': None, 'wire_um': None, 'nets': None, 'reports': [], 'edges_over': 0}
    number = 0

    def table(start, pattern, name):
        # Rows between the two rules under a heading
        nonlocal number
        rules = 0
        rows = []
        while number < len(lines):
            line = lines[number].strip()
            number += 1
            if set(line) == {'-'}:
                rules += 1
                if rules == 2 and name != 'congestion':
                    return rows
                continue
            if rules == 0:
                continue
            if rules == 2 and name == 'congestion':
                total = re.match(r'^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$', line)
                if not total:
                    raise LogError(f'{path}:{number}: no Total line under the congestion table')
                return rows, total.groups()
            match = pattern.match(line)
            if not match:
                raise LogError(f'{path}:{number}: unread line of the {name} table: {line[:80]}')
            rows.append(match.groups())
        raise LogError(f'{path}:{start}: the {name} table does not end')

    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if line.startswith('[INFO GRT-0053] Routing resources analysis') and not found['resources']:
            found['resources'] = [{'layer': layer, 'direction': direction, 'original': int(original),
                                   'derated': int(derated), 'reduction_pct': float(reduction)}
                                  for layer, direction, original, derated, reduction
                                  in table(number, RESOURCES, 'routing resources')]
        elif line.startswith('[INFO GRT-0096] Final congestion report') and not found['layers']:
            rows, total = table(number, CONGESTION, 'congestion')
            found['layers'] = [{'layer': layer, 'resource': int(resource), 'demand': int(demand),
                                'usage_pct': float(usage), 'overflow_h': int(horizontal),
                                'overflow_v': int(vertical), 'overflow': int(overflow)}
                               for layer, resource, demand, usage, horizontal, vertical, overflow in rows]
            found['total'] = {'resource': int(total[0]), 'demand': int(total[1]), 'usage_pct': float(total[2]),
                              'overflow_h': int(total[3]), 'overflow_v': int(total[4]), 'overflow': int(total[5])}
        elif match := FIRST_OVERFLOW.match(line):
            if found['first_overflow'] is None:
                found['first_overflow'] = {'tracks': int(match.group(1)), 'edges': int(match.group(2))}
        elif match := EXTRA_ITERATION.match(line):
            if not found['layers']:
                found['iterations'] = int(match.group(1))
        elif line.startswith('[INFO GRT-9011]'):
            match = TIGHTEST.match(line)
            if not match:
                raise LogError(f'{path}:{number}: unread tightest-area line: {line[:80]}')
            if found['tightest'] is None:
                box = [float(value) for value in match.groups()[:4]]
                found['tightest'] = {'box_um': box, 'fill_pct': int(match.group(5)),
                                     'above_pct': float(match.group(6))}
        elif line.startswith('[INFO GRT-9010]'):
            match = EDGES_OVER.match(line)
            if not match:
                raise LogError(f'{path}:{number}: unread line of edges over capacity: {line[:80]}')
            found['edges_over'] += int(match.group(1))
        elif match := WIRE.match(line):
            found['wire_um'] = found['wire_um'] or int(match.group(1))
        elif match := NETS.match(line):
            found['nets'] = found['nets'] or int(match.group(1))
        elif (match := WRITTEN.match(line)) and not ITERATION_REPORT.match(match.group(2)):
            found['reports'].append(match.group(2))

    missing = [name for name, value in (('routing resources table', found['resources']),
                                        ('final congestion report', found['layers']),
                                        ('tightest area', found['tightest']),
                                        ('total wirelength', found['wire_um']),
                                        ('routed nets', found['nets'])) if not value]
    # The router writes a congestion report only where a gcell stays over
    # capacity, so none is missing only while the final table has no
    # overflow and no pass left an edge over its adjusted capacity
    if not found['reports'] and (found['total'] is None or found['total']['overflow'] or found['edges_over']):
        missing.append('congestion report written')
    if missing:
        raise LogError(f'{path}: no {", ".join(missing)}')
    return found


def read_gcells(path):
    """Gcell edges over capacity in one congestion report, most used first.
    An empty report has none."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LogError(f'cannot read {path}: {error.strerror}')
    gcells = []
    for match in GCELL.finditer(text):
        direction, sources, capacity, usage, over = match.group(1, 2, 3, 4, 5)
        gcells.append({'direction': direction, 'capacity': int(capacity), 'usage': int(usage),
                       'over': int(over), 'box': [float(value) for value in match.group(6, 7, 8, 9)],
                       'nets': len(re.findall(r'net:', sources))})
    markers = text.count('violation type:')
    if markers != len(gcells):
        raise LogError(f'{path}: {markers} markers, {len(gcells)} read')
    gcells.sort(key=lambda gcell: (-gcell['usage'] / max(gcell['capacity'], 1), -gcell['over']))
    return gcells
