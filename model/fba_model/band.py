"""Source columns that the warp's tile band must hold for a model, after the strip set-up."""
import numpy as np

from .coord import params, TERM_MAX, FRAC, STRIP, STEP

BAND_COLUMNS = 216
BAND_PAIRS = 108


def evaluate(x, y, s, k, tx, ty, cfg):
    """xs of the coordinate generator at (x, y), in units of 2^-8 pixel, for arrays of models."""
    cx, cy, norm = cfg["center_x"], cfg["center_y"], cfg["norm"]
    dx = x - cx
    dy = y - cy
    radius = dx * dx + dy * dy
    term = np.clip((k * radius) >> (2 * norm), -TERM_MAX, TERM_MAX)
    return (cx << FRAC) + ((dx * (s + term) + (tx << 8) + (1 << 15)) >> 16)


def margins(cfg, s, k, tx, ty):
    """Least spare band columns over the frame's strips, per model; below zero a tap lies past the band.

    The strip's leftmost pixels are its first evaluation point, and its rightmost lie at or before
    its last one, because xs grows along a row. Down a column xs follows dy^2, so its extremes lie
    on the first and last row and on the center's row. Luma taps reach column floor(xs) + 1, chroma
    taps pair floor(xs / 2) + 1, both clamped to the frame.
    """
    width, height = cfg["width"], cfg["height"]
    s, k, tx, ty = (np.asarray(v, dtype=np.int64) for v in (s, k, tx, ty))
    rows = (0, height - 1, np.clip(cfg["center_y"], 0, height - 1))
    band_limit = (width - 1) & ~15
    shape = np.broadcast(s, k, tx, ty, cfg["center_x"], cfg["center_y"], cfg["norm"]).shape
    least = np.full(shape, 1 << 30, dtype=np.int64)
    for x0 in range(0, width, STRIP):
        groups = min(STRIP, width - x0) // 4
        last_point = x0 + STEP * ((groups - 1) // 2 + 1)
        left = np.minimum.reduce([evaluate(x0, y, s, k, tx, ty, cfg) for y in rows]) >> FRAC
        right = np.maximum.reduce([evaluate(last_point, y, s, k, tx, ty, cfg) for y in rows])
        band_start = (np.clip(left - 2, 0, band_limit) >> 4) << 4
        luma_last = np.minimum(width - 1, band_start + BAND_COLUMNS - 1)
        luma_tap = np.clip((right >> FRAC) + 1, 0, width - 1)
        chroma_last = np.minimum(width // 2 - 1, band_start // 2 + BAND_PAIRS - 1)
        chroma_tap = np.clip((right >> (FRAC + 1)) + 1, 0, width // 2 - 1)
        # a band that reaches the frame's last column holds every tap that the frame clamp leaves
        luma_margin = np.where(band_start + BAND_COLUMNS - 1 >= width - 1, 1 << 30, luma_last - luma_tap)
        chroma_margin = np.where(band_start // 2 + BAND_PAIRS - 1 >= width // 2 - 1, 1 << 30, chroma_last - chroma_tap)
        least = np.minimum(least, np.minimum(luma_margin, chroma_margin))
    return least


def fits(cfg, model):
    """True where every tap of every strip lies in its band, for one model (registers as in the job model)."""
    s, k, tx, ty = params(model)
    return bool(margins(cfg, s, k, tx, ty) >= 0)
