#!/usr/bin/env python3
"""Exhaustive check of the pyramid's rounded division by 25 (M = 41943, K = 20)."""

MULTIPLIER = 41943
SHIFT = 20
LARGEST_SUM = 25 * 1023

failures = 0
worst = 0.0
for total in range(LARGEST_SUM + 1):
    exact = (2 * total + 25) // 50
    product = (total * MULTIPLIER + (1 << (SHIFT - 1))) >> SHIFT
    if product != exact:
        failures += 1
    worst = max(worst, abs(total * MULTIPLIER / (1 << SHIFT) - total / 25))

smaller = (1 << (SHIFT - 1)) // 25 + 1
misses = sum(1 for total in range(LARGEST_SUM + 1)
             if (total * smaller + (1 << (SHIFT - 2))) >> (SHIFT - 1) != (2 * total + 25) // 50)
print(f"sums 0..{LARGEST_SUM}: {failures} mismatches, largest error {worst:.5f} (limit 0.02)")
print(f"K = {SHIFT - 1}, M = {smaller}: {misses} mismatches")
raise SystemExit(1 if failures else 0)
