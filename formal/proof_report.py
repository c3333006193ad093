#!/usr/bin/env python3
# ============================================================================
# proof_report.py : table of proof runs against their expected results
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# run                   parameter    property                          engine
RUNS = {
    'forward_pdr':       ('INVERSE=0', 'outputs',                         'abc pdr'),
    'inverse_pdr':       ('INVERSE=1', 'outputs',                         'abc pdr'),
    'forward_induction': ('INVERSE=0', 'outputs',                         'smtbmc yices, k-induction'),
    'inverse_induction': ('INVERSE=1', 'outputs',                         'smtbmc yices, k-induction'),
    'forward_relation':  ('INVERSE=0', 'outputs and place relation',      'smtbmc yices, k-induction'),
    'inverse_relation':  ('INVERSE=1', 'outputs and place relation',      'smtbmc yices, k-induction'),
    'forward_cover':     ('INVERSE=0', 'reachable cases',                 'smtbmc yices, cover'),
    'inverse_cover':     ('INVERSE=1', 'reachable cases',                 'smtbmc yices, cover'),
    'fault_pdr':         ('INVERSE=0', 'outputs, planted fault',          'abc pdr'),
    'fault_relation':    ('INVERSE=0', 'place relation, planted fault',   'smtbmc yices, k-induction'),
}

DONE = re.compile(r'DONE \((\w+), rc=(\d+)\)')
ELAPSED = re.compile(r'summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)')
FAILED = re.compile(r'summary:\s+failed assertion \S+ at (\S+?)(?: step (\d+))?$')
REACHED = re.compile(r'summary:\s+reached cover statement \S+ at (\S+) step (\d+)')
UNREACHED = re.compile(r'summary:\s+unreached cover statement')


def read_run(folder, run):
    """Verdict, seconds and detail of one run, or a reason why there is none."""
    log = folder / run / 'sby.out'
    if not log.is_file():
        return 'MISSING', None, f'no log {log}'
    text = log.read_text(errors='replace')
    done = DONE.findall(text)
    if not done:
        return 'NO VERDICT', None, 'sby gave no DONE line (stopped or killed)'
    verdict, code = done[-1]
    elapsed = ELAPSED.findall(text)
    seconds = int(elapsed[-1]) if elapsed else None
    detail = []
    for line in text.splitlines():
        failed = FAILED.search(line)
        if failed:
            where = failed.group(1).split('/')[-1]
            detail.append(f'fails {where}' + (f' at step {failed.group(2)}' if failed.group(2) else ''))
        reached = REACHED.search(line)
        if reached:
            detail.append(f'reached {reached.group(1).split("/")[-1]} at step {reached.group(2)}')
        if UNREACHED.search(line):
            detail.append('a cover statement is unreached')
    if verdict == 'PASS' and 'successful proof by k-induction' in text:
        detail.append('proved by k-induction')
    return f'{verdict} (rc {code})', seconds, '; '.join(dict.fromkeys(detail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True, type=Path)
    parser.add_argument('--report', required=True, type=Path)
    parser.add_argument('--expect', action='append', default=[], metavar='RUN=VERDICT',
                        help='PASS or FAIL, once for each run that decides the result')
    parser.add_argument('--title', required=True)
    arguments = parser.parse_args()

    expected = {}
    for item in arguments.expect:
        run, _, verdict = item.partition('=')
        if run not in RUNS or verdict not in ('PASS', 'FAIL'):
            sys.exit(f'proof_report: cannot read --expect {item}')
        expected[run] = verdict

    lines = [arguments.title, '',
             f'{"run":<18} {"parameter":<10} {"property":<30} {"engine":<26} {"expected":<8} '
             f'{"result":<14} {"seconds":>7}  detail']
    failures = 0
    for run, want in expected.items():
        parameter, checked, engine = RUNS[run]
        result, seconds, detail = read_run(arguments.folder, run)
        ok = result.startswith(want + ' ')
        if want == 'FAIL' and ok and 'fails ' not in detail:
            ok = False
            detail = (detail + '; ' if detail else '') + 'no failed assertion named'
        if want == 'PASS' and ok and 'unreached' in detail:
            ok = False
        failures += not ok
        lines.append(f'{run:<18} {parameter:<10} {checked:<30} {engine:<26} {want:<8} {result:<14} '
                     f'{seconds if seconds is not None else "-":>7}  {"" if ok else "MISS  "}{detail}')

    lines += ['', f'{len(expected) - failures} as expected, {failures} not', 'PASS' if failures == 0 else 'FAIL']
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures or not expected else 0


if __name__ == '__main__':
    sys.exit(main())
