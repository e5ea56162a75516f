#!/usr/bin/env python3
"""When each output of the main scenario reaches DD at four and five lanes, and with which start."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import analysis  # noqa: E402
from grundy_xpic_model import (  # noqa: E402
    CONV_THRESHOLD, INIT_TAP, STEP, STEP_RESET, TAP_BASE, WINDOW, sizes, write_beat)
from scenario import BLOCK, Scenario, generate, sample_beats  # noqa: E402


def start_taps(lanes, centre):
    """Writes that move the HH and VV start tap from CENTRE_TAP to tap centre."""
    reset_centre = sizes(lanes)["CENTRE_TAP"]
    if centre == reset_centre:
        return []
    writes = []
    for k in (0, 3):
        writes.append(write_beat(TAP_BASE | k << 4 | reset_centre, 0))
        writes.append(write_beat(TAP_BASE | k << 4 | centre, INIT_TAP))
    return writes


# Name, lanes, start tap (None for CENTRE_TAP), CMA_SHIFT, CONV_THRESHOLD
SETUPS = (
    ("four lanes, reset taps", 4, None, None, None),
    ("four lanes, start tap 4", 4, 4, None, None),
    ("four lanes, start tap 6", 4, 6, None, None),
    ("five lanes, reset taps", 5, None, None, None),
    ("five lanes, start tap 5", 5, 5, None, None),
    ("five lanes, start tap 7", 5, 7, None, None),
    ("five lanes, CMA_SHIFT 14", 5, None, 14, None),
    ("five lanes, CONV_THRESHOLD 16000", 5, None, None, 16000),
)


def setup_beats(lanes, centre, cma_shift, threshold):
    beats = start_taps(lanes, sizes(lanes)["CENTRE_TAP"] if centre is None else centre)
    if cma_shift is not None:
        beats.append(write_beat(STEP, STEP_RESET & ~0x1F | cma_shift))
    if threshold is not None:
        beats.append(write_beat(CONV_THRESHOLD, threshold))
    return beats


def run(index, seed, symbols):
    name, lanes, centre, cma_shift, threshold = SETUPS[index]
    samples, streams = generate(Scenario(seed=seed, symbols=symbols))
    beats = setup_beats(lanes, centre, cma_shift, threshold) + sample_beats(samples)
    model, y1, y2, _ = analysis.run(beats, lanes)
    first = analysis.mode_switches(model)
    settled = analysis.settled_switches(model)

    # CMA window sums from symbol 2,560 until the output first reaches DD
    windows = []
    for output in (1, 2):
        end = first[output - 1] or symbols
        windows.append([entry[f"window{output}"] for entry in model.trace[WINDOW - 1::WINDOW]
                        if 2560 <= entry["n"] < end])
    rows = analysis.summary(model, y1, y2, streams, symbols - 2000, symbols)
    delays = [row["delay"] for row in rows]
    return index, seed, first, settled, windows, delays


def text(value):
    return "-" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=BLOCK,
                        help=f"at most {BLOCK}, so that each run is a prefix of the longest")
    parser.add_argument("--setups", type=int, nargs="+", default=list(range(len(SETUPS))))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.symbols > BLOCK:
        sys.exit(f"--symbols must be at most {BLOCK}")

    jobs = [(index, seed, args.symbols) for index in args.setups for seed in range(1, args.seeds + 1)]
    with Pool(args.threads) as pool:
        results = pool.starmap(run, jobs)

    for index in args.setups:
        print(f"{SETUPS[index][0]}, {args.symbols:,} symbols (first DD / DD for good, delay at the end):")
        windows = []
        for _, seed, first, settled, sums, delays in (r for r in results if r[0] == index):
            outputs = [f"out{output + 1} {text(first[output])} / {text(settled[output])} d{delays[output]}"
                       for output in range(2)]
            both = None if None in first else max(first)
            print(f"  seed {seed}: " + ", ".join(outputs) + f", both from {text(both)}")
            windows += sums[0] + sums[1]
        windows = np.array(windows)
        below = np.count_nonzero(windows < 15200)
        print(f"  CMA windows from 2,560: mean {windows.mean():.0f}, sd {windows.std():.0f},"
              f" lowest {windows.min()}, {below} of {len(windows)} below 15,200")


if __name__ == "__main__":
    main()
