#!/usr/bin/env python3
"""Convergence, error floor and separation figures of the model on the scenario."""

import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import analysis  # noqa: E402
import grundy_xpic_model  # noqa: E402
import make_cases  # noqa: E402
from grundy_xpic_model import (  # noqa: E402
    BEAT_DATA, CONTROL, LAGS, PENALTY_FLOOR, STATUS, STEP, STEP_RESET, WINDOW,
    GrundyXpicModel, sizes, write_beat)
from scenario import Scenario, generate, sample_beats  # noqa: E402

# PENALTY_FLOOR as firmware writes it, set in each worker
floor_setting = {"value": 0, "at": "dd"}


def use_floor(value, at, shape):
    floor_setting["value"] = value
    floor_setting["at"] = at
    grundy_xpic_model.FLOOR_SHAPE = shape


def firmware_floor(model, beats):
    """The beats with firmware's writes of PENALTY_FLOOR added.

    At "start" the floor is written after reset, ahead of every other beat. At
    "dd" firmware reads STATUS after each window end and writes the floor while
    both outputs are in DD and 0 while either is not, so that acquisition and
    separation run with the penalty of release 1.1.
    """
    value = floor_setting["value"]
    if floor_setting["at"] == "start":
        if value:
            yield write_beat(PENALTY_FLOOR, value)
        yield from beats
        return

    for beat in beats:
        yield beat
        window_end = (beat[0] == BEAT_DATA and model.sample_count % 2 == 0
                      and model.symbol % WINDOW == 0)
        if window_end:
            wanted = value if model.read(STATUS) & 3 == 3 else 0
            if wanted != model.read(PENALTY_FLOOR):
                yield write_beat(PENALTY_FLOOR, wanted)


def run_model(beats, lanes):
    model = GrundyXpicModel(lanes)
    return analysis.run(firmware_floor(model, beats), lanes, model)


def acquisition(seed, symbols, snr_db=32.0, lanes=4, setup=(), measured=2000):
    samples, streams = generate(Scenario(seed=seed, symbols=symbols, snr_db=snr_db))
    model, y1, y2, _ = run_model(list(setup) + sample_beats(samples), lanes)
    switches = analysis.mode_switches(model)
    settled = analysis.settled_switches(model)
    flips = sum(1 for n in range(1, len(model.trace)) for key in ("dd1", "dd2")
                if model.trace[n][key] != model.trace[n - 1][key])
    last = symbols
    first = symbols - measured
    rows = analysis.summary(model, y1, y2, streams, first, last)
    start = analysis.correlation_magnitude(model, 255)
    end = max(analysis.correlation_magnitude(model, symbols - 1, lag) for lag in LAGS)
    penalties = [abs(complex(*entry[key])) for entry in model.trace[first:last]
                 for key in ("pen1", "pen2") if entry[key] is not None]
    penalty = float(np.sqrt(np.mean(np.square(penalties))))
    return seed, switches, settled, flips, rows, start, end, penalty, window_sums(model)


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
    seed, switches, settled, flips, rows, start, end, penalty, _ = result
    text = []
    for row in rows:
        text.append(f"out{row['output']}=stream{row['stream']} {row['mse_db']:.1f} dB "
                    f"{row['symbol_errors']}/{row['symbols']} errors")
    print(f"seed {seed}: first DD {switches[0]} / {switches[1]}, settled DD {settled[0]} /"
          f" {settled[1]}, {flips} mode changes, "
          + ", ".join(text) + f", |C0| {start:.3g} at 255, largest |C| {end:.3g} at end,"
          f" rms |pen| {penalty:.1f}")


def same_stream_run(offset, lanes, symbols=24000, seed=2, release=None):
    """Both outputs started on the H stream, output 2 ahead of output 1 by offset symbols.

    With release, PENALTY_SHIFT returns to its reset value after that symbol.
    """
    _, streams = generate(Scenario(seed=seed, symbols=symbols))
    beats = make_cases.decorrelation_beats(offset, True, symbols, lanes, release)
    model, y1, y2, _ = run_model(beats, lanes)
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
    model, y1, y2, _ = run_model(beats, lanes)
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


