#!/usr/bin/env python3
# ============================================================================
# compare_outlines.py : two layouts of one netlist side by side
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# The router's log is read by a module in tools/, with the other files that
# hold a tool's own messages
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / 'tools'))
import endpoint_classes  # noqa: E402
import long_nets  # noqa: E402
import power_analysis  # noqa: E402
import route_log  # noqa: E402
import unit_placement  # noqa: E402

LONG_NET_UM = 500.0
LONG_NET_ROWS = 15
GCELL_ROWS = 5
MODES = ('func', 'shift')
SETUP_KINDS = {'setup', 'output setup', 'latch setup', 'recovery'}
HOLD_KINDS = {'hold', 'output hold', 'removal'}
RESET_CLASS = 'asynchronous reset (recovery, removal)'
CLASS_NAMES = [name for name, _ in endpoint_classes.CLASSES] + [RESET_CLASS]
ROUTE_LOG = '5_1_grt.log'


class Fail(Exception):
    pass


shown = power_analysis.shown


def existing(path):
    if not Path(path).exists():
        raise Fail(f'{shown(path)} is missing')
    return Path(path)


# ============================================================================
# Inputs
# ============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def corner_folders(run):
    # One slow and one fast corner in each mode
    found = {}
    for mode in MODES:
        folder = existing(run / 'timing' / mode)
        for kind in ('slow', 'fast'):
            corners = sorted(path for path in folder.iterdir() if path.name.startswith(kind + '_'))
            if len(corners) != 1:
                raise Fail(f'{shown(folder)}: {len(corners)} {kind} corners, not one')
            found[(mode, kind)] = existing(corners[0] / 'sta.tsv')
    return found


def read_inputs(label, folder, runs, design, stage):
    folder = Path(folder)
    layout = {'label': label, 'folder': folder,
              'def': folder / 'final' / f'{design}.def',
              'clock_group': folder / 'final' / 'clock_group.rpt',
              'route_log': folder / 'flow' / 'logs' / stage / ROUTE_LOG,
              'route_reports': folder / 'flow' / 'reports' / stage}
    missing = [shown(path) for key, path in layout.items() if isinstance(path, Path) and key != 'folder'
               and not path.exists()]
    for run in runs:
        for name in ('report.json', 'power/instances.tsv', 'timing', 'layout/final.def'):
            if not (Path(run) / name).exists():
                missing.append(shown(Path(run) / name))
    if missing:
        raise Fail(f'layout {label}: missing {", ".join(missing)}')
    if layout['clock_group'].stat().st_mtime < layout['def'].stat().st_mtime:
        raise Fail(f"layout {label}: {shown(layout['clock_group'])} is older than the final DEF, so it may "
                   'describe another layout. Remove it and make it again.')

    # Sign-off runs by grade, each on this layout's DEF
    layout['hash'] = sha256(layout['def'])
    layout['runs'] = []
    for run in runs:
        run = Path(run)
        try:
            report = json.loads((run / 'report.json').read_text())
        except json.JSONDecodeError as error:
            raise Fail(f'{shown(run / "report.json")}: not JSON ({error})')
        period = report.get('figures', {}).get('period_clk_ns')
        if not isinstance(period, (int, float)) or period <= 0:
            raise Fail(f'{shown(run / "report.json")}: no figure period_clk_ns')
        hashes = [digest for name, digest in report.get('inputs', {}).items() if name.endswith('.def')]
        if len(hashes) != 1:
            raise Fail(f'{shown(run / "report.json")}: {len(hashes)} DEF inputs listed, not one')
        if hashes[0] != layout['hash']:
            raise Fail(f"{shown(run)} read a DEF with sha256 {hashes[0][:16]}, not {shown(layout['def'])} "
                       f"({layout['hash'][:16]})")
        layout['runs'].append({'folder': run, 'name': report.get('name'), 'verdict': report.get('verdict'),
                               'release': report.get('release'), 'period': float(period),
                               'grade': f'{1e3 / period:.4g} MHz', 'figures': report['figures'],
                               'sta': corner_folders(run)})
    layout['runs'].sort(key=lambda entry: -entry['period'])
    if len({entry['period'] for entry in layout['runs']}) != len(runs):
        raise Fail(f'layout {label}: two sign-off runs at one clk period')
    return layout


# ============================================================================
# Wire by layer
# ============================================================================

