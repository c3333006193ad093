#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the layout and the RTL
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checkout_path import shown
from pin_order import Failure, read_def_pins

CORNERS = ['slow', 'typical', 'fast']

# corner    voltage  temperature, as the view's library must state them
CONDITIONS = {
    'slow':    (1.08, 125.0),
    'typical': (1.20, 25.0),
    'fast':    (1.32, -40.0),
}
CLOCKS = ['clk', 'pclk']
SUPPLY_LAYER = 'TopMetal1'
SUPPLY_PINS = {'VDD': 'POWER', 'VSS': 'GROUND'}
# A pin must stay clear of obstructions this far in from the die edge, so
# that the chip can reach it.
PIN_ACCESS_UM = 0.2
# Loose period for the clock-to-output harness, in ns
HARNESS_PERIOD_NS = 100.0
# Sign-off's folder of each corner, and the port groups of the comparison.
# Every port with a timed path must be in a group.
SIGNOFF_CORNERS = {'slow': 'slow_1p08V_125C', 'typical': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
PORT_GROUPS = [
    ('input streams',  r'in\d+_t(data|valid|ready)(\[\d+\])?'),
    ('output streams', r'out\d+_t(data|valid|ready)(\[\d+\])?'),
    ('apb',            r'p(sel|enable|write|addr|wdata|rdata|ready|slverr)(\[\d+\])?'),
    ('scan',           r'scan_(in|out)(\[\d+\])?'),
    ('resets',         r'rst_n|presetn'),
]

# Sign-off writes its constraints with loads in fF. The project's SDC sets
# 0.020 pF on every output.
SIGNOFF_LOAD_FF = 20.0
DIRECTIONS = {'INPUT': 'input', 'OUTPUT': 'output', 'INOUT': 'inout', 'I': 'input', 'O': 'output', 'B': 'inout'}


# ============================================================================
# Ports of the RTL top
# ============================================================================

PORT_LINE = re.compile(r'^(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(?:signed\s+)?'
                       r'(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*,?$')


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f'{name}[{bit}]' for bit in range(int(msb), int(lsb) + step, step)]


def read_rtl_ports(design_path):
    design = json.loads(Path(design_path).read_text())
    top = design['top']
    for name in design['files']:
        text = Path(design_path).parent.joinpath(name).read_text()
        header = re.search(r'^module\s+' + re.escape(top) + r'\b(.*?)\);', text, flags=re.DOTALL | re.MULTILINE)
        if header:
            break
    else:
        raise Failure(f'no file of {design_path} holds module {top}')

    ports = {}
    for line in header.group(1).splitlines():
        line = re.sub(r'//.*', '', line).strip()
        if not re.match(r'(input|output|inout)\b', line):
            continue
        match = PORT_LINE.match(line)
        if not match:
            raise Failure(f'{name}: unread port declaration "{line}"')
        direction, msb, lsb, port = match.groups()
        for bit in expand(port, msb, lsb):
            ports[bit] = direction
    if not ports:
        raise Failure(f'{name}: no ports read for {top}')
    return top, ports


# ============================================================================
# Readers
# ============================================================================

def existing(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f'missing or empty file {path}')
    return Path(path)


def rects(body, units):
    """(layer, x1, y1, x2, y2) in database units, from LEF LAYER and RECT lines."""
    shapes = set()
    layer = None
    for line in body.splitlines():
        fields = line.replace(';', ' ').split()
        if not fields:
            continue
        if fields[0] == 'LAYER':
            layer = fields[1]
        elif fields[0] == 'RECT':
            x1, y1, x2, y2 = (round(float(value) * units) for value in fields[1:5])
            shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif fields[0] in ('POLYGON', 'VIA', 'PATH'):
            raise Failure(f'LEF shape {fields[0]} is not read')
    return shapes


