#!/usr/bin/env python3
# ============================================================================
# place_power.py : placed design's workload power by group and unit
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_analysis  # noqa: E402
from checkout_path import shown  # noqa: E402
import unit_placement  # noqa: E402

GROUPS = ['clock', 'sequential', 'combinational', 'macro', 'leakage']
GROUP_TITLES = power_analysis.GROUP_TITLES
TIMER_GROUPS = {'Sequential': 'sequential', 'Combinational': 'combinational', 'Clock': 'clock',
                'Macro': 'macro', 'Pad': 'pad', 'Total': 'total'}
UNIT_TITLES = dict([(key, title) for key, title, _ in power_analysis.UNITS] + power_analysis.OTHER_UNITS)
UNIT_KEYS = list(UNIT_TITLES)

# The instances' groups must add up to the timer's group table within this
# share, and the window must match the bench's markers within one clk period.
SUM_TOLERANCE = 0.001
REPORT_END = 'end of report'


class Fail(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fail(f'cannot read {path}: {error.strerror}')


def mw(watts):
    return f'{watts * 1e3:.3f}'


# ============================================================================
# Workload window
# ============================================================================

def bench_figures(path):
    # The run must pass, and name its clk period and traffic window once
    text = read_text(path)
    lines = [line for line in text.splitlines() if not line.startswith('- ')]
    if 'BENCH PASS' not in lines:
        raise Fail(f'{path}: the workload run did not pass')
    if any(line.startswith('BENCH FAIL') for line in lines):
        raise Fail(f'{path}: the workload run reports a failure')
    figures = {}
    for name in ('traffic_from_ns', 'traffic_to_ns', 'sample_period_cycles', 'latency_cycles', 'cycles'):
        found = re.findall(rf'^FIGURE {name} (\d+)$', text, re.M)
        if len(found) != 1:
            raise Fail(f'{path}: {len(found)} lines of FIGURE {name}')
        figures[name] = int(found[0])
    period = re.findall(r'^note: run workload, clk ([\d.]+) ns', text, re.M)
    if len(period) != 1:
        raise Fail(f'{path}: the run names no clk period')
    figures['period_ns'] = float(period[0])
    if figures['traffic_to_ns'] <= figures['traffic_from_ns']:
        raise Fail(f'{path}: the traffic window is empty')
    return figures


def command_window(arguments):
    figures = bench_figures(arguments.log)
    if abs(figures['period_ns'] - arguments.period) > 1e-3:
        raise Fail(f'{arguments.log}: clk period {figures["period_ns"]} ns, not {arguments.period} ns')
    # The simulator counts in picoseconds, the bench's precision
    Path(arguments.out).write_text(f'{figures["traffic_from_ns"] * 1000} {figures["traffic_to_ns"] * 1000}\n')
    print(f'window {figures["traffic_from_ns"]} to {figures["traffic_to_ns"]} ns at {figures["period_ns"]} ns')


# ============================================================================
# Activity
# ============================================================================

SAIF_NET = re.compile(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$')


def read_saif(path):
    text = read_text(path)
    scale = re.search(r'^\(TIMESCALE 1 (ps|ns)\)$', text, re.M)
    duration = re.search(r'^\(DURATION (\d+)\)$', text, re.M)
    if not scale or not duration:
        raise Fail(f'{path}: no TIMESCALE or DURATION')
    unit_ns = {'ps': 1e-3, 'ns': 1.0}[scale.group(1)]
    nets = {}
    depth = 0
    scopes = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if match := re.fullmatch(r'\(INSTANCE (\S+)', line):
            scopes.append(match.group(1))
            continue
        if match := SAIF_NET.fullmatch(line):
            if len(scopes) != 2:
                raise Fail(f'{path}:{number}: a net outside the design scope')
            name = match.group(1).replace('\\', '')
            t0, t1, tx, tc = (int(value) for value in match.groups()[1:])
            if name in nets:
                raise Fail(f'{path}:{number}: {name} listed twice')
            nets[name] = (t0, t1, tx, tc)
            continue
        if line in ('(NET', ')') or line.startswith(('(SAIFILE', '(SAIFVERSION', '(DIRECTION', '(DESIGN',
                                                     '(PROGRAM_NAME', '(DIVIDER', '(TIMESCALE', '(DURATION')):
            continue
        raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
    if not nets:
        raise Fail(f'{path}: no nets')
    return int(duration.group(1)) * unit_ns, unit_ns, scopes, nets


def pattern(name):
    return re.sub(r'([\[\]*?\\])', r'\\\1', name)


def command_activity(arguments):
    duration, unit_ns, scopes, nets = read_saif(arguments.saif)
    start, end = (int(value) / 1000 for value in read_text(arguments.window).split())
    # The simulator stops at the last event before the window's end
    if abs(duration - (end - start)) > arguments.period:
        raise Fail(f'{arguments.saif}: {duration:.1f} ns of activity against the {end - start:.0f} ns window')
    clock = nets.get('clk')
    if clock is None:
        raise Fail(f'{arguments.saif}: no clk net')
    cycles = clock[3] / 2
    if abs(cycles * arguments.period / duration - 1) > 0.001:
        raise Fail(f'{arguments.saif}: clk toggles {clock[3]} times in {duration:.1f} ns')

    unknown = 0
    toggles = 0
    with open(arguments.out, 'w') as table:
        for name, (t0, t1, tx, tc) in sorted(nets.items()):
            # A net unknown for the whole window (a register that the run
            # never loads) has no toggles, and half its time high
            known = t0 + t1
            duty = t1 / known if known else 0.5
            if tx:
                unknown += 1
            toggles += tc
            table.write(f'{pattern(name)}\t{tc / duration:.9g}\t{duty:.6f}\n')
    summary = {'window_from_ns': start, 'window_to_ns': end, 'duration_ns': duration, 'period_ns': arguments.period,
               'cycles': cycles, 'nets': len(nets), 'unknown_nets': unknown, 'toggles': toggles,
               'scope': '.'.join(scopes)}
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + '\n')
    print(f'activity: {len(nets)} nets, {duration:.1f} ns ({cycles:.0f} cycles), {unknown} with unknown time')


# ============================================================================
# Power of one grade
# ============================================================================

def read_session(path):
    # Net count, the timer's group table and the end line of the session
    text = read_text(path)
    if not re.search(r'^POWER FINISHED$', text, re.M):
        raise Fail(f'{path}: the power session did not finish')
    counts = {}
    for name in ('NETS', 'MISSING'):
        found = re.findall(rf'^ACTIVITY {name} (\d+)$', text, re.M)
        if len(found) != 1:
            raise Fail(f'{path}: no ACTIVITY {name} line')
        counts[name.lower()] = int(found[0])
    timer = {}
    number = r'(-?\d\.\d+e[-+]\d+)'
    for title, group in TIMER_GROUPS.items():
        found = re.findall(rf'^{title} +{number} +{number} +{number} +{number} ', text, re.M)
        if len(found) != 1:
            raise Fail(f'{path}: {len(found)} rows of {title} in the group table')
        timer[group] = [float(value) for value in found[0]]
    return counts, timer


def read_instances(path):
    lines = read_text(path).splitlines()
    header = 'instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
    if not lines or lines[0] != header:
        raise Fail(f'{path}:1: unexpected header')
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != 7 or fields[2] not in GROUPS[:4]:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[3:])
        except ValueError:
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Fail(f'{path}:{number}: {fields[0]} total is not the sum of its parts')
        if fields[0] in instances:
            raise Fail(f'{path}:{number}: {fields[0]} listed twice')
        instances[fields[0]] = {'cell': fields[1], 'group': fields[2], 'dynamic': internal + switching,
                                'leakage': leakage, 'total': total}
    if not instances:
        raise Fail(f'{path}: no instances')
    return instances


