#!/usr/bin/env python3
# ============================================================================
# stitch_trace.py : transform scan links, their gates and clock arrivals
# ============================================================================
import argparse
import json
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

from checkout_path import shown

NS = 1e9
# Hold repair keeps this much in hand (HOLD_SLACK_MARGIN)
REPAIR_MARGIN_NS = 0.1
TRANSFORM = re.compile(r'^u_(analysis|synthesis)_bank\.g_stream\[(\d)\]\.u_transform\.')


def instance(pin):
    return pin.rsplit('/', 1)[0]


def tree_cells(clock_path):
    return [point['instance'] for point in clock_path if point['pin'].endswith(('/X', '/GCLK'))]


def gate(clock_path):
    gates = [instance(point['pin']) for point in clock_path if point['pin'].endswith('/GCLK')]
    return gates[-1] if gates else 'ungated'


def shared_depth(check):
    """Tree cells that launch and capture share, counted from the root."""
    depth = 0
    for launch, capture in zip(tree_cells(check['source_clock_path']), tree_cells(check['target_clock_path'])):
        if launch != capture:
            break
        depth += 1
    return depth


def locations(def_path):
    text = Path(def_path).read_text()
    units = re.search(r'\nUNITS DISTANCE MICRONS (\d+) ;', text)
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not units or not section:
        raise ValueError(f'{shown(def_path)}: no UNITS or COMPONENTS')
    dbu = int(units.group(1))
    found = {}
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry, re.S)
        if match:
            found[match.group(1).replace('\\', '')] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    return found


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def trace(json_path, def_path, problems):
    checks = json.loads(Path(json_path).read_text())['checks']
    placed = locations(def_path)
    links = []
    for check in checks:
        launch_path = check.get('source_clock_path') or []
        if not launch_path or not check.get('target_clock_path'):
            continue
        start = instance(check['startpoint'])
        end = instance(check['endpoint'])
        if not (TRANSFORM.match(start) and TRANSFORM.match(end)):
            continue
        skew = (check['target_clock_path'][-1]['arrival'] - launch_path[-1]['arrival']) * NS
        here, there = placed.get(start), placed.get(end)
        if here is None or there is None:
            problems.append(f'{shown(def_path)}: {start if here is None else end} not placed')
            continue
        links.append({
            'launch gate': gate(launch_path), 'capture gate': gate(check['target_clock_path']),
            'net skew': skew + check.get('crpr', 0.0) * NS, 'slack': check['slack'] * NS,
            'depth': shared_depth(check),
            'distance': abs(here[0] - there[0]) + abs(here[1] - there[1])})
    if not links:
        problems.append(f'{shown(json_path)}: no scan link inside a transform')
    return links


def main():
    parser = argparse.ArgumentParser(description='Scan links inside the transforms, their gates and clocks.')
    parser.add_argument('--view', action='append', required=True, metavar='NAME=JSON,DEF',
                        help='hold paths into the transform scan pins, and the layout they were timed on')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    problems = []
    lines = [f'Scan links inside the transforms. Net skew is capture less launch clock arrival with the '
             f'reconvergence credit, shared depth the number of tree cells that both clock paths pass, and '
             f'below margin the links under the repair margin of {REPAIR_MARGIN_NS:.2f} ns. Times in ns, '
             f'distance in um.', '']
    header = (f'{"view":<10} {"links":>6} {"cross":>6} {"depth 1":>8} {"depth 2":>8} {"depth 3+":>8} '
              f'{"below":>6} {"below 1-2":>9} {"skew med":>9} {"skew p90":>9} {"skew p99":>9} {"skew max":>9} '
              f'{"dist med":>9}')
    lines.append(header)
    for view in arguments.view:
        name, _, paths = view.partition('=')
        json_path, _, def_path = paths.partition(',')
        for path in (json_path, def_path):
            if not path or not Path(path).is_file():
                problems.append(f'{name}: no file {path or "given"}')
        if problems and problems[-1].startswith(f'{name}: no file'):
            continue
        links = trace(json_path, def_path, problems)
        cross = [link for link in links if link['launch gate'] != link['capture gate']]
        if not cross:
            problems.append(f'{name}: no link between two clock gates')
            continue
        depth = Counter(min(link['depth'], 3) for link in cross)
        below = [link for link in cross if link['slack'] < REPAIR_MARGIN_NS]
        skews = [link['net skew'] for link in cross]
        lines.append(f'{name:<10} {len(links):>6} {len(cross):>6} {depth[1]:>8} {depth[2]:>8} {depth[3]:>8} '
                     f'{len(below):>6} {sum(1 for link in below if link["depth"] <= 2):>9} '
                     f'{statistics.median(skews):>9.3f} {percentile(skews, 0.9):>9.3f} '
                     f'{percentile(skews, 0.99):>9.3f} {max(skews):>9.3f} '
                     f'{statistics.median(link["distance"] for link in links):>9.1f}')
        lines.append(f'{"":<10} {shown(json_path)} on {shown(def_path)}')
    lines.append('')
    for problem in problems:
        lines.append(f'FAIL  {problem}')
    lines.append('verdict  ' + ('FAIL' if problems else 'PASS'))
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
