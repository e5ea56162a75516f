#!/usr/bin/env python3
"""The lanes' three-product complex multiplier against ac - bd and ad + bc."""

import argparse
import itertools
import sys

import numpy as np

TAP_BITS = 16
SAMPLE_BITS = 10
PRODUCT_BITS = 27
ACC_BITS = 32


def limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def wrap(value, bits):
    # Two's complement register of the given width, read back as signed
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


# Polynomials in a, b, c, d as {exponents: coefficient}
def term(name):
    return {tuple(int(name == n) for n in "abcd"): 1}


def add(p, q, sign=1):
    total = dict(p)
    for key, coefficient in q.items():
        total[key] = total.get(key, 0) + sign * coefficient
    return {key: value for key, value in total.items() if value}


def multiply(p, q):
    total = {}
    for (key_p, coef_p), (key_q, coef_q) in itertools.product(p.items(), q.items()):
        key = tuple(x + y for x, y in zip(key_p, key_q))
        total[key] = total.get(key, 0) + coef_p * coef_q
    return {key: value for key, value in total.items() if value}


def products(a, b, c, d, wrong):
    k1 = multiply(a, add(c, d)) if isinstance(a, dict) else a * (c + d)
    if isinstance(a, dict):
        k2 = multiply(d, add(a, b))
        k3 = multiply(c, add(b, a, -1)) if wrong != "formula" else multiply(c, add(a, b, -1))
    else:
        k2 = d * (a + b)
        k3 = c * (b - a) if wrong != "formula" else c * (a - b)
    return k1, k2, k3


def check_identity(wrong):
    a, b, c, d = (term(name) for name in "abcd")
    k1, k2, k3 = products(a, b, c, d, wrong)
    real = add(multiply(a, c), multiply(b, d), -1)
    imag = add(multiply(a, d), multiply(b, c))
    failures = []
    if add(k1, k2, -1) != real:
        failures.append("k1 - k2 is not ac - bd")
    if add(k1, k3) != imag:
        failures.append("k1 + k3 is not ad + bc")
    return failures


def check_ranges(product_bits):
    # Every quantity is linear in each operand, so its extremes lie at corners
    corners = itertools.product(limits(TAP_BITS), limits(TAP_BITS),
                                limits(SAMPLE_BITS), limits(SAMPLE_BITS))
    values = {name: [] for name in ("c + d", "a + b", "b - a", "k1", "k2", "k3", "k1 - k2", "k1 + k3")}
    for a, b, c, d in corners:
        k1, k2, k3 = products(a, b, c, d, None)
        for name, value in zip(values, (c + d, a + b, b - a, k1, k2, k3, k1 - k2, k1 + k3)):
            values[name].append(value)
    widths = {"c + d": SAMPLE_BITS + 1, "a + b": TAP_BITS + 1, "b - a": TAP_BITS + 1}
    failures = []
    for name, seen in values.items():
        low, high = limits(widths.get(name, product_bits))
        print(f"{name:8s} {min(seen):12d} to {max(seen):11d}, "
              f"{widths.get(name, product_bits)} bits hold {low} to {high}")
        if min(seen) < low or max(seen) > high:
            failures.append(f"{name} does not fit {widths.get(name, product_bits)} bits")
    return failures


def check_registers(product_bits, wrong, pairs):
    # Every sample pair against each tap pair, through the registers as built
    low, high = limits(SAMPLE_BITS)
    c, d = np.meshgrid(np.arange(low, high + 1), np.arange(low, high + 1))
    c = c.ravel().astype(np.int64)
    d = d.ravel().astype(np.int64)
    failures = []
    for a, b in pairs:
        k1, k2, k3 = (wrap(k, product_bits) for k in products(a, b, c, d, wrong))
        expected_real = wrap(wrap(a * c, 26) - wrap(b * d, 26), ACC_BITS)
        expected_imag = wrap(wrap(a * d, 26) + wrap(b * c, 26), ACC_BITS)
        checks = (
            ("real", wrap(k1 - k2, ACC_BITS), expected_real),
            ("imag", wrap(k1 + k3, ACC_BITS), expected_imag),
            ("registered real", wrap(k1 - k2, product_bits), a * c - b * d),
            ("registered imag", wrap(k1 + k3, product_bits), a * d + b * c),
        )
        for name, got, expected in checks:
            bad = np.nonzero(got != expected)[0]
            if bad.size:
                i = bad[0]
                failures.append(f"{name} wrong for a={a} b={b} c={c[i]} d={d[i]} "
                                f"({bad.size} sample pairs)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong", choices=("formula", "width"),
                        help="check k3 = c(a - b), or products of 26 bits, to see the check fail")
    parser.add_argument("--pairs", type=int, default=200, help="random tap pairs besides the corners")
    args = parser.parse_args()
    product_bits = PRODUCT_BITS - 1 if args.wrong == "width" else PRODUCT_BITS

    failures = check_identity(args.wrong)
    failures += check_ranges(product_bits)

    low, high = limits(TAP_BITS)
    edges = (low, low + 1, -1, 0, 1, high - 1, high)
    rng = np.random.default_rng(5)
    pairs = list(itertools.product(edges, edges))
    pairs += [tuple(int(v) for v in rng.integers(low, high + 1, 2)) for _ in range(args.pairs)]
    failures += check_registers(product_bits, args.wrong, pairs)
    print(f"{len(pairs)} tap pairs, each against all {1 << 2 * SAMPLE_BITS} sample pairs")

    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures:
        return 1
    print("PASS complex product from three real products")
    return 0


if __name__ == "__main__":
    sys.exit(main())
