#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order against a layout netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from checkout_path import shown

SCAN_FLOP = re.compile(r'^sg13g2_sdf')
NEGATIVE_LATCH = re.compile(r'^sg13g2_dll')
POSITIVE_LATCH = re.compile(r'^sg13g2_dlh')
BUFFER = re.compile(r'^sg13g2_(buf|dlygate)\w*$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
CLOCK_GATE = re.compile(r'^sg13g2_(s?lgcp)_\d+$')

KINDS = ('flop', 'latch')
CLOCKS = ('clk', 'pclk')
ENABLE_PORT = 'scan_en'
PRINT_LIMIT = 20


class Failure(Exception):
    pass


# ============================================================================
# Chain order file
# ============================================================================

def read_order(path):
    if not Path(path).is_file():
        raise Failure(f'missing chain order file {path}')
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f'{path}:{number}: unreadable line: {line}')
        chain, position, clock, kind, instance = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
        if clock not in CLOCKS or kind not in KINDS:
            raise Failure(f'{path}:{number}: unknown clock or kind: {line}')
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise Failure(f'{path}:{number}: chain {chain} position {position} follows position {len(elements) - 1}')
        elements.append({'clock': clock, 'kind': kind, 'instance': instance})
    if not chains:
        raise Failure(f'{path}: no chain')
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f'{path}: chains {sorted(chains)} are not numbered from 0')
    return [chains[chain] for chain in range(len(chains))]


# A negative-level lockup latch on the clock of the flop ahead of it is open
# while that clock is low, so it passes the bit on within the same cycle.
def shift_cycles(elements):
    return sum(1 for element in elements if element['kind'] == 'flop')


# ============================================================================
# Cell models
# ============================================================================

def read_directions(paths):
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f'missing cell model {path}')
        text = strip_comments(Path(path).read_text(errors='replace'))
        for name, body in re.findall(r'\bmodule\s+(\w+)\b(.*?)\bendmodule\b', text, flags=re.DOTALL):
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(r'\b(input|output|inout)\b\s*(?:\[[^\]]*\])?\s*([^;]*);', body):
                for pin in names.split(','):
                    pin = pin.strip()
                    if re.fullmatch(r'\w+', pin):
                        pins[pin] = direction
    if not directions:
        raise Failure('no cell models read')
    return directions


def strip_comments(text):
    return re.sub(r'/\*.*?\*/|//[^\n]*', ' ', text, flags=re.DOTALL)


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith('\\') else token


class Netlist:
    def __init__(self, path, directions):
        if not Path(path).is_file():
            raise Failure(f'missing netlist {path}')
        self.path = path
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(list(tokens(strip_comments(Path(path).read_text(errors='replace')))))
        self.index()

    # A net reference is a name, a bit of a name, a constant or a
    # concatenation of those; each becomes a list of bit names.
    def expression(self, items, at):
        if items[at] == '{':
            bits = []
            at += 1
            while items[at] != '}':
                part, at = self.expression(items, at)
                bits.extend(part)
                if items[at] == ',':
                    at += 1
            return bits, at + 1
        name = items[at]
        at += 1
        if re.match(r"\d*'", name) or name.isdigit():
            return [None], at
        if at < len(items) and items[at] == '[':
            close = items.index(']', at)
            select = ''.join(items[at + 1:close])
            at = close + 1
            if ':' in select:
                high, low = (int(value) for value in select.split(':'))
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)], at
            return [f'{name}[{select}]'], at
        if name in self.ports and self.ports[name]['width'] > 1:
            port = self.ports[name]
            return [f'{name}[{bit}]' for bit in range(port['high'], port['low'] - 1, -1)], at
        return [name], at

    def parse(self, items):
        modules = [at for at, item in enumerate(items) if item == 'module']
        if len(modules) != 1:
            raise Failure(f'{self.path}: {len(modules)} modules, a flat netlist has one')
        at = modules[0] + 1
        self.top = items[at]
        at = items.index(';', at) + 1
        while at < len(items) and items[at] != 'endmodule':
            word = items[at]
            end = items.index(';', at)
            if word in ('input', 'output', 'inout'):
                high = low = 0
                names = items[at + 1:end]
                if names and names[0] == '[':
                    close = names.index(']')
                    high, low = (int(value) for value in ''.join(names[1:close]).split(':'))
                    names = names[close + 1:]
                for name in names:
                    if name != ',':
                        self.ports[name] = {'direction': word, 'high': high, 'low': low,
                                            'width': abs(high - low) + 1}
            elif word == 'assign':
                left, next_at = self.expression(items, at + 1)
                right, _ = self.expression(items, next_at + 1)
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.alias[target] = source
            elif word not in ('wire', 'supply0', 'supply1', 'tri'):
                self.instance(items, at, end)
            at = end + 1

    def instance(self, items, at, end):
        master, name = items[at], items[at + 1]
        if items[at + 2] != '(':
            raise Failure(f'{self.path}: unreadable statement at {master} {name}')
        pins = {}
        cursor = at + 3
        while cursor < end and items[cursor] != ')':
            if items[cursor] == ',':
                cursor += 1
                continue
            if items[cursor] != '.':
                raise Failure(f'{self.path}: {name} connects by position, which this reader does not take')
            pin = items[cursor + 1]
            cursor += 3
            if items[cursor] == ')':
                pins[pin] = []
                cursor += 1
                continue
            bits, cursor = self.expression(items, cursor)
            if items[cursor] != ')':
                raise Failure(f'{self.path}: unreadable connection {name}.{pin}')
            pins[pin] = bits
            cursor += 1
        self.instances[name.replace('\\', '')] = {'master': master, 'pins': pins}

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self):
        self.loads = {}
        self.drivers = {}
        for name, instance in self.instances.items():
            model = self.directions.get(instance['master'])
            if model is None:
                raise Failure(f'{self.path}: no model gives the pins of {instance["master"]} ({name})')
            for pin, bits in instance['pins'].items():
                direction = model.get(pin)
                if direction is None:
                    raise Failure(f'{self.path}: {instance["master"]} has no pin {pin} ({name})')
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.root(bit)
                    if direction == 'output':
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port, shape in self.ports.items():
            if shape['width'] == 1:
                self.port_of[self.root(port)] = port
            else:
                for bit in range(min(shape['low'], shape['high']), max(shape['low'], shape['high']) + 1):
                    self.port_of[self.root(f'{port}[{bit}]')] = f'{port}[{bit}]'

    def net(self, name, pin):
        bits = self.instances[name]['pins'].get(pin) or [None]
        return self.root(bits[0]) if bits[0] is not None else None

    def width(self, port):
        return self.ports[port]['width'] if port in self.ports else 0


