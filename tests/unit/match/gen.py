#!/usr/bin/env python3
"""Writes one matcher test case (memory image, settings, expected points) into a build folder."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fba_model.match import match  # noqa: E402

# settings in the order the testbench reads them
FIELDS = ["width", "height", "ref_l1_base", "ref_l2_base", "cap_l1_base", "cap_l2_base",
          "stride_l1", "stride_l2", "grid_origin_x", "grid_origin_y", "grid_step_x", "grid_step_y",
          "grid_count_x", "grid_count_y", "sad_threshold", "texture_min"]

CASES = {
    # 256x256 frame, textured, shift inside the range, grid touching every border
    "shift": dict(width=256, height=256, shift=(5, -3), origin=(0, 0), step=(24, 24), count=(3, 3),
                  threshold=20000, texture=2000, noise=3, flat=False),
    # odd plane sizes, a shift that puts the coarse vector on the range edge for some points
    "odd": dict(width=200, height=136, shift=(-28, 12), origin=(2, 1), step=(15, 11), count=(4, 3),
                threshold=40000, texture=2000, noise=6, flat=False),
    # the odd case cut to two grid rows, a row count with bit 0 clear
    "two_rows": dict(width=200, height=136, shift=(-28, 12), origin=(2, 1), step=(15, 11), count=(4, 2),
                     threshold=40000, texture=2000, noise=6, flat=False),
    # smooth content with flat areas, texture and threshold rules both fail somewhere
    "flat": dict(width=192, height=128, shift=(2, 7), origin=(3, 5), step=(19, 9), count=(3, 3),
                 threshold=3000, texture=1500, noise=2, flat=True),
    # the largest grid, 16 x 12 points, dense enough that blocks overlap
    "grid": dict(width=256, height=192, shift=(-6, 9), origin=(1, 2), step=(4, 4), count=(16, 12),
                 threshold=30000, texture=1000, noise=4, flat=False),
    # one point only, far outside the plane, every address clamped
    "single": dict(width=64, height=64, shift=(0, 0), origin=(40, 3), step=(1, 1), count=(1, 1),
                   threshold=1 << 17, texture=0, noise=1, flat=False),
}


def planes(rng, width, height, flat):
    """Full-size luma made of random texture, or of smooth ramps with flat patches."""
    if flat:
        y, x = np.mgrid[0:height, 0:width]
        luma = (512 + 300 * np.sin(x / 23.0) * np.cos(y / 17.0)).astype(np.int64)
        luma[height // 4: height // 2, :] = 400
        luma += rng.integers(0, 4, luma.shape)
    else:
        luma = rng.integers(0, 1024, (height, width))
    return np.clip(luma, 0, 1023)


def decimate(luma):
    """A simple stand-in pyramid: the matcher only needs planes of the right size."""
    l1 = (luma[0::2, 0::2] + luma[1::2, 1::2]) // 2
    l2 = (l1[0::2, 0::2] + l1[1::2, 1::2]) // 2
    return l1, l2


def place(memory, base, stride, plane, rng):
    """Plane into the beat memory; bits 15:10 of every container hold junk, which must be ignored."""
    height, width = plane.shape
    for row in range(height):
        for column in range(width):
            address = base + row * stride + 2 * column
            memory[address // 2] = int(plane[row, column]) | (int(rng.integers(0, 64)) << 10)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = CASES[args.case]
    rng = np.random.default_rng(args.seed)
    width, height = case["width"], case["height"]

    reference = planes(rng, width + 64, height + 64, case["flat"])
    shift_x, shift_y = case["shift"]
    # capture = reference moved by the shift (full-resolution pixels), plus noise
    capture = np.roll(reference, (2 * shift_y, 2 * shift_x), axis=(0, 1))
    capture = np.clip(capture + rng.integers(-case["noise"], case["noise"] + 1, capture.shape), 0, 1023)
    reference = reference[32:32 + height, 32:32 + width]
    capture = capture[32:32 + height, 32:32 + width]
    ref_l1, ref_l2 = decimate(reference)
    cap_l1, cap_l2 = decimate(capture)

    stride_l1 = ((width + 31) // 32) * 32 + 96
    stride_l2 = ((width // 2 + 31) // 32) * 32 + 32
    cfg = {
        "width": width, "height": height,
        "stride_l1": stride_l1, "stride_l2": stride_l2,
        "grid_origin_x": case["origin"][0], "grid_origin_y": case["origin"][1],
        "grid_step_x": case["step"][0], "grid_step_y": case["step"][1],
        "grid_count_x": case["count"][0], "grid_count_y": case["count"][1],
        "sad_threshold": case["threshold"], "texture_min": case["texture"],
    }
    base = 0x0F60
    for name, plane, stride in (("ref_l1_base", ref_l1, stride_l1), ("ref_l2_base", ref_l2, stride_l2),
                                ("cap_l1_base", cap_l1, stride_l1), ("cap_l2_base", cap_l2, stride_l2)):
        cfg[name] = base
        base += ((plane.shape[0] * stride + 4095) // 4096) * 4096 + 0x7A0

    words = base // 2 + 64
    memory = np.zeros(words, dtype=np.int64)
    for name, plane, stride in (("ref_l1_base", ref_l1, "stride_l1"), ("ref_l2_base", ref_l2, "stride_l2"),
                                ("cap_l1_base", cap_l1, "stride_l1"), ("cap_l2_base", cap_l2, "stride_l2")):
        place(memory, cfg[name], cfg[stride], plane, rng)

    os.makedirs(args.out, exist_ok=True)
    beats = (words + 15) // 16
    memory = np.concatenate([memory, np.zeros(beats * 16 - words, dtype=np.int64)])
    with open(os.path.join(args.out, "memory.hex"), "w") as out:
        for beat in range(beats):
            samples = memory[beat * 16:(beat + 1) * 16][::-1]
            out.write("".join(f"{int(s):04x}" for s in samples) + "\n")
    with open(os.path.join(args.out, "settings.txt"), "w") as out:
        out.write(" ".join(str(cfg[field]) for field in FIELDS) + f" {beats}\n")

    points = match(ref_l1, ref_l2, cap_l1, cap_l2, cfg)
    with open(os.path.join(args.out, "expected.txt"), "w") as out:
        out.write(f"{len(points)}\n")
        for point in points:
            out.write(f"{point['x']} {point['y']} {point['vx'] & 0xFF} {point['vy'] & 0xFF} {int(point['ok'])} "
                      f"{point['sad']} {point['texture_h']} {point['texture_v']}\n")
    ok = sum(point["ok"] for point in points)
    print(f"{args.case}: {len(points)} points, {ok} valid, {beats} beats of memory")


if __name__ == "__main__":
    main()
