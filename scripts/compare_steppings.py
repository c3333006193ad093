#!/usr/bin/env python3
# ============================================================================
# compare_steppings.py : two steppings' layouts side by side
# ============================================================================

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_outlines as outlines  # noqa: E402
import power_analysis  # noqa: E402
import unit_placement  # noqa: E402
import endpoint_classes  # noqa: E402
from compare_outlines import Fail, change, heading, paragraph, shown, table  # noqa: E402
from compare_outlines import congestion_section  # noqa: E402

# Sign-off's clock figures of each grade, with their units' digits
CLOCK_FIGURES = [('Insertion delay, mean ns', 'clock_latency_ns', 3), ('Skew ns', 'clock_skew_ns', 3),
                 ('Port register skew ns', 'port_skew_ns', 3), ('Clock pin slew ps', 'clock_slew_ps', 1)]
SIZE_FIGURES = [('Die width um', 'die_width_um', 2), ('Die height um', 'die_height_um', 2),
                ('Die area um2', 'die_area_um2', 0), ('Core width um', 'core_width_um', 2),
                ('Core height um', 'core_height_um', 2), ('Core area um2', 'core_area_um2', 0),
                ('Placed cells', 'placed_cells', 0), ('Cell area um2', 'cell_area_um2', 0),
                ('Macro area um2', 'macro_area_um2', 0), ('Utilization %', 'utilisation_pct', 2)]

# Memory roles, first match on the macro's instance name
ROLES = [('Analysis lines', r'u_analysis_bank\.u_analysis_(line|pair)\d+\.u_sram'),
         ('Synthesis lines', r'u_synthesis_bank\.u_synthesis_(line|pair)\d+\.u_sram'),
         ('Routing buffer', r'u_routing_stage\.u_routing_buffer\.u_sram'),
         ('Coefficient memory', r'u_coefficients\.u_sram')]


def role_of(name):
    role = next((title for title, pattern in ROLES if re.fullmatch(pattern, name)), None)
    if role is None:
        raise Fail(f'macro {name} has no memory role')
    return role


# ============================================================================
# Inputs
# ============================================================================

def read_macros(layout, masters):
    # Macro instances of the final DEF with their masters and areas
    try:
        design = unit_placement.read_def(layout['def'])
    except unit_placement.DefError as error:
        raise Fail(str(error))
    except SystemExit as error:
        raise Fail(str(error.code))
    found = []
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            raise Fail(f"{shown(layout['def'])}: master {component['master']} of {name} is in no LEF given")
        if master['block']:
            found.append({'name': unit_placement.unescape(name), 'master': component['master'],
                          'area': master['width'] * master['height']})
    if not found:
        raise Fail(f"{shown(layout['def'])}: no macro")
    figure = layout['runs'][0]['figures'].get('macro_area_um2')
    if not isinstance(figure, (int, float)):
        raise Fail(f"{shown(layout['runs'][0]['folder'])}: no figure macro_area_um2")
    area = sum(macro['area'] for macro in found)
    if abs(area - figure) > 1.0:
        raise Fail(f"{shown(layout['def'])}: macros of {area:.1f} um2 from the LEF, sign-off's macro_area_um2 "
                   f'is {figure:.1f}')
    return found


def read_power(run, masters, cache):
    # Groups and units as the outline comparison reads them, with each macro
    # port's accesses per frame against the schedule's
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
        extra = [f"{access['macro']} {access['port']} ({access['reads']:.2f} reads, {access['writes']:.2f} "
                 f"writes against {access['need_reads']} and {access['need_writes']})"
                 for access in analysis['accesses']
                 if abs(access['reads'] - access['need_reads']) > 0.5
                 or abs(access['writes'] - access['need_writes']) > 0.5]
        if extra:
            raise Fail(f"SRAM ports of {shown(run['folder'])} differ from the schedule's accesses: "
                       + ', '.join(extra))
        groups = {group: analysis['dynamic'][group] * 1e3 for group in power_analysis.GROUPS}
        groups['leakage'] = analysis['leakage'] * 1e3
        units = {unit: sum(parts.values()) * 1e3 for unit, parts in analysis['by_unit'].items()}
        cache[key] = {'groups': groups, 'units': units, 'power': analysis['power'] * 1e3,
                      'corner': analysis['measure']['corner'], 'frames': analysis['frames'],
                      'accesses': analysis['accesses'], 'signoff_macro': analysis['signoff_macro'],
                      'signoff_macro_total': analysis['signoff_macro_total'] * 1e3,
                      'access_total': analysis['access_total'] * 1e3, 'budget': analysis['budget'] * 1e3,
                      'hold': (sum(count for (kind, _), (count, _) in analysis['repair'].items() if kind == 'hold'),
                               sum(watts for (kind, _), (_, watts) in analysis['repair'].items()
                                   if kind == 'hold') * 1e3)}
    return cache[key]