# ============================================================================
# Tracing
# ============================================================================

def buffer_pins(master):
    if BUFFER.match(master):
        return 'A', 'X', 0
    if INVERTER.match(master):
        return 'A', 'Y', 1
    return None


# Every scan flop, latch or scan_out port that a net reaches through buffers
# and inverters, with the number of inversions on the way
def reached(netlist, start):
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        port = netlist.port_of.get(net)
        if port is not None and port.startswith('scan_out['):
            found.append(('port', port, parity))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name]['master']
            passing = buffer_pins(master)
            if SCAN_FLOP.match(master) and pin == 'SCD':
                found.append(('flop', name, parity))
            elif (NEGATIVE_LATCH.match(master) or POSITIVE_LATCH.match(master)) and pin == 'D':
                found.append(('latch', name, parity))
            elif passing and pin == passing[0]:
                stack.append((netlist.net(name, passing[1]), parity ^ passing[2]))
    return found


# The input port that drives a net through buffers, inverters and clock
# gates, with the number of inversions on the way
def source_port(netlist, net, memo):
    visited = []
    parity = 0
    port = None
    while net is not None:
        if net in memo:
            port, tail = memo[net]
            parity ^= tail
            break
        visited.append((net, parity))
        name = netlist.port_of.get(net)
        if name is not None and netlist.ports[name.split('[')[0]]['direction'] == 'input':
            port = name
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        master = netlist.instances[driver[0]]['master']
        passing = buffer_pins(master)
        if passing and driver[1] == passing[1]:
            parity ^= passing[2]
            net = netlist.net(driver[0], passing[0])
        elif CLOCK_GATE.match(master) and driver[1] == 'GCLK':
            net = netlist.net(driver[0], 'CLK')
        else:
            break
    for step, step_parity in visited:
        memo[step] = (port, parity ^ step_parity)
    return port, parity