def read_unannotated(path, ports, clocks):
    # Only output ports and clock ports may lack an activity of their own
    lines = read_text(path).splitlines()
    if 'Unannotated pins:' not in lines:
        raise Fail(f'{path}: no list of unannotated pins')
    listed = [line.strip() for line in lines[lines.index('Unannotated pins:') + 1:] if line.strip()]
    wrong = [name for name in listed if not (ports.get(name) == 'OUTPUT' or name in clocks)]
    if wrong:
        raise Fail(f'{path}: {len(wrong)} pins without activity that are not output or clock ports '
                   f'({" ".join(wrong[:4])})')
    return len(listed)


def command_report(arguments):
    figures = bench_figures(arguments.bench_log)
    activity = json.loads(read_text(arguments.activity))
    counts, timer = read_session(arguments.session)
    instances = read_instances(arguments.instances)
    if counts['missing']:
        raise Fail(f'{arguments.session}: {counts["missing"]} nets of the activity are not in the design')
    if counts['nets'] != activity['nets']:
        raise Fail(f'{arguments.session}: {counts["nets"]} nets annotated of {activity["nets"]}')

    try:
        masters = unit_placement.read_lef(arguments.lef)
        design = unit_placement.read_def(arguments.placed)
    except (SystemExit, unit_placement.DefError) as error:
        raise Fail(str(error.code if isinstance(error, SystemExit) else error))
    clocks = [clock['port'] for clock in json.loads(read_text(arguments.design))['clocks']]
    ports = {name: pin['direction'] for name, pin in design['pins'].items()}
    unannotated = read_unannotated(arguments.unannotated, ports, clocks)
    layout = power_analysis.attribute(design, masters)
    if set(layout['names']) != set(instances):
        missing = sorted(set(layout['names']) ^ set(instances))[:4]
        raise Fail(f'{arguments.placed} and {arguments.instances} name different instances ({" ".join(missing)})')

    # Groups: dynamic power of each, leakage apart, held to the timer's table
    groups = Counter()
    with_leakage = Counter()
    for row in instances.values():
        groups[row['group']] += row['dynamic']
        groups['leakage'] += row['leakage']
        with_leakage[row['group']] += row['total']
    total = sum(row['total'] for row in instances.values())
    for group in GROUPS[:4] + ['total']:
        own = total if group == 'total' else with_leakage[group]
        table = timer[group][3]
        if abs(own - table) > 1e-9 + SUM_TOLERANCE * abs(table):
            raise Fail(f'{arguments.instances}: {group} adds up to {own:.6e} W against the timer\'s {table:.6e} W')

    # Units, with any clock tree cell split over the units of its sinks
    units = defaultdict(Counter)
    for cell, name in enumerate(layout['names']):
        row = instances[name]
        shares = layout['split'].get(cell) or Counter({layout['unit'][cell]: 1})
        weight = sum(shares.values())
        for unit, count in shares.items():
            units[unit][row['group']] += row['dynamic'] * count / weight
            units[unit]['leakage'] += row['leakage'] * count / weight
    strange = sorted(set(units) - set(UNIT_KEYS), key=str)
    if strange:
        raise Fail(f'{arguments.placed}: cells of units without a title: {strange}')

    # Hold cells that repair inserted, with their own power and area
    hold = [name for name in instances if power_analysis.HOLD.fullmatch(name)]
    hold_area = 0.0
    for name in hold:
        master = masters.get(design['components'][name]['master']) if name in design['components'] else None
        if master is None:
            raise Fail(f'{arguments.placed}: hold cell {name} has no master in the LEFs given')
        hold_area += master['width'] * master['height']
    hold_power = sum(instances[name]['total'] for name in hold)

    width = max(len(key) for key in UNIT_KEYS)
    clocks_text = 'ideal clocks' if arguments.stage == 'place' else 'clock tree built'
    lines = [f'placed power  {arguments.name}',
             f'stage         {arguments.stage}',
             f'layout        {shown(arguments.placed)}',
             f'bench log     {shown(arguments.bench_log)}',
             f'corner        {arguments.corner}, placement parasitics, {clocks_text}',
             f'period ns     {figures["period_ns"]}',
             f'window ns     {figures["traffic_from_ns"]} {figures["traffic_to_ns"]}',
             f'activity ns   {activity["duration_ns"]:.3f}',
             f'cycles        {activity["cycles"]:.0f}',
             f'nets          {activity["nets"]} annotated, {activity["unknown_nets"]} unknown all window',
             f'pins          {unannotated} without activity, output and clock ports',
             f'instances     {len(instances)}',
             f'hold cells    {len(hold)} cells, {hold_area:.1f} um2, {hold_power * 1e3:.6f} mW',
             f'workload      sample_period_cycles {figures["sample_period_cycles"]} '
             f'latency_cycles {figures["latency_cycles"]}',
             '']
    lines.append(f'{"groups":<{width + 6}} {"mW":>12}')
    for group in GROUPS:
        lines.append(f'group {group:<{width}} {groups[group] * 1e3:12.6f}')
    lines.append(f'total {"":<{width}} {total * 1e3:12.6f}')
    lines.append('')
    lines.append(f'{"units mW":<{width + 5}} ' + ' '.join(f'{group:>13}' for group in GROUPS) + f' {"total":>13}')
    for unit in UNIT_KEYS:
        figures_mw = [units[unit][group] * 1e3 for group in GROUPS]
        lines.append(f'unit {unit:<{width}} ' + ' '.join(f'{value:13.6f}' for value in figures_mw)
                     + f' {sum(figures_mw):13.6f}')
    lines += ['', REPORT_END]
    Path(arguments.out).write_text('\n'.join(lines) + '\n')
    print(f'{arguments.name}: {total * 1e3:.3f} mW at placement, ' +
          ', '.join(f'{GROUP_TITLES[group].lower()} {groups[group] * 1e3:.3f}' for group in GROUPS))


