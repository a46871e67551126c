# ------------------------------------------------------------------
# channel.py
# Mains, noise, impulses and the AFE of one phase
# ------------------------------------------------------------------

import math

import numpy as np

SAMPLE_RATE = 1.2e6
ADC_MIN     = -2048
ADC_MAX     = 2047


def half_cycle_samples(frequency):
    return SAMPLE_RATE / (2.0 * frequency)


NOISE_FLOOR = 10.0


def noise_sigma(amplitude, snr_db):
    # snr_db is the carrier's power over the noise power in one FFT bin; a 256-point transform gains
    # 64 on a carrier of this amplitude over white noise. The floor keeps the sync search off
    # windows of near-zero samples, whose products the floor shift biases toward a pattern.
    return max(NOISE_FLOOR, 8.0 * amplitude / math.sqrt(10.0 ** (snr_db / 10.0)))


class Phase:
    """One phase's mains and channel. Times are in samples of that phase's AFE."""

    def __init__(self, length, frequency=50.0, first_crossing=100.3, jitter=0, grid_offset=0,
                 snr_db=40.0, amplitude=50.0, noise_floor=None, impulse_offsets=(), impulse_amplitude=3000.0,
                 impulse_width=24, impulse_decay=8.0, impulse_bin=None, phase_jump=None, jump_followed=True, seed=1):
        self.length = length
        self.frequency = frequency
        self.jitter = jitter
        self.amplitude = amplitude
        self.snr_db = snr_db
        self.noise_floor = noise_floor
        self.impulse_offsets = list(impulse_offsets)
        self.impulse_amplitude = impulse_amplitude
        self.impulse_width = impulse_width
        self.impulse_decay = impulse_decay
        self.impulse_bin = impulse_bin
        self.rng = np.random.default_rng(seed)

        # true crossings, with an optional permanent jump (half cycle index, samples)
        period = half_cycle_samples(frequency)
        times = []
        time = first_crossing
        index = 0
        while time < length + period:
            shifted = time
            if phase_jump is not None and index >= phase_jump[0]:
                shifted += phase_jump[1]
            times.append(shifted)
            time += period
            index += 1
        self.crossings = np.array(times)

        # receiver pulses on the first sample after each crossing, with jitter
        pulses = []
        for crossing in self.crossings:
            pulse = math.floor(crossing) + 1
            if jitter:
                pulse += int(self.rng.integers(-jitter, jitter + 1))
            pulses.append(pulse)
        self.pulses = [pulse for pulse in pulses if 0 <= pulse < length]

        # transmitter grid: its own crossing plus the offset of that half cycle; a transmitter that
        # rejects a jumped crossing keeps its predicted grid
        offsets = grid_offset if isinstance(grid_offset, (list, tuple)) else [grid_offset]
        self.grid_origins = []
        for index, crossing in enumerate(times):
            if not jump_followed:
                crossing = first_crossing + index * period
            self.grid_origins.append(math.floor(crossing) + 1 + offsets[min(index, len(offsets) - 1)])

    def samples(self, signal):
        """Quantized AFE samples for a transmitted signal (None for an idle phase)."""
        if signal is None:
            signal = np.zeros(self.length)
        sigma = self.noise_floor if self.noise_floor is not None else noise_sigma(self.amplitude, self.snr_db)
        received = signal + self.rng.normal(0.0, sigma, self.length)

        # cyclic impulses after every true crossing, each an offset or (offset, amplitude, width)
        for impulse in self.impulse_offsets:
            offset, amplitude, width = impulse if isinstance(impulse, tuple) else \
                (impulse, self.impulse_amplitude, self.impulse_width)
            ringing = self.ringing(width)
            for crossing in self.crossings:
                start = math.floor(crossing) + 1 + offset
                if 0 <= start and start + width <= self.length:
                    received[start:start + width] += amplitude * ringing

        return np.clip(np.rint(received), ADC_MIN, ADC_MAX).astype(np.int64)

    def ringing(self, width):
        if self.impulse_bin is None:
            return np.array([(-1) ** n * math.exp(-n / self.impulse_decay) for n in range(width)])

        # ringing inside the band, at the frequency of one FFT bin
        steps = np.arange(width)
        return np.cos(2 * np.pi * self.impulse_bin * steps / 256) * np.exp(-steps / self.impulse_decay)

    def zero_crossing_flags(self):
        flags = np.zeros(self.length, dtype=np.int64)
        flags[self.pulses] = 1
        return flags


def mem_lines(samples, flags):
    return [f"{(int(flag) << 12) | (int(sample) & 0xFFF):04x}" for sample, flag in zip(samples, flags)]
