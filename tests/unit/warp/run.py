#!/usr/bin/env python3
"""Warp unit test: builds the testbench, runs each case and compares every sample with the model."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
from fba_model.warp import warp  # noqa: E402
from access import fetched_beats, late_decisions, situations  # noqa: E402

# With WARP_REACH set, the planner monitors of reach.sv and hold.sv are bound into the testbench.
REACH = bool(os.environ.get('WARP_REACH'))
BUILD = os.environ.get('WARP_BUILD', os.path.join(ROOT, 'build', 'unit', 'warp_reach' if REACH else 'warp'))
SOURCE = os.environ.get('WARP_SOURCE', ROOT)
ONE = 1 << 24

# name, width, height, model, centre, norm, latency, gap %, stall %, target situation, cycles
# Cases named 'refused_*' hold registers that the control unit refuses: they must end,
# and their samples are not compared. The target names a count of access.situations, the
# restart, or one of LATE (commits that an entry's count for slot c + 3 decides, from
# access.late_decisions), and it must not be zero. Cycles are the first to the last
# written group: '=' where the count is exact, '<=' where read latency and stalls cost cycles,
# and None for four pixels a cycle where the current RTL gives no count.
CASES = [
    ('identity', 128, 64, dict(s=ONE, k=0, tx=0, ty=0), None, 7, 200, 10, 10, 'chroma_edge', ('=', 2048)),
    ('shift', 128, 64, dict(s=ONE, k=0, tx=int(3.3 * 65536), ty=int(-2.7 * 65536)), None, 7, 200, 10, 10,
     'chroma_edge', ('=', 2048)),
    ('zoom_in', 256, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=128 << 16, ty=-(128 << 16)), None, 8, 600, 20, 20,
     'chroma_edge', ('=', 4096)),
    ('zoom_out', 256, 64, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=-(128 << 16), ty=128 << 16), None, 8, 600, 20, 20,
     'chroma_edge', ('=', 4096)),
    ('corner', 256, 64, dict(s=ONE - ONE // 16, k=ONE // 16, tx=77 << 12, ty=-(5 << 16)), (0, 0), 9, 600, 20, 20,
     'luma3', ('=', 4096)),
    ('narrow', 132, 68, dict(s=ONE + ONE // 20, k=-(ONE // 17), tx=-(1 << 16), ty=3 << 15), (40, 60), 8, 300, 10, 10,
     'narrow', ('<=', 3047)),
    ('workload', 256, 256, dict(s=ONE + ONE // 50, k=ONE // 40, tx=int(1.6 * 65536), ty=int(-0.9 * 65536)), None, 8,
     200, 0, 5, 'luma3', ('=', 16384)),
    ('workload_600', 256, 256, dict(s=ONE + ONE // 50, k=ONE // 40, tx=int(1.6 * 65536), ty=int(-0.9 * 65536)), None,
     8, 600, 10, 20, 'luma3', ('=', 16384)),
    ('steep', 256, 256, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 9, 600, 10, 20, 'luma3',
     ('<=', 16385)),
    ('shallow', 256, 256, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=0, ty=0), (255, 255), 9, 600, 10, 20, 'luma3',
     ('<=', 16388)),
    ('refused_model', 256, 64, dict(s=3 << 24, k=-(1 << 30), tx=-(2000 << 16), ty=900 << 16), None, 8, 300, 10, 10,
     None, ('=', 4096)),
    ('refused_norm', 256, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 2, 300, 10, 10, None,
     ('=', 4096)),
    ('stress', 256, 256, dict(s=ONE - ONE // 16, k=ONE // 16, tx=128 << 16, ty=128 << 16), None, 8, 600, 0, 20,
     'luma3', ('=', 16384)),
    ('restart', 256, 64, dict(s=ONE + ONE // 32, k=ONE // 20, tx=int(2.4 * 65536), ty=int(-1.3 * 65536)), None, 8,
     200, 10, 10, 'restart', ('=', 4096)),

    # the steepest group that a frame of 64 rows allows at N = 8: dx = 247, dy = 0 at the end of
    # the first row, slope 1.237 (1.25 needs dx near 2^N); the shift keeps those groups inside
    # the source
    ('slope_high', 248, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=-(40 << 16), ty=-(4 << 16)), (0, 0), 8, 600, 10,
     20, 'steep', ('=', 3968)),
    # the shallowest likewise, slope 0.763
    ('slope_low', 248, 64, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=18 << 16, ty=4 << 16), (0, 0), 8, 600, 10, 20,
     'shallow', ('=', 3968)),
    # dys/dx near 1/16 towards the far corner (dx = dy = 179 = 0.7 2^N): groups that cross a row
    # and a word edge in luma and in chroma at once
    ('row_word', 180, 180, dict(s=ONE + ONE // 16, k=ONE // 16, tx=-(8 << 16), ty=-(16 << 16)), (0, 0), 8, 600, 10, 20,
     'rowword_both', ('<=', 9277)),
    # chroma windows at a word edge, and in the second strip (116 columns) at the band's last word
    ('chroma_edge', 244, 64, dict(s=ONE + ONE // 64, k=-(ONE // 32), tx=int(5.5 * 65536), ty=1 << 14), (60, 10), 8,
     300, 10, 10, 'chroma_edge', ('=', 3904)),
    # a 4-pixel last strip at 600 cycles of latency with stalls: the strip change and the
    # narrow strip contend for the refill
    ('strip_edge', 132, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 8, 600, 10, 20, 'narrow',
     ('<=', 3026)),
    # restart in the first rows of the second strip, partway through a luma burst
    ('restart_strip', 256, 64, dict(s=ONE + ONE // 32, k=ONE // 20, tx=int(2.4 * 65536), ty=int(-1.3 * 65536)), None, 8,
     200, 10, 10, 'restart', ('=', 4096)),
    # an optical centre outside the frame at N = 13, so dx^2 reaches 2^24
    ('far_centre', 256, 64, dict(s=ONE, k=ONE // 16, tx=50 << 16, ty=0), (4200, 0), 13, 200, 10, 10, 'far',
     ('=', 4096)),
    # the top rows of both strips curve by 3.4 rows, lowest at the strip's first set-up
    # point and highest at its last
    ('top_curve', 256, 220, dict(s=ONE - ONE // 16, k=ONE // 16, tx=0, ty=8 << 16), (127, 219), 8, 300, 10, 10,
     'curved', ('<=', 14081)),
    # rows 32 bytes short of 4 KB apart: source rows 1 to 8 of each plane cross a page one after
    # another, and so do the output rows
    ('page_rows', 128, 64, dict(s=ONE, k=0, tx=0, ty=0), None, 7, 200, 10, 10, 'split', ('=', 2048)),
    # restart in the last rows of a one-strip frame, where the first job has used one strip
    # description slot
    ('restart_one', 128, 64, dict(s=ONE + ONE // 32, k=ONE // 20, tx=int(2.4 * 65536), ty=int(-1.3 * 65536)), None, 8,
     200, 10, 10, 'restart', ('=', 2048)),

    # frames of three and four strips with slope 1.246 and 0.754 at dx = 507 (N = 9), and a
    # 4-pixel strip after two full ones
    ('slope_high_wide', 508, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=128 << 16, ty=-(4 << 16)), (507, 0), 9, 600,
     10, 20, 'steep', None),
    ('slope_low_wide', 508, 64, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=32 << 16, ty=4 << 16), (0, 0), 9, 600, 10,
     20, 'shallow', None),
    # slope_low shifted by two pixels less: the first strip's band column is 14 before it is
    # rounded down to 0, and its last tap column is 134, so its rows take 9 beats
    ('band_offset', 248, 64, dict(s=ONE - ONE // 16, k=-(ONE // 16), tx=16 << 16, ty=4 << 16), (0, 0), 8, 600, 10,
     20, 'shallow', None),
    # the widest frames: 32 strips, bands that start at column 3952 and 4080, so the band's
    # last column start + 215 lies past 4095
    ('wide_4000', 4000, 16, dict(s=ONE + ONE // 50, k=ONE // 40, tx=int(1.6 * 65536), ty=int(-0.9 * 65536)), None, 12,
     200, 0, 0, 'luma3', ('<=', 16010)),
    ('wide_4096', 4096, 16, dict(s=ONE, k=0, tx=0, ty=0), None, 12, 200, 0, 0, 'chroma_edge', ('=', 16384)),
    # the first group needs luma rows 10 to 12 and chroma rows 5 and 6 from one bank while it
    # waits for the rings to fill: it must not book reads before its rows are present
    ('rebook', 256, 256, dict(s=ONE, k=ONE // 16, tx=0, ty=int(14.95 * 65536)), (128, 128), 8, 600, 10, 20, 'luma3',
     None),
    # a 4-pixel strip after two full ones: it waits for the refill, as narrow strips do (the
    # specification, section Special cases)
    ('strip_edge_wide', 260, 64, dict(s=ONE + ONE // 16, k=ONE // 16, tx=0, ty=0), (0, 0), 9, 600, 10, 20, 'narrow',
     ('<=', 4849)),
    # Read latency of 1,500 cycles, past the rings' read-ahead, with an 8-pixel last strip in a
    # tall frame: groups wait for rows throughout, and a few wait for an even chroma row alone
    # (make reach counts them). The bound is the count of the present RTL.
    ('starved_tall', 136, 256, dict(s=ONE + ONE // 24, k=-(ONE // 32), tx=124 << 16, ty=-(75 << 16)), (135, 0), 9,
     1500, 0, 20, 'narrow', ('<=', 18371)),
    # The second strip is 56 pixels wide, so the first group of a row lies two words left of the
    # last group of the row before. Near row 192 both straddle a word edge and an odd row, and
    # the first group needs three new words of bank 0 for entries that the group before used
    # (0, 1 and 3 in the first case, 1, 2 and 3 in the second). The read latency is kept short
    # so that the two groups commit back to back. Both frames lie outside the supported range
    # (183^2 + 255^2 >= 4^8), so the control unit refuses them, and late_in_range and
    # late_in_range_high below reach the same commits inside it.
    ('late_three', 184, 256, dict(s=16666681, k=-(1 << 20), tx=-1427456, ty=3436944), (0, 255), 8, 20, 0, 0,
     'luma3', ('<=', 11920)),
    ('late_three_high', 184, 256, dict(s=16667109, k=-(1 << 20), tx=-1468416, ty=3305872), (0, 255), 8, 20, 0, 0,
     'luma3', ('<=', 11907)),
    # A 12-pixel last strip with 80% write stalls. Near row 260 the even and odd luma rows of the
    # first group of an even row are written in the same cycles, just as the five groups before
    # it commit, and their reads keep the even banks busy while the group's even chroma row
    # still waits in their queues. The group waits five cycles for ring 2 alone (sequence
    # number 0xA2, bit 5 set).
    ('chroma_behind', 140, 384, dict(s=16702240, k=764001, tx=-381447, ty=18583), (21, 210), 7, 1000, 0, 80,
     'narrow', ('<=', 27178)),
    # The second strip is 56 pixels wide and starts 18 columns into its band, and near row 48
    # its source rows rise by one across it. The last group of row 48 crosses source row 75 and
    # a word edge, so it uses entries 0, 1 and 2 of bank 1. The first group of row 49 books a new
    # word for entry 2 in slot c + 4, and the second is the first to reach row 75 and crosses the
    # first word edge, so it needs new words for entries 0 and 1. Slot c + 3 is then booked and
    # one slot is free for the two, so that group waits a cycle. The three groups commit back to
    # back at this read latency.
    ('late_two', 184, 248, dict(s=17040002, k=-(1 << 20), tx=-2980361, ty=1645786), (89, 194), 8, 20, 0, 0,
     'late_bank1_entry0', ('<=', 11818)),
    # The same sequence in bank 0, inside the range (N = 9). The second strip is 80 pixels wide
    # and starts 18 columns into its band, and along row 46 the source rows fall from 116.0 to
    # 115.0. The last group of row 46 crosses source row 115 and the word edge at band column
    # 96, and uses entries 0 and 1 for row 116 and entry 2 for row 114. The first group of row 47
    # books entry 2 for row 118 in slot c + 4, and the second crosses the first word edge and
    # needs entries 0 and 1 for row 116 with one slot free. With ty two pixels smaller, every
    # row number is two less, so the same group needs entries 2 and 3 for row 114.
    ('late_in_range', 208, 216, dict(s=16141267, k=ONE // 16, tx=-3808203, ty=4289736), (0, 215), 9, 20, 0, 0,
     'late_bank0_entry1', ('<=', 11235)),
    ('late_in_range_high', 208, 216, dict(s=16141267, k=ONE // 16, tx=-3808203, ty=4158664), (0, 215), 9, 20, 0,
     0, 'late_bank0_entries23', ('<=', 11236)),
]

# Late targets: bank 1 entry 0 and bank 0 entry 1 alone, and bank 0 entries 2 and 3 together
LATE = {'late_bank1_entry0': (1, 0), 'late_bank0_entry1': (0, 1), 'late_bank0_entries23': (0, 2, 3)}

# further plusargs: 'restart' and 'restart_one' start the warp again in the last rows,
# 'restart_strip' in the first rows of the second strip
EXTRA = {'restart': ['+restart=1'], 'restart_strip': ['+restart=2'], 'restart_one': ['+restart=1']}

# The second job of a restart runs the model shifted by (24, 6) pixels.
SECOND = dict(tx=24 << 16, ty=6 << 16)

# row pitch in bytes where it is not the least whole beats of a row plus 64
STRIDE = {'page_rows': 4064}

# Most tile reads of a case: a held word reused for its full six cycles saves reads that
# no output shows, so these bounds catch a word that expires early.
READS_MAX = {'row_word': 18095}

# Listed misses: cases that fail on the current RTL. They still run, and one that passes
# fails the test until it is taken off this list.
MISSES = {}


def build():
    os.makedirs(BUILD, exist_ok=True)
    rtl = os.path.join(SOURCE, 'rtl')
    files = [os.path.join(rtl, 'fba_pkg.sv')]
    files += sorted(os.path.join(rtl, f) for f in os.listdir(rtl)
                    if f.startswith(('fba_warp', 'fba_coord')) and f.endswith('.sv'))
    files += [os.path.join(rtl, 'fba_sram_256x128.sv'), os.path.join(rtl, 'fba_cg.sv'),
              os.path.join(SOURCE, 'sim', 'fakeram_256x128.v'), os.path.join(SOURCE, 'sim', 'ICGx2_ASAP7_75t_L.v'),
              os.path.join(os.path.dirname(os.path.abspath(__file__)), 'tb_warp.sv')]
    if REACH:
        files += [os.path.join(os.path.dirname(os.path.abspath(__file__)), name) for name in ('reach.sv', 'hold.sv')]
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O2',
                    '--top-module', 'tb_warp', '-Mdir', os.path.join(BUILD, 'obj'), '-j', '3'] + files,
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
    name, width, height, model, centre, norm, latency, gap, stall, target, cycles = case
    rng = np.random.default_rng(seed)
    centre = centre or (width // 2, height // 2)
    stride = STRIDE.get(name, ((2 * width + 31) // 32) * 32 + 64)
    yy, xx = np.mgrid[0:height, 0:width]
    cap_y = ((xx * 7 + yy * 13 + rng.integers(0, 200, (height, width))) % 1024).astype(np.uint16)
    cap_c = rng.integers(0, 1024, (height // 2, width)).astype(np.uint16)
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    write_plane(os.path.join(folder, 'cap_y.hex'), cap_y, stride)
    write_plane(os.path.join(folder, 'cap_c.hex'), cap_c, stride)
    cfg = dict(width=width, height=height, center_x=centre[0], center_y=centre[1], norm=norm)
    second = dict(model, tx=model['tx'] + SECOND['tx'], ty=model['ty'] + SECOND['ty'])
    checked = second if name in EXTRA else model
    out_y, out_c = warp(cap_y, cap_c, checked, cfg)
    counts = situations(checked, cfg)
    if target in LATE:
        counts[target] = late_decisions(checked, cfg).get(LATE[target], 0)
    args = [os.path.join(BUILD, 'obj', 'Vtb_warp'), f'+dir={folder}', f'+width={width}', f'+height={height}',
            f'+cx={centre[0]}', f'+cy={centre[1]}', f'+norm={norm}', f'+latency={latency}', f'+gap={gap}',
            f'+stall={stall}', f'+seed={seed}', f'+stride={stride}'] + [f'+{key}={value}' for key, value in model.items()] + EXTRA.get(name, []) + [f'+tx2={second["tx"]}', f'+ty2={second["ty"]}']
    result = subprocess.run(args, capture_output=True, text=True)
    log = result.stdout
    errors = [line for line in log.splitlines() if line.startswith('ERROR')]
    figure = next((line for line in log.splitlines() if line.startswith('FIGURE')), 'FIGURE none')
    counts['restart'] = sum(1 for line in log.splitlines() if line.startswith('RESTART'))
    counts['split'] = next((int(line.split()[1]) for line in log.splitlines() if line.startswith('SPLITS')), 0)
    got_y = read_plane(os.path.join(folder, 'out_y.hex'), height, width, stride)
    got_c = read_plane(os.path.join(folder, 'out_c.hex'), height // 2, width, stride)
    bad_y = int(np.count_nonzero(got_y != out_y))
    bad_c = int(np.count_nonzero(got_c != out_c))
    exact = not name.startswith('refused')

    # cycle count and target situation
    measured = int(figure.split()[4]) if figure.startswith('FIGURE pixels') else None
    kind, expected = cycles or ('=', width * height // 4)
    timely = measured is not None and (measured == expected if kind == '=' else measured <= expected)
    reached = target is None or counts[target] > 0

    # tile reads, bounded where a case must catch a word that expires early
    reads = next((int(line.split()[1]) for line in log.splitlines() if line.startswith('READS ')), None)
    thrifty = name not in READS_MAX or (reads is not None and reads <= READS_MAX[name])

    # Requested beats against the strip set-up rule. A band start that moves is seen here even
    # where the band still holds every tap and the outputs stay exact. A restart also counts
    # the first job's requests, so those cases are left out.
    fetched = next((int(line.split()[1]) for line in log.splitlines() if line.startswith('FETCHED')), None)
    fetch_rule = fetched_beats(model, cfg) if exact and name not in EXTRA else None
    fetch_ok = fetch_rule is None or fetched == fetch_rule

    passed = (not errors and (not exact or (bad_y == 0 and bad_c == 0)) and 'RESULT errors 0' in log
              and timely and reached and thrifty and fetch_ok)
    print(f'{name:10s} {width}x{height} latency {latency}: luma mismatches {bad_y}, chroma mismatches {bad_c}, '
          f'{len(errors)} errors, {figure.split(" ", 1)[1]} {"PASS" if passed else "FAIL"}')
    print(f'    CYCLES {measured} expected {kind} {expected}: {"ok" if timely else "MISS"}')
    if fetch_rule is not None:
        print(f'    FETCHED {fetched} beats expected {fetch_rule}: {"ok" if fetch_ok else "MISS"}')
    if name in READS_MAX:
        print(f'    READS {reads} expected <= {READS_MAX[name]}: {"ok" if thrifty else "MISS"}')
    print(f'    SITUATIONS groups {counts["groups"]}, luma 3 words in a bank {counts["luma3"]}, '
          f'row and word change {counts["rowword"]} (luma), {counts["rowword_both"]} (both planes), '
          f'chroma 2 words in a bank {counts["chroma2"]} ({counts["chroma_edge"]} at a word edge), '
          f'slope 3.7/4 px {counts["steep"]}, 2.3/4 px {counts["shallow"]}, narrow strip {counts["narrow"]}, '
          f'slope {counts["slope_max"]:.3f} to {counts["slope_min"]:.3f}, strips with dx^2 >= 2^24 {counts["far"]}, '
          f'curved top rows {counts["curved"]}, rows split at 4 KB {counts["split"]}, '
          f'target {target} {counts[target] if target else "none"}{"" if reached else " NOT REACHED"}')
    for line in log.splitlines():
        if line.startswith(('STALLS', 'BANKS', 'RESTART', 'REACH', 'HOLD')):
            print('   ', line)
    for line in errors[:5]:
        print('   ', line)
    return passed, figure


def main():
    build()
    selected = [c for c in CASES if len(sys.argv) < 2 or c[0] in sys.argv[1:]]
    results = [run(case, 1 + CASES.index(case)) for case in selected]
    failed = [c[0] for c, (passed, _) in zip(selected, results) if not passed and c[0] not in MISSES]
    cured = [c[0] for c, (passed, _) in zip(selected, results) if passed and c[0] in MISSES]
    missed = [c[0] for c, (passed, _) in zip(selected, results) if not passed and c[0] in MISSES]
    for name in missed:
        print(f'listed miss {name}: {MISSES[name]}')
    for name in cured:
        print(f'listed miss {name} passes: take it off the list')
    bad = len(failed) + len(cured)
    print('warp unit test:', 'PASS' if not bad else f'FAIL ({bad} cases)',
          f'with {len(missed)} listed misses' if missed else '')
    return 1 if bad else 0


if __name__ == '__main__':
    sys.exit(main())
