"""Bilinear warp of luma and co-sited chroma at the coordinates of coord.py."""
import numpy as np

from .coord import coords

FRAC = 8
ONE = 1 << FRAC


def bilinear(plane, xq, yq, step, offset, width, height):
    """Bilinear sample of plane at (xq, yq) in units of 2^-8 column of step samples."""
    col = xq >> FRAC
    row = yq >> FRAC
    fx = xq & (ONE - 1)
    fy = yq & (ONE - 1)
    c0 = np.clip(col, 0, width - 1) * step + offset
    c1 = np.clip(col + 1, 0, width - 1) * step + offset
    r0 = np.clip(row, 0, height - 1)
    r1 = np.clip(row + 1, 0, height - 1)
    p = plane.astype(np.int64) & 0x3FF
    top = p[r0, c0] * (ONE - fx) + p[r0, c1] * fx
    bottom = p[r1, c0] * (ONE - fx) + p[r1, c1] * fx
    return ((top * (ONE - fy) + bottom * fy + (1 << 15)) >> 16).astype(np.uint16)


def warp(cap_y, cap_c, model, cfg):
    width, height = cfg['width'], cfg['height']
    xs, ys = coords(model, cfg)
    out_y = bilinear(cap_y, xs, ys, 1, 0, width, height)
    xc = xs[0::2, 0::2] >> 1
    yc = ys[0::2, 0::2] >> 1
    out_c = np.zeros((height // 2, width), dtype=np.uint16)
    out_c[:, 0::2] = bilinear(cap_c, xc, yc, 2, 0, width // 2, height // 2)
    out_c[:, 1::2] = bilinear(cap_c, xc, yc, 2, 1, width // 2, height // 2)
    return out_y, out_c
