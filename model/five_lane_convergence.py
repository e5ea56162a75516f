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


# Name, lanes, start tap (None for CENTRE_TAP), CMA_SHIFT, CONV_THRESHOLD. The
# five-lane start tap 6 is the reset centre of release 4.0.
SETUPS = (
    ("four lanes, reset taps", 4, None, None, None),
    ("four lanes, start tap 4", 4, 4, None, None),
    ("four lanes, start tap 6", 4, 6, None, None),
    ("five lanes, reset taps", 5, None, None, None),
    ("five lanes, start tap 6", 5, 6, None, None),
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


def setup_name(index):
    name, lanes, centre = SETUPS[index][:3]
    if centre is None:
        return f"{name} (tap {sizes(lanes)['CENTRE_TAP']})"
    return name


def reset_setups():
    return [index for index, setup in enumerate(SETUPS) if setup[2:] == (None, None, None)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=BLOCK,
                        help=f"at most {BLOCK}, so that each run is a prefix of the longest")
    parser.add_argument("--setups", type=int, nargs="+", default=list(range(len(SETUPS))))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--held", type=int, nargs="*",
                        help="setups whose every seed must have both outputs in DD for good by --limit,"
                        " else those run from the reset taps")
    parser.add_argument("--limit", type=int, default=20000,
                        help="the specification's acquisition figure, in symbols")
    parser.add_argument("--goal", type=int, default=16384, help="sign-off's goal for the bench's figure")
    args = parser.parse_args()
    if args.symbols > BLOCK:
        sys.exit(f"--symbols must be at most {BLOCK}")
    held = [index for index in reset_setups() if index in args.setups] if args.held is None else args.held
    missing = [index for index in held if index not in args.setups]
    if missing:
        sys.exit(f"setups {missing} are held to the limit but not run")

    jobs = [(index, seed, args.symbols) for index in args.setups for seed in range(1, args.seeds + 1)]
    with Pool(args.threads) as pool:
        results = pool.starmap(run, jobs)

    table = []
    late = []
    for index in args.setups:
        print(f"{setup_name(index)}, {args.symbols:,} symbols (first DD / DD for good, delay at the end):")
        windows = []
        firsts = []
        goods = []
        for _, seed, first, settled, sums, delays in (r for r in results if r[0] == index):
            outputs = [f"out{output + 1} {text(first[output])} / {text(settled[output])} d{delays[output]}"
                       for output in range(2)]
            both = None if None in first else max(first)
            good = None if None in settled else max(settled)
            print(f"  seed {seed}: " + ", ".join(outputs) + f", both from {text(both)}, for good from {text(good)}")
            windows += sums[0] + sums[1]
            firsts.append(both)
            goods.append(good)
            if index in held and (good is None or good > args.limit):
                late.append(f"{setup_name(index)}, seed {seed}: both outputs in DD for good"
                            + (" never" if good is None else f" from {good:,}"))
        windows = np.array(windows)
        below = np.count_nonzero(windows < 15200)
        if len(windows):
            print(f"  CMA windows from 2,560: mean {windows.mean():.0f}, sd {windows.std():.0f},"
                  f" lowest {windows.min()}, {below} of {len(windows)} below 15,200")
        table.append((index, firsts, goods))

    # Both outputs in DD, first and for good, over the seeds
    def spread(values):
        if None in values:
            return f"{sum(value is None for value in values)} of {len(values)} never"
        return f"{round(np.mean(values)):,} ({min(values):,} to {max(values):,})"

    print(f"\nBoth outputs in DD, mean (range) over seeds 1 to {args.seeds}:")
    print(f"  {'start':42s}  {'first':28s}  for good")
    for index, firsts, goods in table:
        print(f"  {setup_name(index):42s}  {spread(firsts):28s}  {spread(goods)}")
    for index, _, goods in table:
        if index in held and None not in goods:
            within = "all within" if max(goods) <= args.goal else "not all within"
            print(f"{setup_name(index)}: {within} {args.goal:,} symbols for good (slowest seed {max(goods):,})")
    for line in late:
        print(f"LATE {line}, after the limit of {args.limit:,}")
    if late:
        print(f"FAIL {len(late)} seeds of the held setups miss the limit of {args.limit:,} symbols")
        return 1
    if held:
        print(f"PASS every seed of {', '.join(setup_name(index) for index in held)} has both outputs"
              f" in DD for good within {args.limit:,} symbols")
    return 0


if __name__ == "__main__":
    sys.exit(main())
