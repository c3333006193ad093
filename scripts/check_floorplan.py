#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin and scan targets of a placed outline
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from checkout_path import shown

UTILIZATION_PCT = 52.0
UTILIZATION_BAND_PCT = 1.0
STRIP_DIE_UM = (3457.92, 884.52)
ORIENTATION_FAMILY = {'N', 'S', 'FN', 'FS'}
FLOP_MASTER = re.compile(r'^sg13g2_s?dfrbp')
SRAM_READ_REACH_UM = 75.0
DIE_BAND_UM = 0.01
HALO_UM = 40.0
SIGNAL_LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
SUPPLY_PIN_LAYER = 'TopMetal1'
CHIP_LAYER = 'TopMetal2'
SCAN_CHAINS = 8
PASS_DEPTH  = 12
# Cells that carry a chain from one element to the next: input and output pin
PASS_CELLS  = {
    re.compile(r'^sg13g2_(buf|dlygate)'): ('A', 'X'),
    re.compile(r'^sg13g2_dllrq'):         ('D', 'Q'),
}
SCAN_FLOP = re.compile(r'^sg13g2_sdf')
PLAIN_FLOP = re.compile(r'^sg13g2_df')

NORTH_ROW = ['u_analysis_line0', 'u_analysis_line1', 'u_coefficients', 'u_analysis_line2', 'u_analysis_line3']
SOUTH_ROW = ['u_synthesis_line0', 'u_synthesis_line1', 'u_routing_buffer', 'u_synthesis_line2',
             'u_synthesis_line3']
MASTERS = {
    'u_analysis_line': 'RM_IHPSG13_1P_256x32_c2_bm_bist',
    'u_synthesis_line': 'RM_IHPSG13_1P_256x32_c2_bm_bist',
    'u_routing_buffer': 'RM_IHPSG13_2P_256x32_c2_bm_bist',
    'u_coefficients': 'RM_IHPSG13_1P_256x16_c2_bm_bist',
}

# Stepping C0: two streams' lines in each 256x64 pair, the routing buffer on
# a single-port 256x32 in the south row
C0_NORTH_ROW = ['u_analysis_pair0', 'u_coefficients', 'u_analysis_pair1']
C0_SOUTH_ROW = ['u_synthesis_pair0', 'u_routing_buffer', 'u_synthesis_pair1']
C0_MASTERS = {
    'u_analysis_pair': 'RM_IHPSG13_1P_256x64_c2_bm_bist',
    'u_synthesis_pair': 'RM_IHPSG13_1P_256x64_c2_bm_bist',
    'u_routing_buffer': 'RM_IHPSG13_1P_256x32_c2_bm_bist',
    'u_coefficients': 'RM_IHPSG13_1P_256x16_c2_bm_bist',
}


# ============================================================================
# Readers
# ============================================================================

