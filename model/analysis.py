"""Convergence figures of model runs: stream matching, slicer error, symbol errors."""

import numpy as np

from grundy_xpic_model import GrundyXpicModel, sizes, unpack_symbols, BEAT_DATA

CONSTELLATION_POWER = 2 * 85 * 64 ** 2
ROTATIONS = (1, 1j, -1, -1j)


def run(beats, lanes=4, model=None):
    """Run the model with its trace; return (model, y1, y2, replies)."""
    model = model or GrundyXpicModel(lanes)
    model.trace_enabled = True
    output = model.process(beats)
    y1, y2, replies = [], [], []
    for tuser, tdata in output:
        if tuser == BEAT_DATA:
            a, b = unpack_symbols(tdata)
            y1.append(complex(*a))
            y2.append(complex(*b))
        else:
            replies.append(tdata & 0xFFFFFFFF)
    return model, np.array(y1), np.array(y2), replies


def match(y, streams, first, last, delays=range(0, 16)):
    """Best (stream, delay, rotation, normalized correlation) of y(n) ~ rotation * a(n - delay)."""
    best = None
    segment = y[first:last]
    for stream in range(2):
        for delay in delays:
            a = streams[stream, first - delay:last - delay]
            value = np.vdot(a, segment) / np.sqrt(
                np.vdot(a, a).real * np.vdot(segment, segment).real + 1e-30)
            if best is None or abs(value) > abs(best[3]):
                best = (stream, delay, value, abs(value))
    stream, delay, value, _ = best
    rotation = min(ROTATIONS, key=lambda r: abs(np.angle(value / r)))
    return stream, delay, rotation, abs(value)


def stream_correlation(y, streams, stream, first, last, delays=range(0, 16)):
    """Largest normalized correlation of y with one stream over the delays."""
    segment = y[first:last]
    best = 0.0
    for delay in delays:
        a = streams[stream, first - delay:last - delay]
        value = abs(np.vdot(a, segment)) / np.sqrt(
            np.vdot(a, a).real * np.vdot(segment, segment).real + 1e-30)
        best = max(best, value)
    return best


def slice_rail(rail):
    level = np.clip(np.floor(rail / 128), -8, 7)
    return 128 * level + 64


def slicer_mse_db(y, first, last):
    segment = y[first:last]
    decision = slice_rail(segment.real) + 1j * slice_rail(segment.imag)
    mse = np.mean(np.abs(segment - decision) ** 2)
    return 10 * np.log10(mse / CONSTELLATION_POWER)


def symbol_errors(y, streams, stream, delay, rotation, first, last):
    segment = y[first:last]
    decision = slice_rail(segment.real) + 1j * slice_rail(segment.imag)
    sent = streams[stream, first - delay:last - delay] * rotation * 64
    errors = int(np.count_nonzero(np.abs(decision - sent) > 1))
    return errors, last - first


def mode_switches(model):
    """First symbol of DD mode for each output, or None."""
    first = [None, None]
    for entry in model.trace:
        for output, key in enumerate(("dd1", "dd2")):
            if entry[key] and first[output] is None:
                first[output] = entry["n"]
    return first


def settled_switches(model):
    """First symbol of the DD period that lasts to the end of the run, or None."""
    settled = [None, None]
    previous = [False, False]
    for entry in model.trace:
        for output, key in enumerate(("dd1", "dd2")):
            if entry[key] and not previous[output]:
                settled[output] = entry["n"]
            if not entry[key]:
                settled[output] = None
            previous[output] = entry[key]
    return settled


def correlation_magnitude(model, n, lag=0):
    value = model.trace[n]["correlation"][lag]
    return abs(complex(*value))


def summary(model, y1, y2, streams, first, last):
    lines = []
    for output, y in enumerate((y1, y2)):
        stream, delay, rotation, strength = match(y, streams, first, last)
        errors, count = symbol_errors(y, streams, stream, delay, rotation, first, last)
        lines.append({
            "output": output + 1, "stream": stream + 1, "delay": delay,
            "rotation": rotation, "correlation": strength,
            "mse_db": slicer_mse_db(y, first, last),
            "symbol_errors": errors, "symbols": count,
        })
    return lines


def wiener_mse_db(samples, streams, lanes=4, first=500, last=None):
    """Floating-point MMSE of one output per stream with the block's tap span."""
    taps = sizes(lanes)["TAPS"]
    count = streams.shape[1]
    last = last or count
    results = []
    for stream in range(2):
        best = None
        for delay in range(0, 16):
            rows = []
            targets = []
            for n in range(first, last):
                row = []
                for branch in range(2):
                    for t in range(taps):
                        row.append(samples[branch, 2 * n + 1 - t])
                rows.append(row)
                targets.append(streams[stream, n - delay] * 64)
            rows = np.array(rows)
            targets = np.array(targets)
            weights, *_ = np.linalg.lstsq(rows, targets, rcond=None)
            mse = np.mean(np.abs(rows @ weights - targets) ** 2)
            if best is None or mse < best[0]:
                best = (mse, delay)
        results.append((10 * np.log10(best[0] / CONSTELLATION_POWER), best[1]))
    return results
