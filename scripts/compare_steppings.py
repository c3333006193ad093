#!/usr/bin/env python3
# ============================================================================
# compare_steppings.py : B0's strip and stepping C0 side by side
# ============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_outlines as outlines  # noqa: E402
import power_analysis  # noqa: E402
import unit_placement  # noqa: E402
from compare_outlines import Fail, change, heading, paragraph, shown, table  # noqa: E402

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
                      'access_total': analysis['access_total'] * 1e3, 'budget': analysis['budget'] * 1e3}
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
                      'global-route log and congestion reports of the stock flow, and the two sign-off runs of '
                      'each grade. Each sign-off run must list the DEF of its own layout among its inputs.')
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
    parser.add_argument('--layout', nargs=4, action='append', required=True,
                        metavar=('LABEL', 'FOLDER', 'RUN', 'RUN'),
                        help='label, build folder and the sign-off runs of both grades; given twice')
    parser.add_argument('--lef', action='append', required=True,
                        help='cell LEF and the macro LEFs of both steppings, repeated')
    parser.add_argument('--design', default='carrier_router', help='top module, the name of the final files')
    parser.add_argument('--stage', default='ihp-sg13g2/carrier_router/base',
                        help='platform, design and variant folders of the flow\'s logs and reports')
    parser.add_argument('--record', required=True, help='reStructuredText record to write')
    arguments = parser.parse_args()
    if len(arguments.layout) != 2:
        parser.error('--layout must be given twice')

    start = time.monotonic()
    try:
        layouts = [outlines.read_inputs(label, folder, runs, arguments.design, arguments.stage)
                   for label, folder, *runs in arguments.layout]
        if [run['period'] for run in layouts[0]['runs']] != [run['period'] for run in layouts[1]['runs']]:
            raise Fail('the two layouts\' sign-off runs are not at the same clk periods')
        if layouts[0]['hash'] == layouts[1]['hash']:
            raise Fail('both layouts have the same final DEF')

        # A run lists the DEF's digest as it ends, so a DEF written again
        # while the run was timing passes that check
        for layout in layouts:
            for run in layout['runs']:
                exported = run['folder'] / 'layout' / 'final.def'
                if layout['def'].stat().st_mtime > exported.stat().st_mtime:
                    raise Fail(f"{shown(layout['def'])} is newer than the layout that {shown(run['folder'])} "
                               'exported, so the run may have read an earlier DEF')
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
        write_record(arguments.record, layouts, command, time.monotonic() - start)
    except Fail as error:
        print(f'FAIL  {error}')
        return 1
    print(f'compare_steppings: record in {shown(arguments.record)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