ROUTING_WORDS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ROUTING_START = re.compile(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b')
ROUTE_STATEMENT = re.compile(r'(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)([^+]*?)(?=\+ |\bNEW\s|$)',
                             re.S)


def read_wire(path):
    # Routed wire of every layer in um, signal and clock nets apart
    text = path.read_text()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    start = re.search(r'^NETS (\d+) ;$', text, re.M)
    end = text.find('\nEND NETS', start.end()) if start else -1
    if not units or not start or end < 0:
        raise Fail(f'{shown(path)}: no UNITS or NETS section')
    scale = int(units.group(1))
    wire = defaultdict(Counter)
    count = 0
    for record in text[start.end():end].split(';\n'):
        record = record.strip()
        if not record:
            continue
        if not record.startswith('- '):
            raise Fail(f'{shown(path)}: unparsed net record: {record[:80]}')
        count += 1
        use = re.search(r'\+ USE (\w+)', record)
        kind = 'clock' if use and use.group(1) == 'CLOCK' else 'signal'
        routed = ROUTING_START.search(record)
        if routed and any(word not in ROUTING_WORDS for word in re.findall(r'\+ (\w+)', record[routed.start():])):
            raise Fail(f'{shown(path)}: unread option in the wiring of {record[:80]}')
        for layer, body in ROUTE_STATEMENT.findall(record):
            body = power_analysis.ROUTE_RECT.sub('', body)
            if 'VIRTUAL' in body:
                raise Fail(f'{shown(path)}: VIRTUAL wiring is not read: {record[:80]}')
            x = y = None
            for next_x, next_y in power_analysis.ROUTE_POINT.findall(body):
                if x is None and '*' in (next_x, next_y):
                    raise Fail(f'{shown(path)}: a wire starts with "*": {record[:80]}')
                next_x = x if next_x == '*' else int(next_x)
                next_y = y if next_y == '*' else int(next_y)
                if x is not None:
                    wire[layer][kind] += (abs(next_x - x) + abs(next_y - y)) / scale
                x, y = next_x, next_y
    if count != int(start.group(1)):
        raise Fail(f'{shown(path)}: NETS declares {start.group(1)} nets, {count} read')
    if not wire:
        raise Fail(f'{shown(path)}: no routed wire')
    return wire


# ============================================================================
# Clock group report
# ============================================================================

CLOCK_HEADER = re.compile(r'^Clock (\S+): (\d+) nets, (\d+) clock gates$')
SIDE = re.compile(r'^(ungated|gated), (tree buffers|root net|clock gates)\s+(\d+|-)\s+([\d.]+)$')
ALL_SIDES = re.compile(r'^all\s+(\d+)\s+([\d.]+)$')
LEAVES = re.compile(r'^leaf pins: (\d+) ungated, (\d+) behind gates$')
LAYER = re.compile(r'^((?:Top)?Metal\d)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$')
VIA = re.compile(r'^via (\S+)\s+(\d+)\s+(\d+)\s+(\d+)$')
VERDICT = re.compile(r'^(PASS|FAIL)  (.+)$')
GATE_ROW = re.compile(r'^\S+\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)$')


def read_clock_group(path):
    clocks = {}
    clock = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or set(line) == {'='} or re.match(r'^(layout|loads)\s', line) \
                or re.match(r'^(side|layer|gate)\s', line):
            continue
        if match := CLOCK_HEADER.match(line):
            clock = {'nets': int(match.group(2)), 'gates': int(match.group(3)), 'sides': {}, 'all': None,
                     'leaves': None, 'layers': {}, 'vias': 0, 'verdicts': [], 'gate_rows': 0}
            clocks[match.group(1)] = clock
            continue
        if clock is None:
            raise Fail(f'{shown(path)}:{number}: unparsed line: {line[:80]}')
        if match := SIDE.match(line):
            clock['sides'][(match.group(1), match.group(2))] = (
                None if match.group(3) == '-' else int(match.group(3)), float(match.group(4)))
        elif match := ALL_SIDES.match(line):
            clock['all'] = (int(match.group(1)), float(match.group(2)))
        elif match := LEAVES.match(line):
            clock['leaves'] = (int(match.group(1)), int(match.group(2)))
        elif match := LAYER.match(line):
            clock['layers'][match.group(1)] = float(match.group(4))
        elif match := VIA.match(line):
            clock['vias'] += int(match.group(4))
        elif match := VERDICT.match(line):
            clock['verdicts'].append((match.group(1), match.group(2)))
        elif GATE_ROW.match(line):
            clock['gate_rows'] += 1
        else:
            raise Fail(f'{shown(path)}:{number}: unparsed line: {line[:80]}')
    if 'clk' not in clocks:
        raise Fail(f'{shown(path)}: no section for clock clk')
    for name, clock in clocks.items():
        sides = {('ungated', 'tree buffers'), ('ungated', 'root net'), ('gated', 'tree buffers'),
                 ('gated', 'clock gates')}
        missing = [f'{side}, {part}' for side, part in sorted(sides - set(clock['sides']))]
        missing += [item for item, value in (('all', clock['all']), ('leaf pins', clock['leaves']),
                                             ('layers', clock['layers']), ('verdict', clock['verdicts']))
                    if not value]
        if missing:
            raise Fail(f'{shown(path)}: clock {name} has no {", ".join(missing)}')
        if clock['gate_rows'] != clock['gates']:
            raise Fail(f"{shown(path)}: clock {name} lists {clock['gate_rows']} gates, its header "
                       f"{clock['gates']}")
    return clocks


# ============================================================================
# Slack by path class
# ============================================================================

def read_slack(path):
    # Worst slack of each class, setup and hold side, with its endpoints
    worst = {'setup': {}, 'hold': {}}
    stated = {}
    period = None
    count = 0
    last = ''
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            last = line.strip() or last
            if line.startswith('slack\t'):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 7:
                    raise Fail(f'{shown(path)}:{number}: unparsed slack line')
                kind = fields[2]
                side = 'setup' if kind in SETUP_KINDS else 'hold' if kind in HOLD_KINDS else None
                if side is None or fields[1] != ('max' if side == 'setup' else 'min'):
                    raise Fail(f'{shown(path)}:{number}: unknown check {fields[1]} {kind}')
                slack, end, start = float(fields[4]), fields[5], fields[6]
                name = RESET_CLASS if kind in ('recovery', 'removal') else endpoint_classes.classify(end, start)
                if name is None:
                    raise Fail(f'{shown(path)}:{number}: no class takes {end} from {start}')
                if name not in worst[side] or slack < worst[side][name][0]:
                    worst[side][name] = (slack, end, start)
                count += 1
            elif line.startswith('worst\t'):
                fields = line.rstrip('\n').split('\t')
                stated['setup' if fields[1] == 'max' else 'hold'] = float(fields[2])
            elif line.startswith('clock\tclk\t'):
                period = float(line.split('\t')[2])
    if last != 'end':
        raise Fail(f'{shown(path)}: no end line, so the file is cut short')
    if not count:
        raise Fail(f'{shown(path)}: no slack lines')
    for side in ('setup', 'hold'):
        if side not in stated:
            raise Fail(f'{shown(path)}: no worst {side} line')
        found = min(entry[0] for entry in worst[side].values())
        if abs(found - stated[side]) > 1e-6:
            raise Fail(f'{shown(path)}: the worst {side} slack read is {found:.6f} ns, the file states '
                       f'{stated[side]:.6f} ns')
    return {'worst': worst, 'period': period, 'endpoints': count}


# ============================================================================
# Global-route congestion
# ============================================================================

def read_congestion(layout):
    try:
        log = route_log.read(layout['route_log'])
        if log['reports']:
            log['first_report'] = log['reports'][0]
            log['last_report'] = log['reports'][-1]
            log['first_gcells'] = route_log.read_gcells(existing(layout['route_reports'] / log['first_report']))
            log['last_gcells'] = route_log.read_gcells(existing(layout['route_reports'] / log['last_report']))
        else:
            # No gcell stayed over capacity, so the router wrote no report
            log['first_report'] = log['last_report'] = 'none written, no overflow'
            log['first_gcells'] = log['last_gcells'] = []
    except route_log.LogError as error:
        raise Fail(str(error).replace(str(Path.cwd()) + '/', ''))
    return log


# ============================================================================
# Power and long nets
# ============================================================================

def read_power(run, masters, cache):
    key = run['folder'].resolve()
    if key not in cache:
        try:
            analysis = power_analysis.analyse(run['folder'], masters)
        except power_analysis.Fail as error:
            raise Fail(str(error))
        difference = (analysis['group_sum'] - analysis['power']) / analysis['power']
        if abs(difference) > power_analysis.SUM_TOLERANCE:
            raise Fail(f"groups of {shown(run['folder'])} add up to {analysis['group_sum'] * 1e3:.3f} mW, "
                       f"sign-off's power_mw is {analysis['power'] * 1e3:.3f} mW")
        groups = {group: analysis['dynamic'][group] * 1e3 for group in power_analysis.GROUPS}
        groups['leakage'] = analysis['leakage'] * 1e3
        units = {unit: sum(parts.values()) * 1e3 for unit, parts in analysis['by_unit'].items()}
        cache[key] = {'groups': groups, 'units': units, 'power': analysis['power'] * 1e3,
                      'corner': analysis['measure']['corner']}
    return cache[key]


def read_long_nets(layout, lefs):
    try:
        total, long_total, count, pairs = long_nets.measure(layout['def'], lefs, LONG_NET_UM)
    except unit_placement.DefError as error:
        raise Fail(str(error))
    except SystemExit as error:
        raise Fail(str(error.code))
    if count == 0:
        raise Fail(f"{shown(layout['def'])}: no net over {LONG_NET_UM:g} um")
    return {'total': total, 'long_total': long_total, 'count': count,
            'pairs': {key: (value[0], value[1]) for key, value in pairs.items()}}


# ============================================================================
# Record
# ============================================================================

def heading(text, rule='='):
    return [text, rule * len(text), '']


def paragraph(text):
    return unit_placement.wrap(text) + ['']


def table(intro, header, lines):
    return paragraph(intro) + unit_placement.rst_table(header, lines, None)


def change(old, new, digits=1, percent=True):
    difference = f'{new - old:+.{digits}f}'
    if not percent:
        return difference
    return f'{difference} ({100 * (new - old) / old:+.1f} %)' if old else difference


def layout_section(number, layouts):
    text = heading(f'{number} Layouts')
    text += paragraph('Both layouts are read from their final DEF, the clock group report beside it, the '
                      'global-route log and congestion reports of the stock flow, and the two sign-off runs of '
                      'each grade. Each sign-off run must list the DEF of its own layout among its inputs.')
    lines = [['Folder'] + [shown(layout['folder']) for layout in layouts],
             ['Final DEF sha256'] + [layout['hash'][:16] for layout in layouts]]
    for index in range(len(layouts[0]['runs'])):
        grade = layouts[0]['runs'][index]['grade']
        lines.append([f'Sign-off run, {grade}'] + [shown(layout['runs'][index]['folder']) for layout in layouts])
        lines.append([f'Verdict, {grade}'] + [f"{layout['runs'][index]['verdict']}"
                                              f"{' (release bars)' if layout['runs'][index]['release'] else ''}"
                                              for layout in layouts])
    for name, key, digits in (('Die width um', 'die_width_um', 2), ('Die height um', 'die_height_um', 2),
                              ('Core area um2', 'core_area_um2', 0), ('Placed cells', 'placed_cells', 0),
                              ('Utilization %', 'utilisation_pct', 2)):
        values = [layout['runs'][0]['figures'].get(key) for layout in layouts]
        if any(not isinstance(value, (int, float)) for value in values):
            raise Fail(f'a sign-off run has no figure {key}')
        lines.append([name] + [f'{value:,.{digits}f}' for value in values])
    text += table('The layouts and the runs read are the following. Die, core, cells and utilization are '
                  "sign-off's figures of the first grade's run.", ['Item'] + [layout['label'] for layout in layouts],
                  lines)
    return text


def wire_section(number, layouts):
    text = heading(f'{number} Wire length by layer')
    layers = sorted({layer for layout in layouts for layer in layout['wire']},
                    key=lambda name: (name.startswith('Top'), name))
    lines = []
    for layer in layers:
        values = [sum(layout['wire'].get(layer, Counter()).values()) / 1e3 for layout in layouts]
        lines.append([layer] + [f'{value:.3f}' for value in values] + [change(values[0], values[1], 3)])
    totals = [sum(sum(parts.values()) for parts in layout['wire'].values()) / 1e3 for layout in layouts]
    lines.append(['All layers'] + [f'{value:.3f}' for value in totals] + [change(totals[0], totals[1], 3)])
    clock = [sum(parts['clock'] for parts in layout['wire'].values()) / 1e3 for layout in layouts]
    lines.append(['Clock nets'] + [f'{value:.3f}' for value in clock] + [change(clock[0], clock[1], 3)])
    labels = [layout['label'] for layout in layouts]
    text += table('The routed wire of every net in the final DEF, summed over its segments on each layer, is '
                  'the following in mm. Vias and pin patches are not counted. Clock nets are those of use '
                  'CLOCK, and they are included in the layer rows. The clock group script of section 3 '
                  'measures the wire shapes of the final database, with their end extensions, so its clock '
                  'wire is slightly longer than this sum.',
                  ['Layer'] + [f'{label} mm' for label in labels] + [f'{labels[1]} - {labels[0]} mm'], lines)
    return text


def clock_section(number, layouts):
    text = heading(f'{number} Clock tree')
    text += paragraph('The figures come from the clock group report of each final database. Tree buffers are '
                      'the buffers and inverters of the tree, on the ungated side and behind the clock gates. '
                      'The load is the input pin capacitance at the slow corner that each side drives, and the '
                      'wire is that of every net of the clock.')
    labels = [layout['label'] for layout in layouts]
    names = [name for name in layouts[0]['clocks'] if all(name in layout['clocks'] for layout in layouts)]
    for name in names:
        clocks = [layout['clocks'][name] for layout in layouts]
        rows = [('Nets', lambda clock: clock['nets'], 0),
                ('Tree buffers, ungated', lambda clock: clock['sides'][('ungated', 'tree buffers')][0], 0),
                ('Tree buffers, behind gates', lambda clock: clock['sides'][('gated', 'tree buffers')][0], 0),
                ('Clock gates', lambda clock: clock['gates'], 0),
                ('Leaf pins, ungated', lambda clock: clock['leaves'][0], 0),
                ('Leaf pins, behind gates', lambda clock: clock['leaves'][1], 0),
                ('Load of ungated tree fF', lambda clock: clock['sides'][('ungated', 'tree buffers')][1], 1),
                ('Load of root net fF', lambda clock: clock['sides'][('ungated', 'root net')][1], 1),
                ('Load of gated trees fF', lambda clock: clock['sides'][('gated', 'tree buffers')][1], 1),
                ('Load of clock gates fF', lambda clock: clock['sides'][('gated', 'clock gates')][1], 1),
                ('Total load fF', lambda clock: clock['all'][1], 1)]
        layers = sorted({layer for clock in clocks for layer in clock['layers']})
        rows += [(f'Wire {layer} um', lambda clock, layer=layer: clock['layers'].get(layer, 0.0), 1)
                 for layer in layers]
        rows += [('Wire, all layers um', lambda clock: sum(clock['layers'].values()), 1),
                 ('Vias', lambda clock: clock['vias'], 0)]
        lines = []
        for title, value, digits in rows:
            values = [value(clock) for clock in clocks]
            lines.append([title] + [f'{entry:,.{digits}f}' for entry in values]
                         + [change(values[0], values[1], digits)])
        lines.append(['Gate check'] + [' '.join(verdict for verdict, _ in clock['verdicts']) for clock in clocks]
                     + [''])
        text += table(f'The tree of clock {name} is the following.',
                      ['Item'] + labels + [f'{labels[1]} - {labels[0]}'], lines)
    return text


def power_section(number, layouts):
    text = heading(f'{number} Power by group and unit')
    corners = ' and '.join(sorted({run['corner'] for layout in layouts for run in layout['power']}))
    text += paragraph('Power is sign-off\'s instance power of each run, at its own workload window, corner '
                      f'({corners}) and activity, grouped and attributed to units by the power '
                      'analysis script. Clock tree cells are shared among the units of the sinks that they '
                      'reach. The groups hold the dynamic power, and leakage is summed apart.')
    labels = [layout['label'] for layout in layouts]
    grades = [run['grade'] for run in layouts[0]['runs']]
    header = ['Group'] + [value for grade in grades for value in
                          (f'{grade} {labels[0]} mW', f'{labels[1]} mW', 'Change mW')]
    lines = []
    for group in power_analysis.GROUPS + ['leakage']:
        line = [power_analysis.GROUP_TITLES[group]]
        for index in range(len(grades)):
            values = [layout['power'][index]['groups'][group] for layout in layouts]
            line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
        lines.append(line)
    line = ['Total (power_mw)']
    for index in range(len(grades)):
        values = [layout['power'][index]['power'] for layout in layouts]
        line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
    lines.append(line)
    text += table('The power by group at each grade is the following.', header, lines)

    titles = dict((key, title) for key, title, _ in power_analysis.UNITS)
    titles.update(power_analysis.OTHER_UNITS)
    keys = [key for key, _, _ in power_analysis.UNITS] + [key for key, _ in power_analysis.OTHER_UNITS]
    found = {key for layout in layouts for run in layout['power'] for key in run['units']}
    unknown = found - set(keys)
    if unknown:
        raise Fail(f'units without a title: {", ".join(sorted(map(str, unknown)))}')
    lines = []
    for key in keys:
        if key not in found:
            continue
        line = [titles[key]]
        for index in range(len(grades)):
            values = [layout['power'][index]['units'].get(key, 0.0) for layout in layouts]
            line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
        lines.append(line)
    text += table('The power by unit, all groups and leakage together, is the following.',
                  ['Unit'] + header[1:], lines)
    return text


def slack_section(number, layouts):
    text = heading(f'{number} Worst slack by path class')
    text += paragraph('Slack is read for every endpoint from sign-off\'s timing facts (sta.tsv of each mode and '
                      'corner), with its parasitics, derates and uncertainty. The setup side includes output and '
                      'recovery checks, the hold side output and removal checks. A path takes the first class '
                      'of the endpoint classes script whose rule matches its endpoint and startpoint, and '
                      'recovery and removal paths form a class of their own. The worst slack of the classes '
                      'equals the worst slack that each timing file states.')
    labels = [layout['label'] for layout in layouts]
    columns = [('setup', 'slow'), ('hold', 'slow'), ('hold', 'fast')]
    for index, run in enumerate(layouts[0]['runs']):
        lines = []
        for name in CLASS_NAMES:
            line = [name]
            for side, corner in columns:
                values = [layout['slack'][index][('func', corner)]['worst'][side].get(name) for layout in layouts]
                line += [f'{value[0]:+.3f}' if value else 'no path' for value in values]
            if any(value != 'no path' for value in line[1:]):
                lines.append(line)
        header = ['Class (func)'] + [f'{side} {corner} {label}' for side, corner in columns for label in labels]
        text += table(f"In func mode at {run['grade']}, the worst slack of each class in ns is the following. "
                      'A class with no path in either layout is left out.', header, lines)

    lines = []
    for index, run in enumerate(layouts[0]['runs']):
        for mode in MODES:
            line = [f"{run['grade']}, {mode}"]
            for side, corner in columns:
                for layout in layouts:
                    worst = layout['slack'][index][(mode, corner)]['worst'][side]
                    line.append(f'{min(entry[0] for entry in worst.values()):+.3f}')
            lines.append(line)
    header = ['Grade, mode'] + [f'{side} {corner} {label}' for side, corner in columns for label in labels]
    text += table('The worst slack of every mode in ns is the following. In shift mode the scan chains '
                  'join registers of every class, so its paths are not split by class.', header, lines)

    lines = []
    for index, run in enumerate(layouts[0]['runs']):
        for layout in layouts:
            slack, end, start = min(layout['slack'][index][('func', 'slow')]['worst']['setup'].values())
            lines.append([run['grade'], layout['label'], f'{slack:+.3f}', start, end])
    text += table('The worst setup path of each layout in func mode at the slow corner is the following.',
                  ['Grade', 'Layout', 'Slack ns', 'Startpoint', 'Endpoint'], lines)
    return text


def congestion_section(number, layouts):
    text = heading(f'{number} Global-route congestion')
    text += paragraph('The figures are those of the stock flow\'s global-route stage, before detailed routing '
                      'and the ECO stage, from its log and from the congestion reports that it wrote. Usage is demand over the '
                      'derated resource of each layer. Overflow counts the tracks by which gcell edges exceed '
                      'their capacity after the router\'s extra iterations.')
    labels = [layout['label'] for layout in layouts]
    routes = [layout['congestion'] for layout in layouts]
    layers = [row['layer'] for row in routes[0]['layers']]
    if any([row['layer'] for row in route['layers']] != layers for route in routes):
        raise Fail('the two global-route logs list different layers')
    lines = []
    for position, layer in enumerate(layers):
        rows = [route['layers'][position] for route in routes]
        resources = [next((entry for entry in route['resources'] if entry['layer'] == layer), None)
                     for route in routes]
        if any(entry is None for entry in resources):
            raise Fail(f'a global-route log has no resources of layer {layer}')
        if all(row['resource'] == 0 for row in rows):
            continue
        line = [layer, resources[0]['direction']]
        for row, entry in zip(rows, resources):
            line += [f"{row['resource']:,}", f"{row['usage_pct']:.2f}",
                     f"{row['overflow_h']} / {row['overflow_v']} / {row['overflow']}"]
        lines.append(line)
    line = ['Total', '']
    for route in routes:
        total = route['total']
        line += [f"{total['resource']:,}", f"{total['usage_pct']:.2f}",
                 f"{total['overflow_h']} / {total['overflow_v']} / {total['overflow']}"]
    lines.append(line)
    header = ['Layer', 'Direction'] + [value for label in labels for value in
                                       (f'{label} tracks', 'Usage %', 'Overflow H / V / all')]
    text += table('The resources, usage and overflow of each routing layer at the end of the first global '
                  'route are the following. Layers without resources are left out.', header, lines)

    def gcell_summary(gcells):
        return f"{len(gcells)}, {sum(gcell['over'] for gcell in gcells)} tracks" if gcells else 'none'

    lines = [['Overflow of the first routes'] + [f"{route['first_overflow']['tracks']} tracks on "
                                                 f"{route['first_overflow']['edges']} edges"
                                                 if route['first_overflow'] else 'not stated in the log'
                                                 for route in routes],
             ['Extra iterations'] + [str(route['iterations']) for route in routes],
             ['Global-route wire mm'] + [f"{route['wire_um'] / 1e3:.3f}" for route in routes],
             ['Routed nets'] + [f"{route['nets']:,}" for route in routes],
             ['Tightest area um'] + ['({:.1f}, {:.1f}) ({:.1f}, {:.1f})'.format(*route['tightest']['box_um'])
                                     for route in routes],
             ['Tightest area, share of fill'] + [f"{route['tightest']['fill_pct']} %" for route in routes],
             ['Die above 100 %'] + [f"{route['tightest']['above_pct']:.1f} %" for route in routes],
             ['Gcells over capacity, first report'] + [f"{gcell_summary(route['first_gcells'])} "
                                                       f"({route['first_report']})" for route in routes],
             ['Gcells over capacity, last report'] + [f"{gcell_summary(route['last_gcells'])} "
                                                      f"({route['last_report']})" for route in routes]]
    text += table('The router\'s own account of the global route is the following.', ['Item'] + labels, lines)

    lines = []
    for layout, route in zip(layouts, routes):
        for gcell in route['last_gcells'][:GCELL_ROWS]:
            lines.append([layout['label'], gcell['direction'], '({:.1f}, {:.1f}) ({:.1f}, {:.1f})'.format(
                *gcell['box']), str(gcell['capacity']), str(gcell['usage']), str(gcell['nets'])])
    if lines:
        text += table(f'The most used gcells over capacity in the last congestion report of each layout, at '
                      f'most {GCELL_ROWS} a layout, are the following.',
                      ['Layout', 'Edge', 'Gcell um', 'Capacity', 'Usage', 'Nets'], lines)
    else:
        text += paragraph('No gcell is over capacity in the last congestion report of either layout.')
    return text


def long_net_section(number, layouts):
    text = heading(f'{number} Long nets by unit pair')
    text += paragraph(f'A long net is a signal net whose pins, cell centres and ports span more than '
                      f'{LONG_NET_UM:g} um in half-perimeter on the final DEF. Each is counted under the unit of '
                      'its driver and the units of its loads, as the long nets script attributes them.')
    labels = [layout['label'] for layout in layouts]
    nets = [layout['long_nets'] for layout in layouts]
    lines = [['All nets, half-perimeter mm'] + [f"{entry['total'] / 1e3:.1f}" for entry in nets]
             + [change(nets[0]['total'] / 1e3, nets[1]['total'] / 1e3)],
             [f'Nets over {LONG_NET_UM:g} um'] + [str(entry['count']) for entry in nets]
             + [change(nets[0]['count'], nets[1]['count'], 0)],
             ['Their half-perimeter mm'] + [f"{entry['long_total'] / 1e3:.1f}" for entry in nets]
             + [change(nets[0]['long_total'] / 1e3, nets[1]['long_total'] / 1e3)]]
    text += table('The totals are the following.', ['Item'] + labels + [f'{labels[1]} - {labels[0]}'], lines)

    keys = sorted(set(nets[0]['pairs']) | set(nets[1]['pairs']),
                  key=lambda key: -max(entry['pairs'].get(key, (0, 0.0))[1] for entry in nets))
    lines = []
    for source, targets in keys[:LONG_NET_ROWS]:
        line = [source, targets]
        for entry in nets:
            count, length = entry['pairs'].get((source, targets), (0, 0.0))
            line += [str(count), f'{length / 1e3:.1f}']
        lines.append(line)
    rest = keys[LONG_NET_ROWS:]
    if rest:
        line = [f'{len(rest)} other pairs', '']
        for entry in nets:
            line += [str(sum(entry['pairs'].get(key, (0, 0.0))[0] for key in rest)),
                     f"{sum(entry['pairs'].get(key, (0, 0.0))[1] for key in rest) / 1e3:.1f}"]
        lines.append(line)
    text += table(f'The {LONG_NET_ROWS} unit pairs with the most long wire in either layout are the following.',
                  ['Driver unit', 'Far units'] + [value for label in labels for value in (f'{label} nets', 'mm')],
                  lines)
    return text


def write_record(path, layouts, command, seconds):
    name = Path(path).name
    text = ['.. ' + '=' * 74, f'.. {name} : two layouts of one netlist side by side', '.. ' + '=' * 74,
            '.. Written by scripts/compare_outlines.py. Do not edit, run it again.', '']
    title = f"Layouts {layouts[0]['label']} and {layouts[1]['label']} compared"
    text += ['=' * len(title), title, '=' * len(title), '']
    sections = [layout_section, wire_section, clock_section, power_section, slack_section, congestion_section,
                long_net_section]
    for number, section in enumerate(sections, 1):
        text += section(number, layouts)
    text += heading(f'{len(sections) + 1} Command')
    text += paragraph(f'The script took {seconds:.0f} s. The command was:')
    shell = [('   ' if index == 0 else '     ') + line + (' \\' if index < len(command) - 1 else '')
             for index, line in enumerate(command)]
    text += ['.. code-block:: bash', ''] + shell + ['']
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Two layouts of one netlist compared.')
    parser.add_argument('--layout', nargs=4, action='append', required=True,
                        metavar=('LABEL', 'FOLDER', 'RUN', 'RUN'),
                        help='label, build folder and the sign-off runs of both grades; given twice')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--design', default='carrier_router', help='top module, the name of the final files')
    parser.add_argument('--stage', default='ihp-sg13g2/carrier_router/base',
                        help='platform, design and variant folders of the flow\'s logs and reports')
    parser.add_argument('--record', required=True, help='reStructuredText record to write')
    arguments = parser.parse_args()
    if len(arguments.layout) != 2:
        parser.error('--layout must be given twice')

    start = time.monotonic()
    try:
        layouts = [read_inputs(label, folder, runs, arguments.design, arguments.stage)
                   for label, folder, *runs in arguments.layout]
        if [run['period'] for run in layouts[0]['runs']] != [run['period'] for run in layouts[1]['runs']]:
            raise Fail('the two layouts\' sign-off runs are not at the same clk periods')
        for layout in layouts:
            print(f"read     {layout['label']}: {shown(layout['folder'])}, DEF {layout['hash'][:16]}, "
                  + ', '.join(f"{run['name']} at {run['grade']}" for run in layout['runs']))

        for layout in layouts:
            layout['congestion'] = read_congestion(layout)
            total = layout['congestion']['total']
            print(f"route    {layout['label']}: usage {total['usage_pct']:.2f} %, overflow {total['overflow']}, "
                  f"{len(layout['congestion']['last_gcells'])} gcells over capacity in "
                  f"{layout['congestion']['last_report']}")

        for layout in layouts:
            layout['clocks'] = read_clock_group(layout['clock_group'])
            clock = layout['clocks']['clk']
            print(f"clock    {layout['label']}: clk {clock['all'][0]} tree cells and gates, "
                  f"{clock['all'][1]:.1f} fF, {sum(clock['layers'].values()) / 1e3:.3f} mm of wire")

        for layout in layouts:
            layout['slack'] = []
            for run in layout['runs']:
                found = {}
                for (mode, corner), path in run['sta'].items():
                    found[(mode, corner)] = read_slack(path)
                    # Shift mode times clk at the scan clock's period
                    if mode == 'func' and abs(found[(mode, corner)]['period'] - run['period']) > 1e-4:
                        raise Fail(f"{shown(path)}: clk period {found[(mode, corner)]['period']} ns, the run's "
                                   f"{run['period']} ns")
                layout['slack'].append(found)
                setup = min(entry[0] for entry in found[('func', 'slow')]['worst']['setup'].values())
                hold = min(min(entry[0] for entry in found[('func', corner)]['worst']['hold'].values())
                           for corner in ('slow', 'fast'))
                print(f"slack    {layout['label']} at {run['grade']}: func setup {setup:+.3f} ns, "
                      f"hold {hold:+.3f} ns")

        for layout in layouts:
            layout['wire'] = read_wire(layout['def'])
            print(f"wire     {layout['label']}: "
                  + ', '.join(f'{layer} {sum(parts.values()) / 1e3:.3f} mm'
                              for layer, parts in sorted(layout['wire'].items())))

        for layout in layouts:
            layout['long_nets'] = read_long_nets(layout, arguments.lef)
            print(f"nets     {layout['label']}: {layout['long_nets']['count']} nets over {LONG_NET_UM:g} um, "
                  f"{layout['long_nets']['long_total'] / 1e3:.1f} mm")

        try:
            masters = unit_placement.read_lef(arguments.lef)
        except SystemExit as error:
            raise Fail(str(error.code))
        cache = {}
        for layout in layouts:
            layout['power'] = [read_power(run, masters, cache) for run in layout['runs']]
            print(f"power    {layout['label']}: "
                  + ', '.join(f"{entry['power']:.3f} mW at {run['grade']}"
                              for entry, run in zip(layout['power'], layout['runs'])))

        command = ['$PYTHON scripts/compare_outlines.py'] \
            + [f'--layout {label} {shown(folder)} ' + ' '.join(shown(run) for run in runs)
               for label, folder, *runs in arguments.layout] \
            + [f'--lef {shown(lef)}' for lef in arguments.lef] \
            + [f'--design {arguments.design} --stage {arguments.stage}', f'--record {shown(arguments.record)}']
        write_record(arguments.record, layouts, command, time.monotonic() - start)
    except Fail as error:
        print(f'FAIL  {error}')
        return 1
    print(f'compare_outlines: record in {shown(arguments.record)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