def read_lef(path):
    text = existing(path).read_text()
    units = re.search(r'DATABASE MICRONS (\d+)', text)
    macro = re.search(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$', text, flags=re.DOTALL | re.MULTILINE)
    if not units or not macro:
        raise Failure(f'{path}: no units or no MACRO')
    units = int(units.group(1))
    body = macro.group(2)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, flags=re.MULTILINE)
    origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', body, flags=re.MULTILINE)
    obstruction = re.search(r'^  OBS\s*\n(.*?)^  END\s*$', body, flags=re.DOTALL | re.MULTILINE)
    lef = {
        'name': macro.group(1),
        'class': (re.search(r'^\s*CLASS\s+(\S+)', body, flags=re.MULTILINE) or [None, None])[1],
        'size': tuple(round(float(value) * units) for value in size.groups()) if size else None,
        'origin': tuple(round(float(value) * units) for value in origin.groups()) if origin else (0, 0),
        'units': units,
        'pins': {},
        'obstructions': rects(obstruction.group(1), units) if obstruction else set(),
    }
    for name, pin in re.findall(r'^  PIN\s+(\S+)\s*\n(.*?)^  END\s+\1\s*$', body, flags=re.DOTALL | re.MULTILINE):
        direction = re.search(r'^\s*DIRECTION\s+(\S+)\s*;', pin, flags=re.MULTILINE)
        use = re.search(r'^\s*USE\s+(\S+)\s*;', pin, flags=re.MULTILINE)
        ports = re.findall(r'^\s*PORT\s*\n(.*?)^\s*END\s*$', pin, flags=re.DOTALL | re.MULTILINE)
        shapes = set()
        for port in ports:
            shapes |= rects(port, units)
        lef['pins'][name] = {'direction': direction.group(1) if direction else None,
                             'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    declared = len(re.findall(r'^  PIN\s', body, flags=re.MULTILINE))
    if declared != len(lef['pins']):
        raise Failure(f'{path}: {declared} PIN statements, {len(lef["pins"])} read')
    return lef


def read_netlist_ports(path, top):
    text = re.sub(r'//[^\n]*', '', existing(path).read_text())
    module = re.search(r'^module\s+' + re.escape(top) + r'\s*\((.*?)\);(.*?)^endmodule', text,
                       flags=re.DOTALL | re.MULTILINE)
    if not module:
        raise Failure(f'{path}: no module {top}')
    listed = [name.strip() for name in module.group(1).split(',') if name.strip()]
    ports = {}
    for statement in module.group(2).split(';'):
        statement = ' '.join(statement.split())
        match = re.match(r'^(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)$', statement)
        if match:
            direction, msb, lsb, name = match.groups()
            for bit in expand(name, msb, lsb):
                ports[bit] = direction
    declared = {re.sub(r'\[\d+\]$', '', name) for name in ports}
    if sorted(declared) != sorted(set(listed)):
        raise Failure(f'{path}: the port list and the declarations of {top} differ')
    return ports


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    nets = 0
    section = None
    with open(existing(path)) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*DESIGN':
                design = line.split(None, 1)[1].strip().strip('"')
            elif fields[0] in ('*NAME_MAP', '*PORTS'):
                section = fields[0]
            elif fields[0] == '*D_NET':
                section = None
                nets += 1
            elif section == '*NAME_MAP' and re.match(r'^\*\d+$', fields[0]):
                names[fields[0]] = fields[1]
            elif section == '*PORTS' and len(fields) >= 2 and fields[1] in DIRECTIONS:
                ports[names.get(fields[0], fields[0])] = DIRECTIONS[fields[1]]
            elif fields[0].startswith('*'):
                section = None
    return design, ports, nets


def read_liberty_header(path):
    text = existing(path).read_text()
    library = re.search(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.MULTILINE)
    voltage = re.search(r'^\s*nom_voltage\s*:\s*(\S+)\s*;', text, flags=re.MULTILINE)
    temperature = re.search(r'^\s*nom_temperature\s*:\s*(\S+)\s*;', text, flags=re.MULTILINE)
    if not library or not voltage or not temperature:
        raise Failure(f'{path}: no library name, nom_voltage or nom_temperature')

    # Least period of each clock pin, from its minimum_period arc
    periods = {}
    pin = None
    waiting = False
    for line in text.splitlines():
        named = re.match(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if named:
            pin = named.group(1)
        elif re.match(r'^\s*timing_type\s*:\s*minimum_period\s*;', line):
            waiting = True
        elif waiting and 'values' in line:
            periods[pin] = float(re.search(r'values\s*\(\s*"([^"]+)"', line).group(1))
            waiting = False
    return library.group(1), float(voltage.group(1)), float(temperature.group(1)), periods


# ============================================================================
# Timing models in OpenSTA
# ============================================================================

def harness(top, ports):
    names = []
    for bit in ports:
        base = re.sub(r'\[\d+\]$', '', bit)
        if base not in names:
            names.append(base)
    declarations = []
    for base in names:
        bits = [int(re.search(r'\[(\d+)\]$', bit).group(1)) for bit in ports if re.match(re.escape(base) + r'\[', bit)]
        direction = ports[f'{base}[{bits[0]}]'] if bits else ports[base]
        width = f' [{max(bits)}:{min(bits)}]' if bits else ''
        declarations.append(f'  {direction}{width} {base}')
    connections = ',\n'.join(f'    .{base}({base})' for base in names)
    return (f'module view_harness (\n' + ',\n'.join(declarations) + '\n);\n'
            f'  {top} u_block (\n{connections}\n  );\nendmodule\n')


STA_SCRIPT = '''\
read_liberty {liberty}
read_verilog {harness}
link_design view_harness
foreach pin [get_pins u_block/*] {{
  puts "PORT [string range [get_full_name $pin] 8 end] [get_property $pin direction]"
}}
foreach clock {{{clocks}}} {{
  create_clock -name $clock -period {period} [get_ports $clock]
}}
set_propagated_clock [all_clocks]
set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
foreach clock {{{clocks}}} {{
  foreach side {{max min}} {{
    foreach end [find_timing_paths -from [get_clocks $clock] -path_delay $side -group_path_count 1] {{
      puts "SLACK $clock $side [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }}
  }}
}}
puts "END"
'''


def time_liberty(sta, liberty, top, ports, work, corner):
    work.mkdir(parents=True, exist_ok=True)
    harness_path = work / 'view_harness.v'
    harness_path.write_text(harness(top, ports))
    script = work / f'liberty_{corner}.tcl'
    script.write_text(STA_SCRIPT.format(liberty=Path(liberty).resolve(), harness=harness_path.resolve(),
                                        clocks=' '.join(CLOCKS), period=HARNESS_PERIOD_NS))
    try:
        run = subprocess.run([sta, '-no_init', '-no_splash', '-exit', str(script)], capture_output=True, text=True,
                             timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f'OpenSTA did not run on {liberty}: {error}')
    output = run.stdout + run.stderr
    (work / f'liberty_{corner}.log').write_text(output)
    errors = [line for line in output.splitlines() if line.startswith('Error')]
    if run.returncode or errors or 'END' not in output.splitlines():
        raise Failure(f'OpenSTA stopped on {liberty}: {(errors or ["exit " + str(run.returncode)])[0]}')

    pins = {}
    arrivals = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ['PORT']:
            pins[fields[1]] = fields[2]
        elif fields[:1] == ['SLACK']:
            clock, side, slack = fields[1], fields[2], float(fields[4])
            arrivals[(clock, side)] = HARNESS_PERIOD_NS - slack if side == 'max' else slack
    return pins, arrivals


# ============================================================================
# Models against sign-off's port paths
# ============================================================================

DELAY_LINE = re.compile(r'^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]((?: -(?:min|max|add_delay|rise|fall))*)'
                        r' -reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{([^}]+)\}\]$')
DERATE_LINE = re.compile(r'^set_timing_derate -(early|late) (\S+)$')
PASSED_COMMANDS = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_case_analysis', 'set_load',
                   'set_driving_cell', 'set_max_delay', 'set_false_path', 'set_max_transition')
SIDES = {'max': 'setup', 'min': 'hold'}

# A port's model may be this much more optimistic than sign-off, in ns
OPTIMISM_LIMIT_NS = 0.001
# Sign-off's own port slacks, timed again, must equal those of its facts
SIGNOFF_AGREEMENT_NS = 0.0001


def sdc_lines(path):
    pending = ''
    for line in existing(path).read_text().splitlines():
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        line, pending = ' '.join((pending + line).split()), ''
        if line and not line.startswith('#') and not line.startswith('current_design'):
            yield line


def reference_pins(effective):
    """The reference pin of each clock's port delays."""
    pins = {}
    for line in sdc_lines(effective):
        match = re.search(r' -clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]', line)
        if match and pins.setdefault(match.group(1), match.group(2)) != match.group(2):
            raise Failure(f'{effective}: clock {match.group(1)} has more than one reference pin')
    if not pins:
        raise Failure(f'{effective}: no reference pin')
    return pins


def read_signoff_corner(folder):
    """Reference arrival of each clock, and the port slacks that sign-off's timing facts hold."""
    facts = existing(Path(folder) / 'sta.tsv')
    references = {}
    slacks = {}
    kinds = {'max': ('setup', 'output setup'), 'min': ('hold', 'output hold')}
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference':
                if len(fields) != 4:
                    raise Failure(f'{facts}: unread reference line')
                references[fields[1]] = float(fields[3])
            elif fields[0] == 'slack':
                if len(fields) != 7:
                    raise Failure(f'{facts}: unread slack line')
                side, kind, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if kind not in kinds.get(side, ()):
                    continue
                port = end if kind.startswith('output') else start
                slacks[(port, side)] = min(slack, slacks.get((port, side), slack))
    if not references:
        raise Failure(f'{facts}: no reference arrival of any clock')
    return references, slacks


def model_constraints(effective, references, undriven):
    """Sign-off's constraints around the model, each reference pin replaced by its clock's mean arrival. Sign-off's
    derates stay on the drivers, and the model, which carries its own, is taken out of them."""
    statements = ['set_cmd_units -capacitance fF']
    derates = 0
    for line in sdc_lines(effective):
        command = line.split()[0]
        if command in ('set_input_delay', 'set_output_delay'):
            match = DELAY_LINE.match(line)
            if not match or match.group(3) not in references:
                raise Failure(f'{effective}: unread port delay "{line[:80]}"')
            direction, value, clock, flags, port = match.groups()
            shift = references[clock] if direction == 'input' else -references[clock]
            statements.append(f'set_{direction}_delay {float(value) + shift:.6f} -clock {clock}{flags} '
                              f'[get_ports {{{port}}}]')
        elif command == 'set_timing_derate':
            if not DERATE_LINE.match(line):
                raise Failure(f'{effective}: unread derate "{line[:80]}"')
            statements.append(line)
            derates += 1
        elif command == 'set_load':
            match = re.match(r'^set_load -pin_load (\S+) \[get_ports \{[^}]+\}\]$', line)
            if not match or float(match.group(1)) != SIGNOFF_LOAD_FF:
                raise Failure(f'{effective}: load "{line[:80]}" is not {SIGNOFF_LOAD_FF:g} fF on one port')
            statements.append(line)
        elif command == 'set_driving_cell' and re.search(r'\[get_ports \{([^}]+)\}\]$', line).group(1) in undriven:
            continue
        elif command in PASSED_COMMANDS:
            statements.append(line)
        else:
            raise Failure(f'{effective}: unread command "{command}"')
    if derates != 2:
        raise Failure(f'{effective}: {derates} derates, not one early and one late')
    statements += ['set_timing_derate -early -cell_delay 1.0 [get_cells u_block]',
                   'set_timing_derate -late -cell_delay 1.0 [get_cells u_block]']
    return '\n'.join(statements) + '\n'


def environment(effective, driver, driver_slew, clock_slew, load_ff):
    """Other drivers, input edges and output loads than sign-off's, each given, as SDC lines after its own. A clock
    edge given replaces the clock's driver, so that the model's clock pin sees that edge itself."""
    if not (driver or driver_slew is not None or clock_slew is not None or load_ff is not None):
        return '', set()
    clocks = set()
    driven = {}
    loaded = []
    for line in sdc_lines(effective):
        if line.startswith('create_clock'):
            clocks.update(re.findall(r'\[get_ports \{?([^}\]]+)\}?\]', line))
        elif line.startswith('set_driving_cell'):
            match = re.match(r'^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? .* \[get_ports \{([^}]+)\}\]$', line)
            if not match:
                raise Failure(f'{effective}: unread driving cell "{line[:80]}"')
            driven[match.group(3)] = f'{match.group(1)}/{match.group(2)}'
        elif line.startswith('set_load'):
            loaded.extend(re.findall(r'\[get_ports \{([^}]+)\}\]', line))
    lines = []
    for port, cell in sorted(driven.items()):
        if port in clocks:
            if clock_slew is not None:
                lines.append(f'set_input_transition {clock_slew} [get_ports {{{port}}}]')
            continue
        if driver or driver_slew is not None:
            name, _, pin = (driver or cell).partition('/')
            slew = driver_slew or 0.0
            lines.append(f'set_driving_cell -lib_cell {name} -pin {pin} -input_transition_rise {slew} '
                         f'-input_transition_fall {slew} [get_ports {{{port}}}]')
    if load_ff is not None:
        lines += [f'set_load -pin_load {load_ff} [get_ports {{{port}}}]' for port in loaded]
    undriven = clocks & set(driven) if clock_slew is not None else set()
    return '\n'.join(lines) + '\n', undriven


PORT_SCRIPT = '''\
foreach liberty {{{libraries}}} {{
  read_liberty $liberty
}}
read_verilog {netlist}
link_design {top}
{parasitics}
read_sdc {sdc}
foreach port [get_ports *] {{
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {{$direction ni {{input output}}}} continue
  foreach side {{max min}} {{
    if {{$direction eq "input"}} {{
      set paths [find_timing_paths -from $port -path_delay $side]
    }} else {{
      set paths [find_timing_paths -to $port -path_delay $side]
    }}
    foreach path $paths {{
      puts "PORTSLACK $name $side [get_property $path slack]"
    }}
  }}
}}
puts "END"
'''


def time_ports(sta, libraries, netlist, top, sdc, spef, work, name):
    """Worst slack of every port and side in one OpenSTA session, and the clock arrivals that it prints."""
    script = work / f'{name}.tcl'
    parasitics = f'read_spef {Path(spef).resolve()}' if spef else ''
    script.write_text(PORT_SCRIPT.format(libraries=' '.join(str(Path(path).resolve()) for path in libraries),
                                         netlist=Path(netlist).resolve(), top=top, parasitics=parasitics,
                                         sdc=Path(sdc).resolve()))
    try:
        run = subprocess.run([sta, '-no_init', '-no_splash', '-exit', str(script)], capture_output=True, text=True,
                             timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f'OpenSTA did not time the ports ({name}): {error}')
    output = run.stdout + run.stderr
    (work / f'{name}.log').write_text(output)
    errors = [line for line in output.splitlines() if line.startswith('Error')]
    if run.returncode or errors or 'END' not in output.splitlines():
        raise Failure(f'OpenSTA stopped timing the ports ({name}): {(errors or ["exit " + str(run.returncode)])[0]}')
    slacks = {}
    arrivals = {}
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ['PORTSLACK']:
            key = (fields[1], fields[2])
            slacks[key] = min(float(fields[3]), slacks.get(key, float(fields[3])))
        elif fields[:1] == ['ARRIVAL']:
            arrivals[fields[1]] = float(fields[2])
    return slacks, arrivals


def time_model_ports(sta, libraries, liberty, top, ports, effective, references, changes, undriven, work, corner):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / 'view_harness.v'
    netlist.write_text(harness(top, ports))
    sdc = work / f'ports_{corner}.sdc'
    sdc.write_text(model_constraints(effective, references, undriven) + changes)
    return time_ports(sta, list(libraries) + [liberty], netlist, 'view_harness', sdc, None, work, f'ports_{corner}')[0]


# Under other clock edges the port budgets' reference registers see their
# clock at another time, so the model's references are measured again on
# sign-off's layout, midway between early and late as sign-off measures
# them. The parasitics are read again after the changes, because a load set
# after an arrival was asked for is timed wrongly until then.
MOVED_ENVIRONMENT = '''\
{changes}
read_spef {spef}
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
foreach {{clock pin}} {{{references}}} {{
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  puts "ARRIVAL $clock [sta::time_sta_ui [lindex [dict get $found $clock] 1]]"
}}
'''


def read_kept(path):
    """Port slacks and clock arrivals of an earlier timing, or None for a file in another form."""
    slacks = {}
    arrivals = {}
    for line in path.read_text().split('\n\n', 1)[1].splitlines():
        fields = line.split()
        if fields[:1] == ['arrival'] and len(fields) == 3:
            arrivals[fields[1]] = float(fields[2])
        elif fields[:1] == ['slack'] and len(fields) == 4:
            slacks[(fields[1], fields[2])] = float(fields[3])
        else:
            return None, None
    return (slacks, arrivals) if slacks else (None, None)


def time_signoff_ports(sta, libraries, run, corner, top, outputs, changes, undriven, work, facts):
    """Sign-off's slack of every port, timed again on its own netlist, parasitics and constraints as read. Each
    slack that its timing facts hold must come out equal."""
    work.mkdir(parents=True, exist_ok=True)
    folder = SIGNOFF_CORNERS[corner]
    netlist = existing(Path(run) / 'layout' / 'final.v')
    spef = existing(Path(run) / 'parasitics' / f'{folder}.spef')
    sdc = existing(Path(run) / 'timing' / 'func' / folder / 'effective.sdc')
    # A grade's run is timed once for the check and its planted faults
    inputs = '\n'.join([f'{Path(path).resolve()} {Path(path).stat().st_size} {Path(path).stat().st_mtime_ns}'
                        for path in [netlist, spef, sdc, *libraries]] + changes.splitlines())
    kept = work / f'signoff_{corner}.txt'
    slacks = arrivals = None
    if kept.is_file() and kept.read_text().split('\n\n')[0] == inputs:
        slacks, arrivals = read_kept(kept)
    if slacks is None:
        if undriven:
            kept_lines = [line for line in sdc_lines(sdc) if not (line.startswith('set_driving_cell') and re.search(
                r'\[get_ports \{([^}]+)\}\]$', line).group(1) in undriven)]
            sdc = work / f'signoff_{corner}_undriven.sdc'
            sdc.write_text('\n'.join(kept_lines) + '\n')
        wrapper = work / f'signoff_{corner}.sdc'
        wrapper.write_text(f'set_cmd_units -capacitance fF\nread_sdc {sdc.resolve()}\n'
                           + (MOVED_ENVIRONMENT.format(changes=changes, spef=spef.resolve(),
                                                       references=' '.join(f'{clock} {{{pin}}}' for clock, pin in
                                                                           reference_pins(sdc).items()))
                              if changes else ''))
        slacks, arrivals = time_ports(sta, libraries, netlist, top, wrapper, spef, work, f'signoff_{corner}')
        kept.write_text(inputs + '\n\n'
                        + ''.join(f'slack {port} {side} {slack!r}\n' for (port, side), slack in sorted(slacks.items()))
                        + ''.join(f'arrival {clock} {arrival!r}\n' for clock, arrival in sorted(arrivals.items())))
    if changes:
        return slacks, arrivals
    missing = sorted(key for key in facts if key not in slacks)
    if missing:
        raise Failure(f'timed again, sign-off has no {SIDES[missing[0][1]]} path at {missing[0][0]}, '
                      f'which its facts hold')
    # An input's facts hold the worst path of each register, which need not
    # be the worst path of the port.
    apart = sorted((slacks[key] - slack, key) for key, slack in facts.items()
                   if slacks[key] - slack > SIGNOFF_AGREEMENT_NS
                   or (key[0] in outputs and abs(slacks[key] - slack) > SIGNOFF_AGREEMENT_NS))
    if apart:
        difference, (port, side) = apart[-1]
        raise Failure(f'timed again, sign-off\'s {SIDES[side]} slack at {port} differs from its facts by '
                      f'{difference * 1000:+.2f} ps')
    return slacks, arrivals


# ============================================================================
# Per-port comparison
# ============================================================================

def port_group(port):
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, port):
            return group
    return None


