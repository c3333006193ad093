#!/usr/bin/env python3
# ============================================================================
# hold_paths.py : worst hold paths with their clock arrivals
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checkout_path import shown  # noqa: E402

NS = 1e9
# The session's worst slack must match sign-off's figure of record
AGREEMENT_NS = 0.001
PATH_FIELDS = ('startpoint', 'endpoint', 'path_group', 'slack', 'data_arrival_time', 'required_time', 'crpr',
               'margin', 'source_path', 'target_clock_path')


class Fail(Exception):
    pass


def instance(point):
    return point['pin'].rsplit('/', 1)[0] if '/' in point['pin'] else point['pin']


def clock_gates(clock_path):
    return [instance(point) for point in clock_path if point['pin'].endswith('/GCLK')]


def read_paths(path):
    try:
        checks = json.loads(Path(path).read_text())['checks']
    except (OSError, ValueError, KeyError) as error:
        raise Fail(f'{path}: no path list ({error})')
    if not checks:
        raise Fail(f'{path}: no path reported')
    for number, check in enumerate(checks, 1):
        missing = [field for field in PATH_FIELDS if field not in check]
        if missing:
            raise Fail(f'{path}: path {number} has no {", ".join(missing)}')
        if not check['target_clock_path']:
            raise Fail(f'{path}: path {number} ({check["endpoint"]}) has no capture clock path')
    return sorted(checks, key=lambda check: check['slack'])


def analyse(check):
    launch_path = check.get('source_clock_path') or []
    capture_path = check['target_clock_path']
    capture = capture_path[-1]['arrival'] * NS
    hold = check['margin'] * NS
    crpr = check['crpr'] * NS
    required = check['required_time'] * NS
    uncertainty = required - capture - hold - crpr
    path = {'start': check['startpoint'], 'end': check['endpoint'], 'group': check['path_group'],
            'slack': check['slack'] * NS, 'capture': capture, 'hold': hold, 'crpr': crpr,
            'uncertainty': uncertainty, 'capture_pin': capture_path[-1]['pin'],
            'capture_gates': clock_gates(capture_path)}

    # A port start has no launch clock path
    if not launch_path:
        path.update(launch=None, skew=None, data=None, launch_pin='-', launch_gates=[], common='-',
                    launch_branch='-', capture_branch='-', cause='input port')
        return path
    launch = launch_path[-1]['arrival'] * NS
    path.update(launch=launch, launch_pin=launch_path[-1]['pin'], launch_gates=clock_gates(launch_path),
                skew=capture - launch, data=check['data_arrival_time'] * NS - launch)

    # Tree branches below the last clock pin that both sides share
    shared = 0
    while (shared < min(len(launch_path), len(capture_path))
           and launch_path[shared]['pin'] == capture_path[shared]['pin']):
        shared += 1
    path['common'] = instance(launch_path[shared - 1]) if shared else '-'
    path['launch_branch'] = instance(launch_path[shared]) if shared < len(launch_path) else '-'
    path['capture_branch'] = instance(capture_path[shared]) if shared < len(capture_path) else '-'

    # The larger share of what the data path must cover names the cause
    if path['skew'] > 0 and path['skew'] >= hold + uncertainty + crpr:
        gated = path['capture_gates'] and path['capture_gates'] != path['launch_gates']
        path['cause'] = 'clock spread, gated branch' if gated else 'clock spread, tree branch'
    else:
        path['cause'] = 'short data path'
    return path


def figure(value):
    return '-' if value is None else f'{value:.4f}'


def gates(names):
    return ' '.join(name.removesuffix('.u_cell') for name in names) or 'ungated'


def section(title, paths):
    lines = ['', f'==== {title}',
             f'{"#":>2}  {"slack":>7}  {"launch":>7}  {"capture":>7}  {"skew":>7}  {"data":>7}  {"hold":>7}  '
             f'{"uncert":>7}  {"crpr":>7}  cause']
    for rank, path in enumerate(paths, 1):
        lines.append(f'{rank:>2}  ' + '  '.join(f'{figure(path[key]):>7}' for key in
                                               ('slack', 'launch', 'capture', 'skew', 'data', 'hold',
                                                'uncertainty', 'crpr')) + f'  {path["cause"]}')
    for rank, path in enumerate(paths, 1):
        lines += ['', f'{rank:>2}  group {path["group"]}',
                  f'    from     {path["start"]}',
                  f'    to       {path["end"]}',
                  f'    launch   {path["launch_pin"]}, {gates(path["launch_gates"])}, branch {path["launch_branch"]}',
                  f'    capture  {path["capture_pin"]}, {gates(path["capture_gates"])}, '
                  f'branch {path["capture_branch"]}',
                  f'    shared   {path["common"]}']
    return lines


def main():
    parser = argparse.ArgumentParser(description='Worst hold paths of a sign-off run with their clock arrivals.')
    parser.add_argument('--paths', required=True, help='JSON paths over all endpoints')
    parser.add_argument('--register-paths', required=True, help='JSON paths over register data pins')
    parser.add_argument('--run', required=True, help='sign-off run folder')
    parser.add_argument('--netlist', required=True, help='final netlist that was timed')
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--count', type=int, required=True, help='paths to list')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    timing = run / 'timing' / arguments.mode / arguments.corner
    key = f'hold_slack_{arguments.mode}_{arguments.corner}_ns'
    try:
        paths = [analyse(check) for check in read_paths(arguments.paths)][:arguments.count]
        registers = [analyse(check) for check in read_paths(arguments.register_paths)][:arguments.count]
        if len(paths) < arguments.count:
            raise Fail(f'{arguments.paths}: {len(paths)} paths, {arguments.count} asked for')
        try:
            signoff = json.loads((run / 'report.json').read_text())['figures'][key]
        except (OSError, ValueError, KeyError) as error:
            raise Fail(f'{shown(run)}/report.json: no figure {key} ({error})')
        header = [f'run          {shown(run)}',
                  f'mode         {arguments.mode}, corner {arguments.corner}',
                  f'constraints  {shown(timing / "effective.sdc")}',
                  f'parasitics   {shown(run / "parasitics" / f"{arguments.corner}.spef")}',
                  f'netlist      {shown(arguments.netlist)}']
    except (Fail, ValueError) as error:
        print(f'FAIL  {error}')
        return 1

    # Sign-off's own figure is the figure of record
    difference = paths[0]['slack'] - signoff
    verdict = 'PASS' if abs(difference) <= AGREEMENT_NS else 'FAIL'
    agreement = (f'{verdict}  worst hold slack {paths[0]["slack"]:.4f} ns, sign-off {key} {signoff:.4f} ns '
                 f'(difference {difference * 1e3:+.2f} ps, limit {AGREEMENT_NS * 1e3:g} ps)')

    lines = header + ['', agreement, '',
                      'Times in ns. Launch and capture are the clock arrivals at the launching and capturing',
                      'clock pins, skew is capture less launch, data is the data arrival less launch, hold is',
                      'the endpoint\'s library hold time. Slack is data less skew, hold, uncertainty and crpr.',
                      'The cause is clock spread where the skew is at least the rest of what the data path',
                      'must cover (hold, uncertainty and crpr), and a short data path otherwise.']
    lines += section(f'{arguments.count} worst hold endpoints', paths)
    lines += section(f'{arguments.count} worst hold endpoints at registers, SRAM pins left out', registers)
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print(agreement)
    print(f'hold paths in {arguments.report}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