def clock_figures(layout):
    found = []
    for run in layout['runs']:
        missing = [key for _, key, _ in CLOCK_FIGURES if not isinstance(run['figures'].get(key), (int, float))]
        if missing:
            raise Fail(f"{shown(run['folder'])}/report.json: no figure {', '.join(missing)}")
        found.append({key: run['figures'][key] for _, key, _ in CLOCK_FIGURES})
    return found


# ============================================================================
# Record
# ============================================================================

def layout_section(number, layouts):
    text = heading(f'{number} Layouts and macros')
    text += paragraph('Each layout is read from its final DEF, the clock group report beside it, the '
                      'global-route log and congestion reports of the stock flow, and the sign-off run of each '
                      'grade. Each sign-off run must list the DEF of its own layout among its inputs.')
    labels = [layout['label'] for layout in layouts]
    lines = [['Folder'] + [shown(layout['folder']) for layout in layouts],
             ['Final DEF sha256'] + [layout['hash'][:16] for layout in layouts]]
    for index in range(len(layouts[0]['runs'])):
        grade = layouts[0]['runs'][index]['grade']
        lines.append([f'Sign-off run, {grade}'] + [shown(layout['runs'][index]['folder']) for layout in layouts])
        lines.append([f'Verdict, {grade}'] + [f"{layout['runs'][index]['verdict']}"
                                              f"{' (release bars)' if layout['runs'][index]['release'] else ''}"
                                              for layout in layouts])
    text += table('The layouts and the runs read are the following.', ['Item'] + labels, lines)

    lines = []
    for title, key, digits in SIZE_FIGURES:
        values = [layout['runs'][0]['figures'].get(key) for layout in layouts]
        if any(not isinstance(value, (int, float)) for value in values):
            raise Fail(f'a sign-off run has no figure {key}')
        lines.append([title] + [f'{value:,.{digits}f}' for value in values]
                     + [change(values[0], values[1], digits)])
    lines.insert(len(lines) - 2, ['Macros'] + [str(len(layout['macros'])) for layout in layouts]
                 + [change(len(layouts[0]['macros']), len(layouts[1]['macros']), 0)])
    text += table('Sign-off\'s size figures of the first grade\'s run are the following. Cell area counts the '
                  'standard cells without fill, decap and tap cells, and utilization counts cells, taps and '
                  'macros over the core. The macro count is that of the final DEF, whose macro area from the '
                  'LEF equals sign-off\'s figure.',
                  ['Item'] + labels + [f'{labels[1]} - {labels[0]}'], lines)

    lines = []
    for layout in layouts:
        counted = Counter((role_of(macro['name']), macro['master']) for macro in layout['macros'])
        area = defaultdict(float)
        for macro in layout['macros']:
            area[(role_of(macro['name']), macro['master'])] += macro['area']
        for title, _ in ROLES:
            for (role, master), count in sorted(counted.items()):
                if role == title:
                    lines.append([layout['label'], role, master, str(count), f'{area[(role, master)] / count:,.0f}',
                                  f'{area[(role, master)]:,.0f}'])
        lines.append([layout['label'], 'All macros', '', str(len(layout['macros'])), '',
                      f"{sum(macro['area'] for macro in layout['macros']):,.0f}"])
    text += table('The macros of each layout by role are the following, with the areas in um2.',
                  ['Layout', 'Role', 'Master', 'Count', 'Each', 'Area'], lines)
    return text


def clock_section(number, layouts):
    text = outlines.clock_section(number, layouts)
    labels = [layout['label'] for layout in layouts]
    lines = []
    for index, run in enumerate(layouts[0]['runs']):
        for title, key, digits in CLOCK_FIGURES:
            values = [layout['clock_figures'][index][key] for layout in layouts]
            lines.append([f"{run['grade']}, {title[0].lower()}{title[1:]}"]
                         + [f'{value:,.{digits}f}' for value in values] + [change(values[0], values[1], digits)])
    text += table('Sign-off\'s clock figures of each grade are the following. Insertion is the mean clk '
                  'arrival at the registers at the slow corner (clock_latency_ns), and skew is sign-off\'s '
                  'clock_skew_ns. Port register skew is the largest distance of a port register\'s clock '
                  'arrival from the mean over modes and corners, and the slew is the worst at a clock pin at '
                  'the typical corner.',
                  ['Grade, figure'] + labels + [f'{labels[1]} - {labels[0]}'], lines)
    return text


