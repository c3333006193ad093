#!/usr/bin/env python3
# ============================================================================
# approved_list.py : approved cell list and netlist audit
# ============================================================================

import argparse
import fnmatch
import itertools
import json
import re
import sys
from pathlib import Path

CLOCK_FORBIDDEN_DRIVE = 1


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<open>\{) | (?P<close>\}) | (?P<lparen>\() | (?P<rparen>\))
  | (?P<colon>:) | (?P<semicolon>;) | (?P<comma>,)
  | (?P<word>[^\s{}();:,"]+)
  | (?P<space>\s+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"liberty: unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ('comment', 'continuation', 'space'):
            continue
        value = match.group(kind)
        if kind == 'string':
            value = value[1:-1]
        yield kind, value


def read_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == 'close':
            stack.pop()
            index += 1
            continue
        if kind != 'word':
            raise SystemExit(f"liberty: unexpected '{value}' in {path}")
        name = value
        following = stream[index + 1][0]
        if following == 'colon':
            # simple attribute: name : value ;
            end = index + 2
            parts = []
            while stream[end][0] != 'semicolon':
                parts.append(stream[end][1])
                end += 1
            stack[-1].attributes[name] = ' '.join(parts)
            index = end + 1
        elif following == 'lparen':
            end = index + 2
            args = []
            while stream[end][0] != 'rparen':
                if stream[end][0] != 'comma':
                    args.append(stream[end][1])
                end += 1
            end += 1
            if end < len(stream) and stream[end][0] == 'open':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                # complex attribute: name (values) ;
                stack[-1].attributes.setdefault(name, args)
                index = end + 1 if end < len(stream) and stream[end][0] == 'semicolon' else end
        else:
            raise SystemExit(f"liberty: attribute '{name}' without value in {path}")
    if len(stack) != 1:
        raise SystemExit(f"liberty: unbalanced braces in {path}")
    libraries = root.children('library')
    if len(libraries) != 1:
        raise SystemExit(f"liberty: expected one library in {path}")
    return libraries[0]


# ============================================================================
# Boolean functions
# ============================================================================

def parse_function(text):
    """Liberty function syntax to a callable over a dict of input values."""
    text = text.strip()
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()&*|+^]|[01]", text)
    if ''.join(items) != re.sub(r'\s+', '', text):
        raise ValueError(f"function '{text}' has unknown symbols")
    # whitespace between operands is an AND
    joined = []
    for item in items:
        if joined and (item[0].isalnum() or item in '(!01' or item[0] == '_') \
                and (joined[-1][0].isalnum() or joined[-1] in ")'01" or joined[-1][0] == '_'):
            joined.append('&')
        joined.append(item)
    position = 0

    def peek():
        return joined[position] if position < len(joined) else None

    def take():
        nonlocal position
        position += 1
        return joined[position - 1]

    def expression():
        node = term()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, term())
        return node

    def term():
        node = xor_term()
        while peek() in ('&', '*'):
            take()
            node = ('and', node, xor_term())
        return node

    def xor_term():
        node = factor()
        while peek() == '^':
            take()
            node = ('xor', node, factor())
        return node

    def factor():
        item = take()
        if item == '!':
            node = ('not', factor())
        elif item == '(':
            node = expression()
            if take() != ')':
                raise ValueError(f"function '{text}' has unbalanced parentheses")
        elif item in ('0', '1'):
            node = ('const', int(item))
        else:
            node = ('var', item)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = expression()
    if position != len(joined):
        raise ValueError(f"function '{text}' not fully read")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    return {bits: evaluate(tree, dict(zip(inputs, bits)))
            for bits in itertools.product((0, 1), repeat=len(inputs))}


def depends_on(table, inputs, index):
    return any(table[bits] != table[bits[:index] + (1 - bits[index],) + bits[index + 1:]]
               for bits in table if bits[index] == 0)


def negative_unate(table, index):
    return all(table[bits] >= table[bits[:index] + (1,) + bits[index + 1:]]
               for bits in table if bits[index] == 0)


def is_four_to_one_mux(table, inputs):
    if len(inputs) != 6:
        return False
    for selects in itertools.combinations(range(6), 2):
        data = [index for index in range(6) if index not in selects]
        chosen = set()
        for select_bits in itertools.product((0, 1), repeat=2):
            rows = [bits for bits in table
                    if tuple(bits[index] for index in selects) == select_bits]
            passed = [index for index in data if all(table[bits] == bits[index] for bits in rows)]
            if len(passed) != 1:
                break
            chosen.add(passed[0])
        else:
            if len(chosen) == 4:
                return True
    return False


# ============================================================================
# Cell classes
# ============================================================================

def drive_strength(name):
    match = re.search(r'_(\d+)$', name)
    return int(match.group(1)) if match else None


def first_delay(pin):
    for timing in pin.children('timing'):
        for table in timing.children('cell_rise'):
            values = table.attributes.get('values')
            if values:
                return float(values[0].split(',')[0])
    return None


def describe_cells(library):
    cells = {}
    for cell in library.children('cell'):
        name = cell.args[0]
        pins = cell.children('pin')
        inputs = [pin.args[0] for pin in pins if pin.attributes.get('direction') == 'input']
        outputs = [pin for pin in pins if pin.attributes.get('direction') == 'output']
        sequential = bool(cell.children('ff') or cell.children('latch') or cell.children('statetable'))
        entry = {
            'area': float(cell.attributes.get('area', 0.0)),
            'inputs': inputs,
            'outputs': [pin.args[0] for pin in outputs],
            'kind': 'other',
            'drive': drive_strength(name),
        }
        if 'clock_gating_integrated_cell' in cell.attributes:
            entry['kind'] = 'clock_gate'
            entry['clock_pin'] = next(pin.args[0] for pin in pins
                                      if pin.attributes.get('clock_gate_clock_pin') == 'true')
        elif cell.children('ff'):
            entry['kind'] = 'flop'
        elif cell.children('latch'):
            entry['kind'] = 'latch'
        elif not sequential and len(outputs) == 1 and 'function' in outputs[0].attributes and inputs:
            tree = parse_function(outputs[0].attributes['function'])
            table = truth_table(tree, inputs)
            used = [index for index in range(len(inputs)) if depends_on(table, inputs, index)]
            if len(inputs) == 1 and used:
                entry['kind'] = 'buffer' if table[(1,)] == 1 else 'inverter'
                entry['delay_ns'] = first_delay(outputs[0])
            elif len(inputs) == 4 and len(used) == 4 and all(negative_unate(table, i) for i in range(4)):
                entry['kind'] = 'four_input_inverting'
            elif is_four_to_one_mux(table, inputs):
                entry['kind'] = 'four_to_one_mux'
            else:
                entry['kind'] = 'logic'
        cells[name] = entry
    return cells


def exclusions(cells):
    excluded = {}
    for name, cell in sorted(cells.items()):
        if cell['kind'] == 'four_input_inverting':
            excluded[name] = 'four-input NAND, NOR, AOI or OAI'
        elif cell['kind'] == 'four_to_one_mux':
            excluded[name] = 'four-input mux'
    delay_cells = {name: cell for name, cell in cells.items()
                   if cell['kind'] == 'buffer' and 'dly' in name}
    if delay_cells:
        shortest = min(delay_cells, key=lambda name: delay_cells[name]['delay_ns'])
        for name in sorted(delay_cells):
            if name != shortest:
                excluded[name] = f'delay cell longer than {shortest}'
    return excluded


def clock_buffers(cells, excluded):
    return sorted((name for name, cell in cells.items()
                   if cell['kind'] == 'buffer' and 'dly' not in name
                   and name not in excluded and cell['drive'] != CLOCK_FORBIDDEN_DRIVE),
                  key=lambda name: (cells[name]['drive'] or 0, name))


def clock_forbidden(cells):
    return sorted(name for name, cell in cells.items()
                  if cell['kind'] in ('buffer', 'inverter') and cell['drive'] == CLOCK_FORBIDDEN_DRIVE)


# ============================================================================
# List
# ============================================================================

def write_list(arguments):
    library = read_liberty(arguments.liberty)
    cells = describe_cells(library)
    if not cells:
        raise SystemExit(f"no cells in {arguments.liberty}")
    excluded = exclusions(cells)
    approved = sorted(name for name in cells if name not in excluded)
    buffers = clock_buffers(cells, excluded)
    forbidden = clock_forbidden(cells)

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    header = f"generated by scripts/approved_list.py from {arguments.liberty}"
    (folder / 'approved.txt').write_text(f"# {header}\n" + ''.join(f"{name}\n" for name in approved))
    (folder / 'excluded.txt').write_text(
        f"# {header}\n" + ''.join(f"{name:28s} {reason}\n" for name, reason in excluded.items()))
    (folder / 'dont_use.txt').write_text(f"# {header}\n" + ''.join(f"{name}\n" for name in excluded))
    (folder / 'clock_buffers.txt').write_text(f"# {header}\n" + ''.join(f"{name}\n" for name in buffers))
    (folder / 'cells.mk').write_text(
        f"# {header}\n"
        f"APPROVED_DONT_USE      := {' '.join(excluded)}\n"
        f"APPROVED_CLOCK_BUFFERS := {' '.join(buffers)}\n"
        f"CLOCK_FORBIDDEN_CELLS  := {' '.join(forbidden)}\n")
    (folder / 'cells.json').write_text(json.dumps({
        'generated_by': header,
        'liberty': str(arguments.liberty),
        'excluded': excluded,
        'clock_buffers': buffers,
        'clock_forbidden': forbidden,
        'cells': cells,
    }, indent=1) + '\n')

    print(f"{len(cells)} cells in {arguments.liberty}")
    for name, reason in excluded.items():
        print(f"  excluded  {name:28s} {reason}")
    print(f"{len(approved)} approved, clock buffers: {' '.join(buffers)}")


# ============================================================================
# Netlist readers
# ============================================================================

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.DOTALL)
    return re.sub(r'//[^\n]*', ' ', text)


IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
CONNECTION = re.compile(r'\.(' + IDENTIFIER + r')\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.DOTALL)
DECLARATION = re.compile(r'^(input|output|inout|wire|tri|supply0|supply1|reg)\b')


def net_name(expression):
    expression = expression.strip()
    if expression.startswith('\\'):
        return expression.split()[0] + (expression.split()[1] if len(expression.split()) > 1 else '')
    return re.sub(r'\s+', '', expression)


def read_verilog(path):
    text = strip_comments(Path(path).read_text())
    modules = re.findall(r'\bmodule\s+(' + IDENTIFIER + r')(.*?)\bendmodule\b', text, flags=re.DOTALL)
    if not modules:
        raise SystemExit(f"{path}: no module found")
    if len(modules) > 1:
        names = ', '.join(name for name, _ in modules)
        raise SystemExit(f"{path}: {len(modules)} modules ({names}); the audit reads flat netlists only")
    name, body = modules[0]
    instances = {}
    aliases = []
    statements = [statement.strip() for statement in body.split(';')]
    # the first statement is the port list
    for statement in statements[1:]:
        if not statement or DECLARATION.match(statement):
            continue
        if statement.startswith('assign'):
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, flags=re.DOTALL)
            if not match:
                raise SystemExit(f"{path}: unread statement '{statement[:80]}'")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r'(' + IDENTIFIER + r')\s+(?:#\s*\(.*?\)\s*)?(' + IDENTIFIER + r')\s*\((.*)\)$',
                         statement, flags=re.DOTALL)
        if not match:
            raise SystemExit(f"{path}: unread statement '{statement[:80]}'")
        master, instance, pins = match.groups()
        connections = {}
        for pin, expression in CONNECTION.findall(pins.strip()):
            connections[pin] = net_name(expression) if expression else None
        instances[instance] = (master, connections)
    return instances, aliases


