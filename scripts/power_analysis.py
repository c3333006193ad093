#!/usr/bin/env python3
# ============================================================================
# power_analysis.py : power by group, unit and register of sign-off runs
# ============================================================================

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_placement  # noqa: E402
from checkout_path import shown  # noqa: E402

FRAME_CYCLES = 320
SUM_TOLERANCE = 0.01
GROUPS = ['clock', 'sequential', 'combinational', 'macro']
GROUP_TITLES = {'clock': 'Clock network', 'sequential': 'Registers', 'combinational': 'Combinational logic',
                'macro': 'Macros', 'leakage': 'Leakage'}

# Units of the power tables, first match on the unescaped instance name
UNITS = [
    ('lanes',      'Lanes (multiply-accumulate)',   r'u_mac_array\.g_slice\[\d+\]\.g_lane\[\d+\]\.u_lane\.'),
    ('operands',   'Lane operands and broadcast',   r'u_mac_array\.'),
    ('registers',  'Transform registers',
     r'u_(analysis|synthesis)_bank\.g_stream\[\d+\]\.u_transform\.u_register\.'),
    ('butterfly',  'Butterflies and drain',         r'u_(analysis|synthesis)_bank\.g_stream\[\d+\]\.u_transform\.'),
    ('lines',      'Delay lines',
     r'u_(analysis|synthesis)_bank\.u_(analysis|synthesis)_(line|pair)\d+\.'),
    ('banks',      'Bank write and export paths',   r'u_(analysis|synthesis)_bank\.'),
    ('routing',    'Routing stage',                 r'u_routing_stage\.'),
    ('coefficients', 'Coefficient memory',          r'u_coefficients\.'),
    ('streams',    'Stream interfaces',             r'g_stream\[\d+\]\.u_stream_(in|out)\.'),
    ('control',    'Sequencer and register file',   r'(u_frame_sequencer|u_register_file|u_core_reset)\.'),
    ('apb',        'APB slave',                     r'u_apb_slave\.'),
    ('spares',     'Spare cells',                   r'spare_c\d+_'),
    ('scan',       'Scan ports and lockup',         r'scan_(lockup|in_buffer|out_buffer)'),
]
OTHER_UNITS = [('unattributed', 'Unattributed'), ('filler', 'Fill and decap cells')]
SCAN_PORTS = re.compile(r'^(scan_en|scan_in\[\d+\]|test_mode)$')
REPAIR = re.compile(r'^(rebuffer|hold|fanout|load_slew|input|output|remap|split|wire)\d+$')
HOLD = re.compile(r'^hold\d+$')
GATE_MASTER = re.compile(r'^sg13g2_slgcp_')
FLOP_MASTER = re.compile(r'^sg13g2_sdf')

# Accesses per frame that the schedule needs (specification sections 3.1,
# 3.7, 4 and 5): 16 branches of 8 taps per analysis line, 8 outputs of 16
# taps per synthesis line, 8 samples written into each analysis line, 16
# transform outputs into each synthesis line, 64 slots each way through the
# routing buffer, and both prototypes read once per frame. The first entry
# whose instance and macro match binds.
NEEDED = [
    (r'u_analysis_bank\.u_analysis_line\d+\.u_sram', r'\w+', {'A': (128, 8)}),
    (r'u_synthesis_bank\.u_synthesis_line\d+\.u_sram', r'\w+', {'A': (128, 16)}),
    (r'u_routing_stage\.u_routing_buffer\.u_sram', r'RM_IHPSG13_2P_\w+', {'A': (0, 64), 'B': (64, 0)}),
    (r'u_coefficients\.u_sram', r'\w+', {'A': (256, 0)}),

    # Stepping C0: a pair holds two lines side by side in one word and is
    # accessed in lockstep, so it makes one line's accesses. The single-port
    # buffer takes the writes of cycles 236 to 299 and the reads of cycles 1
    # to 64 through port A.
    (r'u_analysis_bank\.u_analysis_pair\d+\.u_sram', r'\w+', {'A': (128, 8)}),
    (r'u_synthesis_bank\.u_synthesis_pair\d+\.u_sram', r'\w+', {'A': (128, 16)}),
    (r'u_routing_stage\.u_routing_buffer\.u_sram', r'RM_IHPSG13_1P_\w+', {'A': (64, 64)}),
]

# Macros of stepping C0 priced against the B0 macros whose accesses each
# one takes. Every other macro is priced against its own name.
MACRO_SOURCES = [
    (re.compile(r'u_(analysis|synthesis)_bank\.u_(analysis|synthesis)_pair(\d+)'),
     lambda m: [f'u_{m[1]}_bank.u_{m[2]}_line{2 * int(m[3]) + half}' for half in (0, 1)]),
]

# Units of the long-net tables beside those of the placement picture, for
# the pairs of stepping C0, whose cells match no stream's unit
PAIR_UNITS = [
    {'key': (f'{bank} pair', pair), 'title': f'{bank.capitalize()} pair {pair}',
     'pattern': re.compile(rf'^u_{bank}_bank\.u_{bank}_pair{pair}\.')}
    for bank in ('analysis', 'synthesis') for pair in (0, 1)
]

LANE_OPERAND = re.compile(r'^u_mac_array\.g_slice\[(\d+)\]\.g_lane\[(\d+)\]\.operand\[(\d+)\]\$')
LANE_BOOTH_OPERAND = re.compile(r'^u_mac_array\.g_slice\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.booth_operand\[(\d+)\]\$')
SLICE_COEFFICIENT = re.compile(r'^u_mac_array\.g_slice\[(\d+)\]\.coefficient\[(\d+)\]\$')
LANE_BOOTH_COEFFICIENT = re.compile(
    r'^u_mac_array\.g_slice\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.booth_coefficient\[(\d+)\]\$')
BOOTH_GATE = 'u_mac_array.g_slice[{s}].g_lane[{c}].u_lane.u_booth_gate.u_cell'
OPERAND_BITS = 16


class Fail(Exception):
    pass


# ============================================================================
# Run folder
# ============================================================================

def read_file(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fail(f'cannot read {path}: {error.strerror}')


def read_report(folder):
    path = folder / 'report.json'
    try:
        report = json.loads(read_file(path))
    except json.JSONDecodeError as error:
        raise Fail(f'{path}: not JSON ({error})')
    power = report.get('checks', {}).get('power')
    if not power:
        raise Fail(f'{path}: no power check')
    figures = {name: figure.get('value') for name, figure in power.get('figures', {}).items()}
    for name in ['power_mw', 'workload_ns'] + [f'{group}_power_mw' for group in GROUPS + ['leakage']]:
        if not isinstance(figures.get(name), (int, float)):
            raise Fail(f'{path}: the power check has no figure {name}')
    total = next((item['text'] for item in power.get('items', []) if item.get('name') == 'total'), '')
    corner = re.search(r'mode (\S+), corner (\S+)', total)
    if not corner:
        raise Fail(f'{path}: the power check names no mode and corner')
    workload = re.search(r'on the run (\S+),', total)
    annotated = next((item['text'] for item in power.get('items', []) if item.get('name') == 'annotated'), '')
    annotated = re.match(r'([\d.]+) %', annotated)
    if not workload or not annotated:
        raise Fail(f'{path}: the power check names no workload run or annotated share')
    def_hash = next((digest for name, digest in report.get('inputs', {}).items() if name.endswith('.def')), None)
    wire_length = report.get('figures', {}).get('wire_length_um')
    if not isinstance(wire_length, (int, float)) or wire_length <= 0:
        raise Fail(f'{path}: no figure wire_length_um')
    period = report.get('figures', {}).get('period_clk_ns')
    if not isinstance(period, (int, float)) or period <= 0:
        raise Fail(f'{path}: no figure period_clk_ns')
    return {'name': report.get('name'), 'verdict': report.get('verdict'), 'release': report.get('release'),
            'version': report.get('version'), 'period_clk_ns': period,
            'status': power.get('status'), 'figures': figures, 'notes': power.get('notes', []),
            'mode': corner.group(1), 'corner': corner.group(2), 'workload': workload.group(1),
            'annotated': float(annotated.group(1)), 'def_hash': def_hash, 'ir': read_ir(report, path),
            'wire_length_um': wire_length}


def read_ir(report, path):
    # Static drop of each rail at sign-off's own power
    check = report.get('checks', {}).get('ir')
    if not check:
        raise Fail(f'{path}: no IR check')
    rails = {}
    for item in check.get('items', []):
        match = re.fullmatch(r'drop/(\w+)', item.get('name', ''))
        if not match:
            continue
        figures = re.match(r'([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV', item.get('text', ''))
        if not figures:
            raise Fail(f'{path}: unparsed IR item {item.get("name")}: {item.get("text", "")[:80]}')
        rails[match.group(1)] = {'percent': float(figures.group(1)), 'limit_percent': float(figures.group(2)),
                                 'mv': float(figures.group(3))}
    if not rails:
        raise Fail(f'{path}: the IR check has no drop per rail')
    return {'status': check.get('status'), 'rails': rails, 'notes': check.get('notes', [])}


def read_measure(folder, report, session):
    # Workload run, window, corner, activity source and parasitics of the power figure
    command = read_file(folder / 'activity' / 'run.log.cmd')
    log = read_file(folder / 'activity' / 'run.log')
    arguments = dict(re.findall(r'\+(\w+)=(\S+)', command))
    seed = re.search(r'seed\+(\d+)', command)
    view = re.search(r'^SIGNOFF (netlist|rtl)\b', log, re.M)
    window = next((re.fullmatch(r'activity is counted from ([\d.]+) to ([\d.]+) ns of the run\'s ([\d.]+)', note)
                   for note in report['notes'] if note.startswith('activity is counted')), None)
    delays = next((note for note in report['notes'] if note.startswith('activity comes from')), None)
    missing = [name for name, found in (('test', 'test' in arguments), ('period_ns', 'period_ns' in arguments),
                                        ('seed', seed), ('simulated view', view), ('window note', window),
                                        ('delay note', delays)) if not found]
    if missing:
        raise Fail(f'{folder / "activity"}: the activity run gives no {", ".join(missing)}')
    if f"test={arguments['test']}" != report['workload']:
        raise Fail(f"{folder}: the power check names {report['workload']}, the activity run test={arguments['test']}")
    start, end = float(window.group(1)), float(window.group(2))
    if abs(end - start - report['figures']['workload_ns']) > 1.0:
        raise Fail(f"{folder}: the window note gives {end - start:.0f} ns, workload_ns "
                   f"{report['figures']['workload_ns']:.0f} ns")
    traffic = [re.findall(rf'^FIGURE traffic_{end}_ns (\d+)$', log, re.M) for end in ('from', 'to')]
    if any(len(found) != 1 for found in traffic):
        raise Fail(f"{folder / 'activity' / 'run.log'}: no single FIGURE traffic_from_ns and traffic_to_ns")
    corner = re.fullmatch(r'(\w+)\.spef', session['spef'])
    if not corner:
        raise Fail(f"{folder}: parasitics {session['spef']} name no corner")
    return {'workload': f"{report['workload']}, seed {seed.group(1)}",
            'window_ns': report['figures']['workload_ns'], 'from_ns': start, 'to_ns': end,
            'period_ns': float(arguments['period_ns']), 'mode': report['mode'], 'corner': report['corner'],
            'activity': f'{view.group(1)} simulation without cell delays' if 'without cell delays' in delays
                        else f"{view.group(1)} simulation, {delays.replace('activity comes from ', '')}",
            'parasitics': corner.group(1), 'signoff_period_ns': report['period_clk_ns'],
            'bench_window_ns': (float(traffic[0][0]), float(traffic[1][0]))}


def read_instances(folder):
    path = folder / 'power' / 'instances.tsv'
    lines = read_file(path).splitlines()
    header = 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w'
    if not lines or lines[0] != header:
        raise Fail(f'{path}:1: unexpected header')
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Fail(f'{path}:{number}: {fields[0]} total is not the sum of its parts')
        if fields[0] in instances:
            raise Fail(f'{path}:{number}: {fields[0]} listed twice')
        instances[fields[0]] = {'cell': fields[1], 'internal': internal, 'switching': switching,
                                'leakage': leakage, 'total': total}
    if not instances:
        raise Fail(f'{path}: no instances')
    return instances


def read_clock_log(folder):
    path = folder / 'power' / 'clocks.log'
    groups, clocks, warnings = {}, [], []
    finished = False
    for number, line in enumerate(read_file(path).splitlines(), 1):
        if match := re.fullmatch(r'GROUP (\w+) (\S+)', line):
            groups[match.group(2)] = match.group(1)
        elif match := re.fullmatch(r'CLOCK (\S+) (\S+) (\d+)', line):
            clocks.append((match.group(1), float(match.group(2)) * 1e9, int(match.group(3))))
        elif line == 'SCRIPT FINISHED':
            finished = True
        elif re.match(r'(Warning|\[WARNING)', line):
            warnings.append(line)
        elif line.strip():
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
    if not finished or not clocks:
        raise Fail(f'{path}: no clocks, or the session did not finish')
    return groups, clocks, warnings


def read_power_log(folder):
    path = folder / 'power' / 'power.log'
    text = read_file(path)
    pins = re.search(r'^PINS (\d+)$', text, re.M)
    if not pins or not re.search(r'^SCRIPT FINISHED$', text, re.M):
        raise Fail(f'{path}: the power session did not finish')
    script = read_file(folder / 'power' / 'power.tcl')
    spef = re.search(r'^set ::so::spef "([^"]*)"', script, re.M)
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', script, re.M)
    if not spef or not libraries:
        raise Fail(f'{folder / "power" / "power.tcl"}: no parasitics or libraries')
    return {'pins': int(pins.group(1)), 'spef': Path(spef.group(1)).name,
            'libraries': [Path(name).name for name in re.findall(r'"([^"]+)"', libraries.group(1))]}


def read_macro_libraries(folder):
    # Energy of one access at each port's clock pin, from the when-conditions
    macros = {}
    paths = sorted((folder / 'power').glob('macro*.lib'))
    if not paths:
        raise Fail(f'{folder / "power"}: no macro Liberty')
    for path in paths:
        text = read_file(path)
        cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)', text, re.I)
        voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
        if not cell or not capacitance or not voltage:
            raise Fail(f'{path}: no cell, capacitance unit or voltage unit')
        farad = float(capacitance.group(1)) * (1e-15 if capacitance.group(2).lower() == 'ff' else 1e-12)
        joule = farad * (1e-3 if voltage.group(1) else 1.0) ** 2
        ports = {}
        for port, body in clock_pins(text, path):
            energy = {}
            for access, state in (('read', (1, 0, 1)), ('write', (1, 1, 0))):
                values = [rise + fall for condition, rise, fall in body if holds(condition, port, state)]
                if len(values) != 1:
                    raise Fail(f'{path}: {port}_CLK has {len(values)} power entries for a {access}')
                energy[access] = values[0] * joule
            ports[port] = energy
        if not ports:
            raise Fail(f'{path}: {cell.group(1)} has no clock pin with access power')
        macros[cell.group(1)] = ports
    return macros