def power_section(number, layouts):
    text = outlines.power_section(number, layouts)
    labels = [layout['label'] for layout in layouts]
    grades = [run['grade'] for run in layouts[0]['runs']]
    text += paragraph('The macros are also priced from their accesses, as the hand-off notes price them. Each '
                      'port\'s reads and writes per frame are read from the share of cycles in which its read and '
                      'write enables are high in the power check\'s activity, and each access costs the energy '
                      'that the macro\'s Liberty at the power check\'s corner gives a read or a write at its '
                      'clock pin. Every port must make the accesses that the schedule needs, within half an '
                      'access per frame, or the comparison fails.')

    lines = []
    for layout in layouts:
        power = layout['power'][0]
        by_role = defaultdict(lambda: {'instances': set(), 'ports': 0, 'reads': 0.0, 'writes': 0.0, 'energy': 0.0,
                                       'read_pj': set(), 'write_pj': set()})
        for access in power['accesses']:
            name = access['macro']
            entry = by_role[role_of(name)]
            entry['instances'].add(name)
            entry['ports'] += 1
            entry['reads'] += access['reads']
            entry['writes'] += access['writes']
            entry['energy'] += access['reads'] * access['read_energy'] + access['writes'] * access['write_energy']
            entry['read_pj'].add(round(access['read_energy'] * 1e12, 2))
            entry['write_pj'].add(round(access['write_energy'] * 1e12, 2))
        for title, _ in ROLES:
            entry = by_role.get(title)
            if entry is None:
                raise Fail(f"layout {layout['label']}: no macro of role {title} in the power report")
            lines.append([layout['label'], title, str(len(entry['instances'])), str(entry['ports']),
                          f"{entry['reads']:.1f}", f"{entry['writes']:.1f}",
                          ' / '.join(f'{value:.2f}' for value in sorted(entry['read_pj'])),
                          ' / '.join(f'{value:.2f}' for value in sorted(entry['write_pj'])),
                          f"{entry['energy'] * 1e9:.2f}"])
        lines.append([layout['label'], 'All macros', str(sum(len(entry['instances']) for entry in by_role.values())),
                      str(sum(entry['ports'] for entry in by_role.values())),
                      f"{sum(entry['reads'] for entry in by_role.values()):.1f}",
                      f"{sum(entry['writes'] for entry in by_role.values()):.1f}", '', '',
                      f"{sum(entry['energy'] for entry in by_role.values()) * 1e9:.2f}"])
    text += table(f"The macro accesses per frame of the {grades[0]} runs are the following, summed over the "
                  'macros of each role, with the energy of one access and the access energy of a frame.',
                  ['Layout', 'Role', 'Macros', 'Ports', 'Reads', 'Writes', 'Read pJ', 'Write pJ', 'nJ per frame'],
                  lines)

    header = ['Role'] + [value for grade in grades for value in
                         (f'{grade} {labels[0]} mW', f'{labels[1]} mW', 'Change mW')]
    lines = []

    def role_power(entry, title, priced):
        if priced:
            return sum(access['estimate'] for access in entry['accesses'] if role_of(access['macro']) == title) * 1e3
        return sum(value for name, value in entry['signoff_macro'].items() if role_of(name) == title) * 1e3

    for priced, caption in ((True, 'from accesses'), (False, 'sign-off')):
        for title, _ in ROLES:
            line = [f'{title}, {caption}']
            for index in range(len(grades)):
                values = [role_power(layout['power'][index], title, priced) for layout in layouts]
                line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
            lines.append(line)
        line = [f'All macros, {caption}']
        for index in range(len(grades)):
            key = 'access_total' if priced else 'signoff_macro_total'
            values = [layout['power'][index][key] for layout in layouts]
            line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
        lines.append(line)
    line = ['Block, macros from accesses']
    for index in range(len(grades)):
        values = [layout['power'][index]['budget'] for layout in layouts]
        line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
    lines.append(line)
    line = ['Block, sign-off (power_mw)']
    for index in range(len(grades)):
        values = [layout['power'][index]['power'] for layout in layouts]
        line += [f'{values[0]:.3f}', f'{values[1]:.3f}', change(values[0], values[1], 3, False)]
    lines.append(line)
    text += table('The macros\' power by role, priced from their accesses and as sign-off gives it (internal, '
                  'switching and leakage), and the block\'s power with either pricing of the macros, are the '
                  'following.', header, lines)
    return text


# ============================================================================
# Stepping C1 against C0
# ============================================================================

# Registers that select every lane's operands: C0's one operand-stage kind
# register in the sequencer and C1's copy in each slice
OPERAND_KIND = re.compile(r'^(u_frame_sequencer\.stage_kind\[3\]|u_mac_array\.g_slice\[\d+\]\.operand_kind)\[\d+\]')
CONTROL_KINDS = ['routing map', 'routing stage', 'frame sequencer', 'register file', 'apb slave', 'coefficients',
                 'core reset']


