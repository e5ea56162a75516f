diff -ruN a/model/figures.py b/model/figures.py
--- a/model/figures.py
+++ b/model/figures.py
@@ -2,6 +2,7 @@
 """Convergence, error floor and separation figures of the model on the scenario."""
 
 import argparse
+import math
 import sys
 from multiprocessing import Pool
 from pathlib import Path
@@ -11,15 +12,56 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 import analysis  # noqa: E402
+import grundy_xpic_model  # noqa: E402
 import make_cases  # noqa: E402
 from grundy_xpic_model import (  # noqa: E402
-    CONTROL, LAGS, STEP, STEP_RESET, WINDOW, sizes, write_beat)
+    BEAT_DATA, CONTROL, LAGS, PENALTY_FLOOR, STATUS, STEP, STEP_RESET, WINDOW,
+    GrundyXpicModel, sizes, write_beat)
 from scenario import Scenario, generate, sample_beats  # noqa: E402
 
+# PENALTY_FLOOR as firmware writes it, set in each worker
+floor_setting = {"value": 0, "at": "dd"}
+
+
+def use_floor(value, at, shape):
+    floor_setting["value"] = value
+    floor_setting["at"] = at
+    grundy_xpic_model.FLOOR_SHAPE = shape
+
+
+def firmware_floor(model, beats):
+    """The beats with firmware's writes of PENALTY_FLOOR added.
+
+    At "start" the floor is written after reset, ahead of every other beat. At
+    "dd" firmware reads STATUS after each window end and writes the floor while
+    both outputs are in DD and 0 while either is not, so that acquisition and
+    separation run with the penalty of release 1.1.
+    """
+    value = floor_setting["value"]
+    if floor_setting["at"] == "start":
+        if value:
+            yield write_beat(PENALTY_FLOOR, value)
+        yield from beats
+        return
+
+    for beat in beats:
+        yield beat
+        window_end = (beat[0] == BEAT_DATA and model.sample_count % 2 == 0
+                      and model.symbol % WINDOW == 0)
+        if window_end:
+            wanted = value if model.read(STATUS) & 3 == 3 else 0
+            if wanted != model.read(PENALTY_FLOOR):
+                yield write_beat(PENALTY_FLOOR, wanted)
+
+
+def run_model(beats, lanes):
+    model = GrundyXpicModel(lanes)
+    return analysis.run(firmware_floor(model, beats), lanes, model)
+
 
 def acquisition(seed, symbols, snr_db=32.0, lanes=4, setup=(), measured=2000):
     samples, streams = generate(Scenario(seed=seed, symbols=symbols, snr_db=snr_db))
