#!/usr/bin/env python3
"""Model evidence for the five-lane mutants 8 (slicer clamp) and 24 (second update product)."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import grundy_xpic_model as model  # noqa: E402
import slicer_mutants  # noqa: E402
from grundy_xpic_model import (  # noqa: E402
    BEAT_WRITE, STEP, STEP_RESET, SUBFILTER_INPUT, SUBFILTER_OUTPUT, UPDATE_LAG,
    GrundyXpicModel, cmul_conj, read_hex, round_shift, sat)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "five_lane"
LANES = 5
FLIPPED_BIT = 6


class SecondProductBit(GrundyXpicModel):
    """Bit 6 of the imaginary gradient inverted for the taps of lane 4, the second product."""

    def compute_symbol(self):
        k = self.symbol % 4
        m = self.symbol - UPDATE_LAG
        before = list(self.working[k])
        pending = self.pending_errors.get(m) if self.adapt_en else None
        result = super().compute_symbol()
        if pending is None:
            return result

        errors, modes = pending
        error = errors[SUBFILTER_OUTPUT[k]]
        shift = self.dd_shift if modes[SUBFILTER_OUTPUT[k]] else self.cma_shift
        branch = SUBFILTER_INPUT[k]
        for t in range(self.taps):
            if (4 * t + k) % LANES != LANES - 1:
                continue
            gradient = cmul_conj(error, self.x(branch, 2 * m + 1 - t))
            imag = sat(before[t][1] - round_shift(gradient[1] ^ (1 << FLIPPED_BIT), shift), 16)
            self.working[k][t] = (self.working[k][t][0], imag)
        return result


def first_difference(beats, expected, model_class):
    output = model_class(LANES).process(beats)
    for index, (got, want) in enumerate(zip(output, expected)):
        if got != want:
            return index
    return None if len(output) == len(expected) else min(len(output), len(expected))


def slicer_case_model(point):
    class ClampModel(GrundyXpicModel):
        def compute_symbol(self):
            written = model.slicer_point
            model.slicer_point = point
            try:
                return super().compute_symbol()
            finally:
                model.slicer_point = written
    return ClampModel


def visible_shifts():
    """Shifts at which inverting bit 6 of some 24-bit gradient changes its rounded correction."""
    gradient = np.arange(-(1 << 23), 1 << 23, dtype=np.int32)
    flipped = gradient ^ (1 << FLIPPED_BIT)
    shifts = []
    for shift in range(24):
        half = (1 << shift) >> 1
        if np.any((gradient + half) >> shift != (flipped + half) >> shift):
            shifts.append(shift)
    return shifts


def update_shifts(beats):
    """Every CMA_SHIFT and DD_SHIFT that a case's STEP writes set, with the reset values."""
    shifts = {STEP_RESET & 0x1F, (STEP_RESET >> 8) & 0x1F}
    for tuser, tdata in beats:
        if tuser == BEAT_WRITE and (tdata >> 40) & 0xFF == STEP:
            shifts |= {tdata & 0x1F, (tdata >> 8) & 0x1F}
    return shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of five-lane cases")
    args = parser.parse_args()
    cases = sorted(path for path in args.cases.iterdir() if (path / "input.hex").exists())
    if not cases:
        sys.exit(f"no cases in {args.cases}")
    failures = 0

    # Mutant 8: level < -7 in place of level < -8
    clamp = slicer_mutants.slicer(-7)
    same = slicer_mutants.equivalent(clamp)
    print(f"mutant 8, clamp at -7: {'same' if same else 'another'} slicer point for every rail"
          " from -2047 to 2047")
    failures += not same

    # Mutant 24: the shifts that can see the bit, and the cases whose outputs it changes
    shifts = visible_shifts()
    print(f"mutant 24, bit {FLIPPED_BIT} of the gradient: the correction changes only at shifts"
          f" {', '.join(map(str, shifts))}")
    caught = []
    for case in cases:
        if model.case_lanes(case) != LANES:
            sys.exit(f"{case.name}: not a five-lane case")
        beats = read_hex(case / "input.hex")
        expected = read_hex(case / "expected.hex")
        if first_difference(beats, expected, GrundyXpicModel) is not None:
            sys.exit(f"{case.name}: the model does not give expected.hex")
        clamped = first_difference(beats, expected, slicer_case_model(clamp))
        if clamped is not None:
            print(f"  {case.name}: the clamp at -7 changes output beat {clamped}")
            failures += 1
        index = first_difference(beats, expected, SecondProductBit)
        low = min(update_shifts(beats))
        text = "no output changes" if index is None else f"output beat {index} changes"
        print(f"  {case.name}: smallest update shift {low}, {text}")
        if index is not None:
            caught.append(case.name)
    if not caught:
        print(f"  no case changes with bit {FLIPPED_BIT} of the second product inverted")
        failures += 1

    print("FAIL" if failures else "PASS", "mutant 8 changes no case and mutant 24 changes some case")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