# ============================================================================
# Record of several commits
# ============================================================================

REPORT_HEADER = {'placed power': r'(\S+)', 'stage': r'(place|cts)', 'period ns': r'([\d.]+)',
                 'window ns': r'(\d+) (\d+)', 'hold cells': r'(\d+) cells, ([\d.]+) um2, (-?\d+\.\d{6}) mW',
                 'activity ns': r'([\d.]+)', 'cycles': r'(\d+)',
                 'nets': r'(\d+) annotated, (\d+) unknown all window',
                 'pins': r'(\d+) without activity, output and clock ports', 'instances': r'(\d+)',
                 'workload': r'sample_period_cycles (\d+) latency_cycles (\d+)'}
NUMBER = r'(-?\d+\.\d{6})'


def read_report(path):
    # Every figure that the record shows, held to the sums of the report
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != REPORT_END:
        raise Fail(f'{path}: no "{REPORT_END}" line, the report may be cut')
    header, groups, units, total = {}, {}, {}, None
    for number, line in enumerate(lines[:-1], 1):
        key = next((key for key in REPORT_HEADER if line.startswith(key + ' ')), None)
        if key and key not in header:
            match = re.fullmatch(re.escape(key) + r' +' + REPORT_HEADER[key], line)
            if not match:
                raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
            header[key] = match.groups()
        elif match := re.fullmatch(r'group (\w+) +' + NUMBER, line):
            if match.group(1) not in GROUPS or match.group(1) in groups:
                raise Fail(f'{path}:{number}: unexpected group line: {line[:80]}')
            groups[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r'total +' + NUMBER, line):
            total = float(match.group(1))
        elif match := re.fullmatch(r'unit (\w+) +' + r' +'.join([NUMBER] * (len(GROUPS) + 1)), line):
            if match.group(1) not in UNIT_KEYS or match.group(1) in units:
                raise Fail(f'{path}:{number}: unexpected unit line: {line[:80]}')
            values = [float(value) for value in match.groups()[1:]]
            if abs(sum(values[:-1]) - values[-1]) > 1e-5:
                raise Fail(f'{path}:{number}: {match.group(1)} does not add up to its total')
            units[match.group(1)] = dict(zip(GROUPS + ['total'], values))
        elif line.strip() and not line.startswith(('groups ', 'units ', 'layout ', 'bench log ', 'corner ')):
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
    missing = [key for key in REPORT_HEADER if key not in header] + \
        [f'group {group}' for group in GROUPS if group not in groups] + \
        [f'unit {unit}' for unit in UNIT_KEYS if unit not in units] + (['total'] if total is None else [])
    if missing:
        raise Fail(f'{path}: no figure for {", ".join(missing)}')
    if abs(sum(groups.values()) - total) > 1e-4:
        raise Fail(f'{path}: the groups add up to {sum(groups.values()):.6f} mW against a total of {total:.6f} mW')
    if abs(sum(unit['total'] for unit in units.values()) - total) > 1e-4:
        raise Fail(f'{path}: the units do not add up to the total of {total:.6f} mW')
    return {'header': header, 'groups': groups, 'units': units, 'total': total}