def clock_pins(text, path):
    for match in re.finditer(r'pin\s*\(\s*([A-Z])_CLK\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {'{': 1, '}': -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        entries = []
        for block in re.findall(r'internal_power\s*\(\s*\)\s*\{(.*?when.*?fall_power.*?\}\s*)\}', body, re.S):
            when = re.search(r'when\s*:\s*"([^"]*)"', block)
            rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)', block)
            fall = re.search(r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)"?\s*\)', block)
            if not when or not rise or not fall:
                raise Fail(f'{path}: unparsed internal power of {match.group(1)}_CLK')
            entries.append((when.group(1), float(rise.group(1)), float(fall.group(1))))
        if entries:
            yield match.group(1), entries


def holds(condition, port, state):
    names = dict(zip((f'{port}_MEN', f'{port}_WEN', f'{port}_REN'), state))
    expression = condition
    for name in sorted(set(re.findall(r'[A-Za-z_]\w*', condition)), key=len, reverse=True):
        if name not in names:
            raise Fail(f'when-condition "{condition}" names {name}')
        expression = re.sub(rf'\b{name}\b', str(names[name]), expression)
    expression = expression.replace('!', ' not ').replace('&', ' and ').replace('|', ' or ')
    if not re.fullmatch(r'[01 ()a-z]*', expression):
        raise Fail(f'unparsed when-condition "{condition}"')
    return bool(eval(expression))


