#!/usr/bin/env python3
"""Writes the fitter bench's cases with the model's expected results."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from fba_model.fit import fit  # noqa: E402


def norm_for(width, height, cx, cy):
    dx = max(cx, width - 1 - cx)
    dy = max(cy, height - 1 - cy)
    n = 0
    while 4 ** n <= dx * dx + dy * dy:
        n += 1
    return n


def grid_points(cfg, model, count_x, count_y, origin, step, noise=0.0, ok_rate=1.0, rng=None):
    s, k, tx, ty = model
    points = []
    for j in range(count_y):
        for i in range(count_x):
            x = 4 * (origin[0] + i * step[0]) + 32
            y = 4 * (origin[1] + j * step[1]) + 32
            dx = x - cfg["center_x"]
            dy = y - cfg["center_y"]
            m = s + k * (dx * dx + dy * dy) / 4 ** cfg["norm"]
            vx = dx * m + tx - dx
            vy = dy * m + ty - dy
            if rng:
                vx += rng.gauss(0, noise)
                vy += rng.gauss(0, noise)
            # the matcher gives even vectors
            vx = max(-128, min(126, 2 * round(vx / 2)))
            vy = max(-128, min(126, 2 * round(vy / 2)))
            ok = 1 if rng is None or rng.random() < ok_rate else 0
            points.append({"x": x, "y": y, "vx": vx, "vy": vy, "ok": ok})
    return points


def make_cfg(width, height, cx, cy, min_points=4, det_shift=6, norm=None):
    return {
        "width": width,
        "height": height,
        "center_x": cx,
        "center_y": cy,
        "norm": norm_for(width, height, cx, cy) if norm is None else norm,
        "min_points": min_points,
        "det_shift": det_shift,
    }


def directed():
    cases = []
    cfg = make_cfg(1024, 768, 512, 384)
    for model in [(1.0, 0.0, 0.0, 0.0), (1.02, 0.03, 5.3, -7.1), (0.97, -0.05, -20.0, 3.0), (1.05, 0.0, 0.0, 0.0)]:
        cases.append(("grid 12x9", cfg, grid_points(cfg, model, 12, 9, (2, 2), (20, 20))))
        cases.append(("grid 3x3", cfg, grid_points(cfg, model, 3, 3, (20, 20), (80, 60))))
    big = make_cfg(4096, 4096, 2048, 2048)
    cases.append(("grid 16x12 largest frame", big, grid_points(big, (1.06, 0.06, 100.0, -100.0), 16, 12, (0, 0), (64, 84))))
    corner = make_cfg(4096, 4096, 0, 0, det_shift=8)
    cases.append(("center in corner", corner, grid_points(corner, (1.01, -0.06, 10.0, 20.0), 16, 12, (0, 0), (64, 84))))
    small = make_cfg(64, 64, 32, 32, min_points=1)
    cases.append(("single radius 2x2", make_cfg(256, 256, 128, 128, min_points=1), grid_points(make_cfg(256, 256, 128, 128), (1.0, 0.0, 0.0, 0.0), 2, 2, (16, 16), (16, 16))))
    cases.append(("one point", small, [{"x": 40, "y": 44, "vx": 2, "vy": -2, "ok": 1}]))
    cases.append(("zero points", small, [{"x": 40 + 8 * i, "y": 44, "vx": 2, "vy": -2, "ok": 0} for i in range(5)]))
    cases.append(("too few points", cfg, grid_points(cfg, (1.0, 0.0, 1.0, 1.0), 3, 1, (20, 20), (80, 60))))
    cases.append(("scale high", cfg, grid_points(cfg, (1.07, 0.0, 0.0, 0.0), 12, 9, (2, 2), (20, 20))))
    cases.append(("scale low", cfg, grid_points(cfg, (0.93, 0.0, 0.0, 0.0), 12, 9, (2, 2), (20, 20))))
    cases.append(("radial high", cfg, grid_points(cfg, (1.0, 0.3, 0.0, 0.0), 12, 9, (2, 2), (20, 20))))
    far = make_cfg(4096, 4096, 0, 0, min_points=4, det_shift=8)
    cases.append(("shift too far", far, grid_points(far, (0.94, 0.0, 200.0, 200.0), 9, 9, (492, 492), (60, 60))))
    cases.append(("norm rule broken", make_cfg(1024, 768, 512, 384, norm=8), grid_points(cfg, (1.02, 0.02, 1.0, 2.0), 12, 9, (2, 2), (20, 20))))
    return cases


def random_case(rng, index):
    width = 4 * rng.randint(16, 1024)
    height = 4 * rng.randint(16, 1024)
    cx = rng.randint(0, width - 1)
    cy = rng.randint(0, height - 1)
    cfg = make_cfg(width, height, cx, cy, min_points=rng.choice([1, 4, 9, 20]), det_shift=rng.randint(3, 12))
    count_x = rng.randint(1, 16)
    count_y = rng.randint(1, 12)
    step_x = rng.randint(1, max(1, min(255, (width // 4 - 9) // max(1, count_x - 1) if count_x > 1 else 1)))
    step_y = rng.randint(1, max(1, min(255, (height // 4 - 9) // max(1, count_y - 1) if count_y > 1 else 1)))
    origin = (rng.randint(0, max(0, width // 4 - 9 - step_x * (count_x - 1))),
              rng.randint(0, max(0, height // 4 - 9 - step_y * (count_y - 1))))
    model = (1 + rng.uniform(-0.07, 0.07), rng.uniform(-0.07, 0.07), rng.uniform(-40, 40), rng.uniform(-40, 40))
    points = grid_points(cfg, model, count_x, count_y, origin, (step_x, step_y),
                         noise=rng.choice([0.0, 0.5, 2.0]), ok_rate=rng.choice([1.0, 0.9, 0.5]), rng=rng)
    return (f"random {index}", cfg, points)


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    out = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("cases.txt")
    rng = random.Random(seed)
    cases = directed() + [random_case(rng, i) for i in range(count)]
    lines = [str(len(cases))]
    reasons = [0, 0, 0, 0]
    for name, cfg, points in cases:
        result = fit(points, cfg)
        reasons[result["reason"]] += 1
        lines.append(f"{cfg['center_x']} {cfg['center_y']} {cfg['norm']} {cfg['min_points']} {cfg['det_shift']} {len(points)}")
        for p in points:
            lines.append(f"{p['x']} {p['y']} {p['vx'] & 0xFF} {p['vy'] & 0xFF} {p['ok']}")
        lines.append(" ".join(str(result[key] & 0xFFFFFFFF) for key in ("s", "k", "tx", "ty"))
                     + f" {result['failed']} {result['reason']} {result['valid_points']} {result['cycles']}")
        print(f"{name:28s} n={result['valid_points']:3d} failed={result['failed']} reason={result['reason']} "
              f"s={result['s'] / 2 ** 24:.6f} k={result['k'] / 2 ** 24:+.6f} "
              f"tx={result['tx'] / 65536:+.3f} ty={result['ty'] / 65536:+.3f}")
    out.write_text("\n".join(lines) + "\n")
    print(f"reasons 0..3: {reasons}")


if __name__ == "__main__":
    main()
