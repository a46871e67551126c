#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py
# Writes the bench's test cases into tests/cases
# ------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

from channel import Phase, half_cycle_samples, mem_lines
from fec import MODULATION_NAMES, MOD_DBPSK, MOD_DQPSK, MOD_D8PSK, PAYLOAD_BYTES
from tx import Frame, frame_slots, last_sample, transmit

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

DEFAULT_POSITIONS = 39
DEFAULT_CLIP      = 1600
TAIL_SAMPLES      = 400
NO_FRAME          = 0xFFFFFFFF


# ------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------

class FrameSpec:
    def __init__(self, phase, modulation, blocks, half_cycle, position, uncorrectable=False):
        self.phase = phase
        self.modulation = modulation
        self.blocks = blocks
        self.half_cycle = half_cycle
        self.position = position
        self.uncorrectable = uncorrectable


class Case:
    def __init__(self, name, summary, frames, positions=0, clip_level=0, frequency=50.0, coincident=False,
                 jitter=0, grid_offset=0, snr_db=30.0, impulse_offsets=(), phase_jump=None, latency_frame=None,
                 header_errors=0, length=None, level=0.85, idle_noise=20.0, seed=1):
        self.name = name
        self.summary = summary
        self.frames = frames
        self.positions = positions
        self.clip_level = clip_level
        self.frequency = frequency
        self.coincident = coincident
        self.jitter = jitter
        self.grid_offset = grid_offset
        self.snr_db = snr_db
        self.impulse_offsets = impulse_offsets
        self.phase_jump = phase_jump
        self.latency_frame = latency_frame
        self.header_errors = header_errors
        self.length = length
        self.level = level
        self.idle_noise = idle_noise
        self.seed = seed


# ------------------------------------------------------------------
# Building a case
# ------------------------------------------------------------------

def first_crossings(case):
    # three-phase mains: the crossings of phases 1 and 2 follow a third of a half cycle apart
    period = half_cycle_samples(case.frequency)
    if case.coincident:
        return [100.5, 100.5, 100.5]
    return [100.5, 100.5 + period / 3.0, 100.5 + 2.0 * period / 3.0]


def build(case):
    rng = np.random.default_rng(case.seed)
    positions = case.positions or DEFAULT_POSITIONS
    clip_level = case.clip_level or DEFAULT_CLIP
    crossings = first_crossings(case)
    active = {spec.phase for spec in case.frames}

    # frames and their payloads
    frames = []
    for number, spec in enumerate(case.frames):
        payload = [int(byte) for byte in rng.integers(0, 256, PAYLOAD_BYTES * spec.blocks)]
        frames.append((spec, Frame(payload, spec.modulation, sequence=number & 0xFF)))

    # grid and placement per phase, on a first pass to find the length
    probe_length = 200000
    placements = {}
    ends = [0]
    for phase in range(3):
        probe = Phase(probe_length, case.frequency, crossings[phase], grid_offset=case.grid_offset)
        placements[phase] = []
        for spec, frame in frames:
            if spec.phase != phase:
                continue
            slots = frame_slots(frame, spec.half_cycle, spec.position, positions)
            placements[phase].append((spec, frame, slots))
            ends.append(last_sample(probe.grid_origins, slots))
    length = case.length or (max(ends) + TAIL_SAMPLES)

    # signal level: every symbol's peak stays under the clip level
    peak = max([np.abs(waveform).max() for _, frame in frames for _, waveform in frame.symbols] + [1.0])
    amplitude = case.level * clip_level / peak

    afe = []
    frame_ends = {}
    for phase in range(3):
        channel = Phase(length, case.frequency, crossings[phase], jitter=case.jitter, grid_offset=case.grid_offset,
                        snr_db=case.snr_db, amplitude=amplitude,
                        noise_floor=None if phase in active else case.idle_noise,
                        impulse_offsets=case.impulse_offsets if phase in active or case.coincident else (),
                        phase_jump=case.phase_jump if phase == 0 else None, seed=case.seed * 7 + phase)
        signal = np.zeros(length)
        for spec, frame, slots in placements[phase]:
            signal += transmit(length, channel.grid_origins, slots, amplitude)
            frame_ends[id(spec)] = last_sample(channel.grid_origins, slots)
        afe.append(mem_lines(channel.samples(signal), channel.zero_crossing_flags()))
    return length, amplitude, frames, frame_ends, afe


def expect_words(frames):
    words = []
    for phase in range(3):
        for spec, frame in frames:
            if spec.phase != phase:
                continue
            for block in range(frame.blocks):
                payload = frame.payload[block * PAYLOAD_BYTES:(block + 1) * PAYLOAD_BYTES]
                for index, byte in enumerate(payload):
                    word = byte | (phase << 8)
                    if index == PAYLOAD_BYTES - 1:
                        word |= 1 << 12
                    if index == 0 and block == 1:
                        word |= 1 << 13
                    if spec.uncorrectable:
                        word |= 1 << 14
                    words.append(word)
    return words


def write_case(case):
    length, amplitude, frames, frame_ends, afe = build(case)
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    for phase in range(3):
        with open(os.path.join(folder, f"afe{phase}.mem"), "w") as handle:
            handle.write("\n".join(afe[phase]) + "\n")
    with open(os.path.join(folder, "expect.mem"), "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in expect_words(frames) + [0xFFFF]) + "\n")

    params = [0] * 16
    params[0] = length
    params[1] = NO_FRAME
    params[2] = 0
    if case.latency_frame is not None:
        spec = case.frames[case.latency_frame]
        params[1] = frame_ends[id(spec)]
        params[2] = spec.phase
    for phase in range(3):
        params[3 + phase] = sum(1 for spec in case.frames if spec.phase == phase)
    params[6] = case.header_errors
    params[7] = sum(spec.blocks for spec in case.frames if spec.uncorrectable)
    params[8] = case.positions
    params[9] = case.clip_level
    with open(os.path.join(folder, "params.mem"), "w") as handle:
        handle.write("\n".join(f"{word:08x}" for word in params) + "\n")
    return length, amplitude


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

CASES = [
    Case("d8psk_clean",
         "phase 0: one one-block D8PSK frame at 30 dB, sync at position 2 of the first half cycle; "
         "phases 1 and 2 idle noise",
         [FrameSpec(0, MOD_D8PSK, 1, 0, 2)]),
]


def write_readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from the transmitter and channel",
        "models. Each case folder holds one sample file a phase (``afe0.mem`` to ``afe2.mem``), the expected",
        "output (``expect.mem``) and the run parameters (``params.mem``). The cases are listed below.",
        "",
    ]
    widths = [max(len(row[k]) for row in rows + [("Case", "Samples", "Content")]) for k in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(("Case", "Samples", "Content"), widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.parse_args()
    rows = []
    for case in CASES:
        length, amplitude = write_case(case)
        rows.append((case.name, str(length), case.summary))
        print(f"{case.name:24s} {length:6d} samples a phase, carrier amplitude {amplitude:.1f}")
    write_readme(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