def read_def(path):
    text = Path(path).read_text()
    instances = {}
    components = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, flags=re.DOTALL | re.MULTILINE)
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for record in components.group(1).split(';'):
        record = record.strip()
        if not record:
            continue
        fields = record.split()
        if fields[0] != '-' or len(fields) < 3:
            raise SystemExit(f"{path}: unread component '{record[:80]}'")
        instances[fields[1]] = (fields[2], {})
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, flags=re.DOTALL | re.MULTILINE)
    if nets:
        for record in re.split(r';\s*\n', nets.group(1)):
            record = record.strip()
            if not record:
                continue
            match = re.match(r'-\s+(\S+)(.*)$', record, flags=re.DOTALL)
            if not match:
                raise SystemExit(f"{path}: unread net '{record[:80]}'")
            name = match.group(1)
            for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2)):
                if instance == 'PIN':
                    continue
                if instance not in instances:
                    raise SystemExit(f"{path}: net {name} names unknown instance {instance}")
                instances[instance][1][pin] = name
    return instances, []


# ============================================================================
# Audit
# ============================================================================

def clock_nets(instances, aliases, cells, ports):
    loads = {}
    for instance, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net is not None:
                loads.setdefault(net, []).append((instance, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append(('=', left))
    seen = set()
    front = [port for port in ports]
    found = []
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == '=':
                front.append(pin)
                continue
            master, connections = instances[instance]
            cell = cells.get(master)
            if cell is None:
                continue
            passes = (cell['kind'] in ('buffer', 'inverter') and pin in cell['inputs']) or \
                     (cell['kind'] == 'clock_gate' and pin == cell.get('clock_pin'))
            if not passes:
                continue
            found.append((instance, master))
            for output in cell['outputs']:
                if connections.get(output):
                    front.append(connections[output])
    return seen, found


def audit(arguments):
    listing = json.loads(Path(arguments.cells, 'cells.json').read_text())
    cells = listing['cells']
    excluded = listing['excluded']
    forbidden = set(listing['clock_forbidden'])
    path = Path(arguments.netlist)
    if path.suffix == '.def':
        instances, aliases = read_def(path)
    else:
        instances, aliases = read_verilog(path)
    if not instances:
        raise SystemExit(f"{path}: no instances")

    violations = []
    usage = {}
    macros = {}
    for instance, (master, _) in sorted(instances.items()):
        usage[master] = usage.get(master, 0) + 1
        if master in excluded:
            violations.append(f"excluded   {instance} {master} ({excluded[master]})")
        elif master not in cells:
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macro):
                macros[master] = macros.get(master, 0) + 1
            else:
                violations.append(f"unknown    {instance} {master} (neither a kit cell nor a listed macro)")

    nets, tree_cells = clock_nets(instances, aliases, cells, arguments.clock)
    for instance, master in tree_cells:
        if master in forbidden:
            violations.append(f"clock      {instance} {master} (drive-1 buffer or inverter on a clock net)")

    lines = [
        f"netlist        {path}",
        f"cell list      {listing['generated_by']}",
        f"instances      {len(instances)}",
        f"macros         {sum(macros.values())} ({', '.join(f'{m} x{n}' for m, n in sorted(macros.items()))})",
        f"clock nets     {len(nets)} from {' '.join(arguments.clock)}",
        f"clock cells    {len(tree_cells)} buffers, inverters and gates",
        f"violations     {len(violations)}",
        "",
        "masters used:",
    ]
    lines += [f"  {master:36s} {count:7d}" for master, count in sorted(usage.items())]
    if violations:
        lines += ["", "violations:"] + [f"  {line}" for line in violations]
    lines.append("")
    lines.append("AUDIT FAIL" if violations else "AUDIT PASS")
    report = '\n'.join(lines) + '\n'
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(report)
    print(f"{path}: {len(instances)} instances, {len(violations)} violations"
          + (f" (report {arguments.report})" if arguments.report else ''))
    for line in violations[:20]:
        print(f"  {line}")
    return 1 if violations else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Approved cell list and netlist audit.')
    commands = parser.add_subparsers(dest='command', required=True)

    listing = commands.add_parser('list', help='write the list from a Liberty file')
    listing.add_argument('--liberty', required=True)
    listing.add_argument('--out', required=True, help='folder for the list files')

    checking = commands.add_parser('audit', help='audit a Verilog or DEF netlist')
    checking.add_argument('--cells', required=True, help='folder written by list')
    checking.add_argument('--netlist', required=True)
    checking.add_argument('--report')
    checking.add_argument('--clock', action='append', default=None, help='clock port (repeatable)')
    checking.add_argument('--macro', action='append', default=None, help='macro master pattern (repeatable)')

    arguments = parser.parse_args()
    if arguments.command == 'list':
        write_list(arguments)
        return 0
    arguments.clock = arguments.clock or ['clk', 'pclk']
    arguments.macro = arguments.macro or ['RM_IHPSG13_*']
    return audit(arguments)


if __name__ == '__main__':
    sys.exit(main())
