#!/usr/bin/env python3
"""Runs the pyramid unit testbench on a set of frames and compares every L1 and L2 sample with the model."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fba_model import pyr  # noqa: E402

# width, height, read latency, write stall percent, reference select, seed
CASES = [
    (256, 256, 200, 20, 0, 1),
    (256, 256, 600, 40, 1, 2),
    (100, 68, 200, 30, 0, 3),
    (68, 52, 50, 30, 1, 4),
    (300, 64, 200, 30, 0, 5),
    (76, 64, 100, 20, 0, 6),
    (64, 64, 30, 50, 0, 7),
    (516, 64, 300, 30, 0, 8),
]


def stride(columns):
    return ((2 * columns + 31) // 32) * 32


def write_luma(path, luma, rng):
    height, width = luma.shape
    words = (stride(width) + 32) // 2
    with open(path, "w") as handle:
        for row in range(height):
            line = np.zeros(words, dtype=np.uint16)
            line[:width] = luma[row]
            # bits 15:10 carry junk, which the builder must ignore
            line |= (rng.integers(0, 64, words, dtype=np.uint16) << 10)
            for beat in range(words // 16):
                samples = line[16 * beat:16 * beat + 16]
                handle.write("".join(f"{int(value):04x}" for value in samples[::-1]) + "\n")


def read_plane(path, rows, stride_bytes):
    values = np.array([int(line, 16) for line in open(path)], dtype=np.uint32)
    return values.reshape(rows, stride_bytes // 2)


def run_case(binary, work, case):
    width, height, latency, stall, use_ref, seed = case
    rng = np.random.default_rng(seed)
    base = rng.integers(0, 1024, (height, width))
    ramp = (np.arange(width)[None, :] * 7 + np.arange(height)[:, None] * 3) % 1024
    luma = np.where(rng.random((height, width)) < 0.5, base, ramp).astype(np.uint16)
    os.makedirs(work, exist_ok=True)
    write_luma(os.path.join(work, "luma.hex"), luma, rng)
    command = [binary, f"+width={width}", f"+height={height}", f"+latency={latency}", f"+stall={stall}",
               f"+seed={seed}", f"+ref={use_ref}", f"+dir={work}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    summary = [line for line in output.splitlines() if line.startswith("RESULT")]
    errors = [line for line in output.splitlines() if "ERROR" in line or "Assertion" in line]
    if not summary:
        print(output[-3000:])
        return False, None
    fields = summary[0].split()
    pixels = int(fields[2])
    cycles = int(fields[4])

    level1, level2 = pyr.pyramid(luma)
    mismatches = 0
    for name, expected, rows, columns, pitch in (
            ("l1.hex", level1, height // 2, width // 2, stride(width // 2) + 64),
            ("l2.hex", level2, height // 4, width // 4, stride(width // 4) + 32)):
        plane = read_plane(os.path.join(work, name), rows, pitch)
        got = plane[:, :columns]
        bad = np.argwhere(got != expected)
        mismatches += len(bad)
        for row, column in bad[:5]:
            print(f"  {name} ({row}, {column}): got {got[row, column]:#x}, model {expected[row, column]:#x}")
        if np.any(plane[:, columns:] != 0xDEAD):
            print(f"  {name}: write outside the plane")
            mismatches += 1
    rate = pixels / cycles if cycles > 0 else 0.0
    expected_pixels = pyr.accepted_pixels(width, height)
    ideal = pyr.pyramid_cycles(width, height)
    ok = mismatches == 0 and not errors and pixels == expected_pixels
    print(f"{'PASS' if ok else 'FAIL'} {width}x{height} latency {latency} stall {stall}% ref {use_ref}: "
          f"{pixels} px in {cycles} cycles = {rate:.4f} px/cycle (stall-free {ideal}), "
          f"{mismatches} mismatches")
    for line in output.splitlines():
        if line.startswith("STALLS"):
            print("  " + line)
    for line in errors[:10]:
        print("  " + line)
    return ok, rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("work")
    parser.add_argument("--case", type=int, action="append")
    arguments = parser.parse_args()
    selected = [CASES[i] for i in arguments.case] if arguments.case else CASES
    passed = True
    for index, case in enumerate(selected):
        ok, rate = run_case(arguments.binary, os.path.join(arguments.work, f"case{index}"), case)
        passed &= ok
        if case[0] == 256 and case[1] == 256 and rate is not None:
            print(f"FIGURE pass1_px_per_cycle {rate:.4f} (latency {case[2]})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