def compare_port_timing(findings, table, corner, model, signoff, ports):
    """Every port and side, the model's slack against sign-off's. A port whose model is optimistic by more than
    the limit fails."""
    rows = {}
    for key in sorted(set(model) | set(signoff)):
        port, side = key
        group = port_group(port)
        if key not in model or key not in signoff:
            where = 'the model' if key not in model else 'sign-off'
            findings.check(f'model {corner} port {port} {SIDES[side]}', False, f'no {SIDES[side]} path in {where}')
            table.append(f'{corner:8s} {group or "none":15s} {port:16s} {SIDES[side]:6s} '
                         + (f'{model[key]:+10.4f}' if key in model else f'{"none":>10s}')
                         + (f'{signoff[key]:+10.4f}' if key in signoff else f'{"none":>10s}') + '      FAIL')
            continue
        optimism = model[key] - signoff[key]
        failed = optimism > OPTIMISM_LIMIT_NS or group is None
        table.append(f'{corner:8s} {group or "none":15s} {port:16s} {SIDES[side]:6s} {model[key]:+10.4f}'
                     f'{signoff[key]:+10.4f}{-optimism * 1000:+10.1f}  {"FAIL" if failed else "PASS"}')
        if group is None:
            findings.check(f'model {corner} port {port} {SIDES[side]}', False, 'the port is in no port group')
        elif failed:
            findings.check(f'model {corner} port {port} {SIDES[side]}', False,
                           f'optimistic by {optimism * 1000:.1f} ps: model {model[key]:+.4f} ns, sign-off '
                           f'{signoff[key]:+.4f} ns, limit {OPTIMISM_LIMIT_NS * 1000:g} ps')
        if group is not None:
            rows.setdefault((group, side), []).append((optimism, port, model[key], signoff[key]))

    # Pessimism left in each group, and its worst port by sign-off
    for group, pattern in PORT_GROUPS:
        members = [port for port in ports if re.fullmatch(pattern, port)]
        if not members:
            findings.check(f'model {corner} {group}', False, 'no port of the RTL is in the group')
            continue
        for side, label in SIDES.items():
            found = rows.get((group, side), [])
            if not found:
                findings.check(f'model {corner} {group} {label}', True,
                               f'no {label} path in the model or in sign-off, {len(members)} ports')
                continue
            optimistic = [row for row in found if row[0] > OPTIMISM_LIMIT_NS]
            pessimism = sorted(-row[0] for row in found)
            worst = min(found, key=lambda row: row[3])
            findings.check(f'model {corner} {group} {label}', not optimistic,
                           f'{len(found)} ports, {len(optimistic)} optimistic, pessimism '
                           f'{pessimism[0] * 1000:+.1f} to {pessimism[-1] * 1000:+.1f} ps; '
                           f'worst {worst[1]} at {worst[3]:+.3f} ns in sign-off, {worst[2]:+.3f} ns in the model')


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
        if not passed:
            self.failed += 1