def read_activity(folder):
    # Toggles per second and the share of time high, of every pin and port
    path = folder / 'activity' / 'activity.tcl'
    activity = {}
    lines = read_file(path).splitlines()
    setter = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(lines, 1):
        if line.startswith('foreach '):
            # The loop that applies the table closes the file
            break
        match = setter.fullmatch(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
    else:
        raise Fail(f'{path}: no closing loop, the file may be cut')
    if not activity:
        raise Fail(f'{path}: no activity')
    return activity


def pin_activity(activity, name, pin=None):
    key = name if pin is None else f'{name}.{pin}'
    if key not in activity:
        raise Fail(f'no activity for {key}')
    return activity[key]


# ============================================================================
# Layout
# ============================================================================

def read_layout(folder, masters):
    path = folder / 'layout' / 'final.def'
    try:
        design = unit_placement.read_def(path)
    except unit_placement.DefError as error:
        raise Fail(str(error))
    except SystemExit as error:
        raise Fail(str(error.code))
    return design


def unit_patterns():
    return [{'key': key, 'title': title, 'pattern': re.compile(pattern)} for key, title, pattern in UNITS]


def attribute(design, masters):
    netlist = unit_placement.Netlist(design, masters)
    classes, named = unit_placement.classify(netlist, unit_patterns())
    owner, rule = unit_placement.attribute(netlist, classes, named)
    trees = unit_placement.port_trees(netlist)
    names = [unit_placement.unescape(name) for name in netlist.names]

    # Clock nets: driver and sinks
    index = netlist.index
    clock_sinks = defaultdict(list)
    clock_driver = {}
    clock_net_of = {}
    for net_name, net in design['nets'].items():
        if net['use'] != 'CLOCK':
            continue
        driver = None
        sinks = []
        for instance, pin in net['pins']:
            if instance == 'PIN':
                if design['pins'][pin]['direction'] == 'INPUT':
                    driver = ('port', pin)
                continue
            cell = index[instance]
            direction = masters[netlist.components[cell]['master']]['pins'][pin][0]
            if direction == 'OUTPUT':
                driver = ('cell', cell)
            else:
                sinks.append((cell, pin))
                clock_net_of[cell] = net_name
        clock_driver[net_name] = driver
        if driver and driver[0] == 'cell':
            clock_sinks[driver[1]].extend(sinks)

    # Units of the cells, clock tree cells by the sinks they reach
    unit = []
    how = []
    for cell, kind in enumerate(classes):
        if kind == 'filler' or kind == 'tap':
            unit.append('filler')
            how.append('fill')
        elif kind in ('named', 'macro'):
            unit.append(named[cell])
            how.append('named')
        elif kind == 'unnamed' and owner[cell] is not None:
            unit.append(owner[cell])
            how.append(rule[cell])
        elif kind == 'unnamed' and cell in trees and SCAN_PORTS.match(trees[cell]):
            unit.append('scan')
            how.append('scan tree')
        elif kind == 'clock tree':
            unit.append(None)
            how.append('clock tree')
        else:
            unit.append('unattributed')
            how.append(rule[cell] or 'no named cell')

    reach = {}

    def sinks_of(cell):
        if cell not in reach:
            found = Counter()
            for sink, _ in clock_sinks.get(cell, []):
                if classes[sink] == 'clock tree':
                    found.update(sinks_of(sink))
                else:
                    found[unit[sink] or 'unattributed'] += 1
            reach[cell] = found
        return reach[cell]

    split = {}
    for cell, kind in enumerate(classes):
        if kind == 'clock tree':
            found = sinks_of(cell)
            split[cell] = found if found else Counter({'unattributed': 1})

    return {'netlist': netlist, 'names': names, 'classes': classes, 'unit': unit, 'how': how, 'split': split,
            'clock_driver': clock_driver, 'clock_sinks': clock_sinks, 'clock_net_of': clock_net_of}


def clock_path(layout, cell):
    # Gates and tree cells between a clock sink and its port
    netlist, classes = layout['netlist'], layout['classes']
    gates, tree = [], []
    seen = set()
    while True:
        net = layout['clock_net_of'].get(cell)
        if net is None or net in seen:
            return None, gates, tree
        seen.add(net)
        driver = layout['clock_driver'].get(net)
        if driver is None:
            return None, gates, tree
        if driver[0] == 'port':
            return driver[1], gates, tree
        cell = driver[1]
        master = netlist.components[cell]['master']
        if GATE_MASTER.match(master):
            gates.append(cell)
        elif classes[cell] == 'clock tree':
            tree.append(cell)
        else:
            return None, gates, tree


def read_data_registers(layout, design, macros):
    # Registers whose D takes a macro's read data with no cell between
    netlist = layout['netlist']
    found = {}
    for net in design['nets'].values():
        reads = [(instance, pin) for instance, pin in net['pins']
                 if instance != 'PIN' and netlist.components[netlist.index[instance]]['master'] in macros
                 and re.match(r'[A-Z]_DOUT\[', pin)]
        if len(reads) != 1:
            continue
        for instance, pin in net['pins']:
            cell = netlist.index.get(instance)
            if cell is not None and pin == 'D' and FLOP_MASTER.match(netlist.components[cell]['master']):
                found[cell] = (netlist.index[reads[0][0]], reads[0][1][0])
    return found


# ============================================================================
# Long nets
# ============================================================================

LONG_NET_UM = 500.0
ROUTING = re.compile(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\n\s*NEW ')
ROUTE_POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
ROUTE_RECT = re.compile(r'RECT\s*\([^)]*\)')
CORNER_VOLTAGE = re.compile(r'_(\d+)p(\d+)V_')


def read_wiring(path):
    # Routed length of every net, None where the net has no wiring
    text = read_file(path)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    start = re.search(r'^NETS (\d+) ;$', text, re.M)
    end = text.find('\nEND NETS', start.end()) if start else -1
    if not units or not start or end < 0:
        raise Fail(f'{path}: no UNITS or NETS section')
    lengths = {}
    for record in text[start.end():end].split(';\n'):
        record = record.strip().rstrip(';').rstrip()
        if not record:
            continue
        if not record.startswith('- '):
            raise Fail(f'{path}: unparsed net record: {record[:80]}')
        name = unit_placement.unescape(record.split(None, 2)[1])
        statements = ROUTING.split(record)
        if len(statements) == 1:
            lengths[name] = None
            continue
        total = 0
        for statement in statements[1:]:
            x = y = None
            for next_x, next_y in ROUTE_POINT.findall(ROUTE_RECT.sub('', statement)):
                if x is None and '*' in (next_x, next_y):
                    raise Fail(f'{path}: net {name} starts a wire with "*"')
                next_x = x if next_x == '*' else int(next_x)
                next_y = y if next_y == '*' else int(next_y)
                if x is not None:
                    total += abs(next_x - x) + abs(next_y - y)
                x, y = next_x, next_y
        lengths[name] = total / int(units.group(1))
    if len(lengths) != int(start.group(1)):
        raise Fail(f'{path}: NETS declares {start.group(1)} nets, {len(lengths)} read')
    return lengths


def read_wire_capacitance(path):
    # Total wire capacitance of every net in farads; the file carries no pin capacitance
    text = read_file(path)
    unit = re.search(r'^\*C_UNIT\s+([\d.]+)\s+(PF|FF)\b', text, re.M)
    if not unit or not re.search(r'^\*DESIGN_FLOW.*"PIN_CAP NONE"', text, re.M):
        raise Fail(f'{path}: no capacitance unit, or pin capacitance is included')
    scale = float(unit.group(1)) * (1e-12 if unit.group(2) == 'PF' else 1e-15)
    body = text.find('\n*D_NET ')
    names = {f'*{index}': unit_placement.unescape(name)
             for index, name in re.findall(r'^\*(\d+) (\S+)$', text[:body], re.M)}
    return {names.get(name, unit_placement.unescape(name)): float(value) * scale
            for name, value in re.findall(r'^\*D_NET (\S+) (\S+)$', text[body:], re.M)}


def cone_units(start, links, named, walkable, memo):
    # Units of the named cells at the fewest cell stages from start
    if start not in memo:
        seen = {start}
        frontier = [start]
        found = set()
        for _ in range(unit_placement.MAX_DEPTH):
            following = []
            for cell in frontier:
                for other in links[cell]:
                    if other in seen:
                        continue
                    seen.add(other)
                    if named[other] is not None:
                        found.add(named[other])
                    elif walkable[other]:
                        following.append(other)
            if found or not following:
                break
            frontier = following
        memo[start] = frozenset(found)
    return memo[start]


def long_nets(folder, layout, design, instances, activity, corner, wire_length):
    netlist = layout['netlist']
    names = layout['names']
    wiring = read_wiring(folder / 'layout' / 'final.def')

    # Length: routed wiring, or the pins' half-perimeter where a net has none
    lengths = {}
    unrouted = 0
    for net_name, net in design['nets'].items():
        name = unit_placement.unescape(net_name)
        if name not in wiring:
            raise Fail(f'{folder}: net {name} has no record in the DEF wiring')
        if wiring[name] is not None:
            lengths[net_name] = (wiring[name], True)
            continue
        points = []
        for instance, pin in net['pins']:
            if instance == 'PIN':
                port = design['pins'][pin]
                if port['x'] is not None:
                    points.append((port['x'], port['y']))
            else:
                points.append(netlist.center(netlist.index[instance]))
        span = (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        lengths[net_name] = (span, False)
        unrouted += 1
    long = [name for name, (length, _) in lengths.items() if length > LONG_NET_UM
            and design['nets'][name]['use'] not in ('POWER', 'GROUND')]
    voltage = CORNER_VOLTAGE.search(f'_{corner}_')
    if not voltage:
        raise Fail(f'{folder}: corner {corner} names no supply voltage')
    volts = float(f'{voltage.group(1)}.{voltage.group(2)}')
    spef = folder / 'parasitics' / f'{corner}.spef'
    capacitance = read_wire_capacitance(spef)
    missing = [name for name in long if unit_placement.unescape(name) not in capacitance]
    if missing:
        raise Fail(f'{spef}: no parasitics for {len(missing)} long nets ({" ".join(missing[:3])})')

    # Units of the placement picture, traced through unnamed cells to named ones
    table = unit_placement.unit_table() + PAIR_UNITS
    titles = {unit['key']: unit['title'] for unit in table}
    classes, named = unit_placement.classify(netlist, table)
    walkable = [kind == 'unnamed' for kind in classes]
    trees = unit_placement.port_trees(netlist)
    backward, forward = {}, {}

    def port_label(port):
        return 'Port ' + re.sub(r'\[\d+\]$', '', port)

    def side(cell, links, memo):
        if named[cell] is not None:
            return {titles[named[cell]]}
        found = cone_units(cell, links, named, walkable, memo)
        if found:
            return {titles[key] for key in found}
        if cell in trees:
            return {port_label(trees[cell])}
        return {'Unattributed'}

    outputs = defaultdict(list)
    for net_name, (drivers, _) in netlist.signal_nets.items():
        for driver, pin in drivers:
            if driver != 'port':
                outputs[driver].append((net_name, pin))

    def wire_power(net_name, driver, pin):
        name = unit_placement.unescape(net_name)
        key = pin if driver == 'port' else f'{names[driver]}.{pin}'
        rate = pin_activity(activity, key)[0]
        return 0.5 * capacitance.get(name, 0.0) * volts ** 2 * rate

    rows = []
    clock = [0, 0.0, 0.0]
    for net_name in long:
        length, routed = lengths[net_name]
        if design['nets'][net_name]['use'] == 'CLOCK':
            clock[0] += 1
            clock[1] += length
            driver = layout['clock_driver'].get(net_name)
            if driver and driver[0] == 'cell':
                clock[2] += instances[names[driver[1]]]['switching']
            continue
        if net_name not in netlist.signal_nets:
            raise Fail(f'{folder}: long net {net_name} is neither a signal nor a clock net')
        drivers, sinks = netlist.signal_nets[net_name]
        if len(drivers) != 1:
            raise Fail(f'{folder}: long net {net_name} has {len(drivers)} drivers')
        driver, pin = drivers[0]
        wire = wire_power(net_name, driver, pin)
        if driver == 'port':
            source = {port_label(pin)}
            switching = None
        else:
            source = side(driver, netlist.fanin, backward)
            total = instances[names[driver]]['switching']
            if len(outputs[driver]) == 1:
                switching = total
            else:
                # Several output nets share the driver's switching power by their wire power
                shares = [wire_power(other, driver, other_pin) for other, other_pin in outputs[driver]]
                switching = total * wire / sum(shares) if sum(shares) > 0 else total / len(shares)
            if wire > switching * 1.01 + 1e-12:
                raise Fail(f'{folder}: net {net_name} charges more wire ({wire * 1e6:.3f} uW) than sign-off\'s '
                           f'switching power of its driver ({switching * 1e6:.3f} uW)')
        loads = set()
        for cell, sink_pin in sinks:
            if cell == 'port':
                loads.add(port_label(sink_pin))
            elif sink_pin in unit_placement.SCAN_PINS:
                loads.add('Scan chain')
            else:
                loads |= side(cell, netlist.fanout, forward)
        rows.append({'net': unit_placement.unescape(net_name), 'length': length, 'routed': routed,
                     'driver': ' + '.join(sorted(source)), 'loads': ' + '.join(sorted(loads)),
                     'switching': switching, 'wire': wire})
    wire_um = sum(length for length, routed in lengths.values() if routed)
    if abs(wire_um - wire_length) > 1e-3 * wire_length:
        raise Fail(f'{folder}: the DEF wiring adds up to {wire_um:.0f} um, sign-off\'s wire_length_um to '
                   f'{wire_length:.0f} um')
    return {'rows': rows, 'clock': clock, 'unrouted': unrouted, 'nets': len(lengths), 'volts': volts,
            'wire_um': wire_um, 'unrouted_long': sum(1 for name in long if not lengths[name][1])}


# ============================================================================
# Analysis of one run
# ============================================================================

def analyse(folder, masters):
    report = read_report(folder)
    instances = read_instances(folder)
    groups, clocks, warnings = read_clock_log(folder)
    session = read_power_log(folder)
    measure = read_measure(folder, report, session)
    macro_energy = read_macro_libraries(folder)
    activity = read_activity(folder)
    design = read_layout(folder, masters)
    layout = attribute(design, masters)
    names = layout['names']
    netlist = layout['netlist']

    if set(names) != set(instances):
        missing = sorted(set(names) - set(instances))[:3] + sorted(set(instances) - set(names))[:3]
        raise Fail(f'{folder}: the DEF and instances.tsv name different instances ({" ".join(missing)})')

    # Clock and window
    main = max(clocks, key=lambda clock: clock[2])
    period = main[1]
    rate = pin_activity(activity, main[0])[0]
    if abs(rate / 2 * period * 1e-9 - 1) > 0.01:
        raise Fail(f'{folder}: {main[0]} toggles at {rate / 2 / 1e6:.4g} MHz against a {period:.4g} ns period')
    window = report['figures']['workload_ns']
    cycles = window / period
    frames = cycles / FRAME_CYCLES
    seconds = window * 1e-9
    measure['cycles'] = round(cycles, 3)
    if abs(measure['period_ns'] - period) > 0.001:
        raise Fail(f"{folder}: the activity run's clk period {measure['period_ns']} ns is not the clock's {period:.4f}")

    def per_cycle(name, pin=None):
        return pin_activity(activity, name, pin)[0] * seconds / cycles

    def duty(name, pin=None):
        return pin_activity(activity, name, pin)[1]

    # Groups
    group_of = {}
    for name, row in instances.items():
        if row['cell'] in macro_energy:
            group_of[name] = 'macro'
        else:
            group_of[name] = groups.get(name, 'combinational')
    dynamic = Counter()
    leakage = 0.0
    for name, row in instances.items():
        dynamic[group_of[name]] += row['internal'] + row['switching']
        leakage += row['leakage']
    group_sum = sum(dynamic.values()) + leakage
    power = report['figures']['power_mw'] * 1e-3

    # Units: each instance, clock tree cells split by their sinks
    by_unit = defaultdict(Counter)
    census = defaultdict(lambda: [0, 0.0])
    repair = defaultdict(lambda: [0, 0.0])
    for cell, name in enumerate(names):
        row = instances[name]
        group = group_of[name]
        shares = layout['split'].get(cell) or Counter({layout['unit'][cell]: 1})
        weight = sum(shares.values())
        for unit, count in shares.items():
            by_unit[unit][group] += (row['internal'] + row['switching']) * count / weight
            by_unit[unit]['leakage'] += row['leakage'] * count / weight
        census[layout['how'][cell]][0] += 1
        census[layout['how'][cell]][1] += row['total']
        if REPAIR.match(name):
            kind = re.sub(r'\d+$', '', name)
            repair[(kind, layout['how'][cell])][0] += 1
            repair[(kind, layout['how'][cell])][1] += row['total']
    unit_sum = sum(sum(parts.values()) for parts in by_unit.values())
    if abs(unit_sum - group_sum) > 1e-9 * max(1.0, group_sum):
        raise Fail(f'{folder}: units add up to {unit_sum * 1e3:.6f} mW, groups to {group_sum * 1e3:.6f} mW')

    # Registers and their clocks
    registers = {}
    for cell, name in enumerate(names):
        if group_of[name] != 'sequential':
            continue
        port, gates, tree = clock_path(layout, cell)
        registers[cell] = {'name': name, 'port': port, 'gate': gates[0] if gates else None,
                           'leaf': tree[0] if tree else (gates[0] if gates else None),
                           'unit': layout['unit'][cell], 'power': instances[name]['total']}
    unclocked = [data['name'] for data in registers.values() if data['port'] is None]
    if unclocked:
        raise Fail(f'{folder}: no clock port found behind {len(unclocked)} registers ({" ".join(unclocked[:3])})')

    # Clock gates: enable duty, clock passes and registers behind
    behind = Counter(data['gate'] for data in registers.values() if data['gate'] is not None)
    clock_rate = pin_activity(activity, main[0])[0]
    gates = {}
    for cell, name in enumerate(names):
        if GATE_MASTER.match(netlist.components[cell]['master']):
            gates[cell] = {'name': name, 'unit': layout['unit'][cell], 'duty': duty(name, 'GATE'),
                           'passes': pin_activity(activity, name, 'GCLK')[0] / clock_rate,
                           'registers': behind.get(cell, 0), 'internal': instances[name]['internal']}

    # Clock of an idle register, and the leaf share of each register's clock net
    idle = []
    for cell, data in registers.items():
        master = netlist.components[cell]['master']
        if data['gate'] is not None or not FLOP_MASTER.match(master):
            continue
        pins = [pin for pin, (direction, use) in masters[master]['pins'].items()
                if use not in ('POWER', 'GROUND') and pin != 'CLK']
        if all(f'{data["name"]}.{pin}' in activity and activity[f'{data["name"]}.{pin}'][0] == 0 for pin in pins):
            idle.append(data['power'])
    if len(idle) < 5:
        raise Fail(f'{folder}: only {len(idle)} ungated registers hold still, too few for the idle clock power')
    idle_power = statistics.median(idle)
    sinks_on = Counter(layout['clock_net_of'][cell] for cell in range(len(names)) if cell in layout['clock_net_of'])
    for cell, data in registers.items():
        driver = data['leaf']
        if driver is None or data['gate'] is not None:
            data['leaf_power'] = 0.0
            continue
        net = layout['clock_net_of'][cell]
        row = instances[names[driver]]
        data['leaf_power'] = (row['internal'] + row['switching']) / sinks_on[net]

    # New gate cost against enable duty, fitted over the existing gates
    points = [(gate['duty'], gate['internal']) for gate in gates.values()]
    if len({round(point[0], 3) for point in points}) >= 2:
        mean_duty = statistics.mean(point[0] for point in points)
        mean_power = statistics.mean(point[1] for point in points)
        slope = sum((d - mean_duty) * (p - mean_power) for d, p in points) / \
            sum((d - mean_duty) ** 2 for d, _ in points)
        gate_cost = (mean_power - slope * mean_duty, slope)
    else:
        gate_cost = (statistics.mean(point[1] for point in points), 0.0) if points else (0.0, 0.0)

    # Macro accesses per frame
    accesses = []
    for cell, name in enumerate(names):
        cell_name = instances[name]['cell']
        if cell_name not in macro_energy:
            continue
        needed = next((table for pattern, macro, table in NEEDED
                       if re.fullmatch(pattern, name) and re.fullmatch(macro, cell_name)), None)
        if needed is None:
            raise Fail(f'{folder}: no schedule need is known for macro {name}')
        for port, energy in macro_energy[cell_name].items():
            reads = duty(name, f'{port}_REN') * cycles / frames
            writes = duty(name, f'{port}_WEN') * cycles / frames
            enabled = duty(name, f'{port}_MEN') * cycles / frames
            need = needed.get(port, (0, 0))
            estimate = (reads * energy['read'] + writes * energy['write']) * frames / seconds
            accesses.append({'macro': name, 'port': port, 'reads': reads, 'writes': writes, 'enabled': enabled,
                             'need_reads': need[0], 'need_writes': need[1], 'estimate': estimate,
                             'read_energy': energy['read'], 'write_energy': energy['write']})
    signoff_macro = {name: row['internal'] + row['switching'] + row['leakage'] for name, row in instances.items()
                     if row['cell'] in macro_energy}

    # Lane operands: toggles that reach the multiplier and those that do not
    operand_bits = defaultdict(dict)
    for cell, data in registers.items():
        name = data['name']
        for pattern, kind in ((LANE_OPERAND, 'operand'), (LANE_BOOTH_OPERAND, 'booth operand'),
                              (LANE_BOOTH_COEFFICIENT, 'booth coefficient')):
            if match := pattern.match(name):
                operand_bits[(kind, int(match.group(1)), int(match.group(2)))][int(match.group(3))] = cell
        if match := SLICE_COEFFICIENT.match(name):
            operand_bits[('coefficient', int(match.group(1)), None)][int(match.group(2))] = cell
    lanes = sorted({(key[1], key[2]) for key in operand_bits if key[0] == 'operand'})
    if not lanes:
        raise Fail(f'{folder}: no lane operand registers found')

    def toggles(key):
        bits = operand_bits.get(key, {})
        if sorted(bits) != list(range(OPERAND_BITS)):
            raise Fail(f'{folder}: {key[0]} registers of slice {key[1]} lane {key[2]}: {len(bits)} bits found')
        return sum(per_cycle(names[cell], 'Q') for cell in bits.values()) * cycles / frames

    operands = []
    for stream, lane in lanes:
        gate = BOOTH_GATE.format(s=stream, c=lane)
        operands.append({'stream': stream, 'lane': lane, 'valid': duty(gate, 'GATE') * FRAME_CYCLES,
                         'operand': toggles(('operand', stream, lane)),
                         'used': toggles(('booth operand', stream, lane)),
                         'cells': list(operand_bits[('operand', stream, lane)].values())})
    coefficients = []
    for stream in sorted({stream for stream, _ in lanes}):
        first = min(lane for s, lane in lanes if s == stream)
        gate = BOOTH_GATE.format(s=stream, c=first)
        coefficients.append({'stream': stream, 'valid': duty(gate, 'GATE') * FRAME_CYCLES,
                             'operand': toggles(('coefficient', stream, None)),
                             'used': toggles(('booth coefficient', stream, first)),
                             'cells': list(operand_bits[('coefficient', stream, None)].values())})

    # Budget for the chip: sign-off's macro figure replaced by the access-priced one
    access_total = sum(access['estimate'] for access in accesses)
    signoff_total = report['figures']['macro_power_mw'] * 1e-3
    budget = power - signoff_total + access_total
    ir = {rail: {'mv': data['mv'], 'percent': data['percent'], 'limit_percent': data['limit_percent'],
                 'budget_mv': data['mv'] * budget / power, 'budget_percent': data['percent'] * budget / power}
          for rail, data in report['ir']['rails'].items()}

    nets = long_nets(folder, layout, design, instances, activity, measure['parasitics'], report['wire_length_um'])

    return {'folder': folder, 'report': report, 'session': session, 'warnings': warnings, 'period': period,
            'measure': measure, 'access_total': access_total, 'signoff_macro_total': signoff_total,
            'budget': budget, 'ir': ir, 'long_nets': nets,
            'window': window, 'cycles': cycles, 'frames': frames, 'seconds': seconds, 'instances': instances,
            'group_of': group_of, 'dynamic': dynamic, 'leakage': leakage, 'group_sum': group_sum, 'power': power,
            'by_unit': by_unit, 'census': census, 'repair': repair, 'registers': registers, 'gates': gates,
            'idle_power': idle_power, 'idle_count': len(idle), 'gate_cost': gate_cost, 'accesses': accesses,
            'signoff_macro': signoff_macro, 'operands': operands, 'coefficients': coefficients,
            'layout': layout, 'design': design,
            'per_cycle': per_cycle, 'duty': duty, 'macro_energy': macro_energy}


# ============================================================================
# Savings
# ============================================================================

# Ungated registers that a clock gate on a known enable could hold. Each
# word gets one gate. The enable is the named pin's share of cycles high.
WRAPPER = (r'(?P<wrapper>u_(?:analysis|synthesis)_bank\.u_(?:analysis|synthesis)_(?:line|pair)\d+'
           r'|u_coefficients|u_routing_stage\.u_routing_buffer)')
GATED = [
    ('write data', 'SRAM write-data registers, gated by the write enable', 'RTL',
     WRAPPER + r'\.write_data_pin\[\d+\]\$', lambda m: (m['wrapper'] + '.u_sram', 'A_WEN')),
    ('address', 'SRAM address registers, gated by the memory enable', 'RTL',
     WRAPPER + r'\.(?P<field>address_pin|write_address_pin|read_address_pin)\[\d+\]\$',
     lambda m: (m['wrapper'] + '.u_sram', 'B_MEN' if m['field'] == 'read_address_pin' else 'A_MEN')),
    ('stream in', 'Input pin and skid-buffer data, gated by the port valid', 'RTL, constraints',
     r'g_stream\[(?P<stream>\d+)\]\.u_stream_in\.(?:pin_data|head_data|tail_data)\[\d+\]\$',
     lambda m: (f'in{m["stream"]}_tvalid', None)),
    ('stream out', 'Output register data, gated by a sample to present', 'RTL',
     r'g_stream\[(?P<stream>\d+)\]\.u_stream_out\.out_tdata\[\d+\]\$',
     lambda m: (f'out{m["stream"]}_tvalid', None)),
]

# Ungated registers whose enable is not known from the run: the share of
# cycles in which a word changes gives a bound
BOUNDED = [
    ('transform read', 'Transform register read ports, gated by a read in use', 'RTL',
     r'u_(?:analysis|synthesis)_bank\.g_stream\[\d+\]\.u_transform\.u_register\.read_data\[\d+\]\$'),
    ('software', 'Register-file registers, gated by their write strobes', 'RTL', r'u_register_file\.(?!u_\w+_sync\.)'),
]


def word_of(name):
    return re.sub(r'\[\d+\]\$.*$', '', name)


def savings(run):
    registers = run['registers']
    idle = run['idle_power']
    cost = lambda duty: run['gate_cost'][0] + run['gate_cost'][1] * duty
    layout = run['layout']
    ungated = {cell: data for cell, data in registers.items() if data['gate'] is None and data['port'] != 'pclk'}
    rows = []
    taken = set()

    def clock_part(cells, duty_of):
        return sum((1 - duty_of(cell)) * (idle + registers[cell]['leaf_power']) for cell in cells)

    def add(key, title, kind, basis, cells, words, saving, present):
        # A kind of register that is all behind gates already saves nothing more
        if not present:
            raise Fail(f'{run["folder"]}: no registers found for "{title}"')
        if not cells:
            basis, words, saving = 'gated', 0, 0.0
        taken.update(cells)
        rows.append({'key': key, 'title': title, 'kind': kind, 'basis': basis, 'registers': len(cells),
                     'gates': words, 'saving': saving})

    # Known enables
    for key, title, kind, pattern, enable in GATED:
        cells, duties = [], {}
        present = [cell for cell, data in registers.items() if re.fullmatch(pattern + r'.*', data['name'])]
        for cell, data in ungated.items():
            if match := re.fullmatch(pattern + r'.*', data['name']):
                name, pin = enable(match)
                duties[word_of(data['name'])] = run['duty'](name, pin)
                cells.append(cell)
        words = {word_of(registers[cell]['name']) for cell in cells}
        saving = clock_part(cells, lambda cell: duties[word_of(registers[cell]['name'])]) \
            - sum(cost(duties[word]) for word in words)
        add(key, title, kind, 'estimate', cells, len(words), saving, present)

    # Read-data registers by the read enable of their port
    reads = read_data_registers(layout, run['design'], run['macro_energy'])
    cells = [cell for cell in reads if cell in ungated]
    duty_of = {cell: run['duty'](run['layout']['names'][reads[cell][0]], f'{reads[cell][1]}_REN') for cell in cells}
    words = {reads[cell] for cell in cells}
    saving = clock_part(cells, duty_of.get) - sum(cost(duty_of[next(c for c in cells if reads[c] == word)])
                                                  for word in words)
    add('read data', 'SRAM read-data registers, gated by the read enable a cycle later', 'RTL, flow', 'estimate',
        cells, len(words), saving, reads)

    # Lane operands, with the toggles in cycles whose product is not used
    for key, title, entries in (('operands', 'Lane operand registers, gated by the lane valid a cycle ahead',
                                 run['operands']),
                                ('coefficients', 'Coefficient broadcast registers, gated by the lane valid',
                                 run['coefficients'])):
        cells = [cell for entry in entries for cell in entry['cells']]
        duty_of = {cell: entry['valid'] / FRAME_CYCLES for entry in entries for cell in entry['cells']}
        data = sum(max(0.0, registers[cell]['power'] - idle) * (1 - entry['used'] / entry['operand'])
                   for entry in entries for cell in entry['cells'] if entry['operand'] > 0)
        saving = clock_part(cells, duty_of.get) + data - sum(cost(entry['valid'] / FRAME_CYCLES) for entry in entries)
        add(key, title, 'RTL', 'estimate', cells, len(entries), saving, cells)

    # Bounds from the toggles of each word
    for key, title, kind, pattern in BOUNDED:
        cells = [cell for cell, data in ungated.items() if re.match(pattern, data['name']) and cell not in taken]
        change = defaultdict(float)
        for cell in cells:
            word = word_of(registers[cell]['name'])
            change[word] = max(change[word], min(1.0, run['per_cycle'](registers[cell]['name'], 'Q')))
        saving = clock_part(cells, lambda cell: change[word_of(registers[cell]['name'])])
        present = [cell for cell, data in registers.items() if re.match(pattern, data['name'])]
        add(key, title, kind, 'bound', cells, len(change), saving, present)

    # Spare flops behind a gate per cluster, held off until a change uses one
    cells = [cell for cell, data in ungated.items() if data['unit'] == 'spares']
    clusters = {re.match(r'spare_c(\d+)_', registers[cell]['name']).group(1) for cell in cells}
    saving = clock_part(cells, lambda cell: 0.0) - len(clusters) * cost(0.0)
    present = [cell for cell, data in registers.items() if data['unit'] == 'spares']
    add('spares', 'Spare flops behind a held gate per cluster', 'flow', 'estimate', cells, len(clusters), saving,
        present)

    # Hold buffers, whose whole power bounds a smaller hold margin
    hold = [name for name in run['instances'] if HOLD.match(name)]
    if not hold:
        raise Fail(f'{run["folder"]}: no hold buffers found')
    rows.append({'key': 'hold', 'title': 'Hold buffers, fewer by a smaller hold margin', 'kind': 'constraints, flow',
                 'basis': 'bound', 'registers': 0, 'gates': 0,
                 'saving': sum(run['instances'][name]['total'] for name in hold), 'cells': len(hold)})

    left = {cell: data for cell, data in ungated.items() if cell not in taken}
    return rows, left


# ============================================================================
# Release changes and the baseline
# ============================================================================

CHANGE_FIELDS = ['change', 'title', 'units', 'group', 'registers', 'estimates']
MACRO_TOLERANCE = 1e-3


def read_changes(path):
    changes = []
    header = None
    units = {key for key, _, _ in UNITS} | {key for key, _ in OTHER_UNITS}
    for number, line in enumerate(read_file(path).splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split('\t')
        if header is None:
            if fields != CHANGE_FIELDS:
                raise Fail(f'{path}:{number}: header is not {" ".join(CHANGE_FIELDS)}')
            header = fields
            continue
        if len(fields) != len(CHANGE_FIELDS):
            raise Fail(f'{path}:{number}: unparsed line: {line[:80]}')
        change = dict(zip(CHANGE_FIELDS, fields))
        change['units'] = change['units'].split(',')
        change['estimates'] = change['estimates'].split(',')
        unknown = [unit for unit in change['units'] if unit not in units]
        if unknown or change['group'] not in GROUPS:
            raise Fail(f'{path}:{number}: unknown unit or group: {" ".join(unknown) or change["group"]}')
        try:
            change['pattern'] = re.compile(change['registers'])
        except re.error as error:
            raise Fail(f'{path}:{number}: bad register pattern: {error}')
        changes.append(change)
    if not changes:
        raise Fail(f'{path}: no changes listed')
    return changes


def changed_registers(run, changes):
    found = {}
    for change in changes:
        cells = [data for data in run['registers'].values() if change['pattern'].search(data['name'])]
        if not cells:
            raise Fail(f"{run['folder']}: no register matches change {change['change']} ({change['registers']})")
        found[change['change']] = {'registers': len(cells), 'power': sum(data['power'] for data in cells)}
    return found


def gate_kinds(run):
    kinds = defaultdict(list)
    for gate in run['gates'].values():
        kinds[re.sub(r'\[\d+\]', '[*]', gate['name']).replace('.u_cell', '')].append(gate)
    return {kind: {'gates': len(gates), 'registers': sum(gate['registers'] for gate in gates),
                   'duty_min': min(gate['duty'] for gate in gates),
                   'duty_mean': statistics.mean(gate['duty'] for gate in gates),
                   'duty_max': max(gate['duty'] for gate in gates),
                   'passes': statistics.mean(gate['passes'] for gate in gates)}
            for kind, gates in kinds.items()}


def unit_kind(label):
    # Unit pair without the stream number, so that the four streams add up
    parts = {re.sub(r' \d+(, \d+)?$', '', part) for part in label.split(' + ')}
    return ' + '.join(sorted(parts))


def net_pairs(rows, kind=False):
    pairs = defaultdict(lambda: {'nets': 0, 'length': 0.0, 'longest': 0.0, 'switching': 0.0, 'wire': 0.0,
                                 'unpriced': 0})
    for row in rows:
        key = (unit_kind(row['driver']), unit_kind(row['loads'])) if kind else (row['driver'], row['loads'])
        pair = pairs[key]
        pair['nets'] += 1
        pair['length'] += row['length']
        pair['longest'] = max(pair['longest'], row['length'])
        pair['wire'] += row['wire']
        if row['switching'] is None:
            pair['unpriced'] += 1
        else:
            pair['switching'] += row['switching']
    return pairs


def transform_nets(rows):
    # Nets between a transform unit and any other unit
    found = []
    for row in rows:
        ends = set(row['driver'].split(' + ')) | set(row['loads'].split(' + '))
        transforms = {end for end in ends if re.match(r'(Analysis|Synthesis) transform', end)}
        if transforms and ends - transforms - {'Scan chain'}:
            found.append(row)
    return found


def milliwatts(watts):
    return round(watts * 1e3, 6)


def summary(run):
    units = {unit: {group: milliwatts(watts) for group, watts in parts.items()}
             for unit, parts in sorted(run['by_unit'].items(), key=lambda item: str(item[0]))}
    macros = {}
    for macro, watts in sorted(run['signoff_macro'].items()):
        macros[macro.replace('.u_sram', '')] = {
            'signoff_mw': milliwatts(watts),
            'accesses_mw': milliwatts(sum(access['estimate'] for access in run['accesses']
                                          if access['macro'] == macro))}
    pairs = net_pairs(run['long_nets']['rows'], kind=True)
    return {
        'period_ns': run['period'],
        'measure': {key: value for key, value in run['measure'].items() if key not in RUN_ONLY_MEASURE},
        'power_mw': milliwatts(run['power']),
        'groups_mw': {group: milliwatts(run['leakage'] if group == 'leakage' else run['dynamic'][group])
                      for group in GROUPS + ['leakage']},
        'units_mw': units,
        'changes': {key: {'registers': entry['registers'], 'mw': milliwatts(entry['power'])}
                    for key, entry in run['changes'].items()},
        'gate_kinds': {kind: {name: round(value, 6) for name, value in entry.items()}
                       for kind, entry in sorted(gate_kinds(run).items())},
        'accesses': [{'macro': access['macro'].replace('.u_sram', ''), 'port': access['port'],
                      'reads': round(access['reads'], 3), 'writes': round(access['writes'], 3),
                      'enabled': round(access['enabled'], 3), 'read_pj': round(access['read_energy'] * 1e12, 4),
                      'write_pj': round(access['write_energy'] * 1e12, 4)} for access in run['accesses']],
        'macros': macros,
        'macro_signoff_mw': milliwatts(run['signoff_macro_total']),
        'macro_accesses_mw': milliwatts(run['access_total']),
        'savings_mw': {row['key']: milliwatts(row['saving']) for row in run['savings']},
        'budget_mw': milliwatts(run['budget']),
        'ir': {rail: {name: round(value, 6) for name, value in data.items()} for rail, data in run['ir'].items()},
        'long_nets': {'nets': len(run['long_nets']['rows']),
                      'switching_mw': milliwatts(sum(row['switching'] or 0.0 for row in run['long_nets']['rows'])),
                      'wire_mw': milliwatts(sum(row['wire'] for row in run['long_nets']['rows'])),
                      'pairs': [{'driver': driver, 'loads': loads, 'nets': pair['nets'],
                                 'length_um': round(pair['length'], 1), 'switching_mw': milliwatts(pair['switching']),
                                 'wire_mw': milliwatts(pair['wire'])}
                                for (driver, loads), pair in sorted(pairs.items(),
                                                                    key=lambda item: -item[1]['switching'])[:15]]},
    }


def write_baseline(path, runs, name, command):
    names = ' and '.join(run['report']['name'] for run in runs)
    data = {'generated': f'Generated by make power-baseline from sign-off runs {names} of run {name}, '
                         f'with: {command}. Do not edit, generate it again.',
            'run': name,
            'configurations': {run['report']['name']: summary(run) for run in runs}}
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps(data, indent=1) + '\n')


def read_baseline(path, held=(), in_cycles=()):
    try:
        data = json.loads(read_file(path))
    except json.JSONDecodeError as error:
        raise Fail(f'{path}: not JSON ({error})')
    if not isinstance(data.get('configurations'), dict) or not data.get('run'):
        raise Fail(f'{path}: no run or configurations')

    # A configuration of another outline is held to the baseline's of its
    # grade, and a grade that the baseline lacks to one of its grades in
    # cycles
    data['held'] = {}
    data['in_cycles'] = {}
    for item, option, kept in [(item, '--held-to', data['held']) for item in held] + \
                              [(item, '--held-in-cycles', data['in_cycles']) for item in in_cycles]:
        name, _, base = item.partition('=')
        if not name or base not in data['configurations']:
            raise Fail(f'{option} {item}: give a configuration and one of run {data["run"]}\'s '
                       f'({", ".join(sorted(data["configurations"]))})')
        if name in data['held'] or name in data['in_cycles']:
            raise Fail(f'{option} {item}: {name} is already held to another configuration')
        kept[name] = base
    data['scaled'] = {}
    return data


# Keys of the measure that a run reads for the checks alone
RUN_ONLY_MEASURE = ('signoff_period_ns', 'bench_window_ns')

# Figures of a baseline configuration that scale with the clk frequency at
# the same accesses and toggles per cycle
SCALED_KEYS = ('power_mw', 'macro_signoff_mw', 'macro_accesses_mw', 'budget_mw', 'signoff_mw', 'accesses_mw',
               'switching_mw', 'wire_mw', 'mw')


def scaled(value, ratio, key=None):
    if isinstance(value, dict):
        if key in ('groups_mw', 'units_mw', 'savings_mw'):
            return {name: scaled(item, ratio, 'units_mw' if key == 'units_mw' and isinstance(item, dict) else name)
                    if isinstance(item, dict) else (item if name == 'leakage' else item * ratio)
                    for name, item in value.items()}
        return {name: scaled(item, ratio, name) for name, item in value.items()}
    if isinstance(value, list):
        return [scaled(item, ratio, key) for item in value]
    if isinstance(value, (int, float)) and key in SCALED_KEYS:
        return value * ratio
    return value


def in_cycles(baseline, run):
    # The baseline's configuration carried to the run's own clk period: the
    # same workload, window in cycles, corner, activity and parasitics, the
    # window in ns from the run's own bench, and every dynamic figure in mW
    # at the run's clk frequency
    name = run['report']['name']
    if name not in baseline['scaled']:
        base = baseline['configurations'][baseline['in_cycles'][name]]
        period = run['measure']['signoff_period_ns']
        ratio = base['measure']['period_ns'] / period
        carried = scaled({key: value for key, value in base.items() if key not in ('measure', 'ir')}, ratio)
        carried['period_ns'] = period
        carried['ratio'] = ratio
        carried['ir'] = base['ir']
        bench_from, bench_to = run['measure']['bench_window_ns']
        carried['measure'] = dict(base['measure'], period_ns=period, from_ns=bench_from, to_ns=bench_to,
                                  window_ns=round(base['measure']['cycles'] * period, 1))
        baseline['scaled'][name] = carried
    return baseline['scaled'][name]


def configuration(baseline, run):
    name = run['report']['name']
    if name in baseline['in_cycles']:
        return in_cycles(baseline, run)
    return baseline['configurations'].get(baseline['held'].get(name, name))


def base_label(baseline, run):
    # Column title of the baseline's figures beside a run
    name = run['report']['name']
    if name in baseline['in_cycles']:
        period = baseline['configurations'][baseline['in_cycles'][name]]['period_ns']
        return f"{baseline['run']} {1e3 / period:.4g} MHz at {grade(run)}"
    return f"{baseline['run']} {grade(run)}"


def held_note(baseline, name):
    if name in baseline['in_cycles']:
        return f" (as {baseline['in_cycles'][name]} in cycles)"
    return f" (as {baseline['held'][name]})" if name in baseline['held'] else ''


MEASURE_ITEMS = [('Workload run', 'workload'), ('Window ns', 'window_ns'), ('Window from ns', 'from_ns'),
                 ('Window to ns', 'to_ns'), ('Window cycles', 'cycles'), ('clk period ns', 'period_ns'),
                 ('Mode', 'mode'), ('Corner', 'corner'), ('Activity source', 'activity'),
                 ('Parasitics corner', 'parasitics')]

# A configuration held in cycles keeps the baseline's window within half a
# cycle, since the bench gives its traffic window in whole ns at both ends
CYCLES_TOLERANCE = 0.5


def same(value, other):
    if isinstance(value, (int, float)) and isinstance(other, (int, float)):
        return abs(value - other) <= 1e-6 * max(abs(value), abs(other), 1.0)
    return value == other


def measure_agrees(run, base, key, baseline):
    value, other = run['measure'][key], base['measure'].get(key)
    if run['report']['name'] in baseline['in_cycles'] and isinstance(other, (int, float)):
        if key == 'cycles':
            return abs(value - other) <= CYCLES_TOLERANCE
        if key == 'window_ns':
            return abs(value - other) <= CYCLES_TOLERANCE * base['period_ns']
    return same(value, other)


def compare(run, baseline):
    # Checks of one run against the baseline: (verdict, text)
    name = run['report']['name']
    base = configuration(baseline, run)
    label = baseline['run']
    if base is None:
        return [('FAIL', f'{name}: run {label} has no configuration of that name in the baseline')]
    checks = []
    differs = [f"{title} {run['measure'][key]} against {base['measure'].get(key)}" for title, key in MEASURE_ITEMS
               if not measure_agrees(run, base, key, baseline)]
    # The activity run's clk period must be the one that the configuration signs off
    if not same(run['measure']['period_ns'], run['measure']['signoff_period_ns']):
        differs.append(f"clk period ns {run['measure']['period_ns']} against sign-off's "
                       f"{run['measure']['signoff_period_ns']}")
    subject = f'{name}{held_note(baseline, name)}'
    checks.append(('FAIL' if differs else 'PASS',
                   f'measure of {subject} against run {label}: ' + ('; '.join(differs) if differs else
                                                                     'the same workload run, window, corner, '
                                                                     'activity source and parasitics')))
    risen = []
    groups, missing, unknown = macro_groups(run, base)
    for macro, sources, new in groups:
        if not sources or macro in unknown:
            continue
        old = sum(base['macros'][source]['accesses_mw'] for source in sources)
        if new * 1e3 > old * (1 + MACRO_TOLERANCE) + 1e-6:
            risen.append(f"{macro} {new * 1e3 - old:+.3f} mW")
    total = run['access_total'] * 1e3
    if total > base['macro_accesses_mw'] * (1 + MACRO_TOLERANCE) + 1e-6 and not risen:
        risen.append('the sum')
    checks.append(('FAIL' if risen or missing or unknown else 'PASS',
                   f"macros of {subject} priced from their accesses: {total:.3f} mW against run {label}'s "
                   f"{base['macro_accesses_mw']:.3f} mW"
                   + (f" (risen: {', '.join(risen)})" if risen else '')
                   + (f" (missing: {' '.join(missing)})" if missing else '')
                   + (f" (not in run {label}: {' '.join(unknown)})" if unknown else '')))
    return checks


def macro_sources(macro):
    for pattern, sources in MACRO_SOURCES:
        if match := pattern.fullmatch(macro):
            return sources(match)
    return [macro]


def macro_groups(run, base):
    # Each macro of the run with the baseline macros that it is priced
    # against and its price, in the baseline's order. A baseline macro that
    # no macro takes is listed with no price.
    estimates = {}
    for access in run['accesses']:
        macro = access['macro'].replace('.u_sram', '')
        estimates[macro] = estimates.get(macro, 0.0) + access['estimate']
    order = sorted(base['macros'])
    groups = [(macro, macro_sources(macro), estimate) for macro, estimate in estimates.items()]
    unknown = [macro for macro, sources, _ in groups if any(source not in base['macros'] for source in sources)]
    taken = {source for _, sources, _ in groups for source in sources}
    missing = [macro for macro in order if macro not in taken]
    groups += [(macro, [], 0.0) for macro in missing]
    groups.sort(key=lambda group: min([order.index(source) for source in group[1] if source in order]
                                      or [order.index(group[0]) if group[0] in order else len(order)]))
    return groups, missing, unknown


def schedule_check(run):
    extra = [f"{access['macro'].replace('.u_sram', '')} {access['port']}" for access in run['accesses']
             if abs(access['reads'] - access['need_reads']) > 0.5
             or abs(access['writes'] - access['need_writes']) > 0.5]
    return ('FAIL' if extra else 'PASS',
            f"SRAM ports of {run['report']['name']}: " + (f"{len(extra)} differ from the schedule's accesses "
                                                          f"({', '.join(extra)})" if extra else
                                                          'every port makes exactly the accesses that the '
                                                          'schedule needs'))


# ============================================================================
# Record
# ============================================================================

def mw(watts, digits=3):
    return f'{watts * 1e3:.{digits}f}'


def signed(value):
    return f'{value:+.3f}' if abs(value) >= 0.0005 else '+0.000'


def grade(run):
    return f'{1e3 / run["period"]:.4g} MHz'


def table(header, lines, intro):
    return unit_placement.rst_table(header, lines, None) if intro is None else \
        unit_placement.wrap(intro) + [''] + unit_placement.rst_table(header, lines, None)


def count_word(count):
    return {4: 'four', 6: 'six', 8: 'eight', 10: 'ten'}.get(count, str(count))


def line_wrappers(run):
    # The delay-line wrappers of the run's stepping, counted by their macros
    kinds = Counter('pair' if '_pair' in name else 'line' for name in run['signoff_macro']
                    if re.match(r'u_(analysis|synthesis)_bank\.', name))
    kind, count = kinds.most_common(1)[0] if kinds else ('line', 0)
    return f'{count_word(count)} {kind} wrappers'


def heading(text, rule='='):
    return [text, rule * len(text), '']


def paragraph(text):
    return unit_placement.wrap(text) + ['']


def bullet(text):
    lines = unit_placement.wrap(text, 74)
    return ['* ' + lines[0]] + ['  ' + line for line in lines[1:]]


def budget_section(number, runs):
    text = heading(f'{number} Budget figure for the chip')
    text += paragraph('The budget figure is sign-off\'s power_mw with sign-off\'s macro figure replaced by the '
                      'macros priced from their accesses (section 5). Sign-off\'s macro figure is almost all '
                      'internal power of the macros, and the access price counts the clock pins\' access energy '
                      'alone, so the budget leaves out the macros\' output switching, their leakage and the '
                      'internal power of their address and data pins. The IR drop at the budget figure is '
                      'sign-off\'s static drop of the same run, per rail, times the budget over power_mw. It '
                      'is a linear scaling of a static drop, not a new analysis, and it spreads the added '
                      'current as sign-off spread its own, although the added current is drawn at the '
                      f"{count_word(len(runs[0]['signoff_macro']))} macros.")
    lines = [['Sign-off power_mw'] + [mw(run['power']) for run in runs],
             ['Sign-off macro figure'] + [mw(run['signoff_macro_total']) for run in runs],
             ['  of which output switching'] + [mw(sum(run['instances'][name]['switching']
                                                       for name in run['signoff_macro'])) for run in runs],
             ['Macros priced from their accesses'] + [mw(run['access_total']) for run in runs],
             ['Budget figure'] + [mw(run['budget']) for run in runs],
             ['Budget over power_mw'] + [f"{run['budget'] / run['power']:.4f}" for run in runs]]
    for rail in sorted(runs[0]['ir']):
        lines.append([f'{rail} drop at power_mw, mV (%)']
                     + [f"{run['ir'][rail]['mv']:.3f} ({run['ir'][rail]['percent']:.3f})" for run in runs])
        lines.append([f'{rail} drop at the budget, mV (%)']
                     + [f"{run['ir'][rail]['budget_mv']:.3f} ({run['ir'][rail]['budget_percent']:.3f})"
                        for run in runs])
    text += table(['Item, mW unless stated'] + [grade(run) for run in runs], lines,
                  'The budget figure and the IR drop at it are the following for each grade.')
    limits = {data['limit_percent'] for run in runs for data in run['ir'].values()}
    worst = max(data['budget_percent'] for run in runs for data in run['ir'].values())
    text += paragraph(f"Scaled to the budget, the worst rail drops {worst:.3f}% against the specification's "
                      f"{' and '.join(f'{limit:g}%' for limit in sorted(limits))} per rail for block and chip "
                      'grid together.')
    return text


def long_net_section(number, runs):
    text = heading(f'{number} Long nets')
    first = runs[0]['long_nets']
    text += paragraph(f'A long net is a signal net of the final DEF longer than {LONG_NET_UM:g} um. Its length '
                      'is the sum of its routed wire segments in the DEF, or the half-perimeter of its pins '
                      f"where it has no routing ({first['unrouted']} of the {first['nets']} nets, "
                      f"{first['unrouted_long'] or 'none'} of them long). The routed lengths add up to "
                      f"{first['wire_um'] / 1e3:.1f} mm, sign-off's own wire length. A net's switching "
                      "power is sign-off's switching power of its driver, shared by wire power where a driver has "
                      "several output nets. The wire part is 0.5 C V^2 times the driver's toggle rate, with C "
                      f"the net's wire capacitance in the run's parasitics and V = {first['volts']:.2f} V, and "
                      'it is the part that a shorter route can remove. The driver\'s unit and the loads\' units '
                      'are those of the placement picture, traced through unnamed cells to the nearest named '
                      'cells (the driver back through its fan-in, each load on through its fan-out). A load on '
                      'a scan input counts as the scan chain. Clock nets are left out of the tables.')
    grades = [grade(run) for run in runs]
    rows = [run['long_nets']['rows'] for run in runs]
    for kind, intro, limit in (
            (True, 'By kind of unit, with the four streams added together, the fifteen pairs with most '
                   'switching power in long nets are the following. Pairs are ranked by their mean over the '
                   'grades.', 15),
            (False, 'By unit, the fifteen pairs with most switching power in long nets are the following.', 15)):
        per_run = [net_pairs(each, kind) for each in rows]
        keys = sorted(set().union(*per_run),
                      key=lambda key: -statistics.mean(pairs[key]['switching'] if key in pairs else 0.0
                                                       for pairs in per_run))
        lines = []
        for rank, key in enumerate(keys[:limit], 1):
            pair = per_run[0].get(key) or per_run[-1][key]
            lines.append([str(rank), key[0], key[1], str(pair['nets']), f"{pair['length'] / 1e3:.2f}",
                          f"{pair['longest']:.0f}"]
                         + [value for pairs in per_run for value in
                            ((mw(pairs[key]['switching']), mw(pairs[key]['wire'])) if key in pairs else ('-', '-'))])
        if limit is not None and len(keys) > limit:
            rest = [key for key in keys[limit:]]
            lines.append(['', f'{len(rest)} other pairs', '', str(sum(per_run[0][key]['nets'] for key in rest
                                                                      if key in per_run[0])), '', '']
                         + [value for pairs in per_run for value in
                            (mw(sum(pairs[key]['switching'] for key in rest if key in pairs)),
                             mw(sum(pairs[key]['wire'] for key in rest if key in pairs)))])
        lines.append(['', 'All long signal nets', '', str(len(rows[0])),
                      f"{sum(row['length'] for row in rows[0]) / 1e3:.2f}", '']
                     + [value for each in rows for value in
                        (mw(sum(row['switching'] or 0.0 for row in each)), mw(sum(row['wire'] for row in each)))])
        header = ['Rank', 'Driver', 'Loads', 'Nets', 'mm', 'Longest um'] \
            + [value for name in grades for value in (f'{name} mW', 'Wire mW')]
        text += table(header, lines, intro)
    unpriced = sum(1 for row in rows[0] if row['switching'] is None)
    if unpriced:
        text += paragraph(f'{unpriced} long nets are driven by a port, which sign-off prices at no instance, so '
                          'only their wire part is counted.')
    clock = runs[0]['long_nets']['clock']
    text += paragraph(f"{clock[0]} clock nets are longer than {LONG_NET_UM:g} um ({clock[1] / 1e3:.2f} mm), with "
                      + ' and '.join(f"{mw(run['long_nets']['clock'][2])} mW at {grade(run)}" for run in runs)
                      + ' of switching power. They belong to the clock tree and are not placed by region guides.')

    # Region guides for the transforms
    found = [transform_nets(each) for each in rows]
    ranked = []
    for run, each in zip(runs, found):
        wire = sum(row['wire'] for row in each)
        above = sum(1 for row in run['savings'] if row['saving'] > wire)
        ranked.append((run, len(each), sum(row['length'] for row in each), sum(row['switching'] or 0.0
                                                                                for row in each), wire, above))
    lines_joined = [[row for row in each if re.search(r'(Analysis|Synthesis) line', row['driver'] + row['loads'])]
                    for each in found]
    text += paragraph('Region guides for the transforms would move the transform units towards the lines that '
                      'they read and write, which shortens some of the nets between a transform unit and the '
                      'other units and lengthens others. '
                      + ' '.join(f"At {grade(run)} there are {count} such nets, {length / 1e3:.1f} mm in all, "
                                 f"with {mw(switching)} mW of switching power, of which {mw(wire)} mW charges "
                                 f"wire ({100 * wire / run['power']:.2f}% of power_mw)." for run, count, length,
                                 switching, wire, _ in ranked)
                      + f" Only {len(lines_joined[0])} of them join a transform to a delay line, with "
                      + ' and '.join(f"{mw(sum(row['wire'] for row in each))} mW of wire power at {grade(run)}"
                                     for run, each in zip(runs, lines_joined))
                      + '. The others join the transforms to the lanes, the routing stage and the sequencer.'
                      + ' A guide can save no more than the wire part, so even the whole of it would come after '
                      + (f"{ranked[0][5]} of the {len(runs[0]['savings'])} savings of section 7 at every grade."
                         if len({entry[5] for entry in ranked}) == 1 else
                         ' and '.join(f"{above} of the {len(run['savings'])} savings of section 7 at {grade(run)}"
                                      for run, _, _, _, _, above in ranked) + '.'))
    return text


def measure_section(number, runs, baseline, changes):
    label = baseline['run']
    text = heading(f'{number} Measure against run {label}')
    text += paragraph(f'A saving counts only on the measure of run {label}: the same workload run, window, '
                      'corner, activity source and parasitics corner. Each item below is read from the run '
                      f'(report.json, activity/run.log and its command, power/power.tcl) and from the baseline '
                      f'of run {label}, and any difference fails the script.')
    held = [(run['report']['name'], baseline['held'][run['report']['name']]) for run in runs
            if run['report']['name'] in baseline['held']]
    if held:
        text += paragraph(f'These runs lay out the same netlist as run {label} in another outline, or run the '
                          'same bench and workload on another stepping, so each configuration is held to run '
                          f'{label}\'s configuration of its own grade ('
                          + ', '.join(f'{name} to {base}' for name, base in held) + '). The measure must be '
                          'the same, and the groups and units of the sections below differ by the netlist and '
                          'layout alone.')
    carried = [(run, baseline['in_cycles'][run['report']['name']]) for run in runs
               if run['report']['name'] in baseline['in_cycles']]
    for run, base_name in carried:
        base = configuration(baseline, run)
        text += paragraph(
            f"Run {label} has no configuration at {grade(run)}, so {run['report']['name']} is held to "
            f"{base_name} in cycles: the same workload run, a window of the same {base['measure']['cycles']:.3f} "
            f'cycles of clk within {CYCLES_TOLERANCE:g} cycle, and the same mode, corner, activity source and '
            f"parasitics corner. Its window in ns is that cycle count at its own {base['period_ns']:g} ns, and "
            'its ends must be the FIGURE traffic_from_ns and traffic_to_ns lines of its own workload run. The '
            'activity run\'s clk period must be the one that sign-off signs the configuration off at. Every '
            f"dynamic figure of {base_name} in the sections below is carried to {grade(run)} by the ratio of "
            f"the clk periods ({base['ratio']:.4f}), which holds its accesses and toggles per cycle, and "
            'leakage is left as it is.')
    lines = []
    for title, key in MEASURE_ITEMS:
        cells = [title]
        for run in runs:
            base = configuration(baseline, run) or {'measure': {}}
            cells += [str(base['measure'].get(key, 'missing')), str(run['measure'][key]),
                      'same' if base['measure'] and measure_agrees(run, base, key, baseline) else 'DIFFERS']
        lines.append(cells)
    header = ['Item'] + [value for run in runs for value in (base_label(baseline, run), 'This run', 'Verdict')]
    text += table(header, lines, 'The measure of each grade is the following.')
    return text


def unit_difference(run, base, units, group):
    new = sum(run['by_unit'].get(unit, {}).get(group, 0.0) for unit in units) * 1e3
    old = sum(base['units_mw'].get(unit, {}).get(group, 0.0) for unit in units)
    return old, new


def comparison_section(number, runs, baseline, changes):
    label = baseline['run']
    text = heading(f'{number} Groups and units against run {label}')
    titles = dict((key, title) for key, title, _ in UNITS)
    titles.update(OTHER_UNITS)
    bases = [configuration(baseline, run) for run in runs]
    header = ['Group'] + [value for run in runs for value in (base_label(baseline, run), 'This run', 'Difference')]
    lines = []
    for group in GROUPS + ['leakage']:
        cells = [GROUP_TITLES[group]]
        for run, base in zip(runs, bases):
            new = (run['leakage'] if group == 'leakage' else run['dynamic'][group]) * 1e3
            cells += [f"{base['groups_mw'][group]:.3f}", f'{new:.3f}', signed(new - base['groups_mw'][group])]
        lines.append(cells)
    cells = ['Sign-off power_mw']
    for run, base in zip(runs, bases):
        cells += [f"{base['power_mw']:.3f}", f"{run['power'] * 1e3:.3f}", signed(run['power'] * 1e3 - base['power_mw'])]
    lines.append(cells)
    text += table(header, lines, f'Every group at each grade against run {label} is given below, in mW.')
    units = [key for key, _, _ in UNITS] + [key for key, _ in OTHER_UNITS]
    lines = []
    for unit in units:
        cells = [titles[unit]]
        for run, base in zip(runs, bases):
            old = sum(base['units_mw'].get(unit, {}).values())
            new = sum(run['by_unit'].get(unit, {}).values()) * 1e3
            cells += [f'{old:.3f}', f'{new:.3f}', signed(new - old)]
        lines.append(cells)
    text += table(['Unit'] + header[1:], lines,
                  f'Every unit at each grade against run {label} is given below, in mW, with the units and '
                  'attribution rules of section 3.')
    return text


def change_section(number, runs, baseline, changes):
    label = baseline['run']
    text = heading(f'{number} Where the savings were found')
    text += paragraph('Each change of the release is listed with the units and group where it was made, from '
                      'the project\'s table of changes (scripts/power_changes.tsv). The changed registers are '
                      'the registers that the table\'s pattern matches, with their whole power. The unit '
                      'difference is that of the change\'s group in its units, and the clock difference that '
                      'of the clock group there, where new gates and the gated subtrees count. Several changes '
                      'share a unit, so their unit differences are the same figure and are not to be added. '
                      f'The estimate is that of run {label}\'s analysis for the change.')
    titles = dict((key, title) for key, title, _ in UNITS)
    for run in runs:
        base = configuration(baseline, run)
        lines = []
        for change in changes:
            old = base['changes'].get(change['change'])
            new = run['changes'][change['change']]
            unit_old, unit_new = unit_difference(run, base, change['units'], change['group'])
            clock_old, clock_new = unit_difference(run, base, change['units'], 'clock')
            estimate = sum(base['savings_mw'].get(key, 0.0) for key in change['estimates'])
            lines.append([change['title'], ', '.join(titles[unit] for unit in change['units']),
                          GROUP_TITLES[change['group']],
                          f"{old['registers'] if old else '-'} / {new['registers']}",
                          f"{old['mw']:.3f}" if old else '-', mw(new['power']),
                          signed(new['power'] * 1e3 - old['mw']) if old else '-',
                          signed(unit_new - unit_old), signed(clock_new - clock_old), f'-{estimate:.3f}'])
        text += table(['Change', 'Units', 'Group', 'Registers', f'{label} mW', 'This run mW', 'Difference',
                       'Unit difference', 'Clock difference', 'Estimate'], lines,
                      f'The changes at {grade(run)} are the following, in mW.')
    return text


def macro_section(number, runs, baseline, changes):
    label = baseline['run']
    text = heading(f'{number} Macros and clock gates against run {label}')
    text += paragraph(f'The macros\' power from their accesses and Liberty\'s energies (section 5) must not '
                      f'rise against run {label}. A macro more than {100 * MACRO_TOLERANCE:g}% above its figure '
                      'in the baseline fails the script.')
    bases = [configuration(baseline, run) for run in runs]
    groups = macro_groups(runs[0], bases[0])[0]
    merged = [(macro, sources) for macro, sources, _ in groups if sources != [macro]]
    if any(sources for _, sources in merged):
        text += paragraph(f'A macro that takes the accesses of several of run {label}\'s macros is priced '
                          f'against their sum: '
                          + ', '.join(f"{macro} against {' and '.join(sources)}"
                                      for macro, sources in merged if sources) + '.')
    lines = []
    for macro, sources, _ in groups:
        cells = [macro]
        for run, base in zip(runs, bases):
            new = sum(access['estimate'] for access in run['accesses']
                      if access['macro'].replace('.u_sram', '') == macro) * 1e3
            old = sum(base['macros'][source]['accesses_mw'] for source in (sources or [macro])
                      if source in base['macros'])
            cells += [f'{old:.3f}', f'{new:.3f}', signed(new - old)]
        lines.append(cells)
    cells = ['Sum']
    for run, base in zip(runs, bases):
        cells += [f"{base['macro_accesses_mw']:.3f}", f"{run['access_total'] * 1e3:.3f}",
                  signed(run['access_total'] * 1e3 - base['macro_accesses_mw'])]
    lines.append(cells)
    text += table(['Macro'] + [value for run in runs for value in (base_label(baseline, run), 'This run',
                                                                      'Difference')], lines,
                  'The macros priced from their accesses are the following, in mW.')
    run, base = runs[-1], bases[-1]
    kinds = gate_kinds(run)
    lines = []
    for kind in sorted(set(kinds) | set(base['gate_kinds']),
                       key=lambda kind: (-(kinds.get(kind) or base['gate_kinds'][kind])['registers'], kind)):
        old, new = base['gate_kinds'].get(kind), kinds.get(kind)
        lines.append([kind] + [str(entry['gates']) if entry else '-' for entry in (old, new)]
                     + [str(entry['registers']) if entry else '-' for entry in (old, new)]
                     + [f"{entry['duty_mean']:.4f}" if entry else '-' for entry in (old, new)])
    text += table(['Gate', f'{label} gates', 'Gates', f'{label} registers', 'Registers', f'{label} duty',
                   'Duty'], lines,
                  f'The clock gates of each kind against run {label} are the following, with the mean enable '
                  'duty.')
    return text


# ============================================================================
# Record of another layout
# ============================================================================

TABLE_RULE = re.compile(r'^=+( +=+)+$')


def record_table(lines, index, path):
    # Simple table from the first rule at or after index: header and rows
    while index < len(lines) and not TABLE_RULE.match(lines[index]):
        index += 1
    if index + 2 >= len(lines) or lines[index + 2] != lines[index]:
        raise Fail(f'{path}:{index + 1}: no table')
    rule = lines[index]
    starts = [match.start() for match in re.finditer(r'=+', rule)]

    def cells(line):
        return [line[start:end].strip() for start, end in zip(starts, starts[1:] + [len(line)])]

    header = cells(lines[index + 1])
    rows = []
    index += 3
    while index < len(lines) and lines[index] != rule:
        rows.append(cells(lines[index]))
        index += 1
    if index == len(lines):
        raise Fail(f'{path}: a table has no closing rule')
    return header, rows


def record_line(lines, pattern, path):
    found = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line)]
    if len(found) != 1:
        raise Fail(f'{path}: {len(found)} lines match "{pattern}"')
    return found[0]


def read_reference(item, carried=()):
    # Groups, units, budget and checks of another layout's power record
    name, _, path = item.partition('=')
    if not name or not path:
        raise Fail(f'--reference {item}: give a run name and its power record')
    lines = read_file(path).splitlines()
    title = next((line for line in lines if line.startswith('Power analysis of ')), None)
    if title is None:
        raise Fail(f'{path}: no title of a power record')

    def number(text, where):
        try:
            return float(text)
        except ValueError:
            raise Fail(f'{path}: {where}: {text!r} is not a figure')

    header, rows = record_table(lines, record_line(lines, r'\d+ Power by group', path), path)
    grades = {cell[:-3]: column for column, cell in enumerate(header) if cell.endswith(' MHz mW')}
    if not grades:
        raise Fail(f'{path}: the group table names no grade')
    reference = {'name': name, 'path': path, 'title': title,
                 'grades': {grade: {'groups': {}, 'units': {}, 'budget': {}} for grade in grades}}
    for row in rows:
        for grade, column in grades.items():
            if row[column]:
                reference['grades'][grade]['groups'][row[0]] = number(row[column], f'group {row[0]}')

    for grade in grades:
        header, rows = record_table(
            lines, record_line(lines, rf'The units at {re.escape(grade)} are the following, in mW\.', path), path)
        if 'Total mW' not in header:
            raise Fail(f'{path}: the unit table at {grade} has no total')
        for row in rows:
            reference['grades'][grade]['units'][row[0]] = number(row[header.index('Total mW')], f'unit {row[0]}')

    header, rows = record_table(lines, record_line(lines, r'\d+ Budget figure for the chip', path), path)
    for row in rows:
        for grade in grades:
            if grade not in header:
                raise Fail(f'{path}: the budget table has no column {grade}')
            value = re.match(r'[\d.]+', row[header.index(grade)])
            if value:
                reference['grades'][grade]['budget'][row[0]] = float(value.group(0))

    header, rows = record_table(lines, record_line(lines, r'\d+ Checks', path), path)
    reference['checks'] = [(row[0], row[1]) for row in rows]
    reference['carried'] = {}
    for pair in carried:
        target, _, source = pair.partition('=')
        if not re.fullmatch(r'[\d.]+', target) or f'{source} MHz' not in grades:
            raise Fail(f'--reference-carried {pair}: give a grade in MHz and one of the record\'s '
                       f'({", ".join(grades)})')
        reference['carried'][f'{target} MHz'] = f'{source} MHz'
    if not any(check.startswith('measure of ') for _, check in reference['checks']):
        raise Fail(f'{path}: the record holds its runs to no measure')
    return reference


def reference_checks(reference):
    checks = reference['checks']
    failed = [check for verdict, check in checks if verdict != 'PASS']
    text = (f"{len(failed)} of {len(checks)} checks failed ({'; '.join(failed)})" if failed else
            f"all {len(checks)} checks passed, the measure among them")
    return [('FAIL' if failed else 'PASS', f"record of run {reference['name']}: {text}")]


def reference_entry(reference, run):
    # The reference's figures at the run's grade, or carried from the grade
    # that --reference-carried names for it
    found = reference['grades'].get(grade(run))
    if found is not None:
        return found, f"{reference['name']} {grade(run)}"
    source = reference['carried'].get(grade(run))
    if source is None or source not in reference['grades']:
        raise Fail(f"{reference['path']}: no figures at {grade(run)}")
    ratio = float(grade(run).split()[0]) / float(source.split()[0])
    base = reference['grades'][source]
    leakage = base['groups'].get(GROUP_TITLES['leakage'], 0.0)
    entry = {'source': source, 'ratio': ratio,
             'groups': {group: value if group == GROUP_TITLES['leakage'] else value * ratio
                        for group, value in base['groups'].items()},
             'units': {unit: value * ratio for unit, value in base['units'].items()},
             'budget': {item: (value - leakage) * ratio + leakage if item != 'Macros priced from their accesses'
                        else value * ratio for item, value in base['budget'].items()}}
    return entry, f"{reference['name']} {source} at {grade(run)}"


def reference_section(number, runs, reference):
    label = reference['name']
    text = heading(f'{number} Groups and units against run {label}')
    text += paragraph(f"The figures of run {label} are read from its own power record ({reference['title']}), "
                      'which this script wrote from that run\'s sign-off runs. Its checks all passed there, '
                      'the measure among them, so both are priced on the same workload run, window, corner, '
                      'activity source and parasitics corner. Sign-off prices the macros by its own '
                      'when-conditions, and the budget figure by their accesses (sections 5 and 8).')
    entries, titles = [], []
    for run in runs:
        entry, title = reference_entry(reference, run)
        entries.append(entry)
        titles.append(title)
    for run, entry in zip(runs, entries):
        if 'ratio' in entry:
            text += paragraph(
                f"Run {label} has no figures at {grade(run)}, so its {entry['source']} figures are carried "
                f"there by the ratio of the clk frequencies ({entry['ratio']:.4f}), as the power goal of that "
                'grade is carried from the part that it replaces. Leakage is left as it is in the groups, '
                'sign-off\'s power and the budget figure, and the units are carried whole, with their share of '
                'leakage.')
    header = ['Group'] + [value for run, title in zip(runs, titles) for value in (title, 'This run', 'Difference')]

    def cells(old, new):
        return [f'{old:.3f}', f'{new:.3f}', signed(new - old)] if old is not None else ['-', f'{new:.3f}', '-']

    lines = []
    for group in GROUPS + ['leakage']:
        row = [GROUP_TITLES[group]]
        for run, entry in zip(runs, entries):
            new = (run['leakage'] if group == 'leakage' else run['dynamic'][group]) * 1e3
            row += cells(entry['groups'].get(GROUP_TITLES[group]), new)
        lines.append(row)
    for title, key in (('Sign-off power_mw', 'power'), ('Macros priced from their accesses', 'access_total'),
                       ('Budget figure', 'budget')):
        row = [title]
        for run, entry in zip(runs, entries):
            row += cells(entry['budget'].get(title), run[key] * 1e3)
        lines.append(row)
    text += table(header, lines, f'Every group, sign-off\'s power and the budget figure at each grade against '
                                 f'run {label} are given below, in mW.')

    titles = dict((key, title) for key, title, _ in UNITS)
    titles.update(OTHER_UNITS)
    lines = []
    for key in [key for key, _, _ in UNITS] + [key for key, _ in OTHER_UNITS]:
        row = [titles[key]]
        for run, entry in zip(runs, entries):
            row += cells(entry['units'].get(titles[key]), sum(run['by_unit'].get(key, {}).values()) * 1e3)
        lines.append(row)
    text += table(['Unit'] + header[1:], lines,
                  f'Every unit at each grade against run {label} is given below, in mW, with the units and '
                  f'attribution rules of section 3. A unit that run {label}\'s record does not list is shown as -.')
    return text


def write_record(path, runs, command, seconds_taken, baseline, changes, checks, reference=None):
    text = ['.. ' + '=' * 74, f'.. {Path(path).name} : power by group and unit of sign-off runs', '.. ' + '=' * 74,
            '.. Written by scripts/power_analysis.py from the runs of section 1.', '']
    title = 'Power analysis of ' + ' and '.join(run['report']['name'] for run in runs)
    text += ['=' * len(title), title, '=' * len(title), '']
    titles = dict((key, title) for key, title, _ in UNITS)
    titles.update(OTHER_UNITS)
    grades = [grade(run) for run in runs]

    # Runs
    text += heading('1 Runs')
    text += paragraph('The script read the power and IR checks of report.json, power/instances.tsv, '
                      'power/clocks.log, power/power.log, power/power.tcl, the macro Liberty copies in power/, '
                      'activity/activity.tcl, activity/run.log and its command, layout/final.def with its wiring '
                      'and the parasitics of the power corner of each sign-off run below, with the cell and SRAM '
                      'LEFs. Every figure rests on sign-off\'s own workload window, corner, activity and '
                      f'parasitics. A frame is {FRAME_CYCLES} cycles of clk.')
    lines = [['Configuration'] + [run['report']['name'] for run in runs],
             ['Folder'] + [shown(run['folder']) for run in runs],
             ['Verdict'] + [f"{run['report']['verdict']}{' (release bars)' if run['report']['release'] else ''}"
                            for run in runs],
             ['Power check'] + [run['report']['status'] for run in runs],
             ['Sign-off version'] + [str(run['report']['version']) for run in runs],
             ['Mode and corner'] + [f"{run['report']['mode']}, {run['report']['corner']}" for run in runs],
             ['Parasitics'] + [run['session']['spef'] for run in runs],
             ['clk period ns'] + [f"{run['period']:.4f}" for run in runs],
             ['Window ns'] + [f"{run['window']:.0f}" for run in runs],
             ['Window cycles, frames'] + [f"{run['cycles']:.0f}, {run['frames']:.2f}" for run in runs],
             ['Pins annotated'] + [str(run['session']['pins']) for run in runs],
             ['power_mw'] + [f"{run['report']['figures']['power_mw']:.3f}" for run in runs],
             ['Layout DEF sha256'] + [(run['report']['def_hash'] or 'not listed')[:16] for run in runs]]
    text += table(['Item'] + grades, lines, 'The runs and what the script took from them are the following.')
    for run in runs:
        for warning in run['warnings']:
            text += paragraph(f"{shown(run['folder'])}/power/clocks.log carries a warning: {warning}")

    # Groups
    text += heading('2 Power by group')
    text += paragraph('Each instance of instances.tsv takes the group that sign-off\'s own session wrote '
                      'into clocks.log. Registers are the timer\'s registers, the clock network is every cell '
                      'that drives a clock (tree buffers and clock gates), macros are the SRAMs, and the rest '
                      'is combinational. The four groups hold the dynamic power (internal and switching), and '
                      'leakage is summed apart, so the five add up to the total.')
    lines = []
    for group in GROUPS + ['leakage']:
        cells = [GROUP_TITLES[group]]
        for run in runs:
            watts = run['leakage'] if group == 'leakage' else run['dynamic'][group]
            cells += [mw(watts), f"{100 * watts / run['group_sum']:.1f}"]
        lines.append(cells)
    lines.append(['Sum'] + [value for run in runs for value in (mw(run['group_sum']), '100.0')])
    lines.append(['Sign-off power_mw'] + [value for run in runs
                                          for value in (f"{run['report']['figures']['power_mw']:.3f}", '')])
    header = ['Group'] + [value for name in grades for value in (f'{name} mW', '%')]
    text += table(header, lines, 'The groups at each grade are the following.')
    for run in runs:
        difference = 100 * (run['group_sum'] - run['power']) / run['power']
        text += paragraph(f"At {grade(run)} the groups add up to {mw(run['group_sum'])} mW against sign-off's "
                          f"{mw(run['power'])} mW ({difference:+.4f}%, within the {100 * SUM_TOLERANCE:g}% "
                          f"that the script allows). Sign-off's own group figures, which carry each group's "
                          f"leakage, are clock {run['report']['figures']['clock_power_mw']:.3f}, registers "
                          f"{run['report']['figures']['sequential_power_mw']:.3f}, combinational "
                          f"{run['report']['figures']['combinational_power_mw']:.3f} and macros "
                          f"{run['report']['figures']['macro_power_mw']:.3f} mW.")

    # Units
    text += heading('3 Power by unit')
    text += paragraph('Cells that carry a unit\'s hierarchy in their name (registers, clock gates, macros, '
                      'ties and the cells that synthesis kept in a module) count in that unit. The flat '
                      'combinational cells (_NNN_) and the repair buffers (rebuffer, hold, fanout, load_slew, '
                      'input, output, remap) take the unit that their fan-out cone reaches first, or else '
                      'their fan-in cone, by the rule of scripts/unit_placement.py (run V2). The cone is '
                      'walked in cell stages over signal nets, with scan pins and clock nets left out, and '
                      'the unit with most named cells at the first depth that reaches any is taken. Buffers '
                      'that only the scan_en, scan_in and test_mode ports reach count as scan. Clock tree '
                      'buffers are split over the units of the registers, clock gates and macros that their '
                      'clock reaches, in proportion to their number, and keep their clock group. The lanes '
                      'are the mac_lane instances, and the lane operands the rest of the multiply array '
                      '(operand and coefficient registers and the operand select). The butterflies carry '
                      'their transform unit\'s drain and write select, and the delay lines are the '
                      f"{line_wrappers(runs[0])} with their macros.")
    census_names = {'named': 'by name', 'forward': 'by fan-out cone', 'backward': 'by fan-in cone',
                    'even, backward': 'fan-out split evenly, by fan-in cone', 'scan tree': 'scan port trees',
                    'clock tree': 'clock tree, split by sinks', 'fill': 'fill and decap',
                    'shared': 'split evenly both ways, unattributed', 'no named cell': 'no named cell, unattributed'}
    keys = sorted({key for run in runs for key in run['census']}, key=lambda key: list(census_names).index(key)
                  if key in census_names else len(census_names))
    lines = [[census_names.get(key, key), str(runs[0]['census'][key][0])]
             + [mw(run['census'][key][1]) for run in runs] for key in keys]
    text += table(['Cells', 'Count'] + [f'{name} mW' for name in grades], lines,
                  'The cells of the final DEF fall into these classes.')
    kinds = sorted({key[0] for run in runs for key in run['repair']})
    lines = []
    for kind in kinds:
        for how in sorted({key[1] for key in runs[0]['repair'] if key[0] == kind}):
            lines.append([kind, census_names.get(how, how), str(runs[0]['repair'][(kind, how)][0])]
                         + [mw(run['repair'][(kind, how)][1]) for run in runs])
    text += table(['Repair buffers', 'Attributed', 'Count'] + [f'{name} mW' for name in grades], lines,
                  'The repair buffers were attributed as follows.')
    for run in runs:
        order = sorted(run['by_unit'], key=lambda unit: -sum(run['by_unit'][unit].values()))
        lines = []
        for unit in order:
            parts = run['by_unit'][unit]
            total = sum(parts.values())
            lines.append([titles.get(unit, str(unit))] + [mw(parts[group]) for group in GROUPS + ['leakage']]
                         + [mw(total), f"{100 * total / run['group_sum']:.1f}"])
        lines.append(['Sum'] + [mw(run['dynamic'][group]) for group in GROUPS] + [mw(run['leakage']),
                                                                                   mw(run['group_sum']), '100.0'])
        text += table(['Unit', 'Clock', 'Registers', 'Comb.', 'Macros', 'Leakage', 'Total mW', '%'], lines,
                      f"The units at {grade(run)} are the following, in mW.")

    # Clock gating
    text += heading('4 Clock gating')
    text += paragraph('A register is behind a clock gate when a clock gate lies on its clock path, traced '
                      'in the final DEF through the clock nets and tree buffers to the clock port. A gate\'s '
                      'enable duty is the share of the window in which its GATE pin is high, and its passes are '
                      'the clock edges at GCLK per clk edge. Both are per cycle of clk, so they do not depend '
                      'on the grade.')
    run = runs[-1]
    shares = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for data in run['registers'].values():
        entry = shares[data['unit']]
        entry[0] += 1
        if data['gate'] is not None:
            entry[1] += 1
            entry[2] += data['power']
        else:
            entry[3] += data['power']
    lines = []
    for unit in sorted(shares, key=lambda unit: -shares[unit][0]):
        count, gated, gated_power, open_power = shares[unit]
        lines.append([titles.get(unit, str(unit)), str(count), str(gated), f'{100 * gated / count:.1f}',
                      mw(gated_power), mw(open_power)])
    count = sum(entry[0] for entry in shares.values())
    gated = sum(entry[1] for entry in shares.values())
    lines.append(['All', str(count), str(gated), f'{100 * gated / count:.1f}',
                  mw(sum(entry[2] for entry in shares.values())), mw(sum(entry[3] for entry in shares.values()))])
    text += table(['Unit', 'Registers', 'Behind a gate', '%', f'Gated mW', f'Ungated mW'], lines,
                  f'The registers of each unit and the share behind a gate are given below, with the register '
                  f'power at {grade(run)}.')
    pclk = sum(1 for data in run['registers'].values() if data['port'] == 'pclk')
    text += paragraph(f"{gated} of {count} registers ({100 * gated / count:.1f}%) are behind a clock gate. "
                      f"The {pclk} registers on pclk have no gate. An ungated register that holds still costs "
                      f"{run['idle_power'] * 1e6:.2f} uW at {grade(run)} (median of the {run['idle_count']} "
                      f"ungated scan flops whose other pins do not toggle in the window).")
    kinds = gate_kinds(run)
    lines = []
    for kind in sorted(kinds, key=lambda kind: (-kinds[kind]['registers'], kind)):
        entry = kinds[kind]
        lines.append([kind, str(entry['gates']), str(entry['registers']), f"{entry['duty_min']:.4f}",
                      f"{entry['duty_mean']:.4f}", f"{entry['duty_max']:.4f}", f"{entry['passes']:.4f}"])
    text += table(['Gate', 'Gates', 'Registers', 'Duty min', 'Mean', 'Max', 'Passes'], lines,
                  'The gates of each kind, with their enable duty, are the following. Appendix A lists '
                  'every gate.')

    # Macros
    text += heading('5 SRAM accesses')
    text += paragraph('Reads and writes per frame are the share of the window in which a port\'s read or '
                      'write enable pin is high, times the cycles of the window, over its frames. The wrappers '
                      'drive the memory enable as the sum of the two, so the enabled cycles check the count. '
                      'The accesses that the schedule needs follow from the specification (sections 3.1, 3.7, '
                      '4 and 5). An analysis line is read for 16 branches of 8 taps and written with the 8 '
                      'samples of the frame, a synthesis line is read for 8 outputs of 16 taps and written '
                      'with the 16 transform outputs, the routing buffer takes and gives the 64 slots, and the '
                      'coefficient memory is read for both prototypes of 128 taps.'
                      + (' A pair holds the lines of two streams side by side in each word and is read and '
                         'written in lockstep, so it makes the accesses of one line. The routing buffer is a '
                         'single-port macro that takes the 64 writes (cycles 236 to 299) and the 64 reads '
                         '(cycles 1 to 64) through port A.' if 'pair' in line_wrappers(run) else ''))
    lines = []
    for access in run['accesses']:
        lines.append([access['macro'].replace('.u_sram', ''), access['port'], f"{access['reads']:.2f}",
                      str(access['need_reads']), f"{access['writes']:.2f}", str(access['need_writes']),
                      f"{access['enabled']:.2f}"])
    text += table(['Macro', 'Port', 'Reads', 'Needed', 'Writes', 'Needed', 'Enabled'], lines,
                  'The accesses per frame of each macro port are the following (the same at both grades, '
                  f'shown from the {grade(run)} run).')
    extra = [access for access in run['accesses']
             if abs(access['reads'] - access['need_reads']) > 0.5
             or abs(access['writes'] - access['need_writes']) > 0.5]
    text += paragraph('Every port makes the accesses that the schedule needs and no more.' if not extra else
                      f'{len(extra)} ports differ from the schedule by more than half an access per frame: '
                      + ', '.join(f"{access['macro']} {access['port']}" for access in extra) + '.')
    uneven = [access for access in run['accesses']
              if abs(access['enabled'] - access['reads'] - access['writes']) > 0.5]
    text += paragraph('On every port the enabled cycles equal the reads and writes within half an access per '
                      'frame.' if not uneven else
                      f'{len(uneven)} ports are enabled in cycles that are neither a read nor a write: '
                      + ', '.join(f"{access['macro']} {access['port']}" for access in uneven) + '.')
    lines = []
    for macro in sorted(run['signoff_macro']):
        cells = [macro.replace('.u_sram', '')]
        for each in runs:
            estimate = sum(access['estimate'] for access in each['accesses'] if access['macro'] == macro)
            cells += [mw(each['signoff_macro'][macro]), mw(estimate)]
        lines.append(cells)
    lines.append(['Sum'] + [value for each in runs for value in
                            (mw(sum(each['signoff_macro'].values())),
                             mw(sum(access['estimate'] for access in each['accesses'])))])
    header = ['Macro'] + [value for name in grades for value in (f'{name} sign-off', 'From accesses')]
    energy = run['accesses'][0]
    text += table(header, lines,
                  'Sign-off prices a macro\'s clock pin by Liberty\'s when-conditions on the enables, each '
                  'taken from the enables\' duties as if they were independent. The enables are not '
                  'independent (a read has the memory and read enables high together), so the table also '
                  'gives each macro\'s power from its access counts and Liberty\'s energy per read and per '
                  f"write at the run's corner ({energy['read_energy'] * 1e12:.2f} and "
                  f"{energy['write_energy'] * 1e12:.2f} pJ for {energy['macro'].replace('.u_sram', '')}), "
                  'in mW.')
    for each in runs:
        gap = sum(access['estimate'] for access in each['accesses']) - sum(each['signoff_macro'].values())
        macro_gap = gap
        text += paragraph(f"At {grade(each)} the accesses give {mw(gap)} mW more than sign-off's macro figure, "
                          f"{100 * gap / each['power']:.1f}% of its power_mw. The clock pins' other inputs "
                          f"(address, data and bit-mask pins) are priced by sign-off alone.")

    # Lane operands
    text += heading('6 Lane operands')
    text += paragraph('Each lane takes its operand from an ungated register of the multiply array, and the '
                      'coefficient or twiddle from a register per slice. The Booth stage behind them is gated '
                      'by the lane valid, so it loads exactly the operands whose products are used, and the '
                      'multiplier inputs stay still in every other cycle. The toggles of the operand register '
                      'in cycles whose product is not used are therefore the register\'s Q toggles less those '
                      'of the Booth register, which an enable on the operand register would remove. Figures '
                      'are per frame, summed over the 16 bits.')
    lines = []
    for entry in run['operands']:
        unused = entry['operand'] - entry['used']
        lines.append([f"slice {entry['stream']} lane {entry['lane']}", f"{entry['valid']:.1f}",
                      f"{entry['operand']:.1f}", f"{entry['used']:.1f}", f"{unused:.1f}",
                      f"{100 * unused / entry['operand']:.2f}" if entry['operand'] else '-'])
    for entry in run['coefficients']:
        unused = entry['operand'] - entry['used']
        lines.append([f"slice {entry['stream']} coefficient", f"{entry['valid']:.1f}", f"{entry['operand']:.1f}",
                      f"{entry['used']:.1f}", f"{unused:.1f}",
                      f"{100 * unused / entry['operand']:.2f}" if entry['operand'] else '-'])
    total = sum(entry['operand'] for entry in run['operands'])
    unused = total - sum(entry['used'] for entry in run['operands'])
    lines.append(['All lane operands', '', f'{total:.1f}', f'{total - unused:.1f}', f'{unused:.1f}',
                  f'{100 * unused / total:.2f}'])
    text += table(['Register', 'Valid cycles', 'Toggles', 'Used', 'Not used', '%'], lines,
                  f'The operand toggles per frame of the {grade(run)} run are the following. The counts per '
                  'frame are the same at the other grade.')

    # Savings
    text += heading('7 Savings')
    text += paragraph('Each saving below is worked out from the run\'s own figures. Gating a group of ungated '
                      'registers on an enable of duty d saves (1 - d) of their idle clock power and of their '
                      'share of the clock net that feeds them (the driving buffer\'s power over its sinks), '
                      'less one new gate per word, priced by a straight-line fit of the existing gates\' '
                      'internal power against their duty. The enable duty is measured on the pin named in '
                      'section 4 or 5 (write, memory and read enables, lane valid, port valid). The lane '
                      'operands also lose their toggles in unused cycles (section 6). A bound takes each word\'s '
                      'most active bit as its enable duty and counts no gate, so it is an upper limit. Data '
                      'toggles of gated registers are kept, except for the lane operands. A row whose registers '
                      'are all behind a gate already is marked gated and saves nothing more.')
    for each in runs:
        text += paragraph(f"At {grade(each)} a new gate is priced at "
                          f"{each['gate_cost'][0] * 1e6:.2f} + {each['gate_cost'][1] * 1e6:.2f} d uW "
                          f"from the {len(each['gates'])} gates of the run, and an idle register's clock at "
                          f"{each['idle_power'] * 1e6:.2f} uW.")
    per_run = [(each['savings'], each['left']) for each in runs]
    order = sorted(range(len(per_run[0][0])), key=lambda index: -statistics.mean(rows[index]['saving']
                                                                                  for rows, _ in per_run))
    lines = []
    for rank, index in enumerate(order, 1):
        row = per_run[0][0][index]
        lines.append([str(rank), row['title'], row['kind'], row['basis'],
                      str(row['registers'] or row.get('cells', 0)), str(row['gates'])]
                     + [mw(rows[index]['saving']) for rows, _ in per_run])
    text += table(['Rank', 'Change', 'Kind', 'Basis', 'Cells', 'Gates'] + [f'{name} mW' for name in grades], lines,
                  'The savings are ranked by their mean over the grades. Cells are the registers that the '
                  'change gates, or the hold buffers.')
    lines = []
    for (rows, _), each in zip(per_run, runs):
        estimated = sum(row['saving'] for row in rows if row['basis'] == 'estimate')
        bounded = sum(row['saving'] for row in rows if row['basis'] == 'bound')
        lines.append([grade(each), mw(each['power']), mw(estimated), f"{100 * estimated / each['power']:.1f}",
                      mw(each['power'] - estimated, 1), mw(bounded)])
    text += table(['Grade', 'power_mw', 'Estimates mW', '%', 'Target mW', 'Bounds mW'], lines,
                  'The estimates add up as below. The target is sign-off\'s power less the estimates, on '
                  'sign-off\'s measure and workload. The bounds could take up to their sum more.')
    text += paragraph('The input pin registers take in*_tvalid from the port as their gate enable, so the '
                      'port\'s input delay moves onto the gate\'s enable check in the constraints. A gate on '
                      'the read-data registers changes their clock arrival against the macros\' early clocks, '
                      'which the flow sets from each read budget. The spare flops keep their clock in shift, '
                      'because a gate\'s test enable is scan_en, and a change that uses a spare flop ties its '
                      'gate\'s enable high in metal.')
    rows, left = per_run[-1]
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for cell, data in left.items():
        entry = by_unit[data['unit']]
        entry[0] += 1
        entry[1] += run['idle_power'] + data['leaf_power']
        entry[2] += run['per_cycle'](data['name'], 'Q')
    lines = [[titles.get(unit, str(unit)), str(entry[0]), mw(entry[1]), f'{entry[2] / entry[0]:.3f}']
             for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    text += table(['Unit', 'Registers', 'Clock mW', 'Q toggles per cycle'], lines,
                  f'The ungated clk registers that no change above takes are the following, with their idle '
                  f'clock and leaf share at {grade(run)} and the mean toggles of their outputs. Counters and '
                  f'control registers that change in most cycles are among them.')

    number = 8
    for section in (budget_section, long_net_section):
        text += section(number, runs)
        number += 1
    # A run without a configuration in the baseline has failed its checks already
    if baseline is not None and all(configuration(baseline, run) for run in runs):
        for section in (measure_section, comparison_section, change_section, macro_section):
            text += section(number, runs, baseline, changes)
            number += 1
    if reference is not None:
        text += reference_section(number, runs, reference)
        number += 1

    # Checks
    text += heading(f'{number} Checks')
    text += table(['Verdict', 'Check'], [[verdict, line] for verdict, line in checks],
                  'The script made the checks below, and it exits with an error when any of them fails.')
    number += 1

    # Limits
    text += heading(f'{number} Limits')
    notes = sorted({note for each in runs for note in each['report']['notes']})
    text += paragraph('The following is not measured or rests on assumptions.')
    for note in notes:
        text += bullet(f'Sign-off notes that {note}.')
    text += bullet('The script ran no simulation and no power session of its own. Every figure is read '
                   'from the runs or worked out from what it read.')
    text += bullet('The corner is sign-off\'s typical one. No figure is given at the slow or fast corner.')
    text += bullet('Every saving is an estimate on this layout. A change moves the clock tree, the repair '
                   'buffers and the placement, which no estimate follows.')
    text += bullet('Unit attribution of unnamed cells rests on the cone rule. Clock tree buffers are split by '
                   'the number of sinks, not by their load.')
    text += bullet('The access-based macro power counts the clock pin\'s access energy only. It is '
                   f"{mw(macro_gap)} mW above sign-off's macro figure at {grade(run)} (section 5), and a target "
                   'set on sign-off\'s measure carries that difference.')
    text += bullet('No saving is estimated for a different clock tree or for the repair buffers that carry '
                   'timing, because these runs give no figure for either.')
    text += bullet('The IR drop at the budget figure is a linear scaling of sign-off\'s static drop. No IR '
                   'analysis was run at the budget figure.')
    text += bullet('The wire part of a long net bounds what a shorter route could save on it. No placement '
                   'with region guides was run, and the units of unnamed drivers and loads rest on the cone '
                   'rule.')
    if baseline is not None:
        text += bullet(f"The figures of run {baseline['run']} are read from its baseline, not from its run "
                       'folders.')
    carried = [run for run in runs if baseline is not None and run['report']['name'] in baseline['in_cycles']]
    carried += [run for run in runs if reference is not None and grade(run) not in reference['grades']
                and run not in carried]
    if carried:
        text += bullet('A figure carried to another grade by the ratio of the clk periods assumes the same '
                       'toggles and accesses per cycle. The APB slave runs on pclk, whose period is the same at '
                       'every grade, so its carried figure lies above the one a run at that grade would give '
                       f"(at {', '.join(grade(run) for run in carried)}).")
    text += ['']
    text += paragraph(f'The script took {seconds_taken:.0f} s. The command was:')
    text += ['.. code-block:: bash', '', f'   {command[0]} \\'] + [f'     {part} \\' for part in command[1:-1]] \
        + [f'     {command[-1]}', '']

    # Every gate
    text += heading('Appendix A: clock gates', '=')
    lines = []
    for cell in sorted(runs[-1]['gates'], key=lambda cell: runs[-1]['gates'][cell]['name']):
        gate = runs[-1]['gates'][cell]
        lines.append([gate['name'].replace('.u_cell', ''), titles.get(gate['unit'], str(gate['unit'])),
                      str(gate['registers'])] + [f"{each['gates'][cell]['duty']:.4f}" for each in runs])
    text += table(['Gate', 'Unit', 'Registers'] + [f'Duty {name}' for name in grades], lines,
                  'Every clock gate, the registers behind it and its enable duty at each grade are the following.')

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(text).rstrip() + '\n')


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Power of sign-off runs by group, unit and register.')
    parser.add_argument('--run', action='append', required=True, help='sign-off run folder, repeated per grade')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--record', required=True, help='reStructuredText record to write')
    parser.add_argument('--changes', default=str(Path(__file__).resolve().parent / 'power_changes.tsv'),
                        help='table of the release\'s changes by unit and group')
    parser.add_argument('--baseline', help='baseline of an earlier run to compare with')
    parser.add_argument('--write-baseline', help='baseline to write from these runs')
    parser.add_argument('--baseline-name', help='name of the run that the written baseline holds')
    parser.add_argument('--reference', metavar='RUN=RECORD',
                        help='power record of another layout to compare groups and units with')
    parser.add_argument('--held-to', action='append', default=[], metavar='CONFIGURATION=BASELINE',
                        help='compare a configuration with the baseline\'s configuration of that name, repeated')
    parser.add_argument('--held-in-cycles', action='append', default=[], metavar='CONFIGURATION=BASELINE',
                        help='hold a configuration at another clk period to the baseline\'s configuration in '
                             'cycles, repeated')
    parser.add_argument('--reference-carried', action='append', default=[], metavar='MHZ=MHZ',
                        help='carry the reference\'s figures of the second grade to the first, repeated')
    arguments = parser.parse_args()
    if arguments.write_baseline and not arguments.baseline_name:
        parser.error('--write-baseline needs --baseline-name')

    import time
    start = time.monotonic()
    try:
        masters = unit_placement.read_lef(arguments.lef)
    except SystemExit as error:
        print(f'FAIL  {error.code}')
        return 1
    checks = []
    runs = []
    try:
        changes = read_changes(arguments.changes)
        baseline = read_baseline(arguments.baseline, arguments.held_to, arguments.held_in_cycles) \
            if arguments.baseline else None
        reference = read_reference(arguments.reference, arguments.reference_carried) \
            if arguments.reference else None
        for folder in arguments.run:
            run = analyse(Path(folder), masters)
            runs.append(run)
            difference = (run['group_sum'] - run['power']) / run['power']
            verdict = 'PASS' if abs(difference) <= SUM_TOLERANCE else 'FAIL'
            line = (f"groups of {shown(folder)} add up to {mw(run['group_sum'])} mW, sign-off power_mw "
                    f"{mw(run['power'])} mW ({100 * difference:+.4f}%, limit {100 * SUM_TOLERANCE:g}%)")
            print(f'{verdict}  {line}')
            checks.append((verdict, line))
            listed = sum(run['signoff_macro'].values())
            verdict = 'PASS' if abs(listed - run['signoff_macro_total']) <= 1e-3 * run['signoff_macro_total'] \
                else 'FAIL'
            checks.append((verdict, f"macros of {shown(folder)} in instances.tsv add up to {mw(listed)} mW, "
                                    f"sign-off's macro_power_mw {mw(run['signoff_macro_total'])} mW"))
            run['savings'], run['left'] = savings(run)
            run['changes'] = changed_registers(run, changes)
    except (Fail, ValueError) as error:
        print(f'FAIL  {error}')
        return 1
    for run in runs:
        checks.append(schedule_check(run))
        if baseline is not None:
            checks.extend(compare(run, baseline))
    if reference is not None:
        checks.extend(reference_checks(reference))
    for verdict, line in checks:
        if not line.startswith('groups of '):
            print(f'{verdict}  {line}')
    failed = any(verdict != 'PASS' for verdict, _ in checks)

    try:
        command = ['$PYTHON_EXE scripts/power_analysis.py'] + [f'--run {shown(folder)}' for folder in arguments.run] \
            + [f'--lef {shown(lef)}' for lef in arguments.lef] + [f'--record {shown(arguments.record)}']
        if arguments.baseline:
            command.append(f'--baseline {shown(arguments.baseline)}')
            command += [f'--held-to {item}' for item in arguments.held_to]
            command += [f'--held-in-cycles {item}' for item in arguments.held_in_cycles]
        if arguments.reference:
            command.append(f'--reference {arguments.reference}')
            command += [f'--reference-carried {item}' for item in arguments.reference_carried]
        if arguments.write_baseline:
            command += [f'--write-baseline {shown(arguments.write_baseline)}',
                        f'--baseline-name {arguments.baseline_name}']
        write_record(arguments.record, runs, command, time.monotonic() - start, baseline, changes, checks,
                     reference)
    except (Fail, ValueError) as error:
        print(f'FAIL  {error}')
        return 1
    print(f'power_analysis: record in {arguments.record}')
    if failed:
        return 1
    if arguments.write_baseline:
        write_baseline(arguments.write_baseline, runs, arguments.baseline_name,
                       ' '.join(part.replace('$PYTHON_EXE ', '') for part in command))
        print(f'power_analysis: baseline in {arguments.write_baseline}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
