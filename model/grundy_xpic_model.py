#!/usr/bin/env python3
"""Bit-exact reference model of Grundy-XPIC, one beat at a time."""

import argparse
import sys
from pathlib import Path

# Register addresses
VERSION = 0x00
CONTROL = 0x01
STEP = 0x02
MODULUS = 0x03
CONV_THRESHOLD = 0x04
LOSS_THRESHOLD = 0x05
COMMAND = 0x06
STATUS = 0x07
WINDOW_ERROR1 = 0x08
WINDOW_ERROR2 = 0x09
SYMBOL_COUNT = 0x0A
PENALTY_FLOOR = 0x0C
TAP_BASE = 0x40
SAVED_TAP_BASE = 0x80
CORRELATION_BASE = 0xC0

# Beat types
BEAT_DATA = 0
BEAT_WRITE = 1
BEAT_READ = 2
BEAT_SPARE = 3

# Reset values
CONTROL_RESET = 0x3
CMA_SHIFT_RESET = 13
DD_SHIFT_RESET = 10
PENALTY_SHIFT_RESET = 15
STEP_RESET = CMA_SHIFT_RESET | DD_SHIFT_RESET << 8 | PENALTY_SHIFT_RESET << 16
MODULUS_RESET = 2435
CONV_THRESHOLD_RESET = 15200
LOSS_THRESHOLD_RESET = 16000

INIT_TAP = 8192
WINDOW = 256
LAGS = (-2, -1, 0, 1, 2)
PENALTY_DELAY = 2
UPDATE_LAG = 5
SUBFILTER_INPUT = (0, 1, 0, 1)
SUBFILTER_OUTPUT = (0, 0, 1, 1)
MASK32 = (1 << 32) - 1