def compare_ports(findings, name, found, reference, what):
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    turned = sorted(port for port in set(found) & set(reference) if found[port] != reference[port])
    detail = f'{len(found)} ports against {len(reference)} of {what}'
    for label, names in (('missing', missing), ('extra', extra), ('wrong direction', turned)):
        if names:
            detail += f', {len(names)} {label} ({names[0]})'
    findings.check(name, not missing and not extra and not turned, detail)


def overlaps(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def check_lef(findings, lef, top, die, def_pins, rtl_ports):
    width, height = die[2] - die[0], die[3] - die[1]
    units = lef['units']
    findings.check('lef macro', lef['name'] == top and lef['class'] == 'BLOCK',
                   f"MACRO {lef['name']} CLASS {lef['class']}")
    findings.check('lef size', lef['size'] == (width, height) and lef['origin'] == (0, 0),
                   f"{lef['size'][0] / units:.3f} x {lef['size'][1] / units:.3f} um against the die "
                   f"{width / units:.3f} x {height / units:.3f} um" if lef['size'] else 'no SIZE')

    # same pins, directions and shapes as the DEF
    missing = sorted(set(def_pins) - set(lef['pins']))
    extra = sorted(set(lef['pins']) - set(def_pins))
    turned = sorted(name for name in set(def_pins) & set(lef['pins'])
                    if lef['pins'][name]['direction'] != def_pins[name]['direction'])
    moved = sorted(name for name in set(def_pins) & set(lef['pins'])
                   if lef['pins'][name]['shapes'] != def_pins[name]['shapes'])
    detail = f"{len(lef['pins'])} pins against {len(def_pins)} in the DEF"
    for label, names in (('missing', missing), ('extra', extra), ('wrong direction', turned),
                         ('other shapes', moved)):
        if names:
            detail += f', {len(names)} {label} ({names[0]})'
    findings.check('lef pins', not missing and not extra and not turned and not moved, detail)

    signals = {name: DIRECTIONS[pin['direction']] for name, pin in lef['pins'].items()
               if pin['use'] not in SUPPLY_PINS.values() and pin['direction'] in DIRECTIONS}
    compare_ports(findings, 'lef signal pins', signals, rtl_ports, 'the RTL')

    for name, use in SUPPLY_PINS.items():
        pin = lef['pins'].get(name)
        layers = sorted({shape[0] for shape in pin['shapes']}) if pin else []
        findings.check(f'lef supply {name}', pin is not None and pin['use'] == use and layers == [SUPPLY_LAYER],
                       f"USE {pin['use']} on {' '.join(layers)}, {len(pin['shapes'])} shapes" if pin else 'no pin')

    layers = sorted({shape[0] for shape in lef['obstructions']})
    findings.check('lef obstructions', bool(layers),
                   f"{len(lef['obstructions'])} rectangles on {' '.join(layers) or 'no layer'}")

    # Each signal pin keeps its outer end clear, where the chip's wire lands
    access = round(PIN_ACCESS_UM * units)
    blocked = []
    for name, pin in lef['pins'].items():
        if pin['use'] in SUPPLY_PINS.values():
            continue
        for layer, x1, y1, x2, y2 in pin['shapes']:
            ends = {'west': (x1, y1, x1 + access, y2), 'east': (x2 - access, y1, x2, y2),
                    'south': (x1, y1, x2, y1 + access), 'north': (x1, y2 - access, x2, y2)}
            edge = {'west': x1 == 0, 'east': x2 == width, 'south': y1 == 0, 'north': y2 == height}
            for side, outer in ends.items():
                if edge[side] and any(overlaps((layer, *outer), shape) for shape in lef['obstructions']):
                    blocked.append(name)
    findings.check('lef pin access', not blocked,
                   f"{len(blocked)} signal pins covered within {PIN_ACCESS_UM} um of the die edge"
                   + (f' ({sorted(blocked)[0]})' if blocked else ''))


def check_gds(findings, path, top, die, units):
    try:
        import klayout.db
    except ImportError:
        findings.check('gds', False, 'the klayout module is not found, so the GDS is unread')
        return
    layout = klayout.db.Layout()
    layout.read(str(existing(path)))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().bbox() if len(tops) == 1 else None
    scale = layout.dbu * units
    extent = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)) if box else None
    findings.check('gds top cell', tops == [top], ' '.join(tops) or 'none')
    findings.check('gds extent', extent == die,
                   f"{extent} against the die {die}, database units" if extent else 'not one top cell')


