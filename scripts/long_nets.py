#!/usr/bin/env python3
# ============================================================================
# long_nets.py : placed wire of long nets by the units they join
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_placement  # noqa: E402
from checkout_path import shown  # noqa: E402

KIND_TITLES = {kind: title for kind, title, _ in
               unit_placement.STREAM_KINDS + unit_placement.PAIR_KINDS + unit_placement.CENTRE_KINDS}


def kind_title(key):
    if key is None:
        return 'unattributed'
    if key == 'port':
        return 'ports'
    kind = key[0]
    title = KIND_TITLES[kind]
    return title.replace(' {p} (streams {a}, {b})', '').replace(' {s}', '').replace(' {a}, {b}', '') \
        .replace(', rest', '').lower()


def far_title(source, target):
    # A unit of the same kind in another stream is named as such
    if target == source:
        return 'own unit'
    title = kind_title(target)
    if isinstance(source, tuple) and isinstance(target, tuple) and source[0] == target[0]:
        return f"{title}, other {'pair' if source[0].endswith('pair') else 'stream'}"
    return title


def point_of(netlist, design, end):
    cell, pin = end
    if cell == 'port':
        port = design['pins'][pin]
        if port['x'] is None:
            return None
        return port['x'], port['y']
    return netlist.center(cell)


def measure(def_path, lefs, length_limit):
    masters = unit_placement.read_lef(lefs)
    design = unit_placement.read_def(def_path)
    units = unit_placement.unit_table(unit_placement.paired(design))
    netlist = unit_placement.Netlist(design, masters)
    classes, named = unit_placement.classify(netlist, units)
    owner, _ = unit_placement.attribute(netlist, classes, named)

    def unit_of(end):
        cell = end[0]
        return 'port' if cell == 'port' else owner[cell]

    total = 0.0
    long_total = 0.0
    long_count = 0
    pairs = defaultdict(lambda: [0, 0.0])
    for name, (drivers, sinks) in netlist.signal_nets.items():
        ends = drivers + sinks
        points = [point for point in (point_of(netlist, design, end) for end in ends) if point is not None]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        total += length
        if length <= length_limit:
            continue
        long_total += length
        long_count += 1
        source_unit = unit_of(drivers[0]) if drivers else None
        source = kind_title(source_unit) if drivers else 'undriven'
        targets = sorted({far_title(source_unit, unit_of(end)) for end in sinks} - {'own unit'}) or ['own unit']
        key = (source, ', '.join(targets))
        pairs[key][0] += 1
        pairs[key][1] += length
    return total, long_total, long_count, pairs


def main():
    parser = argparse.ArgumentParser(description='Half-perimeter wire of long nets by the units they join.')
    parser.add_argument('--def', dest='def_path', required=True, help='placed DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEF, repeated')
    parser.add_argument('--limit', type=float, default=500.0, help='length over which a net is long, um')
    parser.add_argument('--report', required=True, help='report to write')
    parser.add_argument('--rows', type=int, default=20, help='unit pairs listed')
    arguments = parser.parse_args()

    try:
        total, long_total, long_count, pairs = measure(arguments.def_path, arguments.lef, arguments.limit)
    except unit_placement.DefError as error:
        print(f'long_nets: {error}', file=sys.stderr)
        return 1
    if long_count == 0:
        print(f'long_nets: no net over {arguments.limit:.0f} um in {arguments.def_path}', file=sys.stderr)
        return 1

    rows = sorted(pairs.items(), key=lambda item: -item[1][1])
    lines = [f'placed design   {shown(arguments.def_path)}',
             'length          half-perimeter of the pins, cell centres and port positions',
             f'all nets        {total / 1000:.1f} mm',
             f'nets over {arguments.limit:.0f} um {long_count}, {long_total / 1000:.1f} mm',
             '',
             f'{"driver unit":<26} {"far units":<58} {"nets":>6} {"mm":>8}']
    for (source, targets), (count, length) in rows[:arguments.rows]:
        lines.append(f'{source:<26} {targets[:58]:<58} {count:>6} {length / 1000:>8.1f}')
    rest = rows[arguments.rows:]
    if rest:
        lines.append(f'{"other pairs":<26} {len(rest):<58} {sum(row[1][0] for row in rest):>6} '
                     f'{sum(row[1][1] for row in rest) / 1000:>8.1f}')
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:4]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
