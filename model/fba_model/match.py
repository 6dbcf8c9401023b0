"""Bit-exact model of the block matcher (fba_match)."""

import numpy as np

BLOCK = 16
COARSE_RANGE = 16
FINE_RANGE = 4


def _clamped(plane, top, left, rows, columns):
    """Samples of a rows x columns window at (left, top), edge samples replicated."""
    height, width = plane.shape
    row_index = np.clip(np.arange(top, top + rows), 0, height - 1)
    column_index = np.clip(np.arange(left, left + columns), 0, width - 1)
    return plane[np.ix_(row_index, column_index)].astype(np.int64) & 0x3FF


def _search(block, window, span):
    """Best offset of a block in a window by SAD; ties go to the first in raster order."""
    views = np.lib.stride_tricks.sliding_window_view(window, (BLOCK, BLOCK))
    sads = np.abs(views - block).sum(axis=(2, 3))
    dy, dx = np.unravel_index(int(np.argmin(sads)), sads.shape)
    return int(sads[dy, dx]), int(dx), int(dy)


def texture(block):
    """Sums of absolute horizontal and vertical neighbour differences of a block."""
    horizontal = int(np.abs(np.diff(block, axis=1)).sum())
    vertical = int(np.abs(np.diff(block, axis=0)).sum())
    return horizontal, vertical


def grid(cfg):
    """L2 block origins of the grid points in the order they are sent."""
    points = []
    for j in range(cfg["grid_count_y"]):
        for i in range(cfg["grid_count_x"]):
            points.append((cfg["grid_origin_x"] + i * cfg["grid_step_x"],
                           cfg["grid_origin_y"] + j * cfg["grid_step_y"]))
    return points


def match(ref_l1, ref_l2, cap_l1, cap_l2, cfg):
    """Coarse and fine block search of every grid point, as the matcher sends the points."""
    results = []
    span_coarse = 2 * COARSE_RANGE
    span_fine = 2 * FINE_RANGE + 1
    for bx, by in grid(cfg):
        # coarse search on L2
        block = _clamped(ref_l2, by, bx, BLOCK, BLOCK)
        window = _clamped(cap_l2, by - COARSE_RANGE, bx - COARSE_RANGE,
                          span_coarse + BLOCK - 1, span_coarse + BLOCK - 1)
        _, cx, cy = _search(block, window, span_coarse)
        cvx = cx - COARSE_RANGE
        cvy = cy - COARSE_RANGE

        # fine search on L1 around twice the coarse vector
        fx = 2 * bx + 8
        fy = 2 * by + 8
        block = _clamped(ref_l1, fy, fx, BLOCK, BLOCK)
        window = _clamped(cap_l1, fy + 2 * cvy - FINE_RANGE, fx + 2 * cvx - FINE_RANGE,
                          span_fine + BLOCK - 1, span_fine + BLOCK - 1)
        sad, ex, ey = _search(block, window, span_fine)
        dx = ex - FINE_RANGE
        dy = ey - FINE_RANGE
        texture_h, texture_v = texture(block)

        ok = (sad < cfg["sad_threshold"]
              and cvx not in (-COARSE_RANGE, COARSE_RANGE - 1)
              and cvy not in (-COARSE_RANGE, COARSE_RANGE - 1)
              and dx not in (-FINE_RANGE, FINE_RANGE)
              and dy not in (-FINE_RANGE, FINE_RANGE)
              and texture_h >= cfg["texture_min"]
              and texture_v >= cfg["texture_min"])
        results.append({
            "x": 4 * bx + 32,
            "y": 4 * by + 32,
            "vx": 2 * (2 * cvx + dx),
            "vy": 2 * (2 * cvy + dy),
            "ok": bool(ok),
            "sad": sad,
            "texture_h": texture_h,
            "texture_v": texture_v,
        })
    return results


def _words(pass_index, candidates, fine):
    """Window words read per ring row in one pass."""
    if fine:
        return 2
    left = pass_index * candidates
    right = min(left + candidates + 14, 46)
    return right // 12 - left // 12 + 1


def search_cycles(fine, candidates=16, slot=0):
    """Cycles of one search task from its start to its last compare, memory never late."""
    passes = -(-(9 if fine else 32) // candidates)
    steps = 9 if fine else 32
    copy_reads = 44 if slot in (1, 4) else 43
    total = 0
    for pass_index in range(passes):
        words = _words(pass_index, candidates, fine)
        # ring fill, compares, the wait for row 16 at the first compare, and a second wait where the
        # replacements of rows 31 and 32 fall one cycle apart
        total += 16 * words + 16 * steps + 1 + words
        if steps > 16:
            total += words
    if fine:
        return copy_reads + 35 + total
    # the first fill runs beside the block copy and may wait for it
    return total + max(0, copy_reads - 16 * _words(0, candidates, False))


def match_cycles_per_point(cfg, candidates=16):
    """Mean matching cycles per grid point in steady state, memory never late.

    A coarse and a fine task each take their search cycles plus one idle cycle. Coarse tasks use the reference
    store slots 1, 3 and 5 in turn and fine tasks the slots 2, 4 and 0, which decides how many reads a block copy
    takes (44 in slots 1 and 4, else 43).
    """
    del cfg
    coarse = sum(search_cycles(False, candidates, slot) for slot in (1, 3, 5)) / 3
    fine = sum(search_cycles(True, candidates, slot) for slot in (2, 4, 0)) / 3
    return coarse + fine + 2
