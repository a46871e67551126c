#!/usr/bin/env python3
# ------------------------------------------------------------------
# levels.py
# Soft-value levels of one frame against input level
# ------------------------------------------------------------------

import argparse
import copy
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import check
import gen_cases
import rx
from fec import MODULATION_NAMES, MOD_DBPSK, MOD_DQPSK, MOD_D8PSK
from gen_cases import Case, FrameSpec, PhaseSpec, build
from rx import Demapper, Receiver
from tx import block_positions

MODULATIONS = {"dbpsk": MOD_DBPSK, "dqpsk": MOD_DQPSK, "d8psk": MOD_D8PSK}


# ------------------------------------------------------------------
# Probe frame
# ------------------------------------------------------------------

def probe_case(modulation, clip_level, level, noise_init, name="levels"):
    # One block on P1, sync at position 37 so that the frame crosses the second crossing, 30 dB and no
    # impulses. Noise seed, payload and sequence number are those of case dropped_flags' P1.
    return Case(name,
                f"P1 one {MODULATION_NAMES[modulation]} frame at level {level} of CLIP_LEVEL {clip_level}, "
                f"NOISE_INIT {noise_init}, no impulses. Expected output is the model's.",
                [PhaseSpec(100.5), PhaseSpec(100.5, level=level, seed=7), PhaseSpec(8100.5)],
                [FrameSpec(1, modulation, 1, 0, 37, seed=1, sequence=0)],
                clip_level=clip_level, noise_init=noise_init, header_clips=True, model_phases=(1,))


class Release11Demapper(Demapper):
    """Noise update of release 1.1: every update takes one eighth of the step, the first after a fill too."""

    def __init__(self, config):
        super().__init__(config)
        self.first = [np.zeros(self.noise[0].shape, dtype=bool) for _ in range(3)]


class Probe:
    """Records the soft values and the receiver's state at every DATA job of P1."""

    def __init__(self, demapper):
        self.demapper = demapper
        self.jobs = []
        original = demapper.data

        def data(phase, re, im, slot, erased, modulation):
            soft = original(phase, re, im, slot, erased, modulation)
            if phase == 1 and not erased:
                rotation = demapper.rotation[phase]
                estimate = demapper.noise[phase][slot]
                self.jobs.append((soft.copy(), np.hypot(*rotation) / 1024.0, int(np.median(estimate))))
            return soft

        demapper.data = data


# ------------------------------------------------------------------
# One frame through the model
# ------------------------------------------------------------------

def data_peak(frame):
    return max(np.abs(waveform).max() for kind, waveform in frame.symbols if kind != "header")


def level_for(modulation, clip_level, carrier):
    _, _, frames, _, _, _ = build(probe_case(modulation, clip_level, 1.0, 64))
    return carrier * data_peak(frames[0][1]) / clip_level


def fixed_gain(gain):
    # R in the measured direction with a set magnitude, in place of the normalisation's 0.5 to 1.42
    def normalise(rr, ri):
        magnitude = max(1.0, float(np.hypot(rr, ri)))
        return int(round(rr * 1024 * gain / magnitude)), int(round(ri * 1024 * gain / magnitude))
    return normalise


def measure(modulation, clip_level, level, noise_init, release="1.2", gain=None):
    case = probe_case(modulation, clip_level, level, noise_init)
    _, _, frames, _, _, raw = build(case)
    frame = frames[0][1]
    receiver = Receiver(case.config())
    if release == "1.1":
        receiver.demapper = Release11Demapper(receiver.config)
    if gain is not None:
        receiver.demapper.normalise = fixed_gain(gain)
    probe = Probe(receiver.demapper)
    receiver.run(raw)

    peak = data_peak(frame)
    amplitude = level * clip_level / peak
    soft = np.concatenate([job[0] for job in probe.jobs]) if probe.jobs else np.zeros(0)
    truth = np.array(block_positions(frame.payload) + [0] * max(0, len(soft) - 4096))[:len(soft)]
    codewords = [codeword for codeword in receiver.codewords if codeword.phase == 1]
    wrong = sum(a != b for a, b in zip(codewords[0].data, frame.payload)) if codewords else None
    return {
        "amplitude": amplitude,
        "peak": peak,
        "gain": probe.jobs[0][1] if probe.jobs else 0.0,
        "estimate": int(np.median([job[2] for job in probe.jobs])) if probe.jobs else 0,
        "zero": float(np.mean(soft == 0)) if len(soft) else 1.0,
        "hard": int(np.sum((soft < 0).astype(int) != truth)),
        "wrong": wrong,
        "uncorrectable": bool(codewords and codewords[0].uncorrectable),
    }


