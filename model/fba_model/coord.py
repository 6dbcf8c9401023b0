"""Source coordinates of the warp: exact model at every eighth pixel, linear in between."""
import numpy as np

FRAC = 8
S_MIN, S_MAX = 0x00F0_0000, 0x0110_0000
K_MIN, K_MAX = -0x0010_0000, 0x0010_0000
T_MIN, T_MAX = -0x0080_0000, 0x0080_0000
TERM_MAX = 1 << 20
STRIP = 128
STEP = 8


def _signed32(v):
    v &= 0xFFFF_FFFF
    return v - (1 << 32) if v & 0x8000_0000 else v


def _clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def params(model):
    """Model registers limited to the supported range, as the evaluator takes them."""
    s = _clamp(_signed32(model['s']), S_MIN, S_MAX)
    k = _clamp(_signed32(model['k']), K_MIN, K_MAX)
    tx = _clamp(_signed32(model['tx']), T_MIN, T_MAX)
    ty = _clamp(_signed32(model['ty']), T_MIN, T_MAX)
    return s, k, tx, ty


def evaluate(x, y, model, cfg):
    """One exact evaluation at output pixel (x, y): (xs, ys) in units of 2^-8 pixel."""
    s, k, tx, ty = params(model)
    cx, cy, norm = cfg['center_x'], cfg['center_y'], cfg['norm']
    dx = x - cx
    dy = y - cy
    radius = dx * dx + dy * dy
    term = _clamp((k * radius) >> (2 * norm), -TERM_MAX, TERM_MAX)
    m = s + term
    xs = (cx << FRAC) + ((dx * m + (tx << 8) + (1 << 15)) >> 16)
    ys = (cy << FRAC) + ((dy * m + (ty << 8) + (1 << 15)) >> 16)
    return xs, ys


def interpolate(left, right, i):
    return left + (((right - left) * i) >> 3)


def coords(model, cfg):
    width, height = cfg['width'], cfg['height']
    xs = np.zeros((height, width), dtype=np.int64)
    ys = np.zeros((height, width), dtype=np.int64)
    for x0 in range(0, width, STRIP):
        for y in range(height):
            points = [evaluate(x0 + STEP * j, y, model, cfg) for j in range(STRIP // STEP + 1)]
            for x in range(x0, min(x0 + STRIP, width)):
                j, i = divmod(x - x0, STEP)
                xs[y, x] = interpolate(points[j][0], points[j + 1][0], i)
                ys[y, x] = interpolate(points[j][1], points[j + 1][1], i)
    return xs, ys