# The func clock periods are those of the grade's design description.
# mode    clock periods in ns            case analysis
SDC_MODES = {
    'func':  (None,                          {'scan_en': '0', 'test_mode': '0'}),
    'shift': ({'clk': 40.0, 'pclk': 40.0},   {'test_mode': '1'}),
}


def read_design_periods(design_path):
    """Period of each clock in the grade's design description, which sets func."""
    clocks = json.loads(existing(design_path).read_text()).get('clocks', [])
    periods = {clock.get('port'): clock.get('period_ns') for clock in clocks}
    if sorted(periods) != sorted(CLOCKS) or None in periods.values():
        raise Failure(f'{design_path}: no period for each of {", ".join(CLOCKS)}')
    return {clock: float(period) for clock, period in periods.items()}


def check_sdc(findings, path, mode, func_periods):
    text = existing(path).read_text()
    periods = dict(re.findall(r'^create_clock -name (\S+) -period (\S+)', text, flags=re.MULTILINE))
    cases = dict((port, value) for value, port in
                 re.findall(r'^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]', text, flags=re.MULTILINE))
    sources = re.findall(r'^\s*source\s', text, flags=re.MULTILINE)
    noted = re.search(r'\(mode ' + mode + r'[,)]', text) is not None
    expected_periods, expected_cases = SDC_MODES[mode]
    expected_periods = expected_periods or func_periods
    findings.check(f'sdc {mode} clocks', {clock: float(periods.get(clock, 0)) for clock in CLOCKS} == expected_periods,
                   ', '.join(f'{name} {period} ns' for name, period in periods.items()) + ' against '
                   + ', '.join(f'{name} {period:g} ns' for name, period in expected_periods.items()))
    findings.check(f'sdc {mode} case analysis', cases == expected_cases,
                   ', '.join(f'{port} {value}' for port, value in sorted(cases.items())) or 'no case analysis')
    findings.check(f'sdc {mode} stands alone', not sources and noted,
                   f"{len(sources)} source commands, {'a' if noted else 'no'} note of the mode")


