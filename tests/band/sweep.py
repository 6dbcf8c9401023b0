#!/usr/bin/env python3
"""Band sweep: no model that the range check accepts needs a source column past its tile band.

The sweep runs the reference model's band computation over a grid of the supported range and
over a uniform random sample of it, and checks the range check of one release (--rule). It
fails, listing examples, when an accepted model needs a column past its band, so on rule 1.1
it must fail and find the 4096 x 4096 model of review finding W2, and with a looser limit
(--limits 3100,528,132) it must fail in its targeted stage. It also fails when the band rule
refuses a model of tests/cases/.
"""
import argparse
import glob
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fba  # noqa: E402
from fba_model import band  # noqa: E402

FRAMES = [(64, 64), (132, 132), (256, 256), (4000, 3000), (4096, 4096)]
CENTER_MAX = (1 << 13) - 1
NORM_MAX = 15
ONE = 1 << 24
W2 = {"width": 4096, "height": 4096, "center_x": 4095, "center_y": 4095, "norm": 13,
      "s": 17 * ONE // 16, "k": ONE // 16, "tx": 128 << 16, "ty": 0}

# grid values: the ends, the middle and the band rule's steps of |k|
S_VALUES = [fba.S_MIN, ONE, fba.S_MAX]
K_STEPS = [0, 1 << 18, (1 << 19) - 1, 1 << 19, 3 << 18, (3 << 18) - 1, 1 << 20]
K_VALUES = sorted({sign * value for value in K_STEPS for sign in (1, -1)})
T_VALUES = [fba.T_MIN, 0, fba.T_MAX]


def far(width, height, cx, cy):
    return np.maximum(cx, width - 1 - cx), np.maximum(cy, height - 1 - cy)


def least_norm(width, height, cx, cy):
    far_x, far_y = far(width, height, cx, cy)
    total = far_x * far_x + far_y * far_y
    norm = np.zeros_like(total)
    while True:
        short = total >= (np.int64(1) << (2 * norm))
        if not short.any():
            return norm
        norm = norm + short


LIMITS = [2110, 528, 132]

# critical geometries of the design review of the band rule (width, height, cx, cy): the least spare
# band at N = 11, failures at low Dh and a model that a looser limit at N = 12 would accept
TARGETS = [(1568, 1704, 380, 1668), (2124, 2900, 164, 2860), (3344, 3124, 2300, 95), (4020, 3024, 2315, 3021),
           (2780, 3640, 2153, 2688), (2952, 3912, 2420, 962), (4096, 4096, 4095, 4095), (4000, 3000, 2000, 0),
           (4096, 4096, 2560, 2048)]


def accepted(width, height, cx, cy, norm, k, rule):
    """The range check on arrays, with s and t inside their ranges as the grid and sample hold them."""
    far_x, far_y = far(width, height, cx, cy)
    total = far_x * far_x + far_y * far_y
    result = (total < (np.int64(1) << (2 * norm))) & np.ones(np.shape(k), dtype=bool)
    if rule == "1.1":
        return result
    a = (total >> np.maximum(2 * norm - 3, 0)) & 7
    magnitude = np.where(k < 0, -k - 1, k)
    b = np.where(magnitude >= 1 << 20, 3, (magnitude >> 18) & 3)
    limit = np.select([norm == 12, norm == 13, norm == 14], LIMITS, 1 << 30)
    return result & ((b + 1) ** 2 * (a + 1) ** 3 < limit)


def bound(width, height, cx, cy, norm, k):
    """Dh of the warp unit's section Band demand of a model, in columns, from the exact F and |k|."""
    far_x, far_y = far(width, height, cx, cy)
    total = (far_x * far_x + far_y * far_y).astype(np.float64)
    return 2 / (3 * np.sqrt(3)) * np.abs(k) / ONE * total ** 1.5 / 4.0 ** norm


def check_scalar(rule):
    """The array form of the rule against the reference model's own, on the grid's k and a few frames."""
    rng = np.random.default_rng(7)
    for _ in range(4000):
        width, height = FRAMES[rng.integers(len(FRAMES))]
        cfg = {"width": width, "height": height, "center_x": int(rng.integers(0, CENTER_MAX + 1)),
               "center_y": int(rng.integers(0, CENTER_MAX + 1)), "norm": int(rng.integers(10, NORM_MAX + 1))}
        model = {"s": ONE, "k": int(rng.choice(K_VALUES)) & 0xFFFF_FFFF, "tx": 0, "ty": 0}
        array = bool(accepted(width, height, np.int64(cfg["center_x"]), np.int64(cfg["center_y"]),
                              np.int64(cfg["norm"]), np.int64(fba.signed32(model["k"])), rule))
        if array != fba.warp_in_range(cfg, model, rule):
            raise SystemExit(f"FAIL band: the sweep's rule differs from the reference model at {cfg} {model}")


def grid(width, height, rule, step):
    """Every grid model of one frame: centers, N from the least legal value up, s, k, t."""
    points = set(range(0, CENTER_MAX + 1, step)) | {0, width // 2, width - 1, width, CENTER_MAX}
    points_y = set(range(0, CENTER_MAX + 1, step)) | {0, height // 2, height - 1, height, CENTER_MAX}
    cx, cy = np.meshgrid(np.array(sorted(points)), np.array(sorted(points_y)))
    cx, cy = cx.ravel(), cy.ravel()
    first = least_norm(width, height, cx, cy)
    counts = {"models": 0, "accepted": 0, "misses": 0, "past_band_1_1": 0, "least_bound": np.inf, "least_margin": 1 << 30}
    examples = []
    for extra in range(NORM_MAX + 1):
        norm = first + extra
        keep = norm <= NORM_MAX
        if not keep.any():
            break
        cfg = {"width": width, "height": height, "center_x": cx[keep][:, None], "center_y": cy[keep][:, None],
               "norm": norm[keep][:, None]}
        s, k, tx, ty = (v.ravel()[None, :] for v in np.meshgrid(S_VALUES, K_VALUES, T_VALUES, T_VALUES, indexing="ij"))
        margin = band.margins(cfg, s, k, tx, ty)
        ok = accepted(width, height, cfg["center_x"], cfg["center_y"], cfg["norm"], k, rule)
        miss = ok & (margin < 0)
        counts["models"] += margin.size
        counts["accepted"] += int(ok.sum())
        counts["misses"] += int(miss.sum())
        counts["past_band_1_1"] += int((margin < 0).sum())
        if ok.any():
            counts["least_margin"] = min(counts["least_margin"], int(np.broadcast_to(margin, ok.shape)[ok].min()))
        past = margin < 0
        if past.any():
            dh = np.broadcast_to(bound(width, height, cfg["center_x"], cfg["center_y"], cfg["norm"], k), margin.shape)
            counts["least_bound"] = min(counts["least_bound"], float(dh[past].min()))
        for row, column in zip(*np.nonzero(miss)):
            if len(examples) < 3:
                examples.append((int(cfg["center_x"][row, 0]), int(cfg["center_y"][row, 0]), int(cfg["norm"][row, 0]),
                                 int(s[0, column]), int(k[0, column]), int(tx[0, column]), int(ty[0, column]),
                                 int(margin[row, column])))
    return counts, examples


def sample(rule, count, seed, typical):
    """A uniform sample of the supported range, or of typical settings (center near the middle, least N or one more)."""
    rng = np.random.default_rng(seed)
    totals = {"models": 0, "fit_refused": 0, "misses": 0, "past_band": 0, "least_bound": np.inf, "frames": {}}
    for width, height in FRAMES:
        if typical:
            cx = width // 2 + rng.integers(-(width // 8), width // 8 + 1, count)
            cy = height // 2 + rng.integers(-(height // 8), height // 8 + 1, count)
            norm = least_norm(width, height, cx, cy) + rng.integers(0, 2, count)
        else:
            cx = rng.integers(0, CENTER_MAX + 1, count)
            cy = rng.integers(0, CENTER_MAX + 1, count)
            first = least_norm(width, height, cx, cy)
            norm = first + np.floor(rng.random(count) * (NORM_MAX + 1 - first)).astype(np.int64)
        keep = norm <= NORM_MAX
        cx, cy, norm = cx[keep], cy[keep], norm[keep]
        size = len(cx)
        s = rng.integers(fba.S_MIN, fba.S_MAX + 1, size)
        k = rng.integers(fba.K_MIN, fba.K_MAX + 1, size)
        tx = rng.integers(fba.T_MIN, fba.T_MAX + 1, size)
        ty = rng.integers(fba.T_MIN, fba.T_MAX + 1, size)
        cfg = {"width": width, "height": height, "center_x": cx, "center_y": cy, "norm": norm}
        margin = band.margins(cfg, s, k, tx, ty)
        ok = accepted(width, height, cx, cy, norm, k, rule)
        totals["models"] += size
        totals["fit_refused"] += int((~ok & (margin >= 0)).sum())
        totals["frames"][f"{width}x{height}"] = (size, int((~ok & (margin >= 0)).sum()))
        totals["misses"] += int((ok & (margin < 0)).sum())
        totals["past_band"] += int((margin < 0).sum())
        past = margin < 0
        if past.any():
            totals["least_bound"] = min(totals["least_bound"], float(bound(width, height, cx, cy, norm, k)[past].min()))
    return totals


def targeted():
    """The critical geometries with t in 1/16-pixel steps over its range and the centre moved by up to 16 pixels.

    Returns the least margin of an accepted model, the count of accepted models past their band, and an example.
    """
    tx = np.arange(fba.T_MIN, fba.T_MAX + 1, 1 << 12)
    k_values = np.array([1 << 20, -(1 << 20), 3 << 18, -(3 << 18), (3 << 18) - 1, 1 << 19, -(1 << 19), (1 << 19) - 1])
    least, misses, models, example = 1 << 30, 0, 0, None
    for width, height, cx0, cy0 in TARGETS:
        for cx in range(cx0 - 16, cx0 + 17, 8):
            for cy in range(cy0 - 16, cy0 + 17, 8):
                if not (0 <= cx <= CENTER_MAX and 0 <= cy <= CENTER_MAX):
                    continue
                first = int(least_norm(width, height, np.int64(cx), np.int64(cy)))
                for norm in range(first, min(first + 2, NORM_MAX + 1)):
                    cfg = {"width": width, "height": height, "center_x": cx, "center_y": cy, "norm": norm}
                    s = np.array([fba.S_MAX, fba.S_MIN])[:, None, None]
                    k = k_values[None, :, None]
                    margin = band.margins(cfg, s, k, tx[None, None, :], 0)
                    ok = np.broadcast_to(accepted(width, height, np.int64(cx), np.int64(cy), np.int64(norm), k, "1.2"),
                                         margin.shape)
                    models += margin.size
                    if ok.any():
                        least = min(least, int(margin[ok].min()))
                    miss = ok & (margin < 0)
                    misses += int(miss.sum())
                    if miss.any() and example is None:
                        index = tuple(axis[0] for axis in np.nonzero(miss))
                        example = (width, height, cx, cy, norm, int(k_values[index[1]]), int(tx[index[2]]))
    return models, least, misses, example


def read_words(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]


def case_models():
    """(name, cfg, model) of every job in tests/cases/ that reaches a warp, with the fitted model for ALIGN.

    The warp unit's cases list width, height, cx, cy, N, s, k, tx and ty first, one word a line;
    the block's cases write registers, address and data on a line.
    """
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "*.job.hex"))):
        words = read_words(path)
        if words and len(words[0]) == 8:
            values = [int(word, 16) for word in words[:9]]
            cfg = dict(zip(("width", "height", "center_x", "center_y", "norm"), values[:5]))
            model = dict(zip(("s", "k", "tx", "ty"), values[5:9]))
            if fba.model_in_range(model):
                yield os.path.relpath(path, ROOT), cfg, model
            continue
        registers = {int(word[:8], 16): int(word[8:], 16) for word in words}
        job = registers.get(0x004, 0) & 3
        if job not in (fba.JOB_WARP, fba.JOB_ALIGN) or 0x010 not in registers:
            continue
        cfg = {"width": registers[0x010] & 0x1FFF, "height": (registers[0x010] >> 16) & 0x1FFF,
               "center_x": registers.get(0x058, 0) & 0x1FFF, "center_y": (registers.get(0x058, 0) >> 16) & 0x1FFF,
               "norm": (registers.get(0x054, 0) >> 16) & 0xF}
        model = {"s": registers.get(0x05C, 0), "k": registers.get(0x060, 0), "tx": registers.get(0x064, 0),
                 "ty": registers.get(0x068, 0)}
        expected = path.replace(".job.hex", ".exp.hex")
        if job == fba.JOB_ALIGN and os.path.exists(expected):
            words = [int(line, 16) for line in open(expected) if line.strip() and not line.startswith("//")]
            model = dict(zip(("s", "k", "tx", "ty"), words[2:6]))
        yield os.path.relpath(path, ROOT), cfg, model


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rule", choices=["1.1", "1.2"], default="1.2")
    parser.add_argument("--step", type=int, default=128, help="center grid step in pixels")
    parser.add_argument("--samples", type=int, default=400000, help="random models a frame")
    parser.add_argument("--limits", help="L12,L13,L14 of another band rule, which the sweep then checks")
    args = parser.parse_args()
    status = 0
    if args.limits:
        LIMITS[:] = [int(value) for value in args.limits.split(",")]
        if len(LIMITS) != 3:
            raise SystemExit("FAIL band: --limits takes three numbers")
        print(f"band: band rule limits {LIMITS} in place of the reference model's")
    else:
        check_scalar(args.rule)

    w2_model = {name: W2[name] & 0xFFFF_FFFF for name in ("s", "k", "tx", "ty")}
    w2_fits = band.fits(W2, w2_model)
    w2_accepted = bool(accepted(4096, 4096, np.int64(4095), np.int64(4095), np.int64(13), np.int64(W2["k"]), args.rule))
    print(f"band: W2 model needs a column past its band: {'no' if w2_fits else 'yes'}; "
          f"rule {args.rule} {'accepts' if w2_accepted else 'refuses'} it")
    if w2_accepted and not w2_fits:
        status = 1

    for width, height in FRAMES:
        counts, examples = grid(width, height, args.rule, args.step)
        print(f"band: grid {width}x{height}: {counts['models']} models, {counts['accepted']} accepted, "
              f"{counts['past_band_1_1']} need a column past the band, {counts['misses']} of them accepted"
              + (f", least Dh of these {counts['least_bound']:.1f}" if counts["past_band_1_1"] else "")
              + (f", least margin of an accepted model {counts['least_margin']}" if counts["least_margin"] < 1 << 29
                 else ", every band reaches the frame's last column"))
        for cx, cy, norm, s, k, tx, ty, margin in examples:
            print(f"  accepted past the band by {-margin}: center ({cx}, {cy}) N {norm} s {s / ONE:.5f} "
                  f"k {k / ONE:+.5f} t ({tx / 65536:.0f}, {ty / 65536:.0f})")
        if counts["misses"]:
            status = 1

    for typical in (False, True):
        totals = sample(args.rule, args.samples, 11 + typical, typical)
        name = "typical settings" if typical else "uniform sample"
        print(f"band: {name}: {totals['models']} models, {totals['past_band']} need a column past the band "
              f"({100 * totals['past_band'] / totals['models']:.2f}%), {totals['misses']} of them accepted; "
              f"refused although they fit: {totals['fit_refused']} ({100 * totals['fit_refused'] / totals['models']:.2f}%)"
              + (f", least Dh of those past the band {totals['least_bound']:.1f}" if totals["past_band"] else ""))
        frames = ", ".join(f"{name} {100 * refused / size:.2f}%" for name, (size, refused) in totals["frames"].items())
        print(f"band: {name}, refused although they fit, by frame: {frames}")
        if totals["misses"]:
            status = 1

    if args.rule == "1.2":
        models, least, misses, example = targeted()
        print(f"band: targeted: {models} models of {len(TARGETS)} critical geometries, t in 1/16-pixel steps, "
              f"{misses} accepted past the band, least margin of an accepted model {least}")
        if example:
            width, height, cx, cy, norm, k, tx = example
            print(f"  accepted past the band: {width}x{height} center ({cx}, {cy}) N {norm} k {k / ONE:+.6f} "
                  f"tx {tx / 65536:.4f}")
        if misses or least < 0:
            status = 1

    cases = 0
    for name, cfg, model in case_models():
        cases += 1
        if fba.warp_in_range(cfg, model, "1.1") and not fba.warp_in_range(cfg, model, args.rule):
            print(f"band: {name} is refused by rule {args.rule}")
            status = 1
    if cases == 0:
        print("band: no warp jobs found in tests/cases")
        status = 1
    print(f"band: {cases} warp and align jobs of tests/cases read")

    name = f"limits {','.join(map(str, LIMITS))}" if args.limits else f"rule {args.rule}"
    print(f"{'PASS' if status == 0 else 'FAIL'} band: {name}")
    return status


if __name__ == "__main__":
    sys.exit(main())
