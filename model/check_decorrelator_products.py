#!/usr/bin/env python3
"""Identities, ranges and widths of the decorrelator's multipliers and penalty rails."""

import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from grundy_xpic_model import cmul, cmul_conj, round_shift, sat, signed  # noqa: E402

# Any 12-bit rail, although the combiner keeps y within +-2047, and the
# rounded sums as round_sum saturates them
SYMBOL = (-2048, 2047)
FACTOR = (-32767, 32767)

PENALTY_BITS = 28
PENALTY_SUM_BITS = 31
CORRELATION_BITS = 25


def swap(z):
    return (z[1], z[0])


def gauss(a, b, out_bits, form="right"):
    """complex_multiplier: a * b from three products, modulo 2^out_bits."""
    a_sum = a[0] + a[1]
    b_sum = b[0] + b[1]
    b_difference = b[0] - b[1]
    if form == "exchanged":
        b_sum, b_difference = b_difference, b_sum
    shared = b[0] * a_sum
    real_part = a[1] * b_sum
    imag_part = a[0] * b_difference
    if form == "sign":
        imag_part = -imag_part
    terms = {"a_sum": a_sum, "b_sum": b_sum, "b_difference": b_difference,
             "shared": shared, "real_part": real_part, "imag_part": imag_part,
             "re": shared - real_part, "im": shared - imag_part}
    return (signed(terms["re"], out_bits), signed(terms["im"], out_bits)), terms


def penalty_output1(y2, c, form):
    return gauss(y2, c, PENALTY_BITS, form)[0]


def penalty_output2(y1, c, form):
    if form == "unswapped":
        return gauss(y1, c, PENALTY_BITS)[0]
    return swap(gauss(swap(y1), c, PENALTY_BITS, form)[0])


def correlation(y1, y2, form):
    if form == "unswapped":
        return gauss(y1, y2, CORRELATION_BITS)[0]
    return swap(gauss(swap(y1), y2, CORRELATION_BITS, form)[0])


def penalty_rail(total, shift, form="right"):
    """penalty_rail: 13 bits of the doubled sum shifted, then rounded and saturated."""
    first = 12 if form == "late_saturation" else 11
    in_range = all((total >> k) & 1 == (total >> 30) & 1 for k in range(first + shift, 31))
    if not in_range:
        return -2047 if total < 0 else 2047
    window = signed((2 * total) >> shift, 13)
    return max(-2047, min(2047, (window + 1) >> 1))


def check_rails(form, samples, seed):
    """Every shift against the model's rounding, at the sum bounds and each power of two."""
    rng = random.Random(seed)
    low, high = -(1 << (PENALTY_SUM_BITS - 1)), (1 << (PENALTY_SUM_BITS - 1)) - 1
    totals = {low, high, -1, 0, 1}
    for bit in range(PENALTY_SUM_BITS - 1):
        for value in (1 << bit, -(1 << bit)):
            totals.update(value + delta for delta in (-2, -1, 0, 1))
    totals.update(rng.randint(low, high) for _ in range(samples))
    totals = sorted(total for total in totals if low <= total <= high)
    for shift in range(32):
        for total in totals:
            if penalty_rail(total, shift, form) != sat(round_shift(total, shift), 12):
                return [f"penalty rail: sum {total} shift {shift} gives {penalty_rail(total, shift, form)}, "
                        f"model {sat(round_shift(total, shift), 12)}"]
    return []


# Each check: name, operand ranges, the design's value, the model's value
CHECKS = [
    ("penalty output 1, c y2", (FACTOR, SYMBOL), lambda c, y, f: penalty_output1(y, c, f), cmul),
    ("penalty output 2, y1 conj(c)", (SYMBOL, FACTOR), penalty_output2, cmul_conj),
    ("correlation, y1 conj(y2)", (SYMBOL, SYMBOL), correlation, cmul_conj),
]


def corner_values(bounds):
    low, high = bounds
    return sorted({low, low + 1, -1, 0, 1, high - 1, high})