# Statements of the view's func constraints that must equal sign-off's, with
# reference pins left out, since each session finds its own pin at the mean
# arrival. Design rules are not compared.
COMPARED_COMMANDS = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_input_delay',
                     'set_output_delay', 'set_load', 'set_driving_cell', 'set_max_delay', 'set_false_path',
                     'set_case_analysis', 'set_timing_derate')


def sdc_statements(path, load_scale):
    """Compared statements of a written SDC, numbers rounded to 0.1 ps and loads in fF."""
    statements = set()
    pending = ''
    for line in existing(path).read_text().splitlines():
        if line.endswith('\\'):
            pending += line[:-1] + ' '
            continue
        line, pending = ' '.join((pending + line).split()), ''
        if not line or line.startswith('#') or line.split()[0] not in COMPARED_COMMANDS:
            continue
        line = re.sub(r' -reference_pin \[get_pins \{[^}]+\}\]', '', line)
        fields = line.split()
        scale = load_scale if fields[0] == 'set_load' else 1.0
        for index, field in enumerate(fields):
            try:
                fields[index] = f'{float(field) * scale:.4f}'
            except ValueError:
                pass
        statements.add(' '.join(fields))
    if not statements:
        raise Failure(f'{path}: no timing statement read')
    return statements


def check_sdc_signoff(findings, path, signoff):
    """The view's func constraints against those that the grade's sign-off run read at the slow corner."""
    if not signoff:
        raise Failure('no sign-off run given (--signoff), so the func SDC is not compared with it')
    effective = Path(signoff) / 'timing' / 'func' / SIGNOFF_CORNERS['slow'] / 'effective.sdc'
    view = sdc_statements(path, 1000.0)
    read = sdc_statements(effective, 1.0)
    detail = f'{len(view & read)} timing statements equal'
    for label, names in (('only in the view', sorted(view - read)), ('only in sign-off', sorted(read - view))):
        if names:
            detail += f', {len(names)} {label} ("{names[0][:90]}")'
    findings.check('sdc func against sign-off', view == read, detail + f', {shown(effective)}')


# A model written at another clk period may differ in the last printed
# digit where the tool derives a value through the period (seen on one
# min_pulse_width entry of the typical model, 0.33188 against 0.33187 ns).
GRADE_MODEL_RELATIVE = 1e-4
NUMBER = re.compile(r'(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)')