-    model, y1, y2, _ = analysis.run(list(setup) + sample_beats(samples), lanes)
+    model, y1, y2, _ = run_model(list(setup) + sample_beats(samples), lanes)
     switches = analysis.mode_switches(model)
     settled = analysis.settled_switches(model)
     flips = sum(1 for n in range(1, len(model.trace)) for key in ("dd1", "dd2")
@@ -67,7 +109,7 @@
     """
     _, streams = generate(Scenario(seed=seed, symbols=symbols))
     beats = make_cases.decorrelation_beats(offset, True, symbols, lanes, release)
-    model, y1, y2, _ = analysis.run(beats, lanes)
+    model, y1, y2, _ = run_model(beats, lanes)
     settled = analysis.settled_switches(model)
     first = symbols - 2000
     rows = analysis.summary(model, y1, y2, streams, first, symbols)
@@ -87,7 +129,7 @@
 def decorrelation_run(offset, decorr_en, lanes, symbols=4000):
     _, streams = generate(Scenario(seed=2, symbols=symbols))
     beats = make_cases.decorrelation_beats(offset, decorr_en, symbols, lanes)
-    model, y1, y2, _ = analysis.run(beats, lanes)
+    model, y1, y2, _ = run_model(beats, lanes)
     last = symbols
     first = symbols - 1000
     lines = []
@@ -104,6 +146,105 @@
             + f", |C{lag:+d}| {before:.3g} at 255, {after:.3g} at {symbols - 1} ({others})")
 
 
+def rounded_sums(model, first, last):
+    """c_l of symbols first to last-1 as (symbol, lag, rail), rounded as the penalty reads them."""
+    sums = np.array([[model.trace[n]["correlation"][lag] for lag in LAGS]
+                     for n in range(first, last)], dtype=np.int64)
+    return np.clip((sums + (1 << 15)) >> 16, -32767, 32767)
+
+
+def chance_run(seed, symbols, lanes=4, setup=()):
+    """Rounded sums from one window after both outputs are in DD for good, and over the start."""
+    samples, _ = generate(Scenario(seed=seed, symbols=symbols))
+    model, y1, y2, _ = run_model(list(setup) + sample_beats(samples), lanes)
+    settled = analysis.settled_switches(model)
+    start = rounded_sums(model, WINDOW - 1, min(8192, symbols))
+    if None in settled:
+        return seed, settled, None, None, start
+    first = max(settled) + WINDOW
+    power = (np.mean(np.abs(y1[first:]) ** 2), np.mean(np.abs(y2[first:]) ** 2))
+    return seed, settled, rounded_sums(model, first, symbols), power, start
+
+
+def magnitudes(sums):
+    rails = np.abs(sums)
+    return {"larger": rails.max(axis=-1), "sum": rails.sum(axis=-1)}
+
+
+def chance_quantile(shape, sigma, probability):
+    """Quantile of the magnitude of two independent Gaussian rails of deviation sigma."""
+    def larger(t):
+        return math.erf(t / (sigma * math.sqrt(2))) ** 2
+
+    def total(t):
+        x = np.linspace(0.0, t, 2001)
+        density = np.sqrt(2 / np.pi) / sigma * np.exp(-x ** 2 / (2 * sigma ** 2))
+        rest = np.array([math.erf((t - v) / (sigma * math.sqrt(2))) for v in x])
+        return float(np.trapezoid(density * rest, x))
+
+    cdf = larger if shape == "larger" else total
+    low, high = 0.0, 12 * sigma
+    for _ in range(50):
+        middle = (low + high) / 2
+        low, high = (middle, high) if cdf(middle) < probability else (low, middle)
+    return low
+
+
+def quantile_text(values, quantiles):
+    return " ".join(f"{v:.0f}" for v in np.quantile(values, quantiles))
+
+
+def print_chance(results, quantiles):
+    for seed, settled, sums, _, _ in results:
+        span = "none" if sums is None else f"{max(settled) + WINDOW} to {max(settled) + WINDOW + len(sums) - 1}"
+        print(f"seed {seed}: DD for good from {settled[0]} / {settled[1]}, separated sums {span}")
+
+    separated = [result for result in results if result[2] is not None]
+    sums = np.concatenate([result[2] for result in separated])
+    print(f"c_l once separated, {len(sums)} symbols of {len(separated)} seeds, rms and mean of each rail,"
+          f" then quantiles {' '.join(f'{q:g}' for q in quantiles)} of the larger rail | of the sum of both rails:")
+    for index, lag in enumerate(LAGS):
+        values = magnitudes(sums[:, index])
+        rms = np.sqrt(np.mean(np.square(sums[:, index]), axis=0))
+        mean = np.mean(sums[:, index], axis=0)
+        print(f"  lag {lag:+d}: rms {rms[0]:.1f} / {rms[1]:.1f}, mean {mean[0]:+.1f} / {mean[1]:+.1f}, "
+              f"{quantile_text(values['larger'], quantiles)} | {quantile_text(values['sum'], quantiles)}")
+    values = magnitudes(sums.reshape(-1, 2))
+    print(f"  every lag: rms {np.sqrt(np.mean(np.square(sums))):.1f}, "
+          f"{quantile_text(values['larger'], quantiles)} | {quantile_text(values['sum'], quantiles)}")
+
+    # Independent streams: each rail of C_l is a sum of 256 products with variance P1 P2 / 2
+    power = np.mean([result[3] for result in separated], axis=0)
+    sigma = math.sqrt(WINDOW / 2 * power[0] * power[1]) / 2 ** 16
+    print(f"  independent outputs of power {power[0]:.0f} / {power[1]:.0f}: rms {sigma:.1f}, "
+          + " ".join(f"{chance_quantile('larger', sigma, q):.0f}" for q in quantiles) + " | "
+          + " ".join(f"{chance_quantile('sum', sigma, q):.0f}" for q in quantiles))
+
+    print("Largest lag over the first 8,192 symbols, larger rail / sum of both rails:")
+    for seed, _, _, _, start in results:
+        values = magnitudes(start)
+        points = [n for n in (255, 1023, 2047, 4095, 6143, 8191) if n - WINDOW + 1 < len(start)]
+        text = ", ".join(f"{values['larger'][n - WINDOW + 1].max():.0f} / {values['sum'][n - WINDOW + 1].max():.0f}"
+                         f" at {n}" for n in points)
+        peak = int(np.argmax(values["larger"].max(axis=1)))
+        print(f"  seed {seed}: {text}, peak {values['larger'][peak].max():.0f} at {peak + WINDOW - 1}")
+
+
+def separation_sums(lanes, symbols=4000):
+    """The decorrelation case at lag 0: c_l, output 2's power and its share of the H stream."""
+    _, streams = generate(Scenario(seed=2, symbols=symbols))
+    model, y1, y2, _ = run_model(make_cases.decorrelation_beats(0, True, symbols, lanes), lanes)
+    lines = []
+    for n in range(WINDOW - 1 + 500, symbols, 500):
+        first = n + 1 - WINDOW
+        sums = magnitudes(rounded_sums(model, n, n + 1)[0])["larger"]
+        power = np.mean(np.abs(y2[first:n + 1]) ** 2)
+        share = analysis.stream_correlation(y2, streams, 0, first, n + 1)
+        lines.append(f"  {n}: c_l " + " ".join(f"{value:.0f}" for value in sums)
+                     + f", output 2 power {power:.3g}, with H {share:.2f}")
+    return lines
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--lanes", type=int, nargs="+", default=[4, 3])
@@ -119,6 +260,13 @@
     parser.add_argument("--decorr-off", action="store_true", help="seeds: DECORR_EN = 0")
     parser.add_argument("--measured", type=int, default=2000,
                         help="seeds: symbols at the end over which the errors are taken")
+    parser.add_argument("--floor", type=int, default=0, help="every run: PENALTY_FLOOR")
+    parser.add_argument("--floor-at", choices=("start", "dd"), default="dd",
+                        help="floor written after reset, or while both outputs are in DD")
+    parser.add_argument("--floor-shape", choices=("larger", "sum"), default="larger",
+                        help="magnitude of c_l that the floor is compared with")
+    parser.add_argument("--chance", action="store_true",
+                        help="only the statistics of c_l on the seeds")
     args = parser.parse_args()
 
     setup = []
@@ -127,7 +275,17 @@
     if args.decorr_off:
         setup.append(write_beat(CONTROL, 1))
 
-    with Pool(args.threads) as pool:
+    floor = (args.floor, args.floor_at, args.floor_shape)
+    with Pool(args.threads, initializer=use_floor, initargs=floor) as pool:
+        if args.chance:
+            for lanes in args.lanes:
+                print(f"LANES = {lanes}, {args.symbols} symbols, SNR 32 dB:")
+                jobs = [(seed, args.symbols, lanes, setup) for seed in range(1, args.seeds + 1)]
+                print_chance(pool.starmap(chance_run, jobs), (0.5, 0.9, 0.95, 0.99, 0.999))
+                print("Decorrelation case at lag 0, larger rail of each c_l after symbol n:")
+                print("\n".join(pool.apply(separation_sums, (lanes,))))
+            return
+
         if args.same_stream:
             for lanes in args.lanes:
                 print(f"LANES = {lanes}, same-stream start, seed 2, {args.symbols} symbols:")
diff -ruN a/model/grundy_xpic_model.py b/model/grundy_xpic_model.py
--- a/model/grundy_xpic_model.py
+++ b/model/grundy_xpic_model.py
@@ -17,6 +17,7 @@
 WINDOW_ERROR1 = 0x08
 WINDOW_ERROR2 = 0x09
 SYMBOL_COUNT = 0x0A
+PENALTY_FLOOR = 0x0C
 TAP_BASE = 0x40
 SAVED_TAP_BASE = 0x80
 CORRELATION_BASE = 0xC0
@@ -92,6 +93,19 @@
     return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
 
 
+# Magnitude of a rounded correlation sum against the penalty floor: the larger
+# rail ("larger") or the sum of both rails ("sum"). The block has the larger rail.
+FLOOR_SHAPE = "larger"
+
+
+def below_floor(c, floor):
+    if FLOOR_SHAPE == "larger":
+        return max(abs(c[0]), abs(c[1])) < floor
+    if FLOOR_SHAPE == "sum":
+        return abs(c[0]) + abs(c[1]) < floor
+    raise ValueError("unknown floor shape " + FLOOR_SHAPE)
+
+
 def slicer_point(rail):
     level = max(-8, min(7, rail >> 7))
     return 128 * level + 64
@@ -169,6 +183,7 @@
         self.modulus = MODULUS_RESET
         self.conv_threshold = CONV_THRESHOLD_RESET
         self.loss_threshold = LOSS_THRESHOLD_RESET
+        self.penalty_floor = 0
 
         self.working = [[(0, 0)] * self.taps for _ in range(4)]
         self.working[0][self.centre_tap] = (INIT_TAP, 0)
@@ -292,14 +307,15 @@
             modes.append(self.dd_mode[output])
             slicer.append(dd)
             self.window_sum[output] += abs(dd[0]) + abs(dd[1])
-        self.pending_modes[n] = (mode_errors, modes, self.decorr_en, self.penalty_shift)
+        self.pending_modes[n] = (mode_errors, modes, self.decorr_en, self.penalty_shift,
+                                 self.penalty_floor)
 
         # Errors of symbol n-2, from the sums through symbol n-1
         m = n - PENALTY_DELAY
         pen1 = pen2 = errors = None
         if m >= 0:
-            mode_errors_m, modes_m, decorr_en, shift = self.pending_modes.pop(m)
-            sum1, sum2 = self.penalty_sums(m)
+            mode_errors_m, modes_m, decorr_en, shift, floor = self.pending_modes.pop(m)
+            sum1, sum2 = self.penalty_sums(m, floor)
             if decorr_en:
                 pen1 = tuple(sat(round_shift(v, shift), 12) for v in sum1)
                 pen2 = tuple(sat(round_shift(v, shift), 12) for v in sum2)
@@ -372,12 +388,18 @@
             return dd
         return tuple(cma_error(rail, self.modulus) for rail in y)
 
-    def penalty_sums(self, m):
-        """Exact penalty sums of symbol m from the sums as they stand (through m+1)."""
+    def penalty_sums(self, m, floor=0):
+        """Exact penalty sums of symbol m from the sums as they stand (through m+1).
+
+        A lag whose rounded sum lies below the penalty floor of symbol m in
+        magnitude gives no penalty products.
+        """
         sum1 = [0, 0]
         sum2 = [0, 0]
         for lag in LAGS:
             c = tuple(sat(round_shift(rail, 16), 16) for rail in self.correlation[lag])
+            if below_floor(c, floor):
+                continue
             product = cmul(c, self.y(1, m - lag))
             sum1[0] += product[0]
             sum1[1] += product[1]
@@ -416,6 +438,8 @@
             self.conv_threshold = data & 0xFFFFF
         elif address == LOSS_THRESHOLD:
             self.loss_threshold = data & 0xFFFFF
+        elif address == PENALTY_FLOOR:
+            self.penalty_floor = data & 0xFFFF
         elif address == COMMAND:
             if data & 1:
                 self.working = [list(taps) for taps in self.saved]
@@ -457,6 +481,8 @@
             return self.window_error[1]
         if address == SYMBOL_COUNT:
             return self.symbol & MASK32
+        if address == PENALTY_FLOOR:
+            return self.penalty_floor
         if TAP_BASE <= address < TAP_BASE + 0x80:
             bank = self.working if address < SAVED_TAP_BASE else self.saved
             k = (address >> 4) & 3