def variant_file(folder):
    folder = Path(folder)
    try:
        variant = json.loads(read_text(folder / 'variant.json'))
    except json.JSONDecodeError as error:
        raise Fail(f'{folder / "variant.json"}: not JSON ({error})')
    for key in ('label', 'commit', 'subject', 'units'):
        if key not in variant:
            raise Fail(f'{folder / "variant.json"}: no {key}')
    return variant


def variant_stages(folder):
    return variant_file(folder).get('measured', ['place'])


def read_variant(folder, grades, stages=None):
    # Reports of every grade, at each stage that the commit was measured at,
    # from the stage's folder below the commit's build folder
    folder = Path(folder)
    variant = variant_file(folder)
    variant['folder'] = folder
    variant['stage_grades'] = {}
    for stage, power in (stages or {'place': 'placed_power'}).items():
        variant['stage_grades'][stage] = {}
        for grade in grades:
            report = read_report(folder / 'build' / power / grade / 'power.rpt')
            if report['header'].get('stage', (stage,))[0] != stage:
                raise Fail(f'{folder / "build" / power / grade / "power.rpt"}: a report of stage '
                           f'{report["header"]["stage"][0]}, not {stage}')
            variant['stage_grades'][stage][grade] = report
    variant['grades'] = variant['stage_grades'].get('place') or next(iter(variant['stage_grades'].values()))
    return variant


def unit_sum(grade, keys):
    return sum(grade['units'][key]['total'] for key in keys)


def change_step(before, after, grade):
    old, new = before['grades'][grade], after['grades'][grade]
    keys = after['units']
    others = [(new['units'][unit]['total'] - old['units'][unit]['total'], unit)
              for unit in UNIT_KEYS if unit not in keys]
    elsewhere = max(others, key=lambda other: abs(other[0]))
    return {'label': after['label'], 'commit': after['commit'][:7],
            'title': ' + '.join(UNIT_TITLES[key] for key in keys),
            'before': old['total'], 'after': new['total'], 'total': new['total'] - old['total'],
            **{group: new['groups'][group] - old['groups'][group] for group in GROUPS},
            'unit_before': unit_sum(old, keys), 'unit_after': unit_sum(new, keys),
            'unit': unit_sum(new, keys) - unit_sum(old, keys),
            'unit_groups': {group: sum(new['units'][key][group] - old['units'][key][group] for key in keys)
                            for group in GROUPS},
            'elsewhere': elsewhere[0], 'elsewhere_unit': UNIT_TITLES[elsewhere[1]]}


def reading(step):
    verb = 'saves' if step['total'] < 0 else 'adds'
    split = step['unit_groups']
    text = (f'{step["label"]} {verb} {abs(step["total"]):.3f} mW of the placed total and moves '
            f'{step["title"]} by {step["unit"]:+.3f} mW: its registers by {split["sequential"]:+.3f}, its clock '
            f'gates by {split["clock"]:+.3f} and its combinational cells by {split["combinational"]:+.3f} mW.')
    if abs(step['unit']) <= abs(step['elsewhere']):
        text += (f' Its own unit moves no more than {step["elsewhere_unit"]} does '
                 f'({step["elsewhere"]:+.3f} mW), so the placement cannot tell this change from scatter.')
    if step['unit'] > 0:
        text += ' Its own unit draws more than before.'
    if abs(step['macro']) >= 0.001:
        text += (f' The macros move by {step["macro"]:+.3f} mW, priced here from the toggles at their pins '
                 'in the kit\'s Liberty and not from their accesses.')
    return text


def minutes(seconds):
    return 'not recorded' if seconds is None else f'{seconds / 60:.1f}'


