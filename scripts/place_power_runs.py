#!/usr/bin/env python3
# ============================================================================
# place_power_runs.py : placed power of a list of commits
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import place_power  # noqa: E402

HOME = Path(__file__).resolve().parent.parent
RESULTS = 'flow/results/ihp-sg13g2/carrier_router/base'

# Each stepping's build folder and grades. Stepping C1 also prices a change
# at the clock tree stage, where repair first inserts hold cells.
STEPPINGS = {
    'b0': {'build': 'build', 'grades': ['carrier_router', 'carrier_router_160']},
    'c1': {'build': 'build/c1', 'grades': ['carrier_router_c1', 'carrier_router_c1_160', 'carrier_router_c1_175']},
}
STAGES = {'place': {'target': 'place', 'def': '3_place.def', 'odb': '3_place.odb', 'power': 'placed_power'},
          'cts': {'target': 'cts', 'def': '4_cts.def', 'odb': '4_cts.odb', 'power': 'cts_power'}}
GRADES = STEPPINGS['b0']['grades']
PLACED = f'build/{RESULTS}/3_place.def'
REPORTS = [f'build/placed_power/{grade}/power.rpt' for grade in GRADES]


# Files whose change can move the placed power of stepping C1
DESIGN_PATHS = ['rtl', 'flow', 'constraints', 'design_c1.json', 'design_c1_160.json', 'design_c1_175.json',
                'tools/flow.mk', 'tools/synth.tcl']


def resolve(revision, base_label):
    # A revision, or A+B: the merge of B into A, which is set against A. The
    # merge is a commit object of its own that no branch holds.
    parts = revision.split('+')
    commits = [git('rev-parse', '--verify', part + '^{commit}') for part in parts]
    if len(commits) == 1:
        return commits[0], base_label
    if len(commits) != 2:
        raise place_power.Fail(f'--change {revision}: merge at most two revisions')
    result = subprocess.run(['git', 'merge-tree', '--write-tree', *commits], cwd=HOME, capture_output=True, text=True)
    tree = result.stdout.split()[0] if result.stdout else ''
    if result.returncode == 1:
        # A conflict in records or documents takes the first revision's file.
        # A conflict in a file that placement reads fails.
        ours = {}
        for line in result.stdout.splitlines()[1:]:
            match = re.fullmatch(r'(\d+) ([0-9a-f]+) ([123])\t(.+)', line)
            if match and match.group(3) == '2':
                ours[match.group(4)] = (match.group(1), match.group(2))
        design = [path for path in ours if any(path == top or path.startswith(top + '/') for top in DESIGN_PATHS)]
        if not ours or design:
            raise place_power.Fail(f'{revision}: the two revisions conflict in {" ".join(design) or "files not listed"}')
        index = Path(tempfile.mkdtemp()) / 'index'
        environment = dict(os.environ, GIT_INDEX_FILE=str(index))
        git_steps = [['read-tree', tree]] + [['update-index', '--cacheinfo', f'{mode},{blob},{path}']
                                             for path, (mode, blob) in ours.items()] + [['write-tree']]
        for step in git_steps:
            done = subprocess.run(['git', *step], cwd=HOME, capture_output=True, text=True, env=environment)
            if done.returncode != 0:
                raise place_power.Fail(f'{revision}: git {step[0]}: {done.stderr.strip()}')
        tree = done.stdout.strip()
    elif result.returncode != 0:
        raise place_power.Fail(f'{revision}: git merge-tree ended with exit {result.returncode}')
    message = f'Merge {parts[1]} ({commits[1][:7]}) into {parts[0]} ({commits[0][:7]}) for the placed power'
    # The later parent's date makes the same merge the same commit
    date = max(git('log', '-1', '--format=%cI', commit) for commit in commits)
    names = {'GIT_AUTHOR_DATE': date, 'GIT_COMMITTER_DATE': date}
    result = subprocess.run(['git', 'commit-tree', tree, '-p', commits[0], '-p', commits[1], '-m', message],
                            cwd=HOME, capture_output=True, text=True, env=dict(os.environ, **names))
    if result.returncode != 0:
        raise place_power.Fail(f'{revision}: {result.stderr.strip()}')
    return result.stdout.strip(), parts[0]


