#!/usr/bin/env python3
"""Warp unit test: builds the testbench, runs each case and compares every sample with the model."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
from fba_model.warp import warp  # noqa: E402

BUILD = os.environ.get('WARP_BUILD', os.path.join(ROOT, 'build', 'unit', 'warp'))
SOURCE = os.environ.get('WARP_SOURCE', ROOT)
ONE = 1 << 24

# name, width, height, model, centre, norm, latency, gap %, stall %
# Cases named 'refused_*' hold registers that the control unit refuses: they must end,
# and their samples are not compared.
CASES = [
    ('identity', 128, 64, dict(s=ONE, k=0, tx=0, ty=0), None, 7, 200, 10, 10),
    ('shift', 128, 64, dict(s=ONE, k=0, tx=int(3.3 * 65536), ty=int(-2.7 * 65536)), None, 7, 200, 10, 10),
    ('zoom_in', 256, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=128 << 16, ty=-(128 << 16)), None, 8, 600, 20, 20),
    ('zoom_out', 256, 64, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=-(128 << 16), ty=128 << 16), None, 8, 600, 20, 20),
    ('corner', 256, 64, dict(s=ONE - ONE // 16, k=ONE // 16, tx=77 << 12, ty=-(5 << 16)), (0, 0), 9, 600, 20, 20),
    ('narrow', 132, 68, dict(s=ONE + ONE // 20, k=-(ONE // 17), tx=-(1 << 16), ty=3 << 15), (40, 60), 8, 300, 10, 10),
    ('workload', 256, 256, dict(s=ONE + ONE // 50, k=ONE // 40, tx=int(1.6 * 65536), ty=int(-0.9 * 65536)), None, 8, 200, 0, 5),
    ('workload_600', 256, 256, dict(s=ONE + ONE // 50, k=ONE // 40, tx=int(1.6 * 65536), ty=int(-0.9 * 65536)), None, 8, 600, 10, 20),
    ('steep', 256, 256, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 9, 600, 10, 20),
    ('shallow', 256, 256, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=0, ty=0), (255, 255), 9, 600, 10, 20),
    ('refused_model', 256, 64, dict(s=3 << 24, k=-(1 << 30), tx=-(2000 << 16), ty=900 << 16), None, 8, 300, 10, 10),
    ('refused_norm', 256, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 2, 300, 10, 10),
    ('stress', 256, 256, dict(s=ONE - ONE // 16, k=ONE // 16, tx=128 << 16, ty=128 << 16), None, 8, 600, 0, 20),
    ('restart', 256, 64, dict(s=ONE + ONE // 32, k=ONE // 20, tx=int(2.4 * 65536), ty=int(-1.3 * 65536)), None, 8, 200, 10, 10),
]

# further plusargs: 'restart' starts the warp again in its last rows, partway through a luma burst
EXTRA = {'restart': ['+restart=1']}


def build():
    os.makedirs(BUILD, exist_ok=True)
    rtl = os.path.join(SOURCE, 'rtl')
    files = [os.path.join(rtl, 'fba_pkg.sv')]
    files += sorted(os.path.join(rtl, f) for f in os.listdir(rtl)
                    if f.startswith(('fba_warp', 'fba_coord')) and f.endswith('.sv'))
    files += [os.path.join(rtl, 'fba_sram_256x128.sv'), os.path.join(rtl, 'fba_cg.sv'),
              os.path.join(SOURCE, 'sim', 'fakeram_256x128.v'), os.path.join(SOURCE, 'sim', 'ICGx2_ASAP7_75t_L.v'),
              os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_warp.sv')]
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O2',
                    '--top-module', 'tb_warp', '-Mdir', os.path.join(BUILD, 'obj'), '-j', '4'] + files,
                   check=True, stdout=subprocess.DEVNULL)


def write_plane(path, plane, stride):
    rows, cols = plane.shape
    words = np.zeros((rows, stride // 2), dtype=np.uint16)
    words[:, :cols] = plane
    np.savetxt(path, words.reshape(-1), fmt='%04x')


def read_plane(path, rows, cols, stride):
    words = np.array([int(line, 16) for line in open(path) if line.strip() and not line.startswith('//')],
                     dtype=np.uint16)
    return words.reshape(rows, stride // 2)[:, :cols]


def run(case, seed):
    name, width, height, model, centre, norm, latency, gap, stall = case
    rng = np.random.default_rng(seed)
    centre = centre or (width // 2, height // 2)
    stride = ((2 * width + 31) // 32) * 32 + 64
    yy, xx = np.mgrid[0:height, 0:width]
    cap_y = ((xx * 7 + yy * 13 + rng.integers(0, 200, (height, width))) % 1024).astype(np.uint16)
    cap_c = rng.integers(0, 1024, (height // 2, width)).astype(np.uint16)
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    write_plane(os.path.join(folder, 'cap_y.hex'), cap_y, stride)
    write_plane(os.path.join(folder, 'cap_c.hex'), cap_c, stride)
    cfg = dict(width=width, height=height, center_x=centre[0], center_y=centre[1], norm=norm)
    out_y, out_c = warp(cap_y, cap_c, model, cfg)
    args = [os.path.join(BUILD, 'obj', 'Vtb_warp'), f'+dir={folder}', f'+width={width}', f'+height={height}',
            f'+cx={centre[0]}', f'+cy={centre[1]}', f'+norm={norm}', f'+latency={latency}', f'+gap={gap}',
            f'+stall={stall}', f'+seed={seed}'] + [f'+{key}={value}' for key, value in model.items()] + EXTRA.get(name, [])
    result = subprocess.run(args, capture_output=True, text=True)
    log = result.stdout
    errors = [line for line in log.splitlines() if line.startswith('ERROR')]
    figure = next((line for line in log.splitlines() if line.startswith('FIGURE')), 'FIGURE none')
    got_y = read_plane(os.path.join(folder, 'out_y.hex'), height, width, stride)
    got_c = read_plane(os.path.join(folder, 'out_c.hex'), height // 2, width, stride)
    bad_y = int(np.count_nonzero(got_y != out_y))
    bad_c = int(np.count_nonzero(got_c != out_c))
    exact = not name.startswith('refused')
    passed = not errors and (not exact or (bad_y == 0 and bad_c == 0)) and 'RESULT errors 0' in log
    print(f'{name:10s} {width}x{height} latency {latency}: luma mismatches {bad_y}, chroma mismatches {bad_c}, '
          f'{len(errors)} errors, {figure.split(" ", 1)[1]} {"PASS" if passed else "FAIL"}')
    for line in log.splitlines():
        if line.startswith(('STALLS', 'BANKS', 'RESTART')):
            print('   ', line)
    for line in errors[:5]:
        print('   ', line)
    return passed, figure


def main():
    build()
    selected = [c for c in CASES if len(sys.argv) < 2 or c[0] in sys.argv[1:]]
    results = [run(case, 1 + CASES.index(case)) for case in selected]
    failed = sum(1 for passed, _ in results if not passed)
    print('warp unit test:', 'PASS' if not failed else f'FAIL ({failed} cases)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
