#!/usr/bin/env python3
"""The update product's arithmetic, at the widths of its RTL, against the model."""

import argparse
import itertools
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grundy_xpic_model import cmul_conj, round_shift  # noqa: E402

ERROR_RAIL = (-2048, 2047)
SAMPLE_RAIL = (-512, 511)
SHIFTS = range(24)
RANDOM_DRAWS = 200_000


def wrap(value, bits):
    """Two's complement value of the low bits, as a register of that width keeps it."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


def clamp(value):
    return np.clip(value, -65536, 65535)


def rtl_gradient(a, b, c, d, wrong=False):
    """Gradient as the RTL forms it, with each signal cut to its declared width.

    Returns the signals by name so that their widths can be checked too.
    """
    signals = {
        "product_real_real": (a * c, 24),
        "product_imag_imag": (b * d, 24),
        "product_imag_real": (b * c, 24),
        "product_real_imag": (a * d, 24),
    }
    cut = {name: wrap(value, bits) for name, (value, bits) in signals.items()}
    real = cut["product_real_real"] + cut["product_imag_imag"]
    if wrong:
        imag = cut["product_real_imag"] - cut["product_imag_real"]
    else:
        imag = cut["product_imag_real"] - cut["product_real_imag"]
    return real, imag, signals


def rtl_delta(a, b, c, d, shift, wrong=False):
    real, imag, signals = rtl_gradient(a, b, c, d, wrong)
    round_bit = (1 << (shift - 1)) if shift else 0
    rounded = [wrap(rail + round_bit, 24) for rail in (real, imag)]
    signals["rounded_real"] = (real + round_bit, 24)
    signals["rounded_imag"] = (imag + round_bit, 24)
    return [clamp(rail >> shift) for rail in rounded], signals


def model_delta(a, b, c, d, shift):
    gradient = cmul_conj((int(a), int(b)), (int(c), int(d)))
    return [max(-65536, min(65535, round_shift(rail, shift))) for rail in gradient]


def overflows(signals):
    """Signals whose exact value does not fit the width that the RTL gives them."""
    return [name for name, (value, bits) in signals.items()
            if np.any(np.asarray(value) != wrap(value, bits))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong", action="store_true",
                        help="swap the imaginary rail's products, to show that the check can fail")
    args = parser.parse_args()
    failures = []

    # Widths: every signal is bilinear in the rails, so its extremes lie on the
    # corners of the input ranges
    for corner in itertools.product(ERROR_RAIL, ERROR_RAIL, SAMPLE_RAIL, SAMPLE_RAIL):
        _, signals = rtl_delta(*corner, shift=23, wrong=args.wrong)
        for name in overflows(signals):
            failures.append(f"{name} overflows at a, b, c, d = {corner}")

    # Every shift on edge values, against the model one by one
    edges_error = (-2048, -2047, -1, 0, 1, 2046, 2047)
    edges_sample = (-512, -511, -1, 0, 1, 510, 511)
    for shift in SHIFTS:
        for a, b, c, d in itertools.product(edges_error, edges_error, edges_sample, edges_sample):
            got, _ = rtl_delta(a, b, c, d, shift, args.wrong)
            want = model_delta(a, b, c, d, shift)
            if [int(rail) for rail in got] != want:
                failures.append(f"shift {shift}, a, b, c, d = {(a, b, c, d)}: "
                                f"{[int(rail) for rail in got]} against {want}")
                break

    # Random rails at every shift, against the exact gradient
    rng = np.random.default_rng(5)
    a, b = (rng.integers(ERROR_RAIL[0], ERROR_RAIL[1] + 1, RANDOM_DRAWS) for _ in range(2))
    c, d = (rng.integers(SAMPLE_RAIL[0], SAMPLE_RAIL[1] + 1, RANDOM_DRAWS) for _ in range(2))
    exact = (a * c + b * d, b * c - a * d)
    for shift in SHIFTS:
        got, signals = rtl_delta(a, b, c, d, shift, args.wrong)
        round_bit = (1 << (shift - 1)) if shift else 0
        for rail, name in enumerate(("real", "imaginary")):
            want = clamp((exact[rail] + round_bit) >> shift)
            wrong_count = int(np.count_nonzero(got[rail] != want))
            if wrong_count:
                failures.append(f"shift {shift}: {wrong_count} of {RANDOM_DRAWS} {name} rails differ")

    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures:
        print(f"FAIL {len(failures)} failures")
        return 1
    print(f"PASS update product at shifts 0 to {SHIFTS[-1]}, -512 included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
