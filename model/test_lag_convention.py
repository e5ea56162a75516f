#!/usr/bin/env python3
"""Lag convention of the model: y2(k) = y1(k+d) must peak at lag +d."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grundy_xpic_model import LAGS, GrundyXpicModel, cmul, cmul_conj, round_shift, sat  # noqa: E402

SYMBOLS = 600


def flipped_product(self, lag, j):
    # Pairs y1 with y2 at the opposite lag, to show that the check can fail
    if lag <= 0:
        return cmul_conj(self.y(0, j), self.y(1, j + lag))
    return cmul_conj(self.y(0, j - lag), self.y(1, j))


def flipped_penalty_sums(self, m):
    # Takes the other output's symbols at the opposite lag
    sum1 = [0, 0]
    sum2 = [0, 0]
    for lag in LAGS:
        c = tuple(sat(round_shift(rail, 16), 16) for rail in self.correlation[lag])
        product = cmul(c, self.y(1, m + lag))
        sum1 = [sum1[0] + product[0], sum1[1] + product[1]]
        product = cmul_conj(self.y(0, m - lag), c)
        sum2 = [sum2[0] + product[0], sum2[1] + product[1]]
    return sum1, sum2


def check(offset, rng):
    """Return a list of failures for output 2 ahead of output 1 by offset symbols."""
    model = GrundyXpicModel()
    stream = [tuple(int(v) for v in rng.choice(np.arange(-15, 16, 2), 2) * 64)
              for _ in range(SYMBOLS + 4)]
    failures = []
    for n in range(SYMBOLS):
        model.y1[n] = stream[n + 2]
        model.y2[n] = stream[n + 2 + offset]
        model.update_correlation(n)

    magnitudes = {lag: abs(complex(*model.correlation[lag])) for lag in LAGS}
    peak = max(LAGS, key=magnitudes.get)
    if peak != offset:
        failures.append(f"offset {offset:+d}: correlation peaks at lag {peak:+d}")

    # Both penalties must point along their own output's symbol
    model.correlation = {lag: [0, 0] for lag in LAGS}
    for n in range(SYMBOLS - 256, SYMBOLS):
        model.update_correlation(n)
    pushes = [0.0, 0.0]
    for m in range(SYMBOLS - 100, SYMBOLS - 2):
        sums = model.penalty_sums(m)
        for output, y in enumerate((model.y1[m], model.y2[m])):
            pushes[output] += sums[output][0] * y[0] + sums[output][1] * y[1]
    for output, push in enumerate(pushes):
        if push <= 0:
            failures.append(f"offset {offset:+d}: penalty of output {output + 1} "
                            "does not point along its own symbol")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flip", choices=("correlation", "penalty"),
                        help="run against the model with the lag sign reversed in one place")
    args = parser.parse_args()
    if args.flip == "correlation":
        GrundyXpicModel.product = flipped_product
    elif args.flip == "penalty":
        GrundyXpicModel.penalty_sums = flipped_penalty_sums

    rng = np.random.default_rng(11)
    failures = []
    for offset in LAGS:
        failures += check(offset, rng)
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"PASS lag convention at offsets {LAGS[0]:+d} to {LAGS[-1]:+d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