def power_folder(stepping, stage):
    # Reports of one stage below a commit's folder
    build = Path(STEPPINGS[stepping]['build'])
    return str(build.relative_to('build') / STAGES[stage]['power']) if build != Path('build') \
        else STAGES[stage]['power']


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


def stepping_make(tree, variant, stage, log, threads, earlier):
    # The commit's own flow up to the stage, then this checkout's power
    # targets on that commit's build folder. The stage's database is taken
    # as it stands, so that this checkout's sources start no flow step.
    settings = STEPPINGS[variant['stepping']]
    results = tree / settings['build'] / RESULTS
    layout = [results / STAGES[stage]['def']]
    reports = [tree / settings['build'] / STAGES[stage]['power'] / grade / 'power.rpt'
               for grade in settings['grades']]
    flow = ['make', '-C', str(tree), f'STEPPING={variant["stepping"]}', f'THREADS={threads}',
            f'LAYOUT_THREADS={threads}']
    power = ['make', '-C', str(HOME), f'STEPPING={variant["stepping"]}', f'THREADS={threads}',
             f'BUILD={(tree / settings["build"]).resolve()}', f'PLACE_POWER_STAGE={stage}',
             '-o', str((results / STAGES[stage]['odb']).resolve()), '-o', str(layout[0].resolve())]
    seconds = {}
    for key, command, target, outputs in (('flow', flow, STAGES[stage]['target'], layout),
                                          ('power', power, 'place-power', reports)):
        question = subprocess.run(command + ['-q'] + [str(output.resolve()) for output in outputs],
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if question.returncode == 0 and all(output.exists() for output in outputs):
            seconds[key] = earlier.get(key)
            continue
        start = time.monotonic()
        with open(f'{log}.{key}.log', 'w') as output:
            status = subprocess.run(command + [target], stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR='/tmp')).returncode
        if status != 0:
            tail = ''.join(Path(f'{log}.{key}.log').read_text().splitlines(keepends=True)[-5:])
            raise place_power.Fail(f'make {target} for {tree} ended with exit {status}, see {log}.{key}.log\n{tail}')
        seconds[key] = time.monotonic() - start
    return seconds


