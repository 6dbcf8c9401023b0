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


def strip_limits(x0, model, cfg):
    """Band start and the first and last luma and chroma rows of the strip at x0."""
    width, height = cfg['width'], cfg['height']
    xc = min(max(cfg['center_x'], x0), x0 + STRIP)
    top = [evaluate(x, 0, model, cfg)[1] >> 8 for x in (x0, x0 + STRIP, xc)]
    bottom = [evaluate(x, height - 1, model, cfg)[1] >> 8 for x in (x0, x0 + STRIP, xc)]
    rows = [min(max(min(top) - 1, 0), height - 1), min(max(max(bottom) + 2, 0), height - 1),
            min(max((min(top) >> 1) - 1, 0), height // 2 - 1), min(max((max(bottom) >> 1) + 2, 0), height // 2 - 1)]
    return [band_start(x0, model, cfg)] + rows


def held_entries(gx, gy, limits, cfg):
    """Held-word entries that every group of a strip needs in every bank, and their words.

    gx and gy hold the positions of the strip's groups (rows, groups, 4). Entry (row bit 1,
    word bit 0) of a bank names one tap row and one tile word, as in the planner, with chroma
    in entries 4 to 7 on even rows. Words are told apart by row and word number."""
    band, first, last, chroma_first, chroma_last = limits
    rows, groups = gx.shape[:2]
    need = np.zeros((rows, groups, 4, 8), dtype=bool)
    word_of = np.full((rows, groups, 4, 8), -1, dtype=np.int64)
    even = (np.arange(rows) % 2 == 0)[:, None, None]
    planes = [
        (gx, gy, 8, first, last, band, min(cfg['width'] - 1, band + BAND - 1) - band, 107, 12, 0, True),
        (gx[..., 0::2], gy[..., 0::2], 9, chroma_first, chroma_last, band // 2,
         min(cfg['width'] // 2 - 1, band // 2 + BAND // 2 - 1) - band // 2, 53, 6, 4, even),
    ]
    for x, y, shift, low, high, origin, span, last_sample, samples, base, valid in planes:
        # taps clamped to the strip's rows and band, the second onto the first at an edge
        flat = (y < (low << shift)) | (y >= (high << shift))
        r0 = np.clip(y >> shift, low, high)
        r1 = r0 + ~flat
        place = (x >> shift) - origin
        edge = (place < 0) | (place >= span)
        c0 = np.clip(place, 0, span)
        c1 = c0 + ~edge
        for p in range(2):
            row = np.where(r0 % 2 == p, r0, np.where(r1 % 2 == p, r1, -1))
            for q in range(2):
                column = np.where(c0 % 2 == q, c0, np.where(c1 % 2 == q, c1, -1))
                word = np.minimum((column - q) // 2, last_sample) // samples
                used = (row >= 0) & (column >= 0) & valid
                entry = ((row >> 1) & 1) * 2 + (word & 1)
                for e in range(4):
                    taken = used & (entry == e)
                    need[..., 2 * p + q, base + e] = taken.any(axis=-1)
                    word_of[..., 2 * p + q, base + e] = np.where(taken, row * 64 + word, -1).max(axis=-1)
    return need, word_of


class Calendar:
    """Held words and read calendar of the four banks at the commit stage, cycle by cycle, for
    groups that are always present and have output space."""

    def __init__(self):
        self.word = [[-1] * 8 for _ in range(4)]
        self.fresh = [[0] * 8 for _ in range(4)]
        self.used = [[0, 0, 0] for _ in range(4)]
        self.booked = [[False] * 3 for _ in range(4)]
        self.miss = [0] * 4
        self.same = [0] * 4

    def fits(self, bank, late):
        free = [not slot for slot in self.booked[bank]] + [True]
        room = 0
        for k in range(3, -1, -1):
            room += free[k]
            if bin(late[k]).count('1') > room:
                return False
        return True

    def step(self, need, words, next_need, next_words):
        """One cycle: whether the group commits, and the (bank, entry) whose count for slot
        c + 3 alone keeps it from committing."""
        late = []
        for b in range(4):
            late.append([self.miss[b]] + [self.miss[b] & ~self.same[b] & self.used[b][3 - k] for k in range(1, 4)])
        ready = [self.fits(b, late[b]) for b in range(4)]
        commit = all(ready)
        decided = []
        for b in range(4):
            if not ready[b] and all(ready[o] for o in range(4) if o != b):
                for n in range(8):
                    if late[b][2] >> n & 1 and self.fits(b, late[b][:2] + [late[b][2] & ~(1 << n), late[b][3]]):
                        decided.append((b, n))

        for b in range(4):
            # free slots in order, each with the lowest miss that may go there
            allowed = [self.same[b] | ~self.used[b][2 - t] & 0xFF for t in range(3)] + [0xFF]
            free = [not slot for slot in self.booked[b]] + [True]
            left = self.miss[b]
            placed = {}
            for t in range(4):
                open_ = left & allowed[t]
                if free[t] and open_:
                    n = (open_ & -open_).bit_length() - 1
                    placed[n] = t
                    left &= ~(1 << n)

            # held words as the bookings leave them, and the misses of the next cycle
            word = [words[b][n] if n in placed else self.word[b][n] for n in range(8)]
            miss = same = 0
            for n in range(8):
                if commit:
                    match = word[n] == next_words[b][n]
                    kept = n in placed or self.fresh[b][n] > 1
                    same |= match << n
                    miss |= (bool(next_need[b][n]) and not (match and kept)) << n
                else:
                    held = bool(self.same[b] >> n & 1)
                    same |= (n in placed or held) << n
                    miss |= (bool(need[b][n]) and not (n in placed or (held and self.fresh[b][n] > 1))) << n
            self.fresh[b] = [placed[n] + 2 if n in placed else max(self.fresh[b][n] - 1, 0) for n in range(8)]
            now = sum(1 << n for n in range(8) if need[b][n]) if commit else 0
            self.used[b] = [now, self.used[b][0] | now, self.used[b][1] | now]
            self.booked[b] = [self.booked[b][1] or 1 in placed.values(), self.booked[b][2] or 2 in placed.values(),
                              3 in placed.values()]
            self.word[b] = word
            self.miss[b] = miss
            self.same[b] = same
        return commit, decided


def late_decisions(model, cfg):
    """Commits that one entry's count for slot c + 3 decides, as {(bank, entry): count}, with
    the groups of the whole frame committing as early as the calendar lets them. A key
    (bank, entry, entry + 1) counts the commits that both entries of a pair decide in one
    cycle, so that counting the pair once would let the group commit."""
    width, height = cfg['width'], cfg['height']
    xs, ys = coords(model, cfg)
    needs, words = [], []
    for strip, x0 in enumerate(range(0, width, STRIP)):
        w = min(STRIP, width - x0)
        gx = xs[:, x0:x0 + w].reshape(height, w // 4, 4)
        gy = ys[:, x0:x0 + w].reshape(height, w // 4, 4)
        need, word = held_entries(gx, gy, strip_limits(x0, model, cfg), cfg)
        needs += need.reshape(-1, 4, 8).tolist()
        words += np.where(word >= 0, word + (strip << 40), -1).reshape(-1, 4, 8).tolist()
    needs.append([[False] * 8] * 4)
    words.append([[-1] * 8] * 4)
    calendar = Calendar()
    calendar.miss = [sum(1 << n for n in range(8) if needs[0][b][n]) for b in range(4)]
    counts = {}
    group = 0
    while group < len(needs) - 1:
        commit, decided = calendar.step(needs[group], words[group], needs[group + 1], words[group + 1])
        for key in decided:
            counts[key] = counts.get(key, 0) + 1
        for bank, entry in decided:
            if entry % 2 == 0 and (bank, entry + 1) in decided:
                counts[bank, entry, entry + 1] = counts.get((bank, entry, entry + 1), 0) + 1
        group += commit
    return counts
