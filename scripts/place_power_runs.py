#!/usr/bin/env python3
# ============================================================================
# place_power_runs.py : placed power of a list of commits
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import place_power  # noqa: E402

HOME = Path(__file__).resolve().parent.parent
GRADES = ['carrier_router', 'carrier_router_160']
PLACED = 'build/flow/results/ihp-sg13g2/carrier_router/base/3_place.def'
REPORTS = [f'build/placed_power/{grade}/power.rpt' for grade in GRADES]


def git(*arguments, cwd=HOME):
    result = subprocess.run(['git', *arguments], cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        raise place_power.Fail(f'git {" ".join(arguments)}: {result.stderr.strip()}')
    return result.stdout.strip()


# ============================================================================
# One commit
# ============================================================================

def checkout(folder, commit):
    # Own worktree and build folder, the build folder linked as the flow expects
    tree = folder / 'checkout'
    (folder / 'build').mkdir(parents=True, exist_ok=True)
    if tree.exists():
        if git('rev-parse', 'HEAD', cwd=tree) != commit:
            raise place_power.Fail(f'{tree} holds another commit than {commit[:7]}')
    else:
        git('worktree', 'add', '--detach', str(tree), commit)
    link = tree / 'build'
    if not link.is_symlink():
        link.symlink_to('../build')
    return tree


def make(tree, target, log, threads, outputs, earlier):
    command = ['make', '-C', str(tree), '-f', 'Makefile']
    # A commit that does not carry these scripts reads them from this checkout
    if 'include scripts/place_power.mk' not in (tree / 'Makefile').read_text():
        command += ['-f', str(HOME / 'scripts' / 'place_power.mk')]
    command += [f'PLACE_POWER_HOME={HOME}', f'THREADS={threads}']

    # Outputs that are up to date keep the time of the run that made them
    question = subprocess.run(command + ['-q'] + [str(tree / output) for output in outputs],
                              stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if question.returncode == 0:
        return earlier

    command.append(target)
    start = time.monotonic()
    with open(log, 'w') as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR='/tmp')).returncode
    if status != 0:
        tail = ''.join(Path(log).read_text().splitlines(keepends=True)[-5:])
        raise place_power.Fail(f'make {target} of {tree} ended with exit {status}, see {log}\n{tail}')
    return time.monotonic() - start


def run_variant(variant, build, threads):
    folder = build / 'place_power' / variant['commit'][:7]
    tree = checkout(folder, variant['commit'])
    earlier = {}
    if (folder / 'variant.json').exists():
        earlier = json.loads((folder / 'variant.json').read_text()).get('seconds', {})
    variant['seconds'] = {
        'place': make(tree, 'place', folder / 'place.log', threads, [PLACED], earlier.get('place')),
        'power': make(tree, 'place-power', folder / 'power.log', threads, REPORTS, earlier.get('power'))}
    (folder / 'variant.json').write_text(json.dumps(variant, indent=1) + '\n')
    print(f'{variant["label"]} {variant["commit"][:7]}: place {place_power.minutes(variant["seconds"]["place"])} min, '
          f'power {place_power.minutes(variant["seconds"]["power"])} min', flush=True)
    return folder


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Placed workload power of a baseline and changes in order.')
    parser.add_argument('--base', default='main', help='baseline commit')
    parser.add_argument('--change', action='append', default=[],
                        help='COMMIT=UNIT[,UNIT]: a change, in order, with the units it was made in')
    parser.add_argument('--build', default='build', help='build folder that holds every commit\'s folder')
    parser.add_argument('--record', default='runs/place_power.rst')
    parser.add_argument('--jobs', type=int, default=2, help='commits placed at once')
    parser.add_argument('--threads', type=int, default=4, help='threads of each commit')
    arguments = parser.parse_args()

    command = 'scripts/place_power_runs.py ' + ' '.join(
        [f'--base {arguments.base}'] + [f'--change {change}' for change in arguments.change])
    try:
        variants = [{'label': 'B0', 'revision': arguments.base, 'units': []}]
        for number, change in enumerate(arguments.change, 1):
            revision, _, units = change.partition('=')
            keys = [unit for unit in units.split(',') if unit]
            unknown = [unit for unit in keys if unit not in place_power.UNIT_KEYS]
            if not keys or unknown:
                raise place_power.Fail(f'--change {change}: units must be among {" ".join(place_power.UNIT_KEYS)}')
            variants.append({'label': f'C{number}', 'revision': revision, 'units': keys})
        for variant in variants:
            variant['commit'] = git('rev-parse', '--verify', variant['revision'] + '^{commit}')
            variant['subject'] = git('log', '-1', '--format=%s', variant['commit'])

        build = Path(arguments.build).resolve()
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(run_variant, variant, build, arguments.threads) for variant in variants]
            folders, failures = [], []
            for job in jobs:
                try:
                    folders.append(job.result())
                except place_power.Fail as error:
                    failures.append(str(error))
        if failures:
            raise place_power.Fail('\n'.join(failures))

        records = [place_power.read_variant(folder, GRADES) for folder in folders]
        place_power.write_record(arguments.record, records, GRADES, command)
    except place_power.Fail as error:
        print(f'FAIL  {error}')
        return 1
    print(f'record of {len(folders)} commits in {arguments.record}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