def write_record(path, variants, grades, command):
    table, heading, paragraph = power_analysis.table, power_analysis.heading, power_analysis.paragraph
    main_grade = grades[0]
    text = ['.. ' + '=' * 74, f'.. {Path(path).name} : placed workload power of each power change',
            '.. ' + '=' * 74, f'.. Generated by {command}', '']
    title = 'Placed power of the power changes'
    text += ['=' * len(title), title, '=' * len(title), '']

    base = variants[0]
    first = base['grades'][main_grade]['header']
    text += heading('1 Method')
    text += paragraph(
        'Each commit below is checked out into its own worktree with its own build folder, and its own flow '
        'runs through placement (make place) on four threads, two commits at a time. make place-power then '
        'writes the placed database as a netlist and runs the testbench\'s workload run on it without cell '
        'delays, from an unknown start, at the clk period of each grade. The run\'s own FIGURE traffic_from_ns '
        'and traffic_to_ns lines give the window, and a second run of the same netlist records the activity '
        'of every net from the window\'s start until the simulator stops at its end. Every pin of a net takes '
        'the net\'s toggle rate and duty, so nothing is propagated. Only output ports and the clock ports, '
        'whose clocks set their rate, are left without an activity of their own.')
    text += paragraph(
        'Power is taken at the typical corner typ_1p20V_25C, from the typical Liberty of the cells and of the '
        'three SRAMs, with placement parasitics (estimate_parasitics -placement) and the func constraints. '
        'Groups are those of the timer: macros, then every cell that drives a clock (the clock gates at this '
        'stage), then registers, then combinational cells. Leakage is summed apart, so the five groups add up '
        'to the total, and each run\'s instances are held to the timer\'s own group table within 0.1%. Units '
        'follow the rules of the power analysis of run W2 (scripts/power_analysis.py and '
        'scripts/unit_placement.py).')
    text += paragraph(
        'The clock tree does not exist at placement. The clocks are ideal with a zero edge, so the registers\' '
        'clock pins are priced at a sharper edge than a tree gives, and the clk and pclk nets from their ports '
        'are not priced at all, because the timer charges a net\'s switching to the cell that drives it. The '
        'clock network group therefore holds only the clock gates and their gated nets, and the figures lie '
        'well under sign-off\'s (63.962 mW at 137.5 MHz in run W2). They compare commits on one footing, and '
        'a gate\'s saving on its registers\' clock pins shows smaller here than it will after the tree is '
        'built.')
    text += paragraph(
        f'The window at 137.5 MHz is {first["window ns"][0]} to {first["window ns"][1]} ns in every run below '
        'unless the runs table says otherwise. The 160 MHz grade runs the bench again at 6.25 ns, with its own '
        'window, on the same placed design.')

    # Runs
    text += heading('2 Runs')
    lines = []
    for variant in variants:
        grade = variant['grades'][main_grade]['header']
        times = variant.get('seconds', {})
        lines.append([variant['label'], variant['commit'][:7], f'{grade["window ns"][0]}-{grade["window ns"][1]}',
                      grade['cycles'][0], grade['instances'][0],
                      f'{grade["workload"][0]}, {grade["workload"][1]}',
                      minutes(times.get('place')), minutes(times.get('power'))])
    text += table(['Change', 'Commit', 'Window ns', 'Cycles', 'Instances', 'Period, latency',
                   'Place min', 'Power min'], lines,
                  'The runs are the following, with the workload run\'s sample period and latency in cycles, '
                  'and the wall time of make place and of make place-power (both grades).')
    lines = [[variant['label'], variant['commit'][:7], variant['subject']] for variant in variants]
    text += table(['Change', 'Commit', 'Subject'], lines, 'The commits carry these subjects.')

    # Changes
    text += heading(f'3 Changes at placement, {grade_title(main_grade)}')
    steps = [change_step(before, after, main_grade) for before, after in zip(variants, variants[1:])]
    lines = [[step['label'], step['commit'], step['title'], f'{step["before"]:.3f}', f'{step["after"]:.3f}',
              f'{step["total"]:+.3f}', f'{step["sequential"]:+.3f}', f'{step["clock"]:+.3f}',
              f'{step["macro"]:+.3f}', f'{step["unit_before"]:.3f}', f'{step["unit_after"]:.3f}',
              f'{step["unit"]:+.3f}', f'{step["elsewhere"]:+.3f}'] for step in steps]
    intro = ('Each change is set against the commit before it, since they apply in order on top of B0 '
             f'(commit {base["commit"][:7]}). Figures are mW. The registers and the clock network, the groups '
             'in which a clock gate acts, and the macros are given as differences. The unit columns hold the '
             'unit in which the change was made, and the last column the largest move of any other unit.')
    if steps:
        text += table(['Change', 'Commit', 'Unit', 'Total before', 'Total after', 'Difference', 'Registers',
                       'Clock network', 'Macros', 'Unit before', 'Unit after', 'Unit difference',
                       'Largest elsewhere'], lines, intro)
        last = variants[-1]['grades'][main_grade]['total']
        first_total = base['grades'][main_grade]['total']
        text += paragraph(f'Over all {len(steps)} changes the placed total moves from {first_total:.3f} '
                          f'to {last:.3f} mW ({last - first_total:+.3f} mW, '
                          f'{100 * (last - first_total) / first_total:+.1f}%).')
        for grade_name in grades[1:]:
            others = [change_step(before, after, grade_name) for before, after in zip(variants, variants[1:])]
            lines = [[step['label'], step['commit'], f'{step["before"]:.3f}', f'{step["after"]:.3f}',
                      f'{step["total"]:+.3f}', f'{step["unit"]:+.3f}'] for step in others]
            text += table(['Change', 'Commit', 'Total before', 'Total after', 'Difference', 'Unit difference'],
                          lines, f'At {grade_title(grade_name)}, from the bench run at that period, the same '
                          'changes give the following, in mW.')
        text += paragraph('The figures give the following reading of each change at placement. A unit that '
                          'no change touched still moves between commits, because every commit is placed '
                          'again, so a saving smaller than the largest move elsewhere is within that scatter.')
        for step in steps:
            text += power_analysis.bullet(reading(step)) + ['']
    else:
        text += paragraph('No change has been run yet, so only the baseline stands below.')

    # Groups and units per commit, at each grade
    for number, grade_name in enumerate(grades, 4):
        text += heading(f'{number} Groups and units, {grade_title(grade_name)}')
        labels = [variant['label'] for variant in variants]
        lines = [[GROUP_TITLES[group]] + [f'{variant["grades"][grade_name]["groups"][group]:.3f}'
                                          for variant in variants] for group in GROUPS]
        lines.append(['Total'] + [f'{variant["grades"][grade_name]["total"]:.3f}' for variant in variants])
        text += table(['Group mW'] + labels, lines, f'The groups at {grade_title(grade_name)} are the following.')
        lines = [[UNIT_TITLES[unit]] + [f'{variant["grades"][grade_name]["units"][unit]["total"]:.3f}'
                                        for variant in variants]
                 for unit in UNIT_KEYS if any(variant['grades'][grade_name]['units'][unit]['total']
                                              for variant in variants)]
        text += table(['Unit mW'] + labels, lines,
                      'The units are the following. Units with no power in any run are left out.')

    number = 4 + len(grades)
    text += heading(f'{number} Not measured')
    text += paragraph(
        'These figures stop at placement. The clock tree, repair after it, routing, the routed parasitics and '
        'sign-off\'s own power check were not run for these commits, so neither the clock network group nor '
        'the saving that a gate makes on its registers\' clock pins is measured here. The SRAMs are priced '
        'by the kit\'s typical Liberty as the timer reads it, not from their accesses. The proofs, the mutants '
        'and the testbench\'s other runs belong to each change\'s own commit and were not run here, apart from '
        'the workload run on each placed netlist, which must pass for its figures to count.')
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