def rounded_sums(model, first, last):
    """c_l of symbols first to last-1 as (symbol, lag, rail), rounded as the penalty reads them."""
    sums = np.array([[model.trace[n]["correlation"][lag] for lag in LAGS]
                     for n in range(first, last)], dtype=np.int64)
    return np.clip((sums + (1 << 15)) >> 16, -32767, 32767)


def chance_run(seed, symbols, lanes=4, setup=()):
    """Rounded sums from one window after both outputs are in DD for good, and over the start."""
    samples, _ = generate(Scenario(seed=seed, symbols=symbols))
    model, y1, y2, _ = run_model(list(setup) + sample_beats(samples), lanes)
    settled = analysis.settled_switches(model)
    start = rounded_sums(model, WINDOW - 1, min(8192, symbols))
    if None in settled:
        return seed, settled, None, None, start
    first = max(settled) + WINDOW
    power = (np.mean(np.abs(y1[first:]) ** 2), np.mean(np.abs(y2[first:]) ** 2))
    return seed, settled, rounded_sums(model, first, symbols), power, start


def magnitudes(sums):
    rails = np.abs(sums)
    return {"larger": rails.max(axis=-1), "sum": rails.sum(axis=-1)}


def chance_quantile(shape, sigma, probability):
    """Quantile of the magnitude of two independent Gaussian rails of deviation sigma."""
    def larger(t):
        return math.erf(t / (sigma * math.sqrt(2))) ** 2

    def total(t):
        x = np.linspace(0.0, t, 2001)
        density = np.sqrt(2 / np.pi) / sigma * np.exp(-x ** 2 / (2 * sigma ** 2))
        rest = np.array([math.erf((t - v) / (sigma * math.sqrt(2))) for v in x])
        return float(np.trapezoid(density * rest, x))

    cdf = larger if shape == "larger" else total
    low, high = 0.0, 12 * sigma
    for _ in range(50):
        middle = (low + high) / 2
        low, high = (middle, high) if cdf(middle) < probability else (low, middle)
    return low


def quantile_text(values, quantiles):
    return " ".join(f"{v:.0f}" for v in np.quantile(values, quantiles))


def print_chance(results, quantiles):
    for seed, settled, sums, _, _ in results:
        span = "none" if sums is None else f"{max(settled) + WINDOW} to {max(settled) + WINDOW + len(sums) - 1}"
        print(f"seed {seed}: DD for good from {settled[0]} / {settled[1]}, separated sums {span}")

    separated = [result for result in results if result[2] is not None]
    sums = np.concatenate([result[2] for result in separated])
    print(f"c_l once separated, {len(sums)} symbols of {len(separated)} seeds, rms and mean of each rail,"
          f" then quantiles {' '.join(f'{q:g}' for q in quantiles)} of the larger rail | of the sum of both rails:")
    for index, lag in enumerate(LAGS):
        values = magnitudes(sums[:, index])
        rms = np.sqrt(np.mean(np.square(sums[:, index]), axis=0))
        mean = np.mean(sums[:, index], axis=0)
        print(f"  lag {lag:+d}: rms {rms[0]:.1f} / {rms[1]:.1f}, mean {mean[0]:+.1f} / {mean[1]:+.1f}, "
              f"{quantile_text(values['larger'], quantiles)} | {quantile_text(values['sum'], quantiles)}")
    values = magnitudes(sums.reshape(-1, 2))
    print(f"  every lag: rms {np.sqrt(np.mean(np.square(sums))):.1f}, "
          f"{quantile_text(values['larger'], quantiles)} | {quantile_text(values['sum'], quantiles)}")

    # Independent streams: each rail of C_l is a sum of 256 products with variance P1 P2 / 2
    power = np.mean([result[3] for result in separated], axis=0)
    sigma = math.sqrt(WINDOW / 2 * power[0] * power[1]) / 2 ** 16
    print(f"  independent outputs of power {power[0]:.0f} / {power[1]:.0f}: rms {sigma:.1f}, "
          + " ".join(f"{chance_quantile('larger', sigma, q):.0f}" for q in quantiles) + " | "
          + " ".join(f"{chance_quantile('sum', sigma, q):.0f}" for q in quantiles))

    print("Largest lag over the first 8,192 symbols, larger rail / sum of both rails:")
    for seed, _, _, _, start in results:
        values = magnitudes(start)
        points = [n for n in (255, 1023, 2047, 4095, 6143, 8191) if n - WINDOW + 1 < len(start)]
        text = ", ".join(f"{values['larger'][n - WINDOW + 1].max():.0f} / {values['sum'][n - WINDOW + 1].max():.0f}"
                         f" at {n}" for n in points)
        peak = int(np.argmax(values["larger"].max(axis=1)))
        print(f"  seed {seed}: {text}, peak {values['larger'][peak].max():.0f} at {peak + WINDOW - 1}")