def check_cases(release, noise_init):
    # the receiver builds its demapper by the module's name, so the 1.1 rule replaces it there
    if release == "1.1":
        rx.Demapper = Release11Demapper
    defaults = rx.Config.__init__.__defaults__
    rx.Config.__init__.__defaults__ = defaults[:2] + (noise_init,) + defaults[3:]
    failed = 0
    for name in sorted(os.listdir(check.CASES_DIR)):
        folder = os.path.join(check.CASES_DIR, name)
        if not os.path.isdir(folder):
            continue
        faults = check.check_case(folder)
        failed += bool(faults)
        print(f"{'FAIL' if faults else 'PASS'} {name}" + "".join(f"\n     {fault}" for fault in faults[:3]))
    rx.Demapper = Demapper
    rx.Config.__init__.__defaults__ = defaults
    return 1 if failed else 0


# ------------------------------------------------------------------
# Random frames at a set signal-to-noise ratio
# ------------------------------------------------------------------

def random_frames(job):
    modulation, snr_db, offsets, seed, releases = job
    case = Case("random", "", [PhaseSpec(100.5, 50.0, jitter=2, offsets=(offset,)) for offset in offsets],
                [FrameSpec(phase, modulation, 1, 0, 21, seed=3 * seed + phase) for phase in range(3)],
                snr_db=snr_db, seed=seed, model_phases=(0, 1, 2))
    _, _, frames, _, _, raw = build(case)
    decoded = {}
    for release in releases:
        receiver = Receiver(case.config())
        if release == "1.1":
            receiver.demapper = Release11Demapper(receiver.config)
        receiver.run(raw)
        decoded[release] = []
        for phase in range(3):
            codewords = [codeword for codeword in receiver.codewords if codeword.phase == phase]
            payload = [frame for spec, frame in frames if spec.phase == phase][0].payload
            decoded[release].append(bool(codewords) and not codewords[0].uncorrectable
                                    and list(codewords[0].data) == list(payload))
    return snr_db, decoded


def sweep_random(modulations, snrs, offsets, seeds, processes):
    releases = ("1.1", "1.2")
    jobs = [(MODULATIONS[name], snr, tuple(offsets), seed, releases)
            for name in modulations for snr in snrs for seed in range(1, seeds + 1)]
    with ProcessPoolExecutor(processes) as pool:
        results = list(pool.map(random_frames, jobs))
    print(f"{'modulation':10s} {'SNR':>4s} {'rule':>4s} " + " ".join(f"{offset:+5d}" for offset in offsets))
    index = 0
    for name in modulations:
        for snr in snrs:
            block = results[index:index + seeds]
            index += seeds
            for release in releases:
                counts = [sum(decoded[release][phase] for _, decoded in block) for phase in range(3)]
                print(f"{name.upper():10s} {snr:4.0f} {release:>4s} " + " ".join(f"{count:5d}" for count in counts)
                      + f"   of {seeds}")
    return 0


# ------------------------------------------------------------------
# A bench case again with other noise seeds
# ------------------------------------------------------------------

def case_seed(job):
    name, seed, noise_init = job
    case = copy.copy(next(case for case in gen_cases.CASES if case.name == name))
    case.seed = seed
    if noise_init:
        case.noise_init = noise_init
    _, _, _, _, _, raw = build(case)
    lost = {}
    for release in ("1.1", "1.2"):
        receiver = Receiver(case.config())
        if release == "1.1":
            receiver.demapper = Release11Demapper(receiver.config)
        receiver.run(raw)
        lost[release] = [sum(codeword.uncorrectable for codeword in receiver.codewords if codeword.phase == phase)
                         for phase in range(3)]
    return seed, lost