def stage_step(base, change, grade, stage):
    # One change against the baseline at one grade and stage
    old, new = base['stage_grades'][stage][grade], change['stage_grades'][stage][grade]
    keys = change['units']
    others = [(new['units'][unit]['total'] - old['units'][unit]['total'], unit)
              for unit in UNIT_KEYS if unit not in keys]
    elsewhere = max(others, key=lambda other: abs(other[0]))
    hold_old, hold_new = old['header']['hold cells'], new['header']['hold cells']
    return {'label': change['label'], 'commit': change['commit'][:7],
            'title': ' + '.join(UNIT_TITLES[key] for key in keys),
            'before': old['total'], 'after': new['total'], 'total': new['total'] - old['total'],
            **{group: new['groups'][group] - old['groups'][group] for group in GROUPS},
            'unit_before': unit_sum(old, keys), 'unit_after': unit_sum(new, keys),
            'unit': unit_sum(new, keys) - unit_sum(old, keys),
            'elsewhere': elsewhere[0], 'elsewhere_unit': UNIT_TITLES[elsewhere[1]],
            'hold_cells': (int(hold_old[0]), int(hold_new[0])), 'hold_area': (float(hold_old[1]), float(hold_new[1])),
            'hold_mw': (float(hold_old[2]), float(hold_new[2]))}