def check_chains(netlist, order, problems):
    counts = {'scan_in': netlist.width('scan_in'), 'scan_out': netlist.width('scan_out')}
    for port, count in counts.items():
        if count != len(order):
            problems.append(f'the netlist has {count} {port} ports and the order file {len(order)} chains')
    if problems:
        return []

    clock_memo = {}
    enable_memo = {}
    summary = []
    chained = set()
    for chain, elements in enumerate(order):
        net = netlist.root(f'scan_in[{chain}]')
        previous = f'scan_in[{chain}]'
        for position, element in enumerate(elements + [{'kind': 'port', 'instance': f'scan_out[{chain}]'}]):
            found = reached(netlist, net)
            expected = (element['kind'], element['instance'])
            if len(found) != 1:
                names = ' '.join(f'{kind} {name}' for kind, name, _ in found[:4]) or 'nothing'
                problems.append(f'chain {chain} position {position}: {previous} reaches {names}, '
                                f'the order file has {expected[0]} {expected[1]}')
                break
            kind, name, parity = found[0]
            if (kind, name) != expected:
                problems.append(f'chain {chain} position {position}: {previous} reaches {kind} {name}, '
                                f'the order file has {expected[0]} {expected[1]}')
                break
            if parity:
                problems.append(f'chain {chain} position {position}: the link from {previous} inverts')
            if kind == 'port':
                break

            instance = netlist.instances[name]
            if kind == 'flop':
                clock, clock_parity = source_port(netlist, netlist.net(name, 'CLK'), clock_memo)
                enable, enable_parity = source_port(netlist, netlist.net(name, 'SCE'), enable_memo)
                if clock != element['clock'] or clock_parity:
                    problems.append(f'chain {chain} position {position}: {name} is clocked from '
                                    f'{clock or "no port"}, the order file has {element["clock"]}')
                if enable != ENABLE_PORT or enable_parity:
                    problems.append(f'chain {chain} position {position}: {name} takes SCE from '
                                    f'{enable or "no port"}, not {ENABLE_PORT}')
                net = netlist.net(name, 'Q')
            else:
                if not NEGATIVE_LATCH.match(instance['master']):
                    problems.append(f'chain {chain} position {position}: lockup {name} ({instance["master"]}) '
                                    f'is not a negative-level latch, so the shift cycles are not known')
                    break
                clock, clock_parity = source_port(netlist, netlist.net(name, 'GATE_N'), clock_memo)
                ahead = elements[position - 1]['clock'] if position else None
                if clock != ahead or clock_parity or clock != element['clock']:
                    problems.append(f'chain {chain} position {position}: lockup {name} opens on '
                                    f'{clock or "no port"}, the flop ahead of it is on {ahead}')
                reset = netlist.net(name, 'RESET_B')
                reset_driver = netlist.drivers.get(reset)
                if reset_driver is None or not netlist.instances[reset_driver[0]]['master'].startswith('sg13g2_tiehi'):
                    problems.append(f'chain {chain} position {position}: lockup {name} has RESET_B not tied high')
                net = netlist.net(name, 'Q')
            chained.add(name)
            previous = name
        summary.append((chain, shift_cycles(elements), len(elements), elements[0]['instance'],
                        elements[-1]['instance']))

    # Only a netlist whose chains all follow the order file can say which
    # flops no chain reaches.
    unchained = [name for name, instance in netlist.instances.items()
                 if SCAN_FLOP.match(instance['master']) and name not in chained]
    if unchained and not problems:
        problems.append(f'{len(unchained)} scan flops are on no chain of the order file, such as {unchained[0]}')
    return summary


# ============================================================================
# Command line
# ============================================================================

def write_plusargs(order, path):
    lines = [f'+chains={len(order)}']
    lines += [f'+chain{chain}_length={shift_cycles(elements)}' for chain, elements in enumerate(order)]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Scan chain order against a layout netlist.')
    commands = parser.add_subparsers(dest='command', required=True)
    plusargs = commands.add_parser('plusargs', help='write the chain lengths for the shift bench')
    plusargs.add_argument('--order', required=True, help='chain order file of the flow')
    plusargs.add_argument('--out', required=True)
    check = commands.add_parser('check', help='trace every chain of a netlist against the order file')
    check.add_argument('--order', required=True, help='chain order file of the flow')
    check.add_argument('--netlist', required=True, help='layout netlist')
    check.add_argument('--model', action='append', required=True, help='Verilog model that gives cell pins')
    check.add_argument('--report')
    arguments = parser.parse_args()

    try:
        order = read_order(arguments.order)
        if arguments.command == 'plusargs':
            write_plusargs(order, arguments.out)
            print(f'{len(order)} chains of {min(map(shift_cycles, order))} to {max(map(shift_cycles, order))} '
                  f'shift cycles written to {arguments.out}')
            return 0
        netlist = Netlist(arguments.netlist, read_directions(arguments.model))
        problems = []
        summary = check_chains(netlist, order, problems)
    except Failure as failure:
        print(f'SCAN CHAIN CHECK FAIL: {failure}')
        return 1

    width = max([len(first) for _, _, _, first, _ in summary] + [5])
    lines = [f'netlist     {shown(arguments.netlist)} (top {netlist.top})', f'order file  {shown(arguments.order)}', '',
             f'{"chain":<6} {"cycles":>6} {"cells":>6}  {"first":<{width}}  last']
    lines += [f'{chain:<6} {cycles:>6} {cells:>6}  {first:<{width}}  {last}'
              for chain, cycles, cells, first, last in summary]
    lines.append('')
    lines += [f'FAIL  {problem}' for problem in problems[:PRINT_LIMIT]]
    if len(problems) > PRINT_LIMIT:
        lines.append(f'FAIL  and {len(problems) - PRINT_LIMIT} more')
    lines.append('SCAN CHAIN CHECK FAIL' if problems else 'SCAN CHAIN CHECK PASS')
    text = '\n'.join(lines) + '\n'
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print(text, end='')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