def read_outline(name):
    # the strip's rules are built in, another outline's come from its table
    if name == 'strip':
        return None
    path = Path(__file__).resolve().parent.parent / 'flow' / f'outline_{name}.txt'
    if not path.exists():
        raise SystemExit(f'outline {name}: no table {path}')
    outline = {'name': name, 'columns': {}, 'macros': {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'die' and len(fields) == 3:
            outline['die'] = (float(fields[1]), float(fields[2]))
        elif fields[0] == 'column' and len(fields) == 4:
            outline['columns'][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == 'macro' and len(fields) == 5:
            outline['macros'][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        else:
            raise SystemExit(f'outline {name}: unread line in {path}: {line}')
    macro_count = 6 if name in ('c0', 'c1') else 10
    if 'die' not in outline or len(outline['columns']) != 5 or len(outline['macros']) != macro_count:
        raise SystemExit(f'outline {name}: {path} lacks the die, five columns or {macro_count} macros')
    return outline


# Table roles against the macro's wrapper
TABLE_ROLES = {'routing': 'u_routing_buffer', 'coefficients': 'u_coefficients',
               **{f'analysis{k}': f'u_analysis_line{k}' for k in range(4)},
               **{f'synthesis{k}': f'u_synthesis_line{k}' for k in range(4)},
               **{f'analysis_pair{k}': f'u_analysis_pair{k}' for k in range(2)},
               **{f'synthesis_pair{k}': f'u_synthesis_pair{k}' for k in range(2)}}
TABLE_ORIENT = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, flags=re.MULTILINE | re.DOTALL):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), 'CLASS BLOCK' in body)
    if not sizes:
        raise SystemExit('no LEF macro sizes read')
    return sizes


def read_lef_read_pins(paths):
    """Centre of each macro's read data pins, from the macro's origin."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, flags=re.MULTILINE | re.DOTALL):
            for pin, pin_body in re.findall(r'^\s*PIN\s+([AB]_DOUT\[\d+\])(.*?)^\s*END\s+\1', body,
                                            flags=re.MULTILINE | re.DOTALL):
                rect = re.search(r'RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)', pin_body)
                if rect:
                    lx, ly, ux, uy = (float(value) for value in rect.groups())
                    pins.setdefault(name, {})[pin] = ((lx + ux) / 2, (ly + uy) / 2)
    return pins


def section(text, name, path):
    match = re.search(r'^' + name + r'\s+\d+\s*;(.*?)^END ' + name, text, flags=re.DOTALL | re.MULTILINE)
    if not match:
        raise SystemExit(f'{path}: no {name} section')
    return match.group(1)


def records(body):
    return [record.strip() for record in re.split(r';\s*\n', body) if record.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, flags=re.MULTILINE).group(1))
    die = [int(value) / units for value in
           re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, flags=re.MULTILINE).groups()]
    design = {'units': units, 'die': die, 'rows': [], 'components': {}, 'pins': {}, 'blockages': [],
              'nets': {}, 'special_layers': set(), 'wire_layers': set(), 'unplaced': []}

    for row in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text,
                          flags=re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row)
        design['rows'].append((x / units, y / units, (x + count_x * step_x) / units))

    for record in records(section(text, 'COMPONENTS', path)):
        fields = record.split()
        placed = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', record)
        if not placed:
            design['unplaced'].append(fields[1])
            continue
        design['components'][fields[1]] = {
            'master': fields[2], 'status': placed.group(1),
            'x': int(placed.group(2)) / units, 'y': int(placed.group(3)) / units, 'orient': placed.group(4)}

    for record in records(section(text, 'PINS', path)):
        name = record.split()[1]
        net = re.search(r'\+ NET (\S+)', record).group(1)
        layers = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', record)
        placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', record)
        design['pins'][name] = {
            'net': net, 'special': '+ SPECIAL' in record, 'layers': {layer[0] for layer in layers},
            'x': int(placed.group(2)) / units if placed else None,
            'y': int(placed.group(3)) / units if placed else None}

    if re.search(r'^BLOCKAGES', text, flags=re.MULTILINE):
        for record in records(section(text, 'BLOCKAGES', path)):
            rect = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', record)
            if record.startswith('- PLACEMENT') and rect and '+ SOFT' not in record and '+ PARTIAL' not in record:
                design['blockages'].append([int(value) / units for value in rect.groups()])

    special = section(text, 'SPECIALNETS', path) if re.search(r'^SPECIALNETS', text, flags=re.MULTILINE) else ''
    design['special_layers'] = set(re.findall(r'(?:ROUTED|NEW) (\S+) \d+', special))

    for record in records(section(text, 'NETS', path)):
        name = record.split()[1]
        design['nets'][name] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', record)
        design['wire_layers'] |= set(re.findall(r'(?:ROUTED|NEW) (\S+) ', record))
    return design


def read_netlist_masters(path):
    text = re.sub(r'//[^\n]*', '', Path(path).read_text())
    masters = []
    for statement in text.split(';'):
        match = re.match(r'\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', statement)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            masters.append(match.group(1))
    if not masters:
        raise SystemExit(f'{path}: no instances')
    return masters


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:24s} {detail}")
        if not passed:
            self.failed += 1


def core_box(design):
    rows = design['rows']
    if not rows:
        raise SystemExit('no rows in the floorplan')
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def macro_role(name):
    match = re.search(r'(?:^|[./])(u_analysis_line\d|u_synthesis_line\d|u_analysis_pair\d|u_synthesis_pair\d'
                      r'|u_routing_buffer|u_coefficients)(?:[./]|$)', name)
    return match.group(1) if match else None


def check_settings(findings, settings):
    findings.check('utilization setting', float(settings.get('CORE_UTILIZATION', 0)) == UTILIZATION_PCT,
                   f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} (target {UTILIZATION_PCT:g})")
    halo = settings.get('MACRO_PLACE_HALO', '').split()
    findings.check('halo setting', halo == [f'{HALO_UM:g}', f'{HALO_UM:g}'],
                   f"MACRO_PLACE_HALO {' '.join(halo)} (target {HALO_UM:g} um)")
    layers = (settings.get('MIN_ROUTING_LAYER'), settings.get('MAX_ROUTING_LAYER'))
    findings.check('routing layers setting', layers == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
                   f"{layers[0]} to {layers[1]} (target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")


def check_utilization(findings, floorplan, masters, sizes, outline):
    lx, ly, ux, uy = core_box(floorplan)
    core_area = (ux - lx) * (uy - ly)
    cell_area = macro_area = 0.0
    missing = set()
    for master in masters:
        if PLAIN_FLOP.match(master):
            master = 'sg13g2_s' + master[len('sg13g2_'):]
        if master not in sizes:
            missing.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macro_area += width * height
        else:
            cell_area += width * height
    findings.check('netlist cells in LEF', not missing, ', '.join(sorted(missing)) or 'all found')
    utilization = 100.0 * (cell_area + macro_area) / core_area
    findings.check('start utilization',
                   UTILIZATION_PCT - UTILIZATION_BAND_PCT <= utilization <= UTILIZATION_PCT,
                   f"{utilization:.2f} % of {core_area / 1e6:.4f} mm2 ({cell_area / 1e6:.4f} mm2 scan-mapped "
                   f"cells, {macro_area / 1e6:.4f} mm2 macros)")
    die_lx, die_ly, die_ux, die_uy = floorplan['die']
    width, height = die_ux - die_lx, die_uy - die_ly
    die_um = outline['die'] if outline else STRIP_DIE_UM
    findings.check('outline', abs(width - die_um[0]) <= DIE_BAND_UM and abs(height - die_um[1]) <= DIE_BAND_UM,
                   f"die {width:.2f} x {height:.2f} um (frozen {die_um[0]:.2f} x {die_um[1]:.2f}), "
                   f"core {ux - lx:.2f} x {uy - ly:.2f} um")


def check_macros(findings, placed, sizes, outline):
    findings.check('cells placed', not placed['unplaced'],
                   f"{len(placed['components'])} placed, {len(placed['unplaced'])} unplaced")
    lx, ly, ux, uy = core_box(placed)
    macros = {}
    for name, component in placed['components'].items():
        role = macro_role(name)
        if role and component['master'].startswith('RM_IHPSG13'):
            width, height, _ = sizes[component['master']]
            macros[role] = dict(component, name=name, width=width, height=height)
    c0 = bool(outline) and outline['name'] in ('c0', 'c1')
    north_row, full_south_row, masters = (C0_NORTH_ROW, C0_SOUTH_ROW, C0_MASTERS) if c0 \
        else (NORTH_ROW, SOUTH_ROW, MASTERS)
    expected = north_row + full_south_row
    findings.check('macros found', sorted(macros) == sorted(expected),
                   f"{len(macros)} of {len(expected)}" + (
                       f", missing {' '.join(sorted(set(expected) - set(macros)))}"
                       if set(expected) - set(macros) else ''))
    for role, macro in sorted(macros.items()):
        wanted = masters[re.sub(r'\d$', '', role)]
        findings.check(f'master {role}', macro['master'] == wanted, macro['master'])

    south_row = full_south_row if not outline or c0 else [name for name in SOUTH_ROW if name != 'u_routing_buffer']
    for row, names, orient, edge in (('north', north_row, 'N', 'top'), ('south', south_row, 'FS', 'bottom')):
        present = [name for name in names if name in macros]
        order = sorted(present, key=lambda name: macros[name]['x'])
        findings.check(f'{row} row order', order == present, ' '.join(order))
        for name in present:
            macro = macros[name]
            flush = abs(macro['y'] + macro['height'] - uy) < 0.01 if edge == 'top' else abs(macro['y'] - ly) < 0.01
            findings.check(f'{name} place', macro['orient'] == orient and flush and macro['status'] == 'FIXED',
                           f"{macro['orient']} {macro['status']} at ({macro['x']:.2f}, {macro['y']:.2f}), "
                           f"{'flush with' if flush else 'off'} the core's {edge} edge")

    # Another outline: every macro at its table place, none turned by 90
    # degrees, and the routing buffer centred in the logic band
    if outline:
        for role, (x, y, orientation) in sorted(outline['macros'].items()):
            name = TABLE_ROLES[role]
            if name not in macros:
                continue
            macro = macros[name]
            at_place = abs(macro['x'] - x) < 0.01 and abs(macro['y'] - y) < 0.01
            findings.check(f'{name} table place', at_place and macro['orient'] in ORIENTATION_FAMILY
                           and macro['status'] == 'FIXED',
                           f"{macro['orient']} {macro['status']} at ({macro['x']:.2f}, {macro['y']:.2f}), "
                           f"table ({x:.2f}, {y:.2f}) {orientation}")
        routing = macros.get('u_routing_buffer') if not c0 else None
        north = [macros[name]['y'] for name in north_row if name in macros]
        south = [macros[name]['y'] + macros[name]['height'] for name in south_row if name in macros]
        if routing and north and south:
            band_low, band_high = max(south) + HALO_UM, min(north) - HALO_UM
            off_x = routing['x'] + routing['width'] / 2 - (lx + ux) / 2
            off_y = routing['y'] + routing['height'] / 2 - (band_low + band_high) / 2
            findings.check('u_routing_buffer centred', abs(off_x) <= 0.48 and abs(off_y) <= 3.78,
                           f"{off_x:+.2f} um east and {off_y:+.2f} um north of the centre of the band "
                           f"{band_low:.2f} to {band_high:.2f} um")

    # keep-outs: a hard blockage over each halo, and no cell inside one
    for role, macro in sorted(macros.items()):
        halo = (max(lx, macro['x'] - HALO_UM), max(ly, macro['y'] - HALO_UM),
                min(ux, macro['x'] + macro['width'] + HALO_UM), min(uy, macro['y'] + macro['height'] + HALO_UM))
        covered = any(b[0] <= halo[0] + 0.01 and b[1] <= halo[1] + 0.01 and b[2] >= halo[2] - 0.01
                      and b[3] >= halo[3] - 0.01 for b in placed['blockages'])
        intruders = []
        for name, component in placed['components'].items():
            if component['master'].startswith('RM_IHPSG13') or component['master'] not in sizes:
                continue
            width, height, _ = sizes[component['master']]
            if component['x'] < halo[2] and component['x'] + width > halo[0] \
                    and component['y'] < halo[3] and component['y'] + height > halo[1]:
                intruders.append(name)
        findings.check(f'keep-out {role}', covered and not intruders,
                       f"{'blockage' if covered else 'no blockage'} over the {HALO_UM:g} um halo, "
                       f"{len(intruders)} cells inside" + (f" (such as {intruders[0]})" if intruders else ''))
    return macros


def pin_edge(pin, die):
    distances = {'west': pin['x'] - die[0], 'south': pin['y'] - die[1],
                 'east': die[2] - pin['x'], 'north': die[3] - pin['y']}
    return min(distances, key=distances.get)


def check_pins(findings, placed, macros, outline):
    die = placed['die']
    signal_pins = {name: pin for name, pin in placed['pins'].items() if not pin['special']}
    unplaced = [name for name, pin in signal_pins.items() if pin['x'] is None]
    findings.check('pins placed', not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")

    interfaces = [
        ('input streams', r'^in\d_', 'north'),
        ('output streams', r'^out\d_', 'south'),
        ('APB', r'^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)\b', 'west'),
        ('test', r'^(test_mode|scan_en|scan_in|scan_out)\b', 'west'),
        ('core clock and reset', r'^(clk|rst_n)$', 'north'),
    ]
    claimed = set()
    for interface, pattern, edge in interfaces:
        pins = {name: pin for name, pin in signal_pins.items() if re.match(pattern, name) and pin['x'] is not None}
        claimed |= set(pins)
        wrong = sorted(name for name, pin in pins.items() if pin_edge(pin, die) != edge)
        findings.check(f'{interface} side', pins and not wrong,
                       f"{len(pins)} pins on the {edge} edge" + (f", {len(wrong)} elsewhere ({wrong[0]})" if wrong else ''))
    findings.check('pins in an interface', set(signal_pins) <= claimed,
                   ' '.join(sorted(set(signal_pins) - claimed)) or 'all')

    # in the free edge of their own slice, never over a macro
    if 'u_routing_buffer' not in macros:
        return
    c0 = bool(outline) and outline['name'] in ('c0', 'c1')
    lx, ly, ux, uy = core_box(placed)
    centre = macros['u_routing_buffer']['width'] + 2 * HALO_UM
    slice_width = (ux - lx - centre) / 4.0
    slices = [(lx, lx + slice_width), (lx + slice_width, lx + 2 * slice_width),
              (ux - 2 * slice_width, ux - slice_width), (ux - slice_width, ux)]
    if outline:
        slices = [outline['columns'][f'slice{stream}'] for stream in range(4)]
    south_row = SOUTH_ROW if not outline else [name for name in SOUTH_ROW if name != 'u_routing_buffer']
    rows = (('in', NORTH_ROW, 'u_analysis_line'), ('out', south_row, 'u_synthesis_line'))
    if c0:
        rows = (('in', C0_NORTH_ROW, 'u_analysis_pair'), ('out', C0_SOUTH_ROW, 'u_synthesis_pair'))
    for prefix, row, anchor in rows:
        present = [name for name in row if name in macros]
        for stream in range(4):
            pins = {name: pin for name, pin in signal_pins.items()
                    if name.startswith(f'{prefix}{stream}_') and pin['x'] is not None}
            over = [name for name, pin in pins.items()
                    if any(macros[m]['x'] <= pin['x'] <= macros[m]['x'] + macros[m]['width'] for m in present)]
            low, high = slices[stream]
            astray = [name for name, pin in pins.items() if not low <= pin['x'] <= high]
            # in C0 a stream's channel lies beside its own half of its pair
            beside = f'{anchor}{stream // 2} {"west" if stream % 2 == 0 else "east"}' if c0 else f'{anchor}{stream}'
            if c0 and f'{anchor}{stream // 2}' in macros:
                pair = macros[f'{anchor}{stream // 2}']
                edge = pair['x'] if stream % 2 == 0 else pair['x'] + pair['width']
                astray += [name for name, pin in pins.items()
                           if (pin['x'] > edge if stream % 2 == 0 else pin['x'] < edge)]
            findings.check(f'{prefix}{stream} beside {beside}', pins and not over and not astray,
                           f"{len(pins)} pins, {len(over)} over a macro, {len(astray)} outside slice {stream} "
                           f"({low:.1f} to {high:.1f} um)" + (" or on the far side of the pair" if c0 else ''))
    coefficients = macros.get('u_coefficients')
    if coefficients:
        pins = {name: signal_pins[name] for name in ('clk', 'rst_n') if name in signal_pins}
        gaps = [min(abs(pin['x'] - coefficients['x']), abs(pin['x'] - coefficients['x'] - coefficients['width']))
                for pin in pins.values()]
        over = [name for name, pin in pins.items()
                if coefficients['x'] <= pin['x'] <= coefficients['x'] + coefficients['width']]
        findings.check('clk, rst_n beside coefficients', len(pins) == 2 and not over and max(gaps) <= HALO_UM,
                       ', '.join(f"{name} {gap:.1f} um from it" for name, gap in zip(pins, gaps)))


def check_layers(findings, placed):
    pin_layers = set()
    supply_layers = set()
    for pin in placed['pins'].values():
        (supply_layers if pin['special'] else pin_layers).update(pin['layers'])
    findings.check('signal pin layers', pin_layers <= set(SIGNAL_LAYERS), ' '.join(sorted(pin_layers)))
    findings.check('supply pins', supply_layers == {SUPPLY_PIN_LAYER}, ' '.join(sorted(supply_layers)) or 'none')
    findings.check('signal wire layers', placed['wire_layers'] <= set(SIGNAL_LAYERS),
                   ' '.join(sorted(placed['wire_layers'])) or 'no signal wires yet')
    used = pin_layers | supply_layers | placed['special_layers'] | placed['wire_layers']
    findings.check(f'{CHIP_LAYER} empty', CHIP_LAYER not in used, f"layers in use: {' '.join(sorted(used))}")


def check_scan(findings, placed):
    components = placed['components']
    scan = [name for name, c in components.items() if SCAN_FLOP.match(c['master'])]
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c['master'])]
    findings.check('scan flops', scan and not plain,
                   f"{len(scan)} scan flops, {len(plain)} flops without scan" + (f" ({plain[0]})" if plain else ''))

    # net of each pin, and the scan flops that read each net on SCD
    pin_net = {}
    for net, pins in placed['nets'].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    readers = {}
    for name in scan:
        net = pin_net.get((name, 'SCD'))
        if net is not None:
            readers.setdefault(net, []).append((name, 'Q', True))

    # Port buffers, hold cells and the lockup latch pass the chain on
    for name, component in components.items():
        for master, (data_in, data_out) in PASS_CELLS.items():
            if master.match(component['master']):
                net = pin_net.get((name, data_in))
                if net is not None:
                    readers.setdefault(net, []).append((name, data_out, False))
    outputs = {pin['net']: name for name, pin in placed['pins'].items() if name.startswith('scan_out')}
    ports = sorted(name for name in placed['pins'] if re.match(r'^scan_in\[\d+\]$', name))

    # Next chain element behind a net: a scan flop's SCD or a scan_out port,
    # through any number of pass cells; functional fanout ends nowhere.
    def next_stops(net, depth=0):
        stops = []
        if net in outputs:
            stops.append((outputs[net], False))
        for name, data_out, is_flop in readers.get(net, []):
            if is_flop:
                stops.append((name, True))
            elif depth < PASS_DEPTH:
                stops += next_stops(pin_net.get((name, data_out)), depth + 1)
        return stops

    # The flow stitches the chains at placement, so a placed DEF in which no
    # scan_in port reaches an SCD pin has lost its chains
    if not any(stop[1] for port in ports for stop in next_stops(placed['pins'][port]['net'])):
        findings.check('scan chains', False, f"none stitched: no scan_in port of {len(ports)} reaches an SCD pin")
        findings.check('scan chain lengths', False, f"0 of {len(scan)} scan flops on a chain")
        return

    lengths = []
    broken = []
    for port in ports:
        length = 0
        net = placed['pins'][port]['net']
        seen = set()
        ended = False
        while True:
            stops = [stop for stop in next_stops(net) if stop[0] not in seen]
            if len(stops) != 1:
                break
            name, is_flop = stops[0]
            if not is_flop:
                ended = True
                break
            seen.add(name)
            length += 1
            net = pin_net.get((name, 'Q'))
        if not ended:
            broken.append(port)
        lengths.append(length)
    findings.check('scan chains', len(ports) == SCAN_CHAINS and not broken,
                   f"{len(ports)} chains (target {SCAN_CHAINS})" + (f", broken at {' '.join(broken)}" if broken else ''))
    findings.check('scan chain lengths', lengths and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(scan),
                   f"{min(lengths)} to {max(lengths)} flops, {sum(lengths)} of {len(scan)} on a chain")


def check_sram_reads(findings, placed, sizes, read_pins):
    """Each macro's read data goes to one register D pin with no cell between,
    and the register lies within reach of the pin."""
    components = placed['components']
    macros = {name: c for name, c in components.items() if c['master'].startswith('RM_IHPSG13')}
    nets = kept = 0
    faults = []
    beyond = []
    farthest, farthest_register = 0.0, ''
    for net, pins in placed['nets'].items():
        reads = [(inst, pin) for inst, pin in pins if inst in macros and re.match(r'[AB]_DOUT', pin)]
        if not reads:
            continue
        others = [(inst, pin) for inst, pin in pins if (inst, pin) not in reads]
        if len(reads) == 1 and not others:
            continue
        nets += 1
        if len(reads) != 1 or len(others) != 1 or others[0][1] != 'D' \
                or not FLOP_MASTER.match(components.get(others[0][0], {}).get('master', '')):
            faults.append(f"{net}: {' '.join(f'{inst}/{pin}' for inst, pin in others) or 'no load'}")
            continue
        macro = macros[reads[0][0]]
        _, height, _ = sizes[macro['master']]
        pin_x, pin_y = read_pins.get(macro['master'], {}).get(reads[0][1], (None, None))
        if pin_x is None:
            faults.append(f"{net}: no LEF shape for {macro['master']} {reads[0][1]}")
            continue
        if macro['orient'] in ('FS', 'MX'):
            pin_y = height - pin_y
        register = components[others[0][0]]
        register_width, register_height, _ = sizes[register['master']]
        distance = abs(register['x'] + register_width / 2 - (macro['x'] + pin_x)) \
            + abs(register['y'] + register_height / 2 - (macro['y'] + pin_y))
        if distance > farthest:
            farthest, farthest_register = distance, others[0][0]
        if distance > SRAM_READ_REACH_UM:
            beyond.append(f"{others[0][0]} {distance:.1f} um")
        kept += 1
    findings.check('sram read nets', nets > 0 and not faults,
                   f"{kept} of {nets} straight to a register" + (f"; {'; '.join(faults[:4])}" if faults else ''))
    findings.check('sram read reach', nets > 0 and not beyond,
                   f"farthest register {farthest:.1f} um from its data pin ({farthest_register}), "
                   f"reach {SRAM_READ_REACH_UM:g} um" + (f"; {len(beyond)} beyond: {'; '.join(beyond[:4])}" if beyond else ''))


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Floorplan, pin and scan targets of a placed outline.')
    parser.add_argument('--outline', default='strip', help='strip, or an outline with a table in flow/')
    parser.add_argument('--config', required=True, help='flow settings (config.mk)')
    parser.add_argument('--netlist', required=True, help='synthesized netlist')
    parser.add_argument('--floorplan', required=True, help='floorplan DEF')
    parser.add_argument('--placed', required=True, help='placed DEF')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--report')
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    sizes = read_lef_sizes(arguments.lef)
    read_pins = read_lef_read_pins(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    masters = read_netlist_masters(arguments.netlist)

    findings = Findings()
    check_settings(findings, settings)
    outline = read_outline(arguments.outline)
    check_utilization(findings, floorplan, masters, sizes, outline)
    macros = check_macros(findings, placed, sizes, outline)
    check_pins(findings, placed, macros, outline)
    check_layers(findings, placed)
    check_scan(findings, placed)
    check_sram_reads(findings, placed, sizes, read_pins)

    verdict = 'FLOORPLAN CHECK FAIL' if findings.failed else 'FLOORPLAN CHECK PASS'
    text = '\n'.join([f'placed design  {shown(arguments.placed)}', f'settings       {shown(arguments.config)}',
                      f'outline        {arguments.outline}', '']
                     + findings.lines + ['', f'{findings.failed} failed', verdict]) + '\n'
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print(text, end='')
    return 1 if findings.failed else 0


if __name__ == '__main__':
    sys.exit(main())