def operand_sets(ranges, samples, rng):
    """Every mix of corner values of the four rails, then random operands."""
    first, second = ranges
    rails = [corner_values(first)] * 2 + [corner_values(second)] * 2
    for values in itertools.product(*rails):
        yield values[:2], values[2:]
    for _ in range(samples):
        yield ((rng.randint(*first), rng.randint(*first)),
               (rng.randint(*second), rng.randint(*second)))


def check_identities(form, samples, seed):
    failures = []
    rng = random.Random(seed)
    for name, ranges, design, model in CHECKS:
        for x, y in operand_sets(ranges, samples, rng):
            if design(x, y, form) != model(x, y):
                failures.append(f"{name}: {x} {y} gives {design(x, y, form)}, model {model(x, y)}")
                break
    return failures


def fits(low, high, bits):
    return -(1 << (bits - 1)) <= low and high < (1 << (bits - 1))


def term_ranges(a_bounds, b_bounds):
    """Bounds of every term; each is multilinear in the rails, so vertices give them."""
    bounds = {}
    for a_re, a_im, b_re, b_im in itertools.product(a_bounds, a_bounds, b_bounds, b_bounds):
        for key, value in gauss((a_re, a_im), (b_re, b_im), 64)[1].items():
            low, high = bounds.get(key, (value, value))
            bounds[key] = (min(low, value), max(high, value))
    return bounds


def check_widths():
    failures = []
    lines = []
    multipliers = [
        ("penalty", SYMBOL, FACTOR, 12, 16, PENALTY_BITS),
        ("correlation", SYMBOL, SYMBOL, 12, 12, CORRELATION_BITS),
    ]
    for name, a_bounds, b_bounds, a_bits, b_bits, out_bits in multipliers:
        bounds = term_ranges(a_bounds, b_bounds)
        widths = {"a_sum": a_bits + 1, "b_sum": b_bits + 1, "b_difference": b_bits + 1,
                  "re": out_bits, "im": out_bits}
        for key, (low, high) in bounds.items():
            bits = widths.get(key)
            verdict = "product, kept modulo 2^%d" % out_bits
            if bits is not None:
                verdict = f"fits {bits} bits" if fits(low, high, bits) else f"EXCEEDS {bits} bits"
                if not fits(low, high, bits):
                    failures.append(f"{name} {key}: {low} to {high} exceeds {bits} bits")
            lines.append(f"{name:12s} {key:13s} {low:12d} {high:12d}  {verdict}")

    # Five penalty terms per sum
    bounds = term_ranges(SYMBOL, FACTOR)
    low = 5 * min(bounds["re"][0], bounds["im"][0])
    high = 5 * max(bounds["re"][1], bounds["im"][1])
    verdict = f"fits {PENALTY_SUM_BITS} bits"
    if not fits(low, high, PENALTY_SUM_BITS):
        verdict = f"EXCEEDS {PENALTY_SUM_BITS} bits"
        failures.append(f"penalty sum: {low} to {high} exceeds {PENALTY_SUM_BITS} bits")
    lines.append(f"{'penalty':12s} {'sum of five':13s} {low:12d} {high:12d}  {verdict}")

    # Negating a rail, as a conj(c) before the multiplier would, stays in width
    for name, (low, high), bits in (("symbol", (-2047, 2047), 12), ("factor", FACTOR, 16)):
        if not fits(-high, -low, bits):
            failures.append(f"negated {name} rail exceeds {bits} bits")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=20000, help="random operand sets per check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--form", default="right",
                        choices=["right", "exchanged", "sign", "unswapped", "late_saturation"],
                        help="check a wrong form instead, which must fail")
    parser.add_argument("--verbose", action="store_true", help="print the bounds of every term")
    args = parser.parse_args()

    failures = check_identities(args.form, args.samples, args.seed)
    failures += check_rails(args.form, args.samples // 10, args.seed)
    width_failures, lines = check_widths()
    failures += width_failures
    if args.verbose:
        print("\n".join(lines))

    # A wrong form must be caught, or the checks prove nothing
    if args.form == "right":
        for wrong in ("exchanged", "sign", "unswapped"):
            if not check_identities(wrong, 200, args.seed):
                failures.append(f"the wrong form '{wrong}' passes the identity check")
        if not check_rails("late_saturation", 200, args.seed):
            failures.append("the wrong form 'late_saturation' passes the rail check")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
