"""Synthetic PR4 read-back signal of one tape track, sampled by the ADC."""

import numpy as np

PULSE_SPAN = 16
ROLL_OFF = 0.3


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    near = np.abs(denominator) < 1e-9
    safe = np.where(near, 1.0, denominator)
    shaped = out * np.cos(np.pi * ROLL_OFF * t) / safe
    limit = (np.pi / 4) * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(near, limit, shaped)


class Track:
    """Random binary data through 1 - D^2, with a band-limited pulse, read at the ADC rate.

    tau[n] is the symbol time of ADC sample n. At a velocity offset epsilon the symbols are
    1 + epsilon samples apart, so the ideal frequency word is epsilon * 2^24.
    """

    def __init__(self, rng, samples, epsilon, start_phase, amplitude=100.0, noise=8.0):
        self.rng = rng
        self.samples = samples
        epsilon = np.broadcast_to(np.asarray(epsilon, dtype=float), (samples,))
        increments = 1.0 / (1.0 + epsilon)
        self.tau = start_phase + np.concatenate(([0.0], np.cumsum(increments[:-1])))
        symbols = int(np.ceil(self.tau[-1])) + 2 * PULSE_SPAN + 4
        self.bits = rng.integers(0, 2, symbols) * 2 - 1
        self.levels = self.bits.astype(float).copy()
        self.levels[2:] -= self.bits[:-2]
        self.levels[:2] = 0.0
        self.amplitude = np.full(samples, amplitude)
        self.noise = np.full(samples, noise)
        self.erasure = np.zeros(samples, dtype=int)

    def shift(self, start, offset):
        """Move the symbol timing of samples from start on by offset symbols."""
        self.tau[start:] += offset

    def clean(self):
        offsets = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
        centre = np.floor(self.tau).astype(int)
        index = centre[:, None] + offsets[None, :] + PULSE_SPAN
        index = np.clip(index, 0, len(self.levels) - 1)
        distance = self.tau[:, None] - (index - PULSE_SPAN)
        return np.sum(self.levels[index] * raised_cosine(distance), axis=1)

    def adc(self):
        signal = self.clean() * self.amplitude + self.rng.normal(0.0, 1.0, self.samples) * self.noise
        return np.clip(np.round(signal), -512, 511).astype(int)

    def symbol_level(self, k):
        return self.levels[k + PULSE_SPAN] if 0 <= k + PULSE_SPAN < len(self.levels) else 0.0