def paired_view(layout, periods):
    # The layout with the runs, and their figures, of the given periods only
    keep = [index for index, run in enumerate(layout['runs']) if run['period'] in periods]
    view = dict(layout)
    for key in ('runs', 'slack', 'power', 'clock_figures'):
        view[key] = [layout[key][index] for index in keep]
    return view


def read_places(layout, masters):
    # Each control unit's cells and the operand kind registers on the final DEF
    try:
        design = unit_placement.read_def(layout['def'])
        columns, halo, core = unit_placement.find_columns(design, masters)
        units = unit_placement.unit_table(unit_placement.paired(design))
        netlist = unit_placement.Netlist(design, masters)
        classes, named = unit_placement.classify(netlist, units)
        owner, _ = unit_placement.attribute(netlist, classes, named)
        rows = unit_placement.measure(netlist, classes, owner, units, columns)
    except unit_placement.DefError as error:
        raise Fail(str(error))
    except SystemExit as error:
        raise Fail(str(error.code))
    component = design['components'][unit_placement.ROUTING_MACRO]
    master = masters[component['master']]
    buffer_centre = (component['x'] + master['width'] / 2, component['y'] + master['height'] / 2)
    kinds = [netlist.center(cell) + (unit_placement.unescape(name),)
             for cell, name in enumerate(netlist.names) if OPERAND_KIND.match(unit_placement.unescape(name))]
    if not kinds:
        raise Fail(f"{shown(layout['def'])}: no operand kind register")
    return {'rows': rows, 'columns': columns, 'core': core, 'buffer': buffer_centre, 'kinds': kinds}


def read_grade_timing(label, folder, period):
    # Setup endpoints below the margin, sorted into classes, of one layout
    # timed at another grade's period
    found = {}
    for mode in ('func', 'shift'):
        path = Path(folder) / f'{mode}.tsv'
        if not path.exists():
            raise Fail(f'grade timing of {label}: {shown(path)} is missing')
        try:
            header, setups, slews = endpoint_classes.read(path)
        except SystemExit as error:
            raise Fail(str(error.code))
        stated = re.search(r'clk period ([\d.]+) ns, margin ([\d.]+) ns', header)
        # Shift mode times clk at the scan clock's period
        if not stated or (mode == 'func' and abs(float(stated.group(1)) - period) > 1e-4):
            raise Fail(f'{shown(path)}: the header "{header}" names no clk period of {period:g} ns')
        classes = defaultdict(list)
        for slack, end, start in setups:
            name = endpoint_classes.classify(end, start)
            if name is None:
                raise Fail(f'{shown(path)}: no class takes {end} from {start}')
            classes[name].append((slack, end, start))
        found[mode] = {'margin': float(stated.group(2)), 'classes': classes, 'slews': slews,
                       'folder': Path(folder)}
    return found


def c1_layout_section(number, layouts, extra):
    text = layout_section(number, layouts['paired'])
    lines = [[run['grade'], shown(run['folder']), run['verdict'] + (' (release bars)' if run['release'] else '')]
             for run in extra]
    if lines:
        text += table(f"{layouts['all'][1]['label']} is also signed off at a grade that "
                      f"{layouts['all'][0]['label']} has no run at, on the same layout.",
                      ['Grade', 'Sign-off run', 'Verdict'], lines)
    return text


def c1_clock_section(number, layouts, extra):
    text = clock_section(number, layouts['paired'])
    c1 = layouts['all'][1]
    lines = []
    for run in extra:
        figures = c1['clock_figures'][c1['runs'].index(run)]
        for title, key, digits in CLOCK_FIGURES:
            lines.append([f"{run['grade']}, {title[0].lower()}{title[1:]}", f'{figures[key]:,.{digits}f}'])
    if lines:
        text += table(f"Sign-off's clock figures of {c1['label']} at the grades that {layouts['all'][0]['label']} "
                      'has no run at are the following.', ['Grade, figure', c1['label']], lines)
    return text