def check_grade_model(findings, corner, handed, written):
    """The handed-over model against the one written from this grade's own func constraints."""
    handed_lines = existing(handed).read_text().splitlines()
    written_lines = existing(written).read_text().splitlines()
    name = f'liberty {corner} at this grade'
    if len(handed_lines) != len(written_lines):
        findings.check(name, False, f'{len(written_lines)} lines against {len(handed_lines)} in {Path(handed).name}')
        return
    largest, where = 0.0, None
    for number, (a, b) in enumerate(zip(handed_lines, written_lines), 1):
        if a == b:
            continue
        a_parts, b_parts = NUMBER.split(a), NUMBER.split(b)
        pairs = [(float(x), float(y)) for x, y in zip(a_parts[1::2], b_parts[1::2])]
        within = (len(a_parts) == len(b_parts) and a_parts[0::2] == b_parts[0::2]
                  and all(abs(x - y) <= GRADE_MODEL_RELATIVE * max(abs(x), abs(y)) for x, y in pairs))
        if not within:
            findings.check(name, False, f'the model written from this grade\'s func constraints differs from '
                                        f'{Path(handed).name} at line {number}')
            return
        difference = max(abs(x - y) for x, y in pairs)
        if where is None or difference > largest:
            largest, where = difference, number
    findings.check(name, True, f'the model written from this grade\'s func constraints equals {Path(handed).name}'
                   + (f' within {GRADE_MODEL_RELATIVE:.2%} (largest difference {largest:.5f} at line {where})'
                      if where else ''))


def check_spef(findings, path, corner, top, rtl_ports):
    design, ports, nets = read_spef_ports(path)
    findings.check(f'spef {corner} design', design == top and nets > 0, f'{design}, {nets} nets')
    compare_ports(findings, f'spef {corner} ports', ports, rtl_ports, 'the RTL')


def check_scan_chains(findings, path, def_path):
    chains = {}
    for number, line in enumerate(existing(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f'{path}:{number}: unread chain line')
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[4]))
    components = set()
    inside = False
    with open(existing(def_path)) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                components.add(line.split()[1].replace('\\', ''))
    ordered = all(sorted(position for position, _ in members) == list(range(len(members)))
                  for members in chains.values())
    missing = sorted(instance for members in chains.values() for _, instance in members if instance not in components)
    lengths = ', '.join(str(len(chains[chain])) for chain in sorted(chains))
    findings.check('scan chain order', sorted(chains) == list(range(8)) and ordered and not missing,
                   f'{len(chains)} chains of {lengths} cells, {len(missing)} not in the DEF'
                   + (f' ({missing[0]})' if missing else ''))


def check_views(args):
    findings = Findings()
    views = Path(args.views)
    paths = {
        'lef': args.lef or views / f'{args.name}.lef',
        'netlist': args.netlist or views / f'{args.name}.v',
        'gds': args.gds or views / f'{args.name}.gds',
        'sdc func': args.sdc or views / f'{args.name}_func.sdc',
        'sdc shift': views / f'{args.name}_shift.sdc',
    }
    liberty = {corner: views / f'{args.name}_{corner}.lib' for corner in CORNERS}
    for item in args.liberty:
        corner, _, path = item.partition('=')
        if corner not in liberty or not path:
            raise Failure(f'--liberty {item}: give one of {", ".join(CORNERS)} and a file')
        liberty[corner] = path
    spef = {corner: views / f'{args.name}_{corner}.spef' for corner in CORNERS}
    grade_liberty = {}
    for item in args.grade_liberty:
        corner, _, path = item.partition('=')
        if corner not in CORNERS or not path:
            raise Failure(f'--grade-liberty {item}: give one of {", ".join(CORNERS)} and a file')
        grade_liberty[corner] = path
    cells = {}
    for item in args.cells:
        corner, _, path = item.partition('=')
        if corner not in CORNERS or not path:
            raise Failure(f'--cells {item}: give one of {", ".join(CORNERS)} and a file')
        cells.setdefault(corner, []).append(path)

    top, rtl_ports = read_rtl_ports(args.design)
    units, die, def_pins = read_def_pins(args.def_path)
    def_signals = {name: DIRECTIONS[pin['direction']] for name, pin in def_pins.items()
                   if pin['use'] not in SUPPLY_PINS.values()}
    compare_ports(findings, 'def pins', def_signals, rtl_ports, 'the RTL')

    steps = [
        ('lef', lambda: check_lef(findings, read_lef(paths['lef']), top, die, def_pins, rtl_ports)),
        ('netlist', lambda: compare_ports(findings, 'netlist ports', read_netlist_ports(paths['netlist'], top),
                                          rtl_ports, 'the RTL')),
        ('gds', lambda: check_gds(findings, paths['gds'], top, die, units)),
        ('sdc func', lambda: check_sdc(findings, paths['sdc func'], 'func', read_design_periods(args.design))),
        ('sdc func against sign-off', lambda: check_sdc_signoff(findings, paths['sdc func'], args.signoff)),
        ('sdc shift', lambda: check_sdc(findings, paths['sdc shift'], 'shift', None)),
        ('scan chains', lambda: check_scan_chains(findings, views / 'scan_chains.txt', args.def_path)),
    ]
    for corner in CORNERS:
        steps.append((f'spef {corner}', lambda corner=corner: check_spef(findings, spef[corner], corner, top,
                                                                         rtl_ports)))

    arrivals = {}
    periods = {}
    for corner in CORNERS:
        def liberty_step(corner=corner):
            library, voltage, temperature, periods[corner] = read_liberty_header(liberty[corner])
            findings.check(f'liberty {corner} corner', (voltage, temperature) == CONDITIONS[corner],
                           f'{library}, {voltage:g} V, {temperature:g} C')
            pins, arrivals[corner] = time_liberty(args.sta, liberty[corner], top, rtl_ports, Path(args.work), corner)
            compare_ports(findings, f'liberty {corner} ports', pins, rtl_ports, 'the RTL')
        steps.append((f'liberty {corner}', liberty_step))
        if corner in grade_liberty:
            steps.append((f'liberty {corner} at this grade',
                          lambda corner=corner: check_grade_model(findings, corner, liberty[corner],
                                                                  grade_liberty[corner])))

    # Sign-off's port slacks of the three corners are timed side by side
    outputs = {port for port, direction in rtl_ports.items() if direction == 'output'}
    timings = {}
    pool = ThreadPoolExecutor(max_workers=len(CORNERS))
    for corner in CORNERS:
        if args.signoff and corner in cells:
            folder = Path(args.signoff) / 'timing' / 'func' / SIGNOFF_CORNERS[corner]
            try:
                references, facts = read_signoff_corner(folder)
                facts = {key: slack for key, slack in facts.items() if key[0] in rtl_ports}
                changes, undriven = environment(folder / 'effective.sdc', args.driver, args.driver_slew,
                                                args.clock_slew, args.load)
            except (Failure, OSError) as failure:
                timings[corner] = failure
                continue
            timings[corner] = (references, changes, undriven,
                               pool.submit(time_signoff_ports, args.sta, cells[corner], args.signoff, corner, top,
                                           outputs, changes, undriven, Path(args.work) / 'signoff', facts))

    table = []
    for corner in CORNERS:
        def signoff_step(corner=corner):
            if not args.signoff:
                raise Failure('no sign-off run given (--signoff), so the model is not compared with it')
            if corner not in cells:
                raise Failure(f'no cell Liberty given for the {corner} corner (--cells)')
            if isinstance(timings[corner], Exception):
                raise timings[corner]
            references, changes, undriven, timing = timings[corner]
            signoff, arrivals = timing.result()
            if changes:
                missing = sorted(set(references) - set(arrivals))
                if missing:
                    raise Failure(f'no clock arrival of {missing[0]} measured under the changed drivers and loads')
                references = {clock: arrivals[clock] for clock in references}
            folder = Path(args.signoff) / 'timing' / 'func' / SIGNOFF_CORNERS[corner]
            model = time_model_ports(args.sta, cells[corner], liberty[corner], top, rtl_ports,
                                     folder / 'effective.sdc', references, changes, undriven, Path(args.work), corner)
            compare_port_timing(findings, table, corner, model, signoff, rtl_ports)
        steps.append((f'model {corner} against sign-off', signoff_step))

    for name, step in steps:
        try:
            step()
        except (Failure, OSError) as failure:
            findings.check(name, False, str(failure))

    # Clock-to-output and the least period fall from slow through typical to
    # fast on every clock
    for clock in CLOCKS:
        times = [periods.get(corner, {}).get(clock) for corner in CORNERS]
        findings.check(f'minimum period {clock}', None not in times and times[0] > times[1] > times[2],
                       'slow / typical / fast: '
                       + ' / '.join('none' if time is None else f'{time:.3f}' for time in times) + ' ns')
        for side, label in (('max', 'latest'), ('min', 'earliest')):
            times = [arrivals.get(corner, {}).get((clock, side)) for corner in CORNERS]
            ordered = None not in times and times[0] > times[1] > times[2]
            findings.check(f'clock-to-output {clock} {side}', ordered,
                           f'{label} output after {clock}, slow / typical / fast: '
                           + ' / '.join('none' if time is None else f'{time:.3f}' for time in times) + ' ns')
    pool.shutdown()
    return findings, table


