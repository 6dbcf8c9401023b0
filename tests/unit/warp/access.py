"""Tile accesses of every warp group, from the reference model and the tile store layout."""
import numpy as np

from fba_model.coord import coords, evaluate

STRIP = 128
BAND = 216


def band_start(x0, model, cfg):
    width, height = cfg['width'], cfg['height']
    xc = min(max(cfg['center_x'], x0), x0 + STRIP)
    yc = min(max(cfg['center_y'], 0), height - 1)
    left = [evaluate(x0, y, model, cfg)[0] for y in (0, height - 1, yc)]
    start = 16 * (((min(left) >> 8) - 2) // 16)
    highest = 16 * ((width - 1) // 16)
    return min(max(start, 0), highest)


def taps(position, size, low, high):
    """Tap indices (first, second) of positions in 1/256 units, clamped to the plane and band."""
    first = np.clip(position >> 8, 0, size - 1)
    second = np.clip((position >> 8) + 1, 0, size - 1)
    return np.clip(first, low, high), np.clip(second, low, high)


def bank_words(rows, columns, lane_words, origin):
    """Distinct (row, word) pairs that every bank (p, q) serves over the positions of a group.

    rows and columns hold the two taps of each position along the last axis but one."""
    count = np.zeros(rows.shape[:-2] + (2, 2), dtype=np.int64)
    keys = []
    for p in range(2):
        for q in range(2):
            # per position the tap of row parity p and column parity q, or -1
            row = np.where(rows[..., 0] % 2 == p, rows[..., 0], np.where(rows[..., 1] % 2 == p, rows[..., 1], -1))
            column = np.where(columns[..., 0] % 2 == q, columns[..., 0],
                              np.where(columns[..., 1] % 2 == q, columns[..., 1], -1))
            word = (column - origin) // lane_words
            key = np.where((row >= 0) & (column >= 0), row * 1024 + word, -1)
            keys.append(key)
            ordered = np.sort(key, axis=-1)
            distinct = (ordered[..., 0] >= 0).astype(np.int64)
            distinct += np.sum((ordered[..., 1:] != ordered[..., :-1]) & (ordered[..., 1:] >= 0), axis=-1)
            count[..., p, q] = distinct
    return count


def situations(model, cfg):
    """Counts of the access situations that the sizing of the tile store rests on."""
    width, height = cfg['width'], cfg['height']
    xs, ys = coords(model, cfg)
    total = dict(groups=0, luma3=0, rowword=0, rowword_both=0, chroma2=0, chroma_edge=0, steep=0, shallow=0,
                 narrow=0, far=0, curved=0, slope_max=0.0, slope_min=2.0)
    for x0 in range(0, width, STRIP):
        w = min(STRIP, width - x0)
        band = band_start(x0, model, cfg)
        gx = xs[:, x0:x0 + w].reshape(height, w // 4, 4)
        gy = ys[:, x0:x0 + w].reshape(height, w // 4, 4)

        # luma: four positions a group
        c0, c1 = taps(gx, width, band, min(width - 1, band + BAND - 1))
        r0, r1 = taps(gy, height, 0, height - 1)
        rows = np.stack([r0, r1], axis=-1)
        columns = np.stack([c0, c1], axis=-1)
        luma = bank_words(rows, columns, 24, band)
        row_change = r0[..., 0] != r0[..., 3]
        word_change = np.zeros(row_change.shape, dtype=bool)
        for q in range(2):
            column = np.where(c0 % 2 == q, c0, c1)
            word = (column - band) // 24
            word_change |= word.min(axis=-1) != word.max(axis=-1)
        luma_rowword = row_change & word_change

        # chroma: pixels 0 and 2 of a group on even rows
        cx = gx[0::2, :, 0::2] >> 1
        cy = gy[0::2, :, 0::2] >> 1
        half = band // 2
        p0, p1 = taps(cx, width // 2, half, min(width // 2 - 1, half + BAND // 2 - 1))
        q0, q1 = taps(cy, height // 2, 0, height // 2 - 1)
        chroma = bank_words(np.stack([q0, q1], axis=-1), np.stack([p0, p1], axis=-1), 12, half)
        chroma_row = q0[..., 0] != q0[..., 1]
        chroma_word = np.zeros(chroma_row.shape, dtype=bool)
        for q in range(2):
            pair = np.where(p0 % 2 == q, p0, p1)
            word = (pair - half) // 12
            chroma_word |= word.min(axis=-1) != word.max(axis=-1)
        chroma_same_row_edge = chroma_word & ~chroma_row

        # slope of a group inside the frame
        inside = ((gx >> 8) >= 0).all(axis=-1) & ((gx >> 8) + 1 <= width - 1).all(axis=-1)
        span = gx[..., 3] - gx[..., 0]

        total['groups'] += gx.shape[0] * gx.shape[1]
        total['luma3'] += int(np.count_nonzero(luma.max(axis=(-1, -2)) >= 3))
        total['rowword'] += int(np.count_nonzero(luma_rowword))
        total['rowword_both'] += int(np.count_nonzero(luma_rowword[0::2] & chroma_row & chroma_word))
        total['chroma2'] += int(np.count_nonzero(chroma.max(axis=(-1, -2)) >= 2))
        total['chroma_edge'] += int(np.count_nonzero(chroma_same_row_edge))
        total['steep'] += int(np.count_nonzero(inside & (span >= int(3.7 * 256))))
        total['shallow'] += int(np.count_nonzero(inside & (span <= int(2.3 * 256))))
        if inside.any():
            total['slope_max'] = max(total['slope_max'], float(span[inside].max()) / 768)
            total['slope_min'] = min(total['slope_min'], float(span[inside].min()) / 768)
        # evaluations with dx^2 of 2^24 or more, and top rows that curve by two rows or more
        if any((x0 + 8 * j - cfg['center_x']) ** 2 >= 1 << 24 for j in range(w // 8 + 2)):
            total['far'] += 1
        xc = min(max(cfg['center_x'], x0), x0 + STRIP)
        top = [evaluate(x, 0, model, cfg)[1] for x in (x0, x0 + STRIP, xc)]
        if max(top) - min(top) >= 2 << 8:
            total['curved'] += 1
        if w < 32:
            total['narrow'] += gx.shape[0] * gx.shape[1]
    return total


def fetched_beats(model, cfg):
    """Beats that the refill requests for the whole frame, from the strip set-up rule."""
    width, height = cfg['width'], cfg['height']
    total = 0
    for x0 in range(0, width, STRIP):
        xc = min(max(cfg['center_x'], x0), x0 + STRIP)
        yc = min(max(cfg['center_y'], 0), height - 1)
        points = [(x0, 0), (x0 + STRIP, 0), (xc, 0), (x0, height - 1), (x0 + STRIP, height - 1),
                  (xc, height - 1), (x0, yc), (x0 + STRIP, yc)]
        xs, ys = zip(*((value >> 8 for value in evaluate(x, y, model, cfg)) for x, y in points))

        # rows of both planes
        first = min(max(min(ys[0:3]) - 1, 0), height - 1)
        last = min(max(max(ys[3:6]) + 2, 0), height - 1)
        chroma_first = min(max((min(ys[0:3]) >> 1) - 1, 0), height // 2 - 1)
        chroma_last = min(max((max(ys[3:6]) >> 1) + 2, 0), height // 2 - 1)
        rows = max(0, last - first + 1) + max(0, chroma_last - chroma_first + 1)

        # band start and row length
        start = 16 * ((min(xs[0], xs[3], xs[6]) - 2) // 16)
        start = min(max(start, 0), 16 * ((width - 1) // 16))
        end = min(max(max(xs[1], xs[4], xs[7]) + 2, start), width - 1)
        total += rows * min((end - start) // 16 + 1, 14)
    return total