def c1_power_section(number, layouts, extra):
    text = power_section(number, layouts['paired'])
    c0, c1 = layouts['all']
    if not extra:
        return text
    fastest = min(c0['runs'], key=lambda run: run['period'])
    base = c0['power'][c0['runs'].index(fastest)]
    for run in extra:
        ratio = fastest['period'] / run['period']
        entry = c1['power'][c1['runs'].index(run)]
        text += paragraph(f"{c0['label']} has no run at {run['grade']}, so its {fastest['grade']} figures are "
                          f'carried there by the ratio of the clk periods ({ratio:.4f}), as the power goal of '
                          'that grade is, with leakage left as it is. The APB slave runs on pclk, whose period is '
                          'the same at every grade, so its carried figure lies above what a run would give.')
        header = ['Group', f"{c0['label']} {fastest['grade']} at {run['grade']} mW", f"{c1['label']} mW",
                  'Change mW']
        lines = []
        for group in power_analysis.GROUPS + ['leakage']:
            old = base['groups'][group] * (1 if group == 'leakage' else ratio)
            new = entry['groups'][group]
            lines.append([power_analysis.GROUP_TITLES[group], f'{old:.3f}', f'{new:.3f}', change(old, new, 3, False)])
        leakage = base['groups']['leakage']
        for title, key in (('Macros from accesses', 'access_total'), ('Total (power_mw)', 'power'),
                           ('Block, macros from accesses', 'budget')):
            old = base[key] * ratio if key == 'access_total' else (base[key] - leakage) * ratio + leakage
            lines.append([title, f'{old:.3f}', f'{entry[key]:.3f}', change(old, entry[key], 3, False)])
        text += table(f"The power by group at {run['grade']} is the following.", header, lines)
        titles = dict((key, title) for key, title, _ in power_analysis.UNITS)
        titles.update(power_analysis.OTHER_UNITS)
        lines = []
        for key in [key for key, _, _ in power_analysis.UNITS] + [key for key, _ in power_analysis.OTHER_UNITS]:
            if key not in entry['units'] and key not in base['units']:
                continue
            old, new = base['units'].get(key, 0.0) * ratio, entry['units'].get(key, 0.0)
            lines.append([titles[key], f'{old:.3f}', f'{new:.3f}', change(old, new, 3, False)])
        text += table(f"The power by unit at {run['grade']}, all groups and leakage together and carried whole, is "
                      'the following.', ['Unit'] + header[1:], lines)
    return text


def c1_slack_section(number, layouts, extra, timing):
    text = outlines.slack_section(number, layouts['paired'])
    c0, c1 = layouts['all']
    for run in extra:
        text += paragraph(
            f"At {run['grade']} {c0['label']} has no sign-off run, so both layouts are timed at that grade's "
            f"{run['period']:g} ns by the grade timing script (make grade-timing) on a sign-off run's netlist "
            'and slow-corner parasitics: '
            + ' and '.join(f"{label} on {shown(entry['func']['folder'])}" for label, entry in timing.items())
            + '. It lists every setup endpoint below its margin with the sign-off uncertainty, sorted into the '
            'classes of the endpoint classes script.')
        margin = next(iter(timing.values()))['func']['margin']
        lines = []
        for name, _ in endpoint_classes.CLASSES:
            line = [name]
            for label in (c0['label'], c1['label']):
                rows = sorted(timing[label]['func']['classes'].get(name, []))
                line += [str(len(rows)), f'{rows[0][0]:+.3f}' if rows else '-']
            sign = c1['slack'][c1['runs'].index(run)][('func', 'slow')]['worst']['setup'].get(name)
            line.append(f'{sign[0]:+.3f}' if sign else 'no path')
            lines.append(line)
        line = ['All classes']
        for label in (c0['label'], c1['label']):
            rows = [row for entries in timing[label]['func']['classes'].values() for row in entries]
            line += [str(len(rows)), f'{min(rows)[0]:+.3f}' if rows else '-']
        line.append(f"{min(entry[0] for entry in c1['slack'][c1['runs'].index(run)][('func', 'slow')]['worst']['setup'].values()):+.3f}")
        lines.append(line)
        text += table(f"In func mode at {run['grade']}, the endpoints below {margin:.2f} ns and the worst setup "
                      'slack of each class are the following, in ns, with the worst slack of each class in '
                      f"{c1['label']}'s own sign-off run beside them.",
                      ['Class (func)', f"{c0['label']} below", f"{c0['label']} worst", f"{c1['label']} below",
                       f"{c1['label']} worst", f"{c1['label']} sign-off"], lines)
        lines = []
        for label in (c0['label'], c1['label']):
            rows = sorted(row for entries in timing[label]['func']['classes'].values() for row in entries)[:3]
            for slack, end, start in rows:
                lines.append([label, f'{slack:+.3f}', start, end])
        if lines:
            text += table(f"The three worst endpoints of each layout at {run['grade']} are the following.",
                          ['Layout', 'Slack ns', 'Startpoint', 'Endpoint'], lines)
    return text


