"""2x2 cross-polar channel with 256-QAM streams, sampled at T/2 and quantized to 10 bits."""

from dataclasses import dataclass, field

import numpy as np

LEVELS = np.arange(-15, 16, 2)
BLOCK = 32768


@dataclass
class Scenario:
    seed: int = 1
    symbols: int = 3000
    snr_db: float = 32.0
    crosstalk_db: tuple = (-12.0, -14.0)
    phase_deg: tuple = (20.0, -25.0)
    rolloff: float = 0.25
    timing_offset: float = 0.1
    rms: float = 190.0
    # Paths at T/2 spacing, main path at index 2
    direct_paths: tuple = ((0.03j, -0.06 + 0.03j, 1.0, 0.1 + 0.05j, -0.03j),
                           (0.02j, 0.05 - 0.03j, 1.0, -0.08 + 0.06j, 0.03))
    cross_paths: tuple = ((0.1, 1.0, 0.3j, -0.2),
                          (-0.15j, 1.0, 0.25, 0.1 + 0.1j))
    streams: np.ndarray = field(default=None, repr=False)


def pulse(rolloff, offset, span=6):
    """Raised-cosine pulse at T/2 spacing, delayed by offset symbols."""
    t = np.arange(-2 * span, 2 * span + 1) / 2.0 - offset
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shape = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    shape[singular] = np.pi / 4 * np.sinc(1.0 / (2 * rolloff))
    return shape


def make_streams(rng, symbols):
    return rng.choice(LEVELS, (2, symbols)) + 1j * rng.choice(LEVELS, (2, symbols))


def generate(scenario):
    """Return (samples, streams): samples[branch, index] as 10-bit complex integers.

    Draws are made for at least BLOCK symbols and cut, so a shorter run of the
    same seed is a prefix of a longer one.
    """
    rng = np.random.default_rng(scenario.seed)
    count = scenario.symbols
    length = max(count, BLOCK)
    streams = make_streams(rng, length)
    if scenario.streams is not None:
        streams[:, :count] = scenario.streams

    # Streams at T/2 through the pulse
    upsampled = np.zeros((2, 2 * length), complex)
    upsampled[:, ::2] = streams
    shape = pulse(scenario.rolloff, scenario.timing_offset)
    shaped = [np.convolve(upsampled[i], shape)[:2 * length] for i in range(2)]

    # 2x2 channel
    received = []
    for branch in range(2):
        other = 1 - branch
        direct = np.convolve(shaped[branch], scenario.direct_paths[branch])[:2 * length]
        cross_gain = 10 ** (scenario.crosstalk_db[branch] / 20)
        cross_taps = np.array(scenario.cross_paths[branch])
        cross_taps = cross_taps / np.linalg.norm(cross_taps) * cross_gain
        cross = np.convolve(shaped[other], cross_taps)[:2 * length]
        phase = np.exp(1j * np.deg2rad(scenario.phase_deg[branch]))
        received.append((direct + cross) * phase)
    received = np.array(received)

    # Noise, scale and quantize
    signal_power = np.mean(np.abs(received) ** 2)
    noise_power = signal_power / 10 ** (scenario.snr_db / 10)
    noise = rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape)
    received = received + noise * np.sqrt(noise_power / 2)
    scale = scenario.rms / np.sqrt(np.mean(np.abs(received) ** 2) / 2)
    received = received[:, :2 * count] * scale
    real = np.clip(np.round(received.real), -512, 511).astype(int)
    imag = np.clip(np.round(received.imag), -512, 511).astype(int)
    return real + 1j * imag, streams[:, :count]


def sample_beats(samples):
    """Input data beats for a (2, N) array of complex integer samples."""
    from grundy_xpic_model import BEAT_DATA, pack_samples
    beats = []
    for index in range(samples.shape[1]):
        h = samples[0, index]
        v = samples[1, index]
        beats.append((BEAT_DATA, pack_samples((int(h.real), int(h.imag)),
                                               (int(v.real), int(v.imag)))))
    return beats