def sizes(lanes):
    taps = 10 * lanes // 4
    mac_cycles = -(-4 * taps // lanes)
    return {
        "TAPS": taps,
        # Odd, so that the centre tap reads the sample on the symbol time
        "CENTRE_TAP": (taps // 2 - 1) | 1,
        "MAC_CYCLES": mac_cycles,
        "TAP_WORDS": -(-mac_cycles // 2),
        "LINE_DEPTH": taps + 2 * UPDATE_LAG + 2,
    }


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# Magnitude of a rounded correlation sum against the penalty floor: the larger
# rail ("larger") or the sum of both rails ("sum"). The block has the larger rail.
FLOOR_SHAPE = "larger"


def below_floor(c, floor):
    if FLOOR_SHAPE == "larger":
        return max(abs(c[0]), abs(c[1])) < floor
    if FLOOR_SHAPE == "sum":
        return abs(c[0]) + abs(c[1]) < floor
    raise ValueError("unknown floor shape " + FLOOR_SHAPE)


def slicer_point(rail):
    level = max(-8, min(7, rail >> 7))
    return 128 * level + 64


def dd_error(rail):
    return sat(rail - slicer_point(rail), 12)


def cma_error(rail, modulus):
    power = (rail * rail) >> 8
    return sat(round_shift(rail * (power - modulus), 12), 12)


def pack_symbols(y1, y2):
    fields = (y1[0], y1[1], y2[0], y2[1])
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0xFFF) << (12 * index)
    return word


def unpack_symbols(tdata):
    fields = [signed(tdata >> (12 * index), 12) for index in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pack_samples(h, v):
    fields = (h[0], h[1], v[0], v[1])
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0x3FF) << (10 * index)
    return word


def unpack_samples(tdata):
    fields = [signed(tdata >> (10 * index), 10) for index in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def write_beat(address, data):
    return (BEAT_WRITE, (address & 0xFF) << 40 | (data & MASK32))


def read_beat(address):
    return (BEAT_READ, (address & 0xFF) << 40)


def tap_word(tap):
    return (tap[0] & 0xFFFF) | (tap[1] & 0xFFFF) << 16


class GrundyXpicModel:
    def __init__(self, lanes=4):
        if lanes not in (3, 4, 5):
            raise ValueError("LANES must be 3, 4 or 5")
        self.lanes = lanes
        for name, value in sizes(lanes).items():
            setattr(self, name.lower(), value)

        # Taps of tap word i, in the order the MAC reads them
        self.word_taps = [[] for _ in range(self.tap_words)]
        for product in range(4 * self.taps):
            cycle = product // lanes
            self.word_taps[cycle // 2].append((product % 4, product // 4))

        self.trace_enabled = False
        self.trace = []
        self.startup()

    # Start-up after a core reset
    def startup(self):
        self.control = CONTROL_RESET
        self.step = STEP_RESET
        self.modulus = MODULUS_RESET
        self.conv_threshold = CONV_THRESHOLD_RESET
        self.loss_threshold = LOSS_THRESHOLD_RESET
        self.penalty_floor = 0

        self.working = [[(0, 0)] * self.taps for _ in range(4)]
        self.working[0][self.centre_tap] = (INIT_TAP, 0)
        self.working[3][self.centre_tap] = (INIT_TAP, 0)
        self.saved = [list(taps) for taps in self.working]

        self.samples = {0: [], 1: []}
        self.sample_count = 0
        self.symbol = 0

        self.y1 = {}
        self.y2 = {}
        self.correlation = {lag: [0, 0] for lag in LAGS}
        self.correlation_writes = {}
        self.correlation_restarts = {}

        self.dd_mode = [False, False]
        self.window_sum = [0, 0]
        self.window_error = [0, 0]
        self.window_cut = False
        self.pending_modes = {}
        self.pending_errors = {}
        self.snapshot_first = None
        self.snapshot_taken = False

    # Register fields
    @property
    def adapt_en(self):
        return self.control & 1

    @property
    def decorr_en(self):
        return (self.control >> 1) & 1

    @property
    def cma_shift(self):
        return self.step & 0x1F

    @property
    def dd_shift(self):
        return (self.step >> 8) & 0x1F

    @property
    def penalty_shift(self):
        return (self.step >> 16) & 0x1F

    # Beats
    def process(self, beats):
        output = []
        for tuser, tdata in beats:
            output.extend(self.beat(tuser, tdata))
        return output

    def beat(self, tuser, tdata):
        if tuser == BEAT_DATA:
            return self.sample(tdata)
        if tuser == BEAT_WRITE:
            self.write((tdata >> 40) & 0xFF, tdata & MASK32)
            return []
        if tuser == BEAT_READ:
            address = (tdata >> 40) & 0xFF
            return [(BEAT_READ, address << 40 | self.read(address))]
        return []

    def sample(self, tdata):
        h, v = unpack_samples(tdata)
        self.samples[0].append(h)
        self.samples[1].append(v)
        self.sample_count += 1
        if self.sample_count % 2:
            return []
        y1, y2 = self.compute_symbol()
        return [(BEAT_DATA, pack_symbols(y1, y2))]

    def x(self, branch, index):
        if index < 0:
            return (0, 0)
        return self.samples[branch][index]

    def y(self, output, index):
        if index < 0:
            return (0, 0)
        return (self.y1 if output == 0 else self.y2)[index]

    # One symbol slot
    def compute_symbol(self):
        n = self.symbol
        last = 2 * n + 1

        # Snapshot copies each word as the MAC reads it
        if self.snapshot_first is not None:
            word = n - self.snapshot_first
            if 0 <= word < self.tap_words:
                for k, t in self.word_taps[word]:
                    self.saved[k][t] = self.working[k][t]
                if word == self.tap_words - 1:
                    self.snapshot_first = None
                    self.snapshot_taken = True

        # Butterfly
        accumulators = [[0, 0], [0, 0]]
        for k in range(4):
            taps = self.working[k]
            branch = SUBFILTER_INPUT[k]
            acc = accumulators[SUBFILTER_OUTPUT[k]]
            for t in range(self.taps):
                product = cmul(taps[t], self.x(branch, last - t))
                acc[0] += product[0]
                acc[1] += product[1]
        y1 = tuple(sat(round_shift(v, 12), 12) for v in accumulators[0])
        y2 = tuple(sat(round_shift(v, 12), 12) for v in accumulators[1])
        self.y1[n] = y1
        self.y2[n] = y2

        # Mode errors and window sums of symbol n
        mode_errors = []
        modes = []
        slicer = []
        for output, y in enumerate((y1, y2)):
            dd = tuple(dd_error(rail) for rail in y)
            mode_errors.append(self.mode_error(output, y, dd))
            modes.append(self.dd_mode[output])
            slicer.append(dd)
            self.window_sum[output] += abs(dd[0]) + abs(dd[1])
        self.pending_modes[n] = (mode_errors, modes, self.decorr_en, self.penalty_shift,
                                 self.penalty_floor)

        # Errors of symbol n-2, from the sums through symbol n-1
        m = n - PENALTY_DELAY
        pen1 = pen2 = errors = None
        if m >= 0:
            mode_errors_m, modes_m, decorr_en, shift, floor = self.pending_modes.pop(m)
            sum1, sum2 = self.penalty_sums(m, floor)
            if decorr_en:
                pen1 = tuple(sat(round_shift(v, shift), 12) for v in sum1)
                pen2 = tuple(sat(round_shift(v, shift), 12) for v in sum2)
            else:
                pen1 = pen2 = (0, 0)
            errors = [tuple(sat(mode_error[i] + pen[i], 12) for i in range(2))
                      for mode_error, pen in zip(mode_errors_m, (pen1, pen2))]
            self.pending_errors[m] = (errors, modes_m)

        # Correlation through symbol n
        self.update_correlation(n)
        self.y1.pop(n - WINDOW - 2, None)
        self.y2.pop(n - WINDOW - 2, None)

        # Window end
        window_sums = list(self.window_sum)
        snapshot_started = False
        if n % WINDOW == WINDOW - 1:
            judged = not self.window_cut
            for output in range(2):
                total = self.window_sum[output]
                if judged and not self.dd_mode[output] and total < self.conv_threshold:
                    self.dd_mode[output] = True
                elif judged and self.dd_mode[output] and total > self.loss_threshold:
                    self.dd_mode[output] = False
                self.window_error[output] = total
                self.window_sum[output] = 0
            if (judged and all(self.dd_mode)
                    and all(s < self.conv_threshold for s in window_sums)
                    and self.snapshot_first is None):
                self.snapshot_first = n + UPDATE_LAG
                snapshot_started = True
            self.window_cut = False

        # Tap update of slot n
        k = n % 4
        m = n - UPDATE_LAG
        updated = None
        if m >= 0:
            errors_m, modes_m = self.pending_errors.pop(m)
            if self.adapt_en:
                error = errors_m[SUBFILTER_OUTPUT[k]]
                dd = modes_m[SUBFILTER_OUTPUT[k]]
                shift = self.dd_shift if dd else self.cma_shift
                branch = SUBFILTER_INPUT[k]
                taps = self.working[k]
                for t in range(self.taps):
                    gradient = cmul_conj(error, self.x(branch, 2 * m + 1 - t))
                    taps[t] = tuple(sat(taps[t][i] - round_shift(gradient[i], shift), 16)
                                    for i in range(2))
                updated = k

        if self.trace_enabled:
            self.trace.append({
                "n": n, "y1": y1, "y2": y2, "pen1": pen1, "pen2": pen2,
                "slicer1": slicer[0], "slicer2": slicer[1],
                "e1": errors[0] if errors else None, "e2": errors[1] if errors else None,
                "dd1": modes[0], "dd2": modes[1],
                "window1": window_sums[0], "window2": window_sums[1],
                "correlation": {lag: tuple(self.correlation[lag]) for lag in LAGS},
                "updated": updated, "snapshot": snapshot_started,
                "taps": list(self.working[updated]) if updated is not None else None,
            })

        self.symbol += 1
        return y1, y2

    def mode_error(self, output, y, dd):
        if self.dd_mode[output]:
            return dd
        return tuple(cma_error(rail, self.modulus) for rail in y)

    def penalty_sums(self, m, floor=0):
        """Exact penalty sums of symbol m from the sums as they stand (through m+1).

        A lag whose rounded sum lies below the penalty floor of symbol m in
        magnitude gives no penalty products.
        """
        sum1 = [0, 0]
        sum2 = [0, 0]
        for lag in LAGS:
            c = tuple(sat(round_shift(rail, 16), 16) for rail in self.correlation[lag])
            if below_floor(c, floor):
                continue
            product = cmul(c, self.y(1, m - lag))
            sum1[0] += product[0]
            sum1[1] += product[1]
            product = cmul_conj(self.y(0, m + lag), c)
            sum2[0] += product[0]
            sum2[1] += product[1]
        return sum1, sum2

    def update_correlation(self, n):
        """Add the products of symbol n and drop those of n-256, unless a write replaces it.

        A written value stands for the window that it replaced, in slot s. The
        update of s+1 starts again from that slot's products alone, and up to
        s+256 no leaving product is dropped, so from s+256 on the sum is again
        the last 256 pairs'.
        """
        written = self.correlation_writes.pop(n, {})
        for lag in LAGS:
            entering = self.product(lag, n)
            leaving = self.product(lag, n - WINDOW)
            for rail in range(2):
                key = (lag, rail)
                restart = self.correlation_restarts.get(key)
                if key in written:
                    self.correlation[lag][rail] = written[key]
                    self.correlation_restarts[key] = n
                elif restart is not None and n == restart + 1:
                    self.correlation[lag][rail] = wrap32(entering[rail])
                elif restart is not None and n <= restart + WINDOW:
                    self.correlation[lag][rail] = wrap32(self.correlation[lag][rail] + entering[rail])
                else:
                    self.correlation[lag][rail] = wrap32(
                        self.correlation[lag][rail] + entering[rail] - leaving[rail])

    def product(self, lag, j):
        if lag >= 0:
            return cmul_conj(self.y(0, j), self.y(1, j - lag))
        return cmul_conj(self.y(0, j + lag), self.y(1, j))

    # Configuration
    def write(self, address, data):
        if address == CONTROL:
            self.control = data & 0x3
        elif address == STEP:
            self.step = data & 0x1F1F1F
        elif address == MODULUS:
            self.modulus = data & 0xFFFF
        elif address == CONV_THRESHOLD:
            self.conv_threshold = data & 0xFFFFF
        elif address == LOSS_THRESHOLD:
            self.loss_threshold = data & 0xFFFFF
        elif address == PENALTY_FLOOR:
            self.penalty_floor = data & 0xFFFF
        elif address == COMMAND:
            if data & 1:
                self.working = [list(taps) for taps in self.saved]
            if data & 2:
                self.penalty_floor = 0
                self.dd_mode = [False, False]
                self.window_sum = [0, 0]
                self.window_cut = True
        elif TAP_BASE <= address < TAP_BASE + 0x80:
            bank = self.working if address < SAVED_TAP_BASE else self.saved
            k = (address >> 4) & 3
            t = address & 0xF
            if t < self.taps:
                bank[k][t] = (signed(data, 16), signed(data >> 16, 16))
        elif CORRELATION_BASE <= address < CORRELATION_BASE + 10:
            # The write replaces the update of slot n+1, whose sum is the first
            # to reach an error (that of symbol n) formed after the write.
            offset = address - CORRELATION_BASE
            slot = self.correlation_writes.setdefault(self.symbol + 1, {})
            slot[(offset // 2 - 2, offset % 2)] = signed(data, 32)

    def read(self, address):
        if address == VERSION:
            return 0x5850 << 16 | self.lanes << 8 | self.taps
        if address == CONTROL:
            return self.control
        if address == STEP:
            return self.step
        if address == MODULUS:
            return self.modulus
        if address == CONV_THRESHOLD:
            return self.conv_threshold
        if address == LOSS_THRESHOLD:
            return self.loss_threshold
        if address == STATUS:
            return self.dd_mode[0] | self.dd_mode[1] << 1 | self.snapshot_taken << 2
        if address == WINDOW_ERROR1:
            return self.window_error[0]
        if address == WINDOW_ERROR2:
            return self.window_error[1]
        if address == SYMBOL_COUNT:
            return self.symbol & MASK32
        if address == PENALTY_FLOOR:
            return self.penalty_floor
        if TAP_BASE <= address < TAP_BASE + 0x80:
            bank = self.working if address < SAVED_TAP_BASE else self.saved
            k = (address >> 4) & 3
            t = address & 0xF
            return tap_word(bank[k][t]) if t < self.taps else 0
        if CORRELATION_BASE <= address < CORRELATION_BASE + 10:
            offset = address - CORRELATION_BASE
            return self.correlation[offset // 2 - 2][offset % 2] & MASK32
        return 0


# Hex files
TERMINATOR = 0x8000000000000


def write_hex(path, beats):
    with open(path, "w") as handle:
        for tuser, tdata in beats:
            handle.write(f"{(tuser & 3) << 48 | tdata:013x}\n")
        handle.write(f"{TERMINATOR:013x}\n")


def read_hex(path):
    beats = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        if word == TERMINATOR:
            break
        beats.append(((word >> 48) & 3, word & ((1 << 48) - 1)))
    return beats


def case_lanes(case):
    info = Path(case, "info.txt")
    if info.exists():
        for line in info.read_text().splitlines():
            if line.startswith("lanes:"):
                return int(line.split(":")[1])
    return 4


def format_trace(entry):
    def c(value):
        if value is None:
            return "-"
        return f"{value[0]:+d}{value[1]:+d}j"
    mode = {False: "CMA", True: "DD"}
    lines = [
        f"n={entry['n']} y1={c(entry['y1'])} y2={c(entry['y2'])}"
        f" slicer1={c(entry['slicer1'])} slicer2={c(entry['slicer2'])}"
        f" mode1={mode[entry['dd1']]} mode2={mode[entry['dd2']]}"
        f" window1={entry['window1']} window2={entry['window2']}",
        f"  symbol {entry['n'] - PENALTY_DELAY}: pen1={c(entry['pen1'])} pen2={c(entry['pen2'])}"
        f" e1={c(entry['e1'])} e2={c(entry['e2'])}",
        "  C " + " ".join(f"[{lag:+d}]={c(value)}" for lag, value in entry["correlation"].items()),
    ]
    if entry["updated"] is not None:
        taps = " ".join(c(tap) for tap in entry["taps"])
        lines.append(f"  w{entry['updated']} after update: {taps}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="folder with input.hex")
    parser.add_argument("--lanes", type=int, help="LANES, else from info.txt")
    parser.add_argument("--trace", help="FIRST:LAST symbols to print")
    parser.add_argument("--check", action="store_true",
                        help="compare the output with expected.hex")
    args = parser.parse_args()

    lanes = args.lanes or case_lanes(args.case)
    model = GrundyXpicModel(lanes)
    model.trace_enabled = bool(args.trace)
    output = model.process(read_hex(Path(args.case, "input.hex")))

    if args.trace:
        first, last = (int(v) for v in args.trace.split(":"))
        for entry in model.trace[first:last + 1]:
            print(format_trace(entry))

    if args.check:
        expected = read_hex(Path(args.case, "expected.hex"))
        for index, (got, want) in enumerate(zip(output, expected)):
            if got != want:
                print(f"beat {index}: model {got[0]}:{got[1]:012x} expected {want[0]}:{want[1]:012x}")
                return 1
        if len(output) != len(expected):
            print(f"model sent {len(output)} beats, expected {len(expected)}")
            return 1
        print(f"{len(output)} beats match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