def sweep_case_seeds(name, seeds, noise_init, processes):
    with ProcessPoolExecutor(processes) as pool:
        results = list(pool.map(case_seed, [(name, seed, noise_init) for seed in range(1, seeds + 1)]))
    print(f"{name}, noise seeds 1 to {seeds}, NOISE_INIT {noise_init or 'of the case'}: uncorrectable codewords")
    for release in ("1.1", "1.2"):
        totals = [sum(lost[release][phase] for _, lost in results) for phase in range(3)]
        print(f"  release {release}: P0 {totals[0]}, P1 {totals[1]}, P2 {totals[2]}")
    for phase in range(3):
        saved = [seed for seed, lost in results if lost["1.1"][phase] > lost["1.2"][phase]]
        worse = [seed for seed, lost in results if lost["1.1"][phase] < lost["1.2"][phase]]
        print(f"  P{phase}: seeds decoded by 1.2 only {saved}, by 1.1 only {worse}")
    return 0


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modulation", nargs="+", default=["dbpsk", "dqpsk", "d8psk"], choices=MODULATIONS)
    parser.add_argument("--clip-level", nargs="+", type=int, default=[480, 1600])
    parser.add_argument("--level", nargs="+", type=float, default=[0.5, 0.6, 0.7, 0.8, 0.85, 0.9, 0.95, 1.0])
    parser.add_argument("--carrier", nargs="+", type=float, help="carrier amplitudes in LSB, in place of --level")
    parser.add_argument("--noise-init", nargs="+", type=int, default=[64])
    parser.add_argument("--gain", type=float, help="fixed magnitude of R over 1024")
    parser.add_argument("--release", choices=("1.1", "1.2"), default="1.2",
                        help="noise update of release 1.1 or of release 1.2 (first update after a fill)")
    parser.add_argument("--check-cases", action="store_true",
                        help="run every bench case through the model with --release or another reset NOISE_INIT")
    parser.add_argument("--random", type=int, metavar="SEEDS",
                        help="decode SEEDS random frames a phase for each --snr under both rules")
    parser.add_argument("--snr", nargs="+", type=float, default=[5.0, 7.0])
    parser.add_argument("--offset", nargs=3, type=int, default=[0, 20, -20],
                        help="grid offsets of the three phases, in samples")
    parser.add_argument("--case-seeds", nargs=2, metavar=("CASE", "SEEDS"),
                        help="build a bench case again with noise seeds 1 to SEEDS and count its lost codewords "
                             "under both rules (with --noise-init, at that value)")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--case", metavar="FOLDER",
                        help="write the first setting as a bench case into FOLDER instead of measuring")
    arguments = parser.parse_args()

    if arguments.check_cases:
        return check_cases(arguments.release, arguments.noise_init[0])

    if arguments.case_seeds:
        noise_init = arguments.noise_init[0] if arguments.noise_init != [64] else 0
        return sweep_case_seeds(arguments.case_seeds[0], int(arguments.case_seeds[1]), noise_init,
                                arguments.processes)

    if arguments.random:
        return sweep_random(arguments.modulation, arguments.snr, arguments.offset, arguments.random,
                            arguments.processes)

    if arguments.case:
        modulation = MODULATIONS[arguments.modulation[0]]
        case = probe_case(modulation, arguments.clip_level[0], arguments.level[0], arguments.noise_init[0],
                          name=os.path.basename(os.path.normpath(arguments.case)))
        gen_cases.CASES_DIR = os.path.dirname(os.path.abspath(arguments.case))
        length, _, receiver = gen_cases.write_case(case)
        print(f"{arguments.case}: {length} samples, model frames {receiver.frames} "
              f"uncorrectable {receiver.uncorrectable}")
        return 0

    print(f"{'modulation':10s} {'clip':>4s} {'level':>5s} {'init':>4s} {'peak':>5s} {'carrier':>7s} {'gain':>5s} "
          f"{'N':>3s} {'zeros':>5s} {'hard':>4s} {'wrong':>5s}")
    for name in arguments.modulation:
        for clip_level in arguments.clip_level:
            for noise_init in arguments.noise_init:
                levels = arguments.level
                if arguments.carrier:
                    levels = [level_for(MODULATIONS[name], clip_level, carrier) for carrier in arguments.carrier]
                for level in levels:
                    row = measure(MODULATIONS[name], clip_level, level, noise_init, arguments.release,
                                  arguments.gain)
                    wrong = "-" if row["wrong"] is None else str(row["wrong"])
                    print(f"{name.upper():10s} {clip_level:4d} {level:5.2f} {noise_init:4d} {row['peak']:5.1f} "
                          f"{row['amplitude']:7.1f} {row['gain']:5.2f} {row['estimate']:3d} {row['zero']:5.2f} "
                          f"{row['hard']:4d} {wrong:>5s}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
