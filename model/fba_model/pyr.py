"""Pyramid builder: 5x5 box filter and 2:1 decimation to L1 and L2, bit-exact with the RTL."""

import numpy as np

# rounded division by 25 as the RTL does it: (sum * M + 2^(K-1)) >> K
DIV25_MULTIPLIER = 41943
DIV25_SHIFT = 20

STRIP_COLUMNS = 256
STRIP_STEP = 240


def divide25(total):
    """Rounded quotient total / 25 for totals 0..25,575, by the reciprocal multiply."""
    total = np.asarray(total, dtype=np.int64)
    return (total * DIV25_MULTIPLIER + (1 << (DIV25_SHIFT - 1))) >> DIV25_SHIFT


def reduce(plane):
    """One pyramid level: 5x5 box sum at even positions, edges replicated, divided by 25."""
    height, width = plane.shape
    padded = np.pad(plane.astype(np.int64), 2, mode="edge")
    columns = sum(padded[i:i + height, :] for i in range(5))
    boxes = sum(columns[:, j:j + width] for j in range(5))
    return divide25(boxes[0::2, 0::2]).astype(np.uint16)


def pyramid(luma):
    """L1 [H/2, W/2] and L2 [H/4, W/4] of a luma plane [H, W] (values in bits 9:0)."""
    level0 = np.asarray(luma, dtype=np.uint16) & 0x3FF
    level1 = reduce(level0)
    level2 = reduce(level1)
    return level1, level2


def strips(width):
    """Strips of a row: list of (start, fetched columns, first L2 column, end L2 column).

    Interior strips start 240 columns apart and fetch 256. The last strip is moved left
    to the 16-column boundary at or above width - 256, so it fetches 244 to 256 columns.
    A strip writes the L2 columns [first, end) and the L1 columns [2 first, 2 end).
    """
    if width <= STRIP_COLUMNS:
        return [(0, width, 0, width // 4)]
    result = []
    start = 0
    first = 0
    while start + STRIP_COLUMNS < width:
        end = start // 4 + 62
        result.append((start, STRIP_COLUMNS, first, end))
        first = end
        start += STRIP_STEP
    last_start = -(-(width - STRIP_COLUMNS) // 16) * 16
    result.append((last_start, width - last_start, first, width // 4))
    return result


def group_steps(quads):
    """Steps of one strip row of the given number of 4-pixel quads (line-store words of 5 or 6)."""
    groups = (quads + 5) // 6
    return max(quads, 5 * groups)


def pyramid_cycles(width, height):
    """Cycles from the first to the last accepting cycle, with no read or write stall.

    Every strip reads its height plus one rows (the last row twice), one quad a step.
    """
    return sum((height + 1) * group_steps(columns // 4) for _, columns, _, _ in strips(width))


def accepted_pixels(width, height):
    """Pixels that the builder accepts for a frame, repeated last rows and strip overlap included."""
    return sum((height + 1) * columns for _, columns, _, _ in strips(width))
