#!/usr/bin/env python3
# ------------------------------------------------------------------
# sync_floor.py
# Measures false syncs on noise and weak sync detection
# ------------------------------------------------------------------

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from channel import ADC_MAX, ADC_MIN
from fec import FFT_SIZE, SYMBOL_SAMPLES
from rx import SYNC_ENERGY_MIN, WINDOW_FIRST, Demapper, fft
from tx import SYNC_WAVEFORM

NOISE_LEVELS   = (0.3, 0.5, 0.8, 1.0, 1.5, 2.0, 3.0, 4.0, 5.0, 10.0, 20.0, 40.0, 100.0, 186.0)
SYNC_LEVELS    = (0.3, 1.5, 10.0)
AMPLITUDES     = (3.0, 4.0, 5.0, 6.0)
OFFSETS        = range(-22, 23)
CLIP_LEVEL     = 1600


# ------------------------------------------------------------------
# Search terms of one window
# ------------------------------------------------------------------

def search_terms(window):
    re, im = fft(window)
    zr, zi = Demapper.products(re, im)
    rr, ri = Demapper.correlate(zr, zi)
    coherent = abs(rr) + abs(ri)
    energy = int(np.abs(zr).sum() + np.abs(zi).sum())
    return coherent, energy


def ratio_rule(coherent, energy):
    return 4 * coherent > 3 * energy


def floor_rule(coherent, energy):
    return ratio_rule(coherent, energy) and energy >= SYNC_ENERGY_MIN


def quantize(signal):
    samples = np.clip(np.rint(signal), ADC_MIN, ADC_MAX).astype(np.int64)
    return np.clip(samples, -CLIP_LEVEL, CLIP_LEVEL)


# ------------------------------------------------------------------
# Noise windows
# ------------------------------------------------------------------

def noise_task(arguments):
    sigma, windows, seed = arguments
    rng = np.random.default_rng(seed)
    ratio = floor = 0
    energies = []
    for _ in range(windows):
        coherent, energy = search_terms(quantize(rng.normal(0.0, sigma, FFT_SIZE)))
        ratio += ratio_rule(coherent, energy)
        floor += floor_rule(coherent, energy)
        energies.append(energy)
    return sigma, windows, ratio, floor, int(np.median(energies)), max(energies)


# ------------------------------------------------------------------
# Sync symbols
# ------------------------------------------------------------------

def sync_task(arguments):
    # The sync symbol follows noise alone, as the first symbol of a frame does. An offset d puts the
    # transmitter's symbol d samples behind the receiver's slot, so the window reads samples 22 - d to 277 - d.
    amplitude, sigma, repeats, seed = arguments
    rng = np.random.default_rng(seed)
    found_ratio = found_floor = count = 0
    smallest_energy = None
    smallest_ratio = None
    for offset in OFFSETS:
        for _ in range(repeats):
            signal = rng.normal(0.0, sigma, 3 * SYMBOL_SAMPLES)
            start = SYMBOL_SAMPLES + offset
            signal[start:start + SYMBOL_SAMPLES] += amplitude * SYNC_WAVEFORM
            first = SYMBOL_SAMPLES + WINDOW_FIRST
            coherent, energy = search_terms(quantize(signal)[first:first + FFT_SIZE])
            count += 1
            found_ratio += ratio_rule(coherent, energy)
            found_floor += floor_rule(coherent, energy)
            if smallest_energy is None or energy < smallest_energy:
                smallest_energy = energy
            ratio = coherent / max(energy, 1)
            if smallest_ratio is None or ratio < smallest_ratio:
                smallest_ratio = ratio
    return amplitude, sigma, count, found_ratio, found_floor, smallest_energy, smallest_ratio


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=20000, help="noise windows per noise level")
    parser.add_argument("--repeats", type=int, default=40, help="sync windows per offset, amplitude and noise level")
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    noise_jobs = [(sigma, arguments.windows, [arguments.seed, 0, index]) for index, sigma in enumerate(NOISE_LEVELS)]
    sync_levels = [(amplitude, sigma) for amplitude in AMPLITUDES for sigma in SYNC_LEVELS]
    sync_jobs = [(amplitude, sigma, arguments.repeats, [arguments.seed, 1, index])
                 for index, (amplitude, sigma) in enumerate(sync_levels)]
    with ProcessPoolExecutor(arguments.processes) as pool:
        noise_rows = list(pool.map(noise_task, noise_jobs))
        sync_rows = list(pool.map(sync_task, sync_jobs))

    print(f"E_MIN {SYNC_ENERGY_MIN}")
    print()
    print("Noise windows: false syncs per 10,000")
    print(f"{'sigma':>7} {'windows':>8} {'4C>3E':>8} {'with E_MIN':>11} {'E median':>9} {'E max':>7}")
    for sigma, windows, ratio, floor, median, largest in noise_rows:
        print(f"{sigma:7.1f} {windows:8d} {1e4 * ratio / windows:8.1f} {1e4 * floor / windows:11.1f} "
              f"{median:9d} {largest:7d}")
    print()
    print(f"Sync symbols: offsets {OFFSETS.start} to {OFFSETS.stop - 1}, {arguments.repeats} noise draws each")
    print(f"{'a':>5} {'sigma':>7} {'windows':>8} {'4C>3E':>8} {'with E_MIN':>11} {'E min':>7} {'E min/E_MIN':>12} "
          f"{'C/E min':>8}")
    for amplitude, sigma, count, found_ratio, found_floor, smallest_energy, smallest_ratio in sync_rows:
        print(f"{amplitude:5.1f} {sigma:7.1f} {count:8d} {found_ratio:8d} {found_floor:11d} {smallest_energy:7d} "
              f"{smallest_energy / SYNC_ENERGY_MIN:12.2f} {smallest_ratio:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