def c1_places_section(number, layouts):
    text = heading(f'{number} Places of the control units')
    c0, c1 = layouts['all']
    text += paragraph('Each unit\'s cells are found on the final DEF by the unit placement script\'s rules, with '
                      'unnamed cells taken by the cone rule, and the strip is cut into its five columns at the '
                      'macros. A unit\'s place is the mean of its cell centres, and its home share the share of its '
                      'cells in the column where the floorplan puts it.')
    lines = []
    for kind in CONTROL_KINDS + ['lanes']:
        for row0 in [row for row in c0['places']['rows'] if row['kind'] == kind]:
            row1 = next((row for row in c1['places']['rows'] if row['key'] == row0['key']), None)
            if row1 is None:
                raise Fail(f"layout {c1['label']}: no unit {row0['title']}")
            line = [row0['title'], row0['home']]
            for row in (row0, row1):
                line += [f"{row['cells']:,}", f"{row['centroid'][0]:,.0f}", f"{row['most']} {row['most_share']:.0f} %",
                         f"{row['home_share']:.1f}"]
            line.append(f"{row1['centroid'][0] - row0['centroid'][0]:+,.0f}")
            lines.append(line)
    text += table('The control units and the lanes of each slice are placed as follows. Places are in um from '
                  'the die origin along the strip, and the move is that of the mean place.',
                  ['Unit', 'Home'] + [value for label in (c0['label'], c1['label'])
                                      for value in (f'{label} cells', 'x um', 'Most in', 'Home %')] + ['Move um'],
                  lines)

    def distance(places, kind, point):
        row = next(row for row in places['rows'] if row['kind'] == kind)
        return math.hypot(row['centroid'][0] - point[0], row['centroid'][1] - point[1])

    lines = []
    middle = {label: ((entry['places']['core'][0] + entry['places']['core'][2]) / 2,) for label, entry in
              ((c0['label'], c0), (c1['label'], c1))}
    lines.append(['Routing map to the routing buffer\'s centre um']
                 + [f"{distance(layout['places'], 'routing map', layout['places']['buffer']):,.0f}"
                    for layout in (c0, c1)])
    lines.append(['Frame sequencer to the middle of the core, along the strip um']
                 + [f"{abs(next(row for row in layout['places']['rows'] if row['kind'] == 'frame sequencer')['centroid'][0] - middle[layout['label']][0]):,.0f}"
                    for layout in (c0, c1)])
    lines.append(['Operand kind registers'] + [str(len(layout['places']['kinds'])) for layout in (c0, c1)])
    lines.append(['Their columns'] + [', '.join(f'{count} in {column}' for column, count in sorted(Counter(
        unit_placement.column_of(x, layout['places']['columns']) for x, _, _ in layout['places']['kinds']).items()))
        for layout in (c0, c1)])
    text += table('The distances that the control-unit placement rules measure are the following, with the '
                  'registers that select the lanes\' operands (C0\'s operand-stage kind register in the '
                  'sequencer, C1\'s copy in each slice).', ['Figure', c0['label'], c1['label']], lines)
    return text


def c1_hold_section(number, layouts, hold):
    text = heading(f'{number} Hold cells by unit')
    if hold.get('missing'):
        text += paragraph(f"Not measured: {hold['missing']}. The record is incomplete, and the script that "
                          'wrote it exits with an error.')
        return text
    text += paragraph(f"The hold cells of each final DEF are counted by unit by the hold cell script "
                      f"({hold['command']}). Its report is the following.")
    text += ['::', ''] + ['   ' + line if line else '' for line in hold['report'].splitlines()] + ['']
    c0, c1 = layouts['all']
    lines = []
    for run, entry in zip(c1['runs'], c1['power']):
        old = next((power for other, power in zip(c0['runs'], c0['power']) if other['period'] == run['period']), None)
        lines.append([run['grade']] + ([str(old['hold'][0]), f"{old['hold'][1]:.3f}"] if old else ['-', '-'])
                     + [str(entry['hold'][0]), f"{entry['hold'][1]:.3f}"]
                     + ([change(old['hold'][1], entry['hold'][1], 3, False)] if old else ['-']))
    text += table('Sign-off prices the hold cells (instances named hold by the repair) at each grade as '
                  'follows, in mW, with their internal, switching and leakage power. The switching of their '
                  'input pins is charged to the cells that drive them and is not in these figures.',
                  ['Grade', f"{c0['label']} cells", f"{c0['label']} mW", f"{c1['label']} cells",
                   f"{c1['label']} mW", 'Change mW'], lines)
    return text


def write_c1_record(path, layouts, extra, timing, hold, command, seconds):
    name = Path(path).name
    c0, c1 = layouts['all']
    text = ['.. ' + '=' * 74, f'.. {name} : stepping {c1["label"]} against stepping {c0["label"]}', '.. ' + '=' * 74,
            '.. Written by scripts/compare_steppings.py. Do not edit, run it again.', '']
    title = f"Steppings {c0['label']} and {c1['label']} compared"
    text += ['=' * len(title), title, '=' * len(title), '']
    sections = [lambda number: c1_layout_section(number, layouts, extra),
                lambda number: c1_slack_section(number, layouts, extra, timing),
                lambda number: c1_places_section(number, layouts),
                lambda number: congestion_section(number, layouts['paired']),
                lambda number: outlines.wire_section(number, layouts['paired']),
                lambda number: c1_clock_section(number, layouts, extra),
                lambda number: c1_power_section(number, layouts, extra),
                lambda number: c1_hold_section(number, layouts, hold),
                lambda number: outlines.long_net_section(number, layouts['paired'])]
    for number, section in enumerate(sections, 1):
        text += section(number)
    text += heading(f'{len(sections) + 1} Command')
    text += paragraph(f'The script took {seconds:.0f} s. The command was:')
    shell = [('   ' if index == 0 else '     ') + line + (' \\' if index < len(command) - 1 else '')
             for index, line in enumerate(command)]
    text += ['.. code-block:: bash', ''] + shell + ['']
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


