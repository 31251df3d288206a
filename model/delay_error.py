#!/usr/bin/env python3
# Delay generator error

import argparse
import math
import sys

import numpy as np

import bf_model

LIMIT = 1 / 16
DEPTHS = 1024


def fractions(n, r):
    near = np.zeros((4, 7), dtype=np.int64)
    for path, row in bf_model.NEAR_FRACTIONS.items():
        near[path, :len(row)] = row
    far = bf_model.divide_fraction(n, r)
    return np.where(n < 4, near[np.minimum(n, 3), np.minimum(r, 6)], far)


def isqrt(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > values, root - 1, root)
    return np.where((root + 1) * (root + 1) <= values, root + 1, root)


def errors(squares):
    """Error of dq / 16 against sqrt(D2) in samples, and whether it is over the limit."""
    n = isqrt(squares)
    r = squares - n * n
    dq = 16 * n + fractions(n, r)
    error = np.abs(dq / 16 - np.sqrt(squares.astype(np.float64)))

    # Decide the limit in integers, so that rounding cannot hide a miss.
    over = ((dq - 1) ** 2 > 256 * squares) | ((dq + 1) ** 2 < 256 * squares)
    return error, over, n, r


class Worst:
    def __init__(self, name, unit="points"):
        self.name = name
        self.unit = unit
        self.error = -1.0
        self.where = ""
        self.over = 0
        self.points = 0

    def update(self, error, over, where):
        self.points += error.size
        self.over += int(over.sum())
        if error.size and error.max() > self.error:
            self.error = float(error.max())
            self.where = where(int(np.argmax(error)))

    def report(self):
        verdict = "FAIL" if self.over else "ok"
        print(f"{self.name}: worst {self.error:.5f} sample ({self.error * 16:.3f}/16) at {self.where}, "
              f"{self.points} {self.unit}, {self.over} over 1/16: {verdict}")
        return self.over == 0


def measure_table(name, entries, focus, points=DEPTHS):
    """Run the delay generator over every entry and depth where a slot contributes."""
    worst = Worst(name)
    for index, entry in enumerate(entries):
        h, n, r, x16 = bf_model.delay_path(entry.path, entry.remainder, focus, points)
        take = h >= entry.band
        squares = (n * n + r)[take]
        dq = np.abs(x16 - 16 * focus)[take]
        if not np.array_equal(dq, 16 * n[take] + fractions(n[take], r[take])):
            raise AssertionError(f"{name}: entry {index} index does not follow the path length")
        error, over, n_taken, r_taken = errors(squares)
        depths = np.nonzero(take)[0]
        worst.update(error, over, lambda k: f"entry {index} z {depths[k]} n {n_taken[k]} r {r_taken[k]}")
    return worst


def sweep(pitches, tans):
    """Every focus for each pitch and opening, with all depths down to 1023."""
    worst = Worst("sweep", "settings of pitch, opening and focus")
    heights = np.arange(DEPTHS, dtype=np.int64)
    focuses = np.arange(DEPTHS)
    deepest = np.maximum(focuses, DEPTHS - 1 - focuses)
    for pitch in pitches:
        for tan in tans:
            offsets = np.arange(bf_model.TABLE_ENTRIES, dtype=np.int64) * pitch // 4
            bands = np.array([max(3, math.ceil(o / tan - 1e-9)) for o in offsets])
            squares = offsets[:, None] ** 2 + heights[None, :] ** 2
            error, over, n, r = errors(squares)
            error = np.where(heights[None, :] >= bands[:, None], error, 0.0)
            over = over & (heights[None, :] >= bands[:, None])

            # Take the worst over the depths that each focus reaches.
            reach = np.maximum.accumulate(error.max(axis=0))
            missed = np.cumsum(over.sum(axis=0))
            per_focus = reach[deepest]
            focus = int(np.argmax(per_focus))
            flat = int(np.argmax(np.where(heights <= deepest[focus], error, 0.0)))
            entry, h = divmod(flat, DEPTHS)
            worst.points += int(per_focus.size)
            worst.over += int(missed[deepest].sum())
            if per_focus[focus] > worst.error:
                worst.error = float(per_focus[focus])
                worst.where = (f"pitch {pitch} tan {tan} focus {focus} entry {entry} h {h} "
                               f"n {n[entry, h]} r {r[entry, h]}")
        print(f"  pitch {pitch}: worst so far {worst.error * 16:.3f}/16")
    return worst


def exhaustive(largest):
    """Every squared path length from 9 (h at least 3) up to largest."""
    worst = Worst("every path length")
    step = 1 << 20
    for start in range(9, largest + 1, step):
        squares = np.arange(start, min(start + step, largest + 1), dtype=np.int64)
        error, over, n, r = errors(squares)
        worst.update(error, over, lambda k: f"D2 {squares[k]} n {n[k]} r {r[k]}")
    return worst


def main(argv=None):
    parser = argparse.ArgumentParser(description="Measure the delay generator's error against the exact path length.")
    parser.add_argument("--cases-only", action="store_true", help="measure only the tables of the test cases")
    arguments = parser.parse_args(argv)

    import gen_cases

    passed = True
    print("tables of the test cases")
    for name, entries, focus in gen_cases.tables():
        passed &= measure_table(name, entries, focus).report()
    if not arguments.cases_only:
        print("sweep of pitch and focus")
        passed &= sweep(range(4, 133, 4), (0.5, 1.0, 2.0, 1e9)).report()
        print("exhaustive")
        passed &= exhaustive(2047 * 2047 + 2 * 2047).report()
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
