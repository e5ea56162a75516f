#!/usr/bin/env python3
"""Which one-bit changes of the slicer's clamp at -8 change an output of some case."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import grundy_xpic_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def slicer(lower, condition=None):
    """Slicer point as the RTL forms it: 5-bit level, 4-bit level in the point."""
    def point(rail):
        level = model.signed(rail >> 7, 5)
        if level > 7:
            level = 7
        elif (level < lower) if condition is None else condition(level):
            level = -8
        return 128 * model.signed(level, 4) + 64
    return point


# The written clamp, then each bit of -5'sd8 inverted and the condition stuck or inverted
VARIANTS = {"as written": slicer(-8)}
for bit in range(5):
    constant = model.signed(-8 ^ (1 << bit), 5)
    VARIANTS[f"constant bit {bit} ({constant:+d})"] = slicer(constant)
VARIANTS["condition stuck at 0"] = slicer(-8, lambda level: False)
VARIANTS["condition stuck at 1"] = slicer(-8, lambda level: True)
VARIANTS["condition inverted"] = slicer(-8, lambda level: not level < -8)


def first_difference(case, point):
    model.slicer_point = point
    instance = model.GrundyXpicModel(model.case_lanes(case))
    output = instance.process(model.read_hex(case / "input.hex"))
    expected = model.read_hex(case / "expected.hex")
    for index, (got, want) in enumerate(zip(output, expected)):
        if got != want:
            return index
    return None if len(output) == len(expected) else min(len(output), len(expected))


def equivalent(point):
    reference = VARIANTS["as written"]
    return all(point(rail) == reference(rail) for rail in range(-2047, 2048))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs="+", help="only these cases")
    args = parser.parse_args()
    cases = sorted(path for path in CASES.iterdir() if (path / "input.hex").exists()
                   and (not args.case or path.name in args.case))
    failures = 0
    for name, point in VARIANTS.items():
        hits = []
        for case in cases:
            index = first_difference(case, point)
            if index is not None:
                hits.append(f"{case.name} at beat {index}")
        same = equivalent(point)
        if name == "as written" and hits:
            failures += 1
        verdict = "same slicer for every rail" if same else "differs for some rail"
        print(f"{name}: {verdict}; " + (", ".join(hits) if hits else "no case output changes"))
        if not same and not hits:
            failures += 1
    print("FAIL" if failures else "PASS", "every change that alters the slicer changes a case output")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