def separation_sums(lanes, symbols=4000):
    """The decorrelation case at lag 0: c_l, output 2's power and its share of the H stream."""
    _, streams = generate(Scenario(seed=2, symbols=symbols))
    model, y1, y2, _ = run_model(make_cases.decorrelation_beats(0, True, symbols, lanes), lanes)
    lines = []
    for n in range(WINDOW - 1 + 500, symbols, 500):
        first = n + 1 - WINDOW
        sums = magnitudes(rounded_sums(model, n, n + 1)[0])["larger"]
        power = np.mean(np.abs(y2[first:n + 1]) ** 2)
        share = analysis.stream_correlation(y2, streams, 0, first, n + 1)
        lines.append(f"  {n}: c_l " + " ".join(f"{value:.0f}" for value in sums)
                     + f", output 2 power {power:.3g}, with H {share:.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--symbols", type=int, default=24000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--same-stream", action="store_true",
                        help="only the same-stream starts at every lag offset, and the seeds")
    parser.add_argument("--release", type=int,
                        help="same-stream starts: PENALTY_SHIFT back to its reset value after this symbol")
    parser.add_argument("--penalty-shift", type=int,
                        help="seeds: PENALTY_SHIFT written before the first sample")
    parser.add_argument("--decorr-off", action="store_true", help="seeds: DECORR_EN = 0")
    parser.add_argument("--measured", type=int, default=2000,
                        help="seeds: symbols at the end over which the errors are taken")
    parser.add_argument("--floor", type=int, default=0, help="every run: PENALTY_FLOOR")
    parser.add_argument("--floor-at", choices=("start", "dd"), default="dd",
                        help="floor written after reset, or while both outputs are in DD")
    parser.add_argument("--floor-shape", choices=("larger", "sum"), default="larger",
                        help="magnitude of c_l that the floor is compared with")
    parser.add_argument("--chance", action="store_true",
                        help="only the statistics of c_l on the seeds")
    args = parser.parse_args()

    setup = []
    if args.penalty_shift is not None:
        setup.append(write_beat(STEP, STEP_RESET & 0x1F1F | args.penalty_shift << 16))
    if args.decorr_off:
        setup.append(write_beat(CONTROL, 1))

    floor = (args.floor, args.floor_at, args.floor_shape)
    with Pool(args.threads, initializer=use_floor, initargs=floor) as pool:
        if args.chance:
            for lanes in args.lanes:
                print(f"LANES = {lanes}, {args.symbols} symbols, SNR 32 dB:")
                jobs = [(seed, args.symbols, lanes, setup) for seed in range(1, args.seeds + 1)]
                print_chance(pool.starmap(chance_run, jobs), (0.5, 0.9, 0.95, 0.99, 0.999))
                print("Decorrelation case at lag 0, larger rail of each c_l after symbol n:")
                print("\n".join(pool.apply(separation_sums, (lanes,))))
            return

        if args.same_stream:
            for lanes in args.lanes:
                print(f"LANES = {lanes}, same-stream start, seed 2, {args.symbols} symbols:")
                jobs = [(offset, lanes, args.symbols, 2, args.release) for offset in LAGS]
                for line in pool.starmap(same_stream_run, jobs):
                    print(line)
                print(f"Acquisition, {args.symbols} symbols, SNR 32 dB, errors over the last {args.measured}:")
                jobs = [(seed, args.symbols, 32.0, lanes, setup, args.measured)
                        for seed in range(1, args.seeds + 1)]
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
