import numpy as np

from thaw_lin_model import CHANNELS

CODES = 4096
MID_SCALE = 2047.5


# INL SHAPES, in code LSBs as a function of the ideal code

def bow(peak):
    return lambda x: peak * (1.0 - ((x - MID_SCALE) / MID_SCALE) ** 2)


def gain(error):
    return lambda x: error * (x - MID_SCALE)


def s_curve(peak):
    # u^3 - u peaks at u = 1/sqrt(3) with magnitude 2/(3 sqrt(3))
    scale = peak * 1.5 * np.sqrt(3.0)
    return lambda x: scale * (((x - MID_SCALE) / MID_SCALE) ** 3 - (x - MID_SCALE) / MID_SCALE)


def segments(steps, size=512):
    steps = np.asarray(steps, dtype=float)
    return lambda x: steps[np.clip((np.asarray(x) // size).astype(int), 0, len(steps) - 1)]


def ripple(peak, period):
    return lambda x: peak * np.sin(2.0 * np.pi * np.asarray(x) / period)


class HalfConverter:
    """One half-converter: a shared INL shape, small per-channel offset and gain, and input-referred noise."""

    def __init__(self, shapes=(), noise=0.0, offset_spread=0.0, gain_spread=0.0, seed=0):
        self.shapes = list(shapes)
        self.noise = noise
        rng = np.random.default_rng(seed)
        self.offset = rng.uniform(-offset_spread, offset_spread, CHANNELS)
        self.gain = rng.uniform(-gain_spread, gain_spread, CHANNELS)
        self.rng = np.random.default_rng(seed + 1)

    def inl(self, x):
        x = np.asarray(x, dtype=float)
        error = np.zeros_like(x)
        for shape in self.shapes:
            error = error + shape(x)
        return error

    def convert(self, x):
        x = np.asarray(x, dtype=float)
        value = x + self.inl(x) + self.offset + self.gain * (x - MID_SCALE)
        if self.noise:
            value = value + self.rng.normal(0.0, self.noise, x.shape)
        return np.clip(np.floor(value + 0.5), 0, CODES - 1).astype(np.int64)


# INPUT SIGNALS, in code units, channel k of sample n taken at converter time 16n+k

def converter_time(samples, start=0):
    return (np.arange(start, start + samples)[:, None] * CHANNELS + np.arange(CHANNELS)[None, :]).astype(float)


def sine(samples, frequency, amplitude=MID_SCALE, centre=MID_SCALE, phase=0.0, start=0):
    return centre + amplitude * np.sin(2.0 * np.pi * frequency * converter_time(samples, start) + phase)


def multitone(samples, tones, centre=MID_SCALE, start=0):
    time = converter_time(samples, start)
    value = np.full(time.shape, centre)
    for frequency, amplitude, phase in tones:
        value = value + amplitude * np.sin(2.0 * np.pi * frequency * time + phase)
    return value


# CONVERTER PAIRS USED BY THE CASES AND STUDIES

def bow_and_s_curve(noise=1.0, seed=11):
    half_a = HalfConverter([bow(2.5), gain(0.004)], noise, 0.5, 0.001, seed)
    half_b = HalfConverter([s_curve(3.0), segments([0, 1.0, -0.5, 0.75, -1.0, 0.5, -0.25, 0.0])],
                           noise, 0.5, 0.001, seed + 100)
    return half_a, half_b


def ripple_and_bow(noise=1.0, seed=23):
    half_a = HalfConverter([ripple(1.5, 1024.0), gain(-0.003)], noise, 0.75, 0.0015, seed)
    half_b = HalfConverter([bow(-2.0), segments([0.5, -0.5, 1.0, -1.0] * 2, 512)], noise, 0.75, 0.0015, seed + 100)
    return half_a, half_b


def ideal_pair(noise=1.0, seed=37):
    return HalfConverter([], noise, 0.0, 0.0, seed), HalfConverter([], noise, 0.0, 0.0, seed + 100)


WORKLOAD_TONES = [(0.01371, 1000.0, 0.3), (0.06113, 600.0, 1.1), (0.18731, 350.0, 2.0)]
