#!/usr/bin/env python3
"""Runs of the top-level testbench with the planner monitor hold.sv bound in."""
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
SOURCE = os.environ.get('WARP_SOURCE', ROOT)
BUILD = os.environ.get('WARP_BUILD', os.path.join(ROOT, 'build', 'unit', 'warp_top_hold'))


def main():
    design = json.load(open(os.path.join(ROOT, 'design.json')))
    bench = design['bench']

    # bench from the project, design and macro models from the source copy
    files = [os.path.join(ROOT, f) for f in bench['files']]
    files += [os.path.join(SOURCE, f) for f in design['files']]
    files += [os.path.join(SOURCE, 'sim', f'{macro}.v') for macro in design['macros']]
    files += [os.path.join(SOURCE, 'sim', 'ICGx2_ASAP7_75t_L.v'), os.path.join(HERE, 'hold.sv')]
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        print('top_hold: missing', ' '.join(missing))
        return 1
    includes = [f'-I{os.path.join(ROOT, folder)}' for folder in bench['inc']]
    os.makedirs(BUILD, exist_ok=True)
    built = subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O2',
                            '--timescale', bench['timescale'], '--top-module', bench['top'],
                            '-Mdir', os.path.join(BUILD, 'obj'), '-j', os.environ.get('JOBS', '3')] + includes + files,
                           stdout=subprocess.DEVNULL)
    if built.returncode != 0:
        print('top_hold: build failed')
        return 1

    # every run of the bench, from the project root, at the first clock's period
    period = design['clocks'][0]['period_ns']
    binary = os.path.join(BUILD, 'obj', f'V{bench["top"]}')
    bad = 0
    for plusargs in bench['plusargs']:
        args = [binary] + plusargs.split() + [f'+period_ns={period}']
        try:
            result = subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=600)
            log = result.stdout if result.returncode == 0 else ''
        except subprocess.TimeoutExpired:
            log = ''
        lines = log.splitlines()
        hold = [line for line in lines if line.startswith('HOLD')]
        own = [line for line in lines if not line.startswith(('HOLD', '- '))]
        passed = bool(own) and own[-1] == 'BENCH PASS' and 'BENCH FAIL' not in own and len(hold) == 2
        bad += not passed
        print(f'{plusargs}: {"BENCH PASS" if passed else "FAIL"}')
        for line in hold:
            print('   ', line)
    print('top-level hold study:', 'PASS' if not bad else f'FAIL ({bad} runs)')
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