def write_stepping_record(path, variants, grades, command, pending=()):
    # Each change of a stepping against one baseline, at every grade
    table, heading, paragraph = power_analysis.table, power_analysis.heading, power_analysis.paragraph
    base, changes = variants[0], variants[1:]
    by_label = {variant['label']: variant for variant in variants}
    for change in changes:
        reference = by_label.get(change.get('against', base['label']))
        if reference is None:
            raise Fail(f"{change['label']} is set against {change['against']}, which was not measured")
        change['reference'] = reference
    titles = [grade_title(grade) for grade in grades]
    text = ['.. ' + '=' * 74, f'.. {Path(path).name} : placed workload power of stepping C1\'s changes',
            '.. ' + '=' * 74, f'.. Generated by {command}', '']
    title = 'Placed power of stepping C1\'s changes'
    text += ['=' * len(title), title, '=' * len(title), '']

    text += heading('1 Method')
    threads = base.get('threads')
    text += paragraph(
        f"The baseline is commit {base['commit'][:7]} of the integration line: C0's RTL with C0's placement "
        'rules, laid out at the 175 MHz grade\'s period of 5.714 ns. Each change lives on a branch of its own, '
        'so each is set against the baseline and not against the change before it. Their differences do not '
        'add up exactly, because every commit is placed again and the changes interact. A change that needs '
        'another one is measured on the merge of its branch into the other\'s (a commit that no branch holds, '
        'named A+B with both parents in the runs table) and set against that other change.')
    text += paragraph(
        'Each commit is checked out into its own worktree with its own build folder, and its own flow runs '
        'with STEPPING=c1 through placement (make place)'
        + (f' on {threads} threads' if threads else '') + ', one commit at a time. This checkout\'s make '
        'place-power, pointed at that build folder, then writes the placed database as a netlist, runs the '
        'testbench\'s workload run on it without cell delays from an unknown start at the clk period of each '
        'grade (' + ', '.join(f'{PERIODS[grade]} ns' for grade in grades) + '), records the activity over the '
        'run\'s own traffic window, and prices it at the typical corner typ_1p20V_25C with placement '
        'parasitics, as the record of the power changes of release 1.4 does (Placed power of the power changes, '
        'section 1). Groups and units follow the rules of the power analysis of run W2.')
    text += paragraph(
        'Hold cells are inserted by the repair after the clock tree, so placement holds none. A change that '
        'acts on them is run further through the clock tree stage (make cts), and so is the baseline, and both '
        'are priced on the clock tree database in the same way, with placement parasitics and the tree built. '
        'Its price is the difference of the totals at that stage, with the hold cells\' count, area and own '
        'power beside it. Most hold cells sit on scan stitches, which do not toggle in func mode, so their own '
        'power is small. The input pins that they hang on their drivers\' nets are charged to those drivers, '
        'and the total difference carries that part, with the effect of a new tree and repair.')
    text += paragraph(
        'At placement the clocks are ideal with a zero edge, and the clk and pclk nets from their ports are not '
        'priced, because the timer charges a net\'s switching to the cell that drives it. The clock network '
        'group then holds only the clock gates, and the figures lie well under sign-off\'s. They compare commits '
        'on one footing.')

    text += heading('2 Runs')
    lines = []
    for variant in variants:
        main = variant['grades'][grades[0]]['header']
        times = variant.get('stages', {})
        lines.append([variant['label'], variant.get('revision', ''), variant['commit'][:7],
                      ', '.join(variant['stage_grades']), main['instances'][0],
                      ' / '.join(f"{variant['grades'][grade]['header']['window ns'][0]}-"
                                 f"{variant['grades'][grade]['header']['window ns'][1]}" for grade in grades),
                      f"{main['workload'][0]}, {main['workload'][1]}",
                      ' / '.join(minutes(times.get(stage, {}).get('flow')) for stage in variant['stage_grades']),
                      ' / '.join(minutes(times.get(stage, {}).get('power')) for stage in variant['stage_grades'])])
    text += table(['Change', 'Revision', 'Commit', 'Stages', 'Instances', 'Window ns, ' + ' / '.join(titles),
                   'Period, latency', 'Flow min', 'Power min'], lines,
                  'The runs are the following, with the placed instances, the workload run\'s traffic window at '
                  'each grade, its sample period and latency in cycles at 137.5 MHz, and the wall time of the '
                  'commit\'s flow and of the power targets (every grade) at each stage.')
    lines = [[variant['label'], variant['commit'][:7], variant['subject']] for variant in variants]
    text += table(['Change', 'Commit', 'Subject'], lines, 'The commits carry these subjects.')
    if pending:
        lines = [[revision, reason] for revision, reason in pending]
        text += table(['Change', 'Reason'], lines,
                      'These changes were asked for and not measured, for the reason given.')

    number = 3
    for stage in ('place', 'cts'):
        priced = [change for change in changes if stage in change['stage_grades']]
        for change in priced:
            if stage not in change['reference']['stage_grades']:
                raise Fail(f"{change['label']} is priced at {stage}, and {change['reference']['label']} was not")
        if not priced:
            continue
        stage_title = 'placement' if stage == 'place' else 'the clock tree stage'
        text += heading(f'{number} Changes at {stage_title}')
        number += 1
        estimate = []
        for change in priced:
            steps = [stage_step(change['reference'], change, grade, stage) for grade in grades]
            estimate.append([change['label'], change['commit'][:7], change['reference']['label'], steps[0]['title']]
                            + [f"{step['total']:+.3f}" for step in steps]
                            + [f"{step['unit']:+.3f}" for step in steps])
        text += table(['Change', 'Commit', 'Against', 'Units'] + [f'Total {title}' for title in titles]
                      + [f'Unit {title}' for title in titles], estimate,
                      f'Each change against the baseline, or the change it needs, at {stage_title} gives the '
                      'following estimate at every '
                      'grade, in mW: the difference of the whole block, and that of the units in which the change '
                      'was made.')
        for grade, grade_name in zip(grades, titles):
            lines = []
            for change in priced:
                step = stage_step(change['reference'], change, grade, stage)
                lines.append([step['label'], step['commit'], change['reference']['label'],
                              f"{step['before']:.3f}", f"{step['after']:.3f}",
                              f"{step['total']:+.3f}", f"{step['sequential']:+.3f}", f"{step['clock']:+.3f}",
                              f"{step['combinational']:+.3f}", f"{step['macro']:+.3f}",
                              f"{step['unit_before']:.3f}", f"{step['unit_after']:.3f}", f"{step['unit']:+.3f}",
                              f"{step['elsewhere']:+.3f}",
                              f"{step['hold_cells'][0]} / {step['hold_cells'][1]}",
                              f"{step['hold_mw'][1] - step['hold_mw'][0]:+.3f}"])
            text += table(['Change', 'Commit', 'Against', 'Before', 'After', 'Difference', 'Registers', 'Clock network',
                           'Combinational', 'Macros', 'Unit before', 'Unit after', 'Unit difference',
                           'Largest elsewhere', 'Hold cells', 'Hold cells mW'], lines,
                          f'At {grade_name} the changes at {stage_title} are the following, '
                          'in mW. The group columns are differences, the unit columns hold the units in which the '
                          'change was made, and the largest elsewhere is the largest move of any other unit.')
        text += paragraph('The flow is deterministic, so a commit that changes nothing that the stage sees gives '
                          'the same figures. Any change is placed again as a whole, and a unit that it did not '
                          'touch still moves. A difference of a change\'s own units that is no larger than the '
                          'largest move elsewhere cannot be told apart from that movement.')
        for change in priced:
            steps = [stage_step(change['reference'], change, grade, stage) for grade in grades]
            step = steps[-1]
            if all(abs(entry['total']) < 5e-7 and entry['hold_cells'][0] == entry['hold_cells'][1]
                   for entry in steps):
                text += power_analysis.bullet(
                    f"{change['label']} gives {change['reference']['label']}'s figures at every grade to the last "
                    f'digit, with the same hold cells, so its commit changes nothing that {stage_title} '
                    'sees.') + ['']
            elif abs(step['unit']) <= abs(step['elsewhere']):
                text += power_analysis.bullet(
                    f"{change['label']} moves its own units by {step['unit']:+.3f} mW at {titles[-1]}, no more "
                    f"than {step['elsewhere_unit']} moves ({step['elsewhere']:+.3f} mW), so at "
                    f'{stage_title} this change is within the scatter. Its whole difference '
                    f"({step['total']:+.3f} mW) is the placement's answer to it, spread over the strip.") + ['']
    if not changes:
        text += heading(f'{number} Changes')
        number += 1
        text += paragraph('No change has been measured yet, so only the baseline stands below.')

    for stage in ('place', 'cts'):
        measured = [variant for variant in variants if stage in variant['stage_grades']]
        if len(measured) < 1 or (stage == 'cts' and len(measured) < 2):
            continue
        stage_title = 'placement' if stage == 'place' else 'clock tree stage'
        for grade, grade_name in zip(grades, titles):
            text += heading(f'{number} Groups and units, {stage_title}, {grade_name}')
            number += 1
            labels = [variant['label'] for variant in measured]
            reports = [variant['stage_grades'][stage][grade] for variant in measured]
            lines = [[GROUP_TITLES[group]] + [f"{report['groups'][group]:.3f}" for report in reports]
                     for group in GROUPS]
            lines.append(['Total'] + [f"{report['total']:.3f}" for report in reports])
            lines.append(['Hold cells'] + [f"{report['header']['hold cells'][0]}" for report in reports])
            lines.append(['Hold cells mW'] + [f"{float(report['header']['hold cells'][2]):.3f}"
                                              for report in reports])
            text += table(['Group mW'] + labels, lines, f'The groups at {grade_name} are the following.')
            lines = [[UNIT_TITLES[unit]] + [f"{report['units'][unit]['total']:.3f}" for report in reports]
                     for unit in UNIT_KEYS if any(report['units'][unit]['total'] for report in reports)]
            text += table(['Unit mW'] + labels, lines,
                          'The units are the following. Units with no power in any run are left out.')

    text += heading(f'{number} Not measured')
    text += paragraph(
        'These figures stop at placement, or at the clock tree stage for a change priced there. Routing, the '
        'routed parasitics and sign-off\'s own power check were not run for these commits. At placement the '
        'clock network group holds only the clock gates. The SRAMs are priced by the kit\'s typical Liberty as '
        'the timer reads it, not from their accesses. The proofs, the mutants and the testbench\'s other runs '
        'belong to each change\'s own branch and were not run here, apart from the workload run on each placed '
        'netlist at every grade, which must pass for its figures to count. The constraints and the bench that '
        'price each commit are this checkout\'s, which every commit listed shares. A branch that starts from an '
        'earlier commit of the integration line than the baseline also differs from it by the commits in '
        'between.')
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


