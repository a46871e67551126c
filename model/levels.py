#!/usr/bin/env python3
# ------------------------------------------------------------------
# levels.py
# Soft-value levels of one frame against input level
# ------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

import check
import gen_cases
import rx
from fec import MODULATION_NAMES, MOD_DBPSK, MOD_DQPSK, MOD_D8PSK
from gen_cases import Case, FrameSpec, PhaseSpec, build
from rx import UNIT_POINTS, Demapper, Receiver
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


class FirstUpdateDemapper(Demapper):
    """Candidate of the next release: the first DATA update of a noise-map entry after a fill takes the
    measured error itself instead of one eighth of the step from NOISE_INIT."""

    def __init__(self, config):
        super().__init__(config)
        self.filled = [np.ones(self.noise[0].shape, dtype=bool) for _ in range(3)]

    def data(self, phase, re, im, slot, erased, modulation):
        if not erased:
            # seed a fresh entry with its own error, so that the filtered update leaves it there
            zr, zi = self.derotate(phase, *self.products(re, im))
            if modulation == MOD_DBPSK:
                metrics = [zr]
            elif modulation == MOD_DQPSK:
                metrics = [zr, zi]
            else:
                metrics = [zr, zi, np.abs(zr) - np.abs(zi)]
            decisions = (np.stack(metrics, axis=1) < 0).astype(np.int64)
            point = np.array([UNIT_POINTS[modulation][tuple(row)] for row in decisions.tolist()])
            noise = np.minimum(4095, np.abs((zi * point[:, 0] - zr * point[:, 1]) >> 10))
            first = self.filled[phase][slot]
            self.noise[phase][slot] = np.where(first, noise, self.noise[phase][slot])
            self.filled[phase][slot] = False
        return super().data(phase, re, im, slot, erased, modulation)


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


def measure(modulation, clip_level, level, noise_init, candidate=False, gain=None):
    case = probe_case(modulation, clip_level, level, noise_init)
    _, _, frames, _, _, raw = build(case)
    frame = frames[0][1]
    receiver = Receiver(case.config())
    if candidate:
        receiver.demapper = FirstUpdateDemapper(receiver.config)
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


def check_cases(candidate, noise_init):
    # the receiver builds its demapper by the module's name, so the candidate replaces it there
    if candidate:
        rx.Demapper = FirstUpdateDemapper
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
    parser.add_argument("--candidate", action="store_true", help="first noise update takes the error itself")
    parser.add_argument("--check-cases", action="store_true",
                        help="run every bench case through the model with --candidate or another reset NOISE_INIT")
    parser.add_argument("--case", metavar="FOLDER",
                        help="write the first setting as a bench case into FOLDER instead of measuring")
    arguments = parser.parse_args()

    if arguments.check_cases:
        return check_cases(arguments.candidate, arguments.noise_init[0])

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
                    row = measure(MODULATIONS[name], clip_level, level, noise_init, arguments.candidate,
                                  arguments.gain)
                    wrong = "-" if row["wrong"] is None else str(row["wrong"])
                    print(f"{name.upper():10s} {clip_level:4d} {level:5.2f} {noise_init:4d} {row['peak']:5.1f} "
                          f"{row['amplitude']:7.1f} {row['gain']:5.2f} {row['estimate']:3d} {row['zero']:5.2f} "
                          f"{row['hard']:4d} {wrong:>5s}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
