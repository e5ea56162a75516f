#!/usr/bin/env python3
"""Convergence, error floor and separation figures of the model on the scenario."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import analysis  # noqa: E402
import make_cases  # noqa: E402
from grundy_xpic_model import LAGS, WINDOW, sizes  # noqa: E402
from scenario import Scenario, generate, sample_beats  # noqa: E402


def acquisition(seed, symbols, snr_db=32.0, lanes=4):
    samples, streams = generate(Scenario(seed=seed, symbols=symbols, snr_db=snr_db))
    model, y1, y2, _ = analysis.run(sample_beats(samples), lanes)
    switches = analysis.mode_switches(model)
    settled = analysis.settled_switches(model)
    flips = sum(1 for n in range(1, len(model.trace)) for key in ("dd1", "dd2")
                if model.trace[n][key] != model.trace[n - 1][key])
    last = symbols
    first = symbols - 2000
    rows = analysis.summary(model, y1, y2, streams, first, last)
    start = analysis.correlation_magnitude(model, 255)
    end = max(analysis.correlation_magnitude(model, symbols - 1, lag) for lag in LAGS)
    return seed, switches, settled, flips, rows, start, end, window_sums(model)


def window_sums(model):
    """Window sums of CMA windows ending in symbols 2,560 to 8,000 and of DD windows after 20,000."""
    cma, dd = [], []
    for entry in model.trace[WINDOW - 1::WINDOW]:
        for output in (1, 2):
            total = entry[f"window{output}"]
            if not entry[f"dd{output}"] and 2560 <= entry["n"] < 8000:
                cma.append(total)
            elif entry[f"dd{output}"] and entry["n"] >= 20000:
                dd.append(total)
    return cma, dd


def print_acquisition(result):
    seed, switches, settled, flips, rows, start, end, _ = result
    text = []
    for row in rows:
        text.append(f"out{row['output']}=stream{row['stream']} {row['mse_db']:.1f} dB "
                    f"{row['symbol_errors']}/{row['symbols']} errors")
    print(f"seed {seed}: first DD {switches[0]} / {switches[1]}, settled DD {settled[0]} /"
          f" {settled[1]}, {flips} mode changes, "
          + ", ".join(text) + f", |C0| {start:.3g} at 255, largest |C| {end:.3g} at end")


def same_stream_run(offset, lanes, symbols=24000, seed=2):
    """Both outputs started on the H stream, output 2 ahead of output 1 by offset symbols."""
    _, streams = generate(Scenario(seed=seed, symbols=symbols))
    beats = make_cases.decorrelation_beats(offset, True, symbols, lanes)
    model, y1, y2, _ = analysis.run(beats, lanes)
    settled = analysis.settled_switches(model)
    first = symbols - 2000
    rows = analysis.summary(model, y1, y2, streams, first, symbols)
    outputs = []
    for row, y in zip(rows, (y1, y2)):
        matches = [analysis.stream_correlation(y, streams, stream, first, symbols)
                   for stream in range(2)]
        outputs.append(f"out{row['output']} H {matches[0]:.2f} V {matches[1]:.2f}"
                       f" {row['mse_db']:.1f} dB")
    magnitudes = " ".join(f"|C{lag:+d}| {analysis.correlation_magnitude(model, symbols - 1, lag):.2g}"
                          for lag in LAGS)
    peak = max(LAGS, key=lambda lag: analysis.correlation_magnitude(model, 255, lag))
    return (f"offset {offset:+d}: peak at 255 on lag {peak:+d}, settled DD {settled[0]} / {settled[1]}, "
            + ", ".join(outputs) + f", at {symbols - 1}: {magnitudes}")


def decorrelation_run(offset, decorr_en, lanes, symbols=4000):
    _, streams = generate(Scenario(seed=2, symbols=symbols))
    beats = make_cases.decorrelation_beats(offset, decorr_en, symbols, lanes)
    model, y1, y2, _ = analysis.run(beats, lanes)
    last = symbols
    first = symbols - 1000
    lines = []
    for name, y in (("out1", y1), ("out2", y2)):
        matches = [analysis.stream_correlation(y, streams, stream, first, last)
                   for stream in range(2)]
        lines.append(f"{name} H {matches[0]:.2f} V {matches[1]:.2f}")
    lag = offset
    before = analysis.correlation_magnitude(model, 255, lag)
    after = analysis.correlation_magnitude(model, symbols - 1, lag)
    others = ", ".join(f"|C{other:+d}| {analysis.correlation_magnitude(model, symbols - 1, other):.2g}"
                       for other in (-2, -1, 0, 1, 2) if other != lag)
    return (f"lag {lag:+d} DECORR_EN {int(decorr_en)}: " + ", ".join(lines)
            + f", |C{lag:+d}| {before:.3g} at 255, {after:.3g} at {symbols - 1} ({others})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=24000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--same-stream", action="store_true",
                        help="only the same-stream starts at every lag offset, and the seeds")
    args = parser.parse_args()

    with Pool(args.threads) as pool:
        if args.same_stream:
            for lanes in args.lanes:
                print(f"LANES = {lanes}, same-stream start, seed 2, {args.symbols} symbols:")
                jobs = [(offset, lanes, args.symbols) for offset in LAGS]
                for line in pool.starmap(same_stream_run, jobs):
                    print(line)
                print(f"Acquisition, {args.symbols} symbols, SNR 32 dB:")
                jobs = [(seed, args.symbols, 32.0, lanes) for seed in range(1, args.seeds + 1)]
                for result in pool.starmap(acquisition, jobs):
                    print_acquisition(result)
            return

        for lanes in args.lanes:
            taps = sizes(lanes)["TAPS"]
            print(f"LANES = {lanes}, {taps} taps per subfilter")

            print("Wiener bound, main scenario:")
            for snr_db, label in ((32.0, ""), (200.0, ", no noise")):
                samples, streams = generate(Scenario(seed=1, symbols=3000, snr_db=snr_db))
                bounds = analysis.wiener_mse_db(samples, streams, lanes, last=3000)
                for stream, (mse, delay) in enumerate(bounds):
                    print(f"  stream {stream + 1}{label}: {mse:.1f} dB at delay {delay}")

            print(f"Acquisition, {args.symbols} symbols, SNR 32 dB:")
            jobs = [(seed, args.symbols, 32.0, lanes) for seed in range(1, args.seeds + 1)]
            cma, dd = [], []
            for result in pool.starmap(acquisition, jobs):
                print_acquisition(result)
                cma += result[-1][0]
                dd += result[-1][1]
            print(f"Window sums: CMA from 2,560 to 8,000 mean {np.mean(cma):.0f} sd {np.std(cma):.0f},"
                  f" DD after 20,000 mean {np.mean(dd):.0f}")
            print(f"Acquisition, {args.symbols} symbols, no noise:")
            jobs = [(seed, args.symbols, 200.0, lanes) for seed in range(1, 3)]
            for result in pool.starmap(acquisition, jobs):
                print_acquisition(result)

            print("Decorrelation case, both outputs started on the H stream:")
            jobs = [(offset, decorr_en, lanes) for offset in (0, -1) for decorr_en in (True, False)]
            jobs.append((0, True, lanes, 16000))
            for line in pool.starmap(decorrelation_run, jobs):
                print(line)


if __name__ == "__main__":
    main()