def write_record(path, layouts, command, seconds):
    name = Path(path).name
    text = ['.. ' + '=' * 74, f'.. {name} : stepping B0\'s strip and stepping C0 compared', '.. ' + '=' * 74,
            '.. Written by scripts/compare_steppings.py. Do not edit, run it again.', '']
    title = f"Steppings {layouts[0]['label']} and {layouts[1]['label']} compared"
    text += ['=' * len(title), title, '=' * len(title), '']
    sections = [layout_section, outlines.wire_section, clock_section, power_section, outlines.slack_section,
                outlines.congestion_section, outlines.long_net_section]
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
    parser = argparse.ArgumentParser(description='Two steppings\' layouts compared.')
    parser.add_argument('--layout', nargs='+', action='append', required=True,
                        metavar='LABEL FOLDER RUN',
                        help='label, build folder and the sign-off run of every grade; given twice, the older '
                             'stepping first')
    parser.add_argument('--lef', action='append', required=True,
                        help='cell LEF and the macro LEFs of both steppings, repeated')
    parser.add_argument('--design', default='carrier_router', help='top module, the name of the final files')
    parser.add_argument('--stage', default='ihp-sg13g2/carrier_router/base',
                        help='platform, design and variant folders of the flow\'s logs and reports')
    parser.add_argument('--record', required=True, help='reStructuredText record to write')
    parser.add_argument('--grade-timing', action='append', default=[], metavar='LABEL=FOLDER',
                        help='grade timing folder of a layout at the grade that only the newer stepping has')
    parser.add_argument('--hold-cells', metavar='REPORT', help='hold cells by unit of both layouts')
    parser.add_argument('--hold-cells-command', default='', help='command that wrote the hold cell report')
    parser.add_argument('--hold-cells-missing', metavar='REASON',
                        help='why there is no hold cell report; the record says so and the script fails')
    arguments = parser.parse_args()
    if len(arguments.layout) != 2 or any(len(item) < 3 for item in arguments.layout):
        parser.error('--layout must be given twice, each with a label, a folder and at least one run')
    newer = len(arguments.layout[1]) > len(arguments.layout[0])

    start = time.monotonic()
    try:
        layouts = [outlines.read_inputs(label, folder, runs, arguments.design, arguments.stage)
                   for label, folder, *runs in arguments.layout]
        periods = [[run['period'] for run in layout['runs']] for layout in layouts]
        if not newer and periods[0] != periods[1]:
            raise Fail('the two layouts\' sign-off runs are not at the same clk periods')
        if newer and not set(periods[0]) < set(periods[1]):
            raise Fail(f"{layouts[0]['label']}'s grades are not all among {layouts[1]['label']}'s")
        if layouts[0]['hash'] == layouts[1]['hash']:
            raise Fail('both layouts have the same final DEF')
        if newer and (arguments.hold_cells is None) == (arguments.hold_cells_missing is None):
            raise Fail('give either --hold-cells or --hold-cells-missing')

        # A run lists the DEF's digest as it ends, so a DEF written again
        # while the run was timing passes that check. A DEF written again
        # after the run ended has the digest that the run listed, so the
        # same content.
        for layout in layouts:
            for run in layout['runs']:
                exported = (run['folder'] / 'layout' / 'final.def').stat().st_mtime
                ended = (run['folder'] / 'report.json').stat().st_mtime
                if exported < layout['def'].stat().st_mtime <= ended:
                    raise Fail(f"{shown(layout['def'])} was written while {shown(run['folder'])} ran, after "
                               'it exported its layout, so the run may have read an earlier DEF')
        for layout in layouts:
            print(f"read     {layout['label']}: {shown(layout['folder'])}, DEF {layout['hash'][:16]}, "
                  + ', '.join(f"{run['name']} at {run['grade']}" for run in layout['runs']))

        try:
            masters = unit_placement.read_lef(arguments.lef)
        except SystemExit as error:
            raise Fail(str(error.code))
        for layout in layouts:
            layout['macros'] = read_macros(layout, masters)
            layout['clock_figures'] = clock_figures(layout)
            print(f"macros   {layout['label']}: {len(layout['macros'])}, "
                  f"{sum(macro['area'] for macro in layout['macros']):,.0f} um2")

        for layout in layouts:
            layout['congestion'] = outlines.read_congestion(layout)
            total = layout['congestion']['total']
            print(f"route    {layout['label']}: usage {total['usage_pct']:.2f} %, overflow {total['overflow']}, "
                  f"{len(layout['congestion']['last_gcells'])} gcells over capacity in "
                  f"{layout['congestion']['last_report']}")

        for layout in layouts:
            layout['clocks'] = outlines.read_clock_group(layout['clock_group'])
            clock = layout['clocks']['clk']
            print(f"clock    {layout['label']}: clk {clock['all'][0]} tree cells and gates, "
                  f"{clock['all'][1]:.1f} fF, {sum(clock['layers'].values()) / 1e3:.3f} mm of wire")

        for layout in layouts:
            layout['slack'] = []
            for run in layout['runs']:
                found = {}
                for (mode, corner), path in run['sta'].items():
                    found[(mode, corner)] = outlines.read_slack(path)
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
            layout['wire'] = outlines.read_wire(layout['def'])
            print(f"wire     {layout['label']}: "
                  + ', '.join(f'{layer} {sum(parts.values()) / 1e3:.3f} mm'
                              for layer, parts in sorted(layout['wire'].items())))

        for layout in layouts:
            layout['long_nets'] = outlines.read_long_nets(layout, arguments.lef)
            print(f"nets     {layout['label']}: {layout['long_nets']['count']} nets over "
                  f"{outlines.LONG_NET_UM:g} um, {layout['long_nets']['long_total'] / 1e3:.1f} mm")

        cache = {}
        for layout in layouts:
            layout['power'] = [read_power(run, masters, cache) for run in layout['runs']]
            print(f"power    {layout['label']}: "
                  + ', '.join(f"{entry['power']:.3f} mW at {run['grade']}, macros {entry['access_total']:.3f} mW "
                              f"from accesses" for entry, run in zip(layout['power'], layout['runs'])))

        command = ['$PYTHON scripts/compare_steppings.py'] \
            + [f'--layout {label} {shown(folder)} ' + ' '.join(shown(run) for run in runs)
               for label, folder, *runs in arguments.layout] \
            + [f'--lef {shown(lef)}' for lef in arguments.lef] \
            + [f'--design {arguments.design} --stage {arguments.stage}', f'--record {shown(arguments.record)}']
        if not newer:
            write_record(arguments.record, layouts, command, time.monotonic() - start)
            print(f'compare_steppings: record in {shown(arguments.record)}')
            return 0

        # The newer stepping's extra grade, its control units and hold cells
        extra = [run for run in layouts[1]['runs'] if run['period'] not in periods[0]]
        views = {'all': layouts, 'paired': [paired_view(layout, periods[0]) for layout in layouts]}
        for layout in layouts:
            layout['places'] = read_places(layout, masters)
            print(f"places   {layout['label']}: {len(layout['places']['rows'])} units, "
                  f"{len(layout['places']['kinds'])} operand kind registers")
        given = dict(item.partition('=')[::2] for item in arguments.grade_timing)
        timing = {}
        for run in extra:
            for layout in layouts:
                if layout['label'] not in given:
                    raise Fail(f"no --grade-timing for {layout['label']} at {run['grade']}")
                timing[layout['label']] = read_grade_timing(layout['label'], given[layout['label']], run['period'])
                rows = [row for entries in timing[layout['label']]['func']['classes'].values() for row in entries]
                print(f"grade    {layout['label']} at {run['grade']}: {len(rows)} endpoints below the margin"
                      + (f", worst {min(rows)[0]:+.3f} ns" if rows else ''))
        hold = {'missing': arguments.hold_cells_missing}
        if arguments.hold_cells:
            report = outlines.existing(arguments.hold_cells).read_text()
            if not report.strip():
                raise Fail(f'{shown(arguments.hold_cells)} is empty')
            hold = {'report': report, 'command': arguments.hold_cells_command or shown(arguments.hold_cells)}
        command += [f"--grade-timing {item.partition('=')[0]}={shown(item.partition('=')[2])}" for item in arguments.grade_timing]
        command += [f'--hold-cells {shown(arguments.hold_cells)}'] if arguments.hold_cells else \
            [f"--hold-cells-missing '{arguments.hold_cells_missing}'"]
        write_c1_record(arguments.record, views, extra, timing, hold, command, time.monotonic() - start)
        print(f'compare_steppings: record in {shown(arguments.record)}')
        if hold.get('missing'):
            print(f"FAIL  hold cells by unit not measured: {hold['missing']}")
            return 1
    except Fail as error:
        print(f'FAIL  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