def main():
    parser = argparse.ArgumentParser(description='Hand-off views against the layout and the RTL.')
    parser.add_argument('--design', required=True,
                        help='design description of the grade, for the RTL top, its files and the clock periods')
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF')
    parser.add_argument('--views', required=True, help='folder of the views')
    parser.add_argument('--name', default='carrier_router', help='file name stem of the views')
    parser.add_argument('--lef', help='LEF in place of the one in the folder')
    parser.add_argument('--netlist', help='netlist in place of the one in the folder')
    parser.add_argument('--gds', help='GDS in place of the one in the folder')
    parser.add_argument('--sdc', help='func SDC in place of the one in the folder')
    parser.add_argument('--liberty', action='append', default=[], metavar='CORNER=FILE',
                        help='Liberty of one corner in place of the one in the folder')
    parser.add_argument('--grade-liberty', action='append', default=[], metavar='CORNER=FILE',
                        help='model of one corner written from this grade\'s func constraints, which must equal '
                             'the one handed over')
    parser.add_argument('--cells', action='append', default=[], metavar='CORNER=FILE',
                        help='a Liberty file of one corner (cells and macros), for sign-off\'s port timing and the '
                             'drivers of the model\'s; give each file of each corner')
    parser.add_argument('--signoff', help='folder of the grade\'s sign-off run on the same layout, to compare '
                                           'the func SDC and the models with')
    parser.add_argument('--driver', metavar='CELL/PIN',
                        help="driving cell of every input but the clocks, in place of sign-off's, in both timings")
    parser.add_argument('--driver-slew', type=float, metavar='NS', help="input edge of those drivers, in place of 0")
    parser.add_argument('--clock-slew', type=float, metavar='NS',
                        help="edge at each clock port, in place of sign-off's clock driver")
    parser.add_argument('--load', type=float, metavar='FF', help="load on every output, in place of sign-off's")
    parser.add_argument('--sta', default='sta', help='OpenSTA executable')
    parser.add_argument('--work', required=True, help='folder for the timing harness and its logs')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        findings, table = check_views(args)
    except Failure as failure:
        findings, table = Findings(), []
        findings.check('inputs', False, str(failure))
    verdict = 'FAIL' if findings.failed else 'PASS'
    summary = f'{verdict}: {len(findings.lines) - findings.failed} passed, {findings.failed} failed'
    ports = []
    if table:
        ports = ['', 'Slack of every port, model against sign-off (pessimism is sign-off less the model)', '',
                 f'{"corner":8s} {"group":15s} {"port":16s} {"check":6s} {"model ns":>10s}{"sign-off":>10s}'
                 f'{"pess. ps":>10s}  result'] + table
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text('\n'.join(findings.lines + ports + ['', summary]) + '\n')
    print('\n'.join(findings.lines + ['', f'per-port table in {args.report}', summary]))
    return 1 if findings.failed else 0


if __name__ == '__main__':
    sys.exit(main())