PERIODS = {'carrier_router': 7.2727, 'carrier_router_160': 6.25, 'carrier_router_c1': 7.2727,
           'carrier_router_c1_160': 6.25, 'carrier_router_c1_175': 5.714}


def grade_title(grade):
    return {'_160': '160 MHz', '_175': '175 MHz'}.get(grade[-4:], '137.5 MHz')


def command_record(arguments):
    power = {'place': 'placed_power', 'cts': 'cts_power'}[arguments.stage]
    variants = [read_variant(folder, arguments.grade, stages={arguments.stage: power})
                for folder in arguments.variant]
    for variant in variants:
        variant['grades'] = variant['stage_grades'][arguments.stage]
    write_record(arguments.record, variants, arguments.grade, arguments.generated_by)
    print(f'record of {len(variants)} runs in {arguments.record}')


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Workload power of the placed design.')
    commands = parser.add_subparsers(dest='command', required=True)

    window = commands.add_parser('window', help='traffic window from the workload run')
    window.add_argument('--log', required=True)
    window.add_argument('--period', type=float, required=True)
    window.add_argument('--out', required=True)

    activity = commands.add_parser('activity', help='net activity table from the window run')
    activity.add_argument('--saif', required=True)
    activity.add_argument('--window', required=True)
    activity.add_argument('--period', type=float, required=True)
    activity.add_argument('--out', required=True)
    activity.add_argument('--summary', required=True)

    report = commands.add_parser('report', help='power by group and unit of one grade')
    report.add_argument('--name', required=True, help='grade, as the report names it')
    report.add_argument('--bench-log', required=True)
    report.add_argument('--activity', required=True, help='activity summary')
    report.add_argument('--session', required=True, help='log of the power session')
    report.add_argument('--instances', required=True)
    report.add_argument('--unannotated', required=True)
    report.add_argument('--placed', required=True, help='placed DEF')
    report.add_argument('--stage', choices=['place', 'cts'], default='place',
                        help='stage of the DEF: placement or the clock tree')
    report.add_argument('--lef', action='append', required=True)
    report.add_argument('--design', required=True, help='design description with the clock ports')
    report.add_argument('--corner', required=True)
    report.add_argument('--out', required=True)

    record = commands.add_parser('record', help='record of the placed power of several commits')
    record.add_argument('--variant', action='append', required=True,
                        help='folder of one commit, baseline first, with variant.json and build/placed_power')
    record.add_argument('--grade', action='append', required=True, help='grade folder, first the main grade')
    record.add_argument('--record', required=True)
    record.add_argument('--stage', choices=['place', 'cts'], default='place', help='stage of the reports')
    record.add_argument('--generated-by', required=True, help='command line that the record names')

    arguments = parser.parse_args()
    commands_run = {'window': command_window, 'activity': command_activity, 'report': command_report,
                    'record': command_record}
    try:
        commands_run[arguments.command](arguments)
    except Fail as error:
        print(f'FAIL  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