def run_stepping_variant(variant, build, threads):
    folder = build / 'place_power' / variant['commit'][:7]
    tree = checkout(folder, variant['commit'])
    earlier = {}
    if (folder / 'variant.json').exists():
        earlier = json.loads((folder / 'variant.json').read_text()).get('stages', {})
    variant['stages'] = {stage: stepping_make(tree, variant, stage, folder / stage, threads, earlier.get(stage, {}))
                         for stage in variant['measured']}
    variant['seconds'] = {'place': variant['stages']['place']['flow'], 'power': variant['stages']['place']['power']}
    (folder / 'variant.json').write_text(json.dumps(variant, indent=1) + '\n')
    print(f'{variant["label"]} {variant["commit"][:7]}: ' + ', '.join(
        f'{stage} {place_power.minutes(times["flow"])} min, power {place_power.minutes(times["power"])} min'
        for stage, times in variant['stages'].items()), flush=True)
    return folder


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
    parser.add_argument('--stepping', choices=sorted(STEPPINGS), default='b0',
                        help='b0: changes in order on top of the baseline; c1: each change against the baseline, '
                             'at the three grades')
    parser.add_argument('--base', default='main', help='baseline commit')
    parser.add_argument('--change', action='append', default=[],
                        help='[NAME:]COMMIT=UNIT[,UNIT][@cts]: a change with the units it was made in, and for '
                             'stepping C1 its name and the clock tree stage where it is priced. COMMIT may be A+B, '
                             'the merge of B into A, set against A')
    parser.add_argument('--build', default='build', help='build folder that holds every commit\'s folder')
    parser.add_argument('--record', default='runs/place_power.rst')
    parser.add_argument('--jobs', type=int, default=2, help='commits placed at once')
    parser.add_argument('--threads', type=int, default=4, help='threads of each commit')
    arguments = parser.parse_args()

    stepping = arguments.stepping
    command = 'scripts/place_power_runs.py ' + ' '.join(
        ([f'--stepping {stepping}'] if stepping != 'b0' else []) +
        [f'--base {arguments.base}'] + [f'--change {change}' for change in arguments.change])
    try:
        base_label = 'B0' if stepping == 'b0' else 'Base'
        variants = [{'label': base_label, 'revision': arguments.base, 'units': [], 'stage': 'place'}]
        for number, change in enumerate(arguments.change, 1):
            revision, _, units = change.partition('=')
            name, _, revision = revision.rpartition(':')
            units, _, stage = units.partition('@')
            stage = stage or 'place'
            keys = [unit for unit in units.split(',') if unit]
            unknown = [unit for unit in keys if unit not in place_power.UNIT_KEYS]
            if not keys or unknown:
                raise place_power.Fail(f'--change {change}: units must be among {" ".join(place_power.UNIT_KEYS)}')
            if stage not in STAGES or (stage != 'place' and stepping == 'b0'):
                raise place_power.Fail(f'--change {change}: the stage must be place, or cts for stepping C1')
            # Stepping C1's changes are named after their branches, since C1 is also the stepping's name
            label = f'C{number}' if stepping == 'b0' else name or revision
            variants.append({'label': label, 'revision': revision, 'units': keys, 'stage': stage})
        pending = []
        for variant in variants:
            variant['commit'], against = resolve(variant['revision'], variants[0]['label'])
            variant['against'] = next((other['label'] for other in variants
                                       if against in (other['revision'], other['label'])), against)
            variant['subject'] = git('log', '-1', '--format=%s', variant['commit'])
            variant['stepping'] = stepping
            variant['threads'] = arguments.threads
            variant['measured'] = ['place'] + (['cts'] if variant['stage'] == 'cts' else [])
        if stepping != 'b0':
            # A branch with no commit of its own beyond the baseline is listed,
            # not placed. Every commit must price with this checkout's
            # constraints and bench.
            for variant in variants[1:]:
                ancestor = subprocess.run(['git', 'merge-base', '--is-ancestor', variant['commit'],
                                           variants[0]['commit']], cwd=HOME).returncode == 0
                same_design = subprocess.run(['git', 'diff', '--quiet', variants[0]['commit'], variant['commit'],
                                              '--', *DESIGN_PATHS], cwd=HOME).returncode == 0
                if ancestor:
                    pending.append((variant['label'], f'{variant["commit"][:7]} has no commit beyond the '
                                                         'baseline'))
                elif same_design:
                    pending.append((variant['label'], f'{variant["commit"][:7]} changes no RTL, flow, '
                                                         'constraint or design description file against the '
                                                         'baseline'))
            variants = [variants[0]] + [variant for variant in variants[1:]
                                        if variant['label'] not in dict(pending)]
            for variant in variants:
                differs = subprocess.run(['git', 'diff', '--quiet', variant['commit'], '--', 'constraints', 'tb'],
                                         cwd=HOME).returncode
                if differs:
                    raise place_power.Fail(f'{variant["revision"]} ({variant["commit"][:7]}) has other constraints '
                                           'or another bench than this checkout, which prices it')
        # The baseline is measured at every stage that a change is priced at
        variants[0]['measured'] = sorted({stage for variant in variants for stage in variant['measured']},
                                         key=list(STAGES).index)
        grades = STEPPINGS[stepping]['grades']

        build = Path(arguments.build).resolve()
        runner = run_variant if stepping == 'b0' else run_stepping_variant
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(runner, variant, build, arguments.threads) for variant in variants]
            folders, failures = [], []
            for job in jobs:
                try:
                    folders.append(job.result())
                except place_power.Fail as error:
                    failures.append(str(error))
        if failures:
            raise place_power.Fail('\n'.join(failures))

        if stepping == 'b0':
            records = [place_power.read_variant(folder, GRADES) for folder in folders]
            place_power.write_record(arguments.record, records, GRADES, command)
        else:
            records = [place_power.read_variant(folder, grades, stages={
                stage: power_folder(stepping, stage) for stage in place_power.variant_stages(folder)})
                for folder in folders]
            place_power.write_stepping_record(arguments.record, records, grades, command, pending)
    except place_power.Fail as error:
        print(f'FAIL  {error}')
        return 1
    print(f'record of {len(folders)} commits in {arguments.record}')
    for revision, reason in (pending if stepping != 'b0' else []):
        print(f'not measured  {revision}: {reason}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
