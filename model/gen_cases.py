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
from fec import MOD_DBPSK, MOD_DQPSK, MOD_D8PSK, PAYLOAD_BYTES, SYMBOL_SAMPLES
from rx import Config, Receiver
from tx import Frame, frame_slots, last_sample, transmit

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

DEFAULT_POSITIONS = 39
DEFAULT_CLIP      = 1600
TAIL_SAMPLES      = 250
NO_FRAME          = 0xFFFFFFFF


# ------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------

class PhaseSpec:
    """first_crossing is the true crossing time in samples; offsets are the transmitter's grid minus
    the receiver's pulse, one entry a half cycle (the last one repeats); impulses are sample offsets
    after every true crossing, each impulse_width samples of ringing that decays by e every impulse_decay
    samples; jump is (half cycle, samples) from that crossing on. A phase with its own level scales the
    carrier to the peak of its own frames, and its own seed repeats the noise of another case's phase. A phase
    with line_noise carries noise of that rms level throughout, frames included, in place of the case's SNR."""

    def __init__(self, first_crossing=100.5, frequency=50.0, jitter=0, offsets=(0,), impulses=(),
                 impulse_width=24, impulse_decay=8.0, impulse_bin=None, jump=None, jump_followed=True,
                 idle_noise=20.0, level=None, seed=None, line_noise=None):
        self.first_crossing = first_crossing
        self.frequency = frequency
        self.jitter = jitter
        self.offsets = list(offsets)
        self.impulses = list(impulses)
        self.impulse_width = impulse_width
        self.impulse_decay = impulse_decay
        self.impulse_bin = impulse_bin
        self.jump = jump
        self.jump_followed = jump_followed
        self.idle_noise = idle_noise
        self.level = level
        self.seed = seed
        self.line_noise = line_noise


class FrameSpec:
    def __init__(self, phase, modulation, blocks, half_cycle, position, byte_errors=(), header_fault=None,
                 uncorrectable=None, seed=None, sequence=None):
        # without a list, a block with more byte errors than errors-only decoding corrects is uncorrectable
        if uncorrectable is None:
            uncorrectable = [block for block in range(blocks)
                             if len([error for error in byte_errors if error[0] == block]) > 8]
        self.uncorrectable = set(uncorrectable)
        self.phase = phase
        self.modulation = modulation
        self.blocks = blocks
        self.half_cycle = half_cycle
        self.position = position
        self.byte_errors = byte_errors
        self.header_fault = header_fault
        self.seed = seed
        self.sequence = sequence


class Case:
    """model_phases take their expected output from the receiver model instead of the payload."""

    def __init__(self, name, summary, phases, frames, positions=0, clip_level=0, erase_threshold=0,
                 noise_init=0, snr_db=30.0, latency_frame=None, model_phases=(), level=0.85, header_clips=False,
                 bist_sample=0, seed=1):
        self.name = name
        self.summary = summary
        self.phases = phases
        self.frames = frames
        self.positions = positions
        self.clip_level = clip_level
        self.erase_threshold = erase_threshold
        self.noise_init = noise_init
        self.snr_db = snr_db
        self.latency_frame = latency_frame
        self.model_phases = model_phases
        self.level = level
        self.header_clips = header_clips
        self.bist_sample = bist_sample
        self.seed = seed

    def config(self):
        return Config(positions=self.positions or DEFAULT_POSITIONS,
                      clip_level=self.clip_level or DEFAULT_CLIP,
                      noise_init=self.noise_init or 64,
                      erase_threshold=self.erase_threshold or 6)


def three_phase(frequency=50.0, first=100.5, **settings):
    period = half_cycle_samples(frequency)
    return [PhaseSpec(first + period * k / 3.0, frequency, **settings) for k in range(3)]


def coincident(frequency=50.0, first=100.5, **settings):
    return [PhaseSpec(first, frequency, **settings) for _ in range(3)]


# ------------------------------------------------------------------
# Building a case
# ------------------------------------------------------------------

def channel_for(case, phase, length, amplitude, active):
    spec = case.phases[phase]
    noise_floor = None if active else spec.idle_noise
    if spec.line_noise is not None:
        noise_floor = spec.line_noise
    return Phase(length, spec.frequency, spec.first_crossing, jitter=spec.jitter, grid_offset=spec.offsets,
                 snr_db=case.snr_db, amplitude=amplitude, noise_floor=noise_floor,
                 impulse_offsets=spec.impulses, impulse_width=spec.impulse_width,
                 impulse_decay=spec.impulse_decay, impulse_bin=spec.impulse_bin, phase_jump=spec.jump, jump_followed=spec.jump_followed,
                 seed=case.seed * 7 + phase if spec.seed is None else spec.seed)


def build(case):
    rng = np.random.default_rng(case.seed)
    positions = case.positions or DEFAULT_POSITIONS
    clip_level = case.clip_level or DEFAULT_CLIP
    active = {spec.phase for spec in case.frames}

    frames = []
    for number, spec in enumerate(case.frames):
        source = rng if spec.seed is None else np.random.default_rng(spec.seed)
        payload = [int(byte) for byte in source.integers(0, 256, PAYLOAD_BYTES * spec.blocks)]
        sequence = number if spec.sequence is None else spec.sequence
        frames.append((spec, Frame(payload, spec.modulation, sequence=sequence & 0xFF, byte_errors=spec.byte_errors,
                                   header_fault=spec.header_fault)))

    # placement, first on a long probe grid to find the case length
    placements = {phase: [] for phase in range(3)}
    ends = [0]
    for spec, frame in frames:
        probe = channel_for(case, spec.phase, 200000, 1.0, True)
        slots = frame_slots(frame, spec.half_cycle, spec.position, positions)
        placements[spec.phase].append((spec, frame, slots))
        ends.append(last_sample(probe.grid_origins, slots))
    length = max(ends) + TAIL_SAMPLES
    for phase in range(3):
        taken = [(slot[0], slot[1]) for _, _, slots in placements[phase] for slot in slots]
        assert len(taken) == len(set(taken)), f"{case.name}: frames overlap on phase {phase}"

    # signal level: the peaks stay under the clip level, the header's too unless the case lets it clip
    def peak_of(selected):
        return max([np.abs(waveform).max() for _, frame in selected for kind, waveform in frame.symbols
                    if kind != "header" or not case.header_clips] + [1.0])

    amplitude = case.level * clip_level / peak_of(frames)
    amplitudes = []
    for phase in range(3):
        level = case.phases[phase].level
        own = [(spec, frame) for spec, frame in frames if spec.phase == phase]
        amplitudes.append(amplitude if level is None else level * clip_level / peak_of(own))

    afe = []
    raw = []
    frame_ends = {}
    for phase in range(3):
        channel = channel_for(case, phase, length, amplitudes[phase], phase in active)
        signal = np.zeros(length)
        for spec, frame, slots in placements[phase]:
            signal += transmit(length, channel.grid_origins, slots, amplitudes[phase])
            frame_ends[id(spec)] = last_sample(channel.grid_origins, slots)
        samples = channel.samples(signal)
        flags = channel.zero_crossing_flags()
        raw.append((samples, flags))
        afe.append(mem_lines(samples, flags))
    return length, amplitude, frames, frame_ends, afe, raw


def truth_words(frames, phase, codewords):
    """Payload words of one phase. An uncorrectable codeword leaves as received, so its bytes are the
    model's codeword of that block, which must be uncorrectable too."""
    words = []
    received = [codeword for codeword in codewords if codeword.phase == phase]
    for spec, frame in frames:
        if spec.phase != phase or spec.header_fault is not None:
            continue
        for block in range(frame.blocks):
            payload = frame.payload[block * PAYLOAD_BYTES:(block + 1) * PAYLOAD_BYTES]
            codeword = received.pop(0) if received else None
            if block in spec.uncorrectable:
                assert codeword is not None and codeword.uncorrectable, \
                    f"phase {phase}: the model corrects a codeword marked uncorrectable"
                payload = codeword.data
            for index, byte in enumerate(payload):
                word = byte | (phase << 8)
                if index == PAYLOAD_BYTES - 1:
                    word |= 1 << 12
                if index == 0 and block == 1:
                    word |= 1 << 13
                if block in spec.uncorrectable:
                    word |= 1 << 14
                words.append(word)
    return words


def write_case(case):
    length, amplitude, frames, frame_ends, afe, raw = build(case)
    receiver = Receiver(case.config()).run(raw)
    produced = receiver.output_words()

    # expected output: the payload, or the model's result on phases that the design may lose
    expect = []
    frame_counts = []
    header_errors = 0
    uncorrectable = 0
    for phase in range(3):
        if phase in case.model_phases:
            words = [word for word in produced if (word >> 8) & 3 == phase]
            frame_counts.append(receiver.frames[phase])
            header_errors += receiver.header_errors[phase]
            uncorrectable += receiver.uncorrectable[phase]
        else:
            words = truth_words(frames, phase, receiver.codewords)
            frame_counts.append(sum(1 for spec in case.frames if spec.phase == phase and spec.header_fault is None))
            header_errors += sum(1 for spec in case.frames if spec.phase == phase and spec.header_fault is not None)
            uncorrectable += sum(len(spec.uncorrectable) for spec in case.frames if spec.phase == phase)
        expect += words

    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    for phase in range(3):
        with open(os.path.join(folder, f"afe{phase}.mem"), "w") as handle:
            handle.write("\n".join(afe[phase]) + "\n")
    with open(os.path.join(folder, "expect.mem"), "w") as handle:
        handle.write("\n".join(f"{word:04x}" for word in expect + [0xFFFF]) + "\n")

    params = [0] * 16
    params[0] = length
    params[1] = NO_FRAME
    if case.latency_frame is not None:
        spec = case.frames[case.latency_frame]
        params[1] = frame_ends[id(spec)]
        params[2] = spec.phase
    params[3:6] = frame_counts
    params[6] = header_errors
    params[7] = uncorrectable
    params[8] = case.positions
    params[9] = case.clip_level
    params[10] = case.erase_threshold
    params[11] = case.noise_init
    params[12] = case.bist_sample
    params[13:16] = stall_words(case, receiver)
    with open(os.path.join(folder, "params.mem"), "w") as handle:
        handle.write("\n".join(f"{word:08x}" for word in params) + "\n")
    return length, amplitude, receiver


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def window_offset(position, into=100):
    return SYMBOL_SAMPLES * position + 22 + into


def errors_at(block, indices):
    return [(block, index, 0x5A) for index in indices]


BLANKED_WINDOWS = tuple(window_offset(12 + 2 + symbol, into=18) for symbol in (0, 5, 9, 15))


# ------------------------------------------------------------------
# Output stall
# ------------------------------------------------------------------

# The first symbol buffer frees about 170 samples after m_axis_tready rises (the first codeword's bytes, one
# Viterbi block and one demapping), so the stall ends this many samples before the last window to drop starts.
STALL_LEAD = 20


class StallCase(Case):
    """m_axis_tready is low from before the first sample until the stall ends. dropped is (phase, half cycle,
    position, count): the windows that the stall drops, from the one at that position of the receiver's grid on,
    which the model drops too."""

    def __init__(self, name, summary, phases, frames, dropped, **settings):
        super().__init__(name, summary, phases, frames, **settings)
        self.dropped = dropped

    def config(self):
        config = super().config()
        config.dropped = self.dropped
        return config

    def stall_end(self):
        phase, half_cycle, position, count = self.dropped
        positions = self.positions or DEFAULT_POSITIONS
        spec = self.phases[phase]
        last = position + count - 1
        crossing = spec.first_crossing + half_cycle_samples(spec.frequency) * (half_cycle + last // positions)
        return int(np.floor(crossing)) + 1 + window_offset(last % positions, into=0) - STALL_LEAD


def stall_words(case, receiver):
    """params.mem words 13 to 15: the sample at which the stall ends, the dropped windows as phase (bits 31 to
    30), count (29 to 16), half cycle (15 to 8) and position (7 to 0), and the overruns that the model counts."""
    if not isinstance(case, StallCase):
        return [0, 0, sum(receiver.overruns)]
    phase, half_cycle, position, count = case.dropped
    return [case.stall_end(), (phase << 30) | (count << 16) | (half_cycle << 8) | position, sum(receiver.overruns)]


# Phase 1 alone, the other phases without crossings. The first two frames fill both RS buffers, so block 1 of the
# third frame waits in the deinterleaver and the first data symbol of block 2 in its buffer. Data symbol 1 takes the
# other buffer, and the windows from data symbol 2 on are dropped for one half cycle. The window after the gap has
# the position that the frame expects.
def stall_overrun():
    idle = PhaseSpec(first_crossing=1.0e9)
    return StallCase(
        "stall_overrun",
        "P1 alone, m_axis_tready low from the start. Two one-block D8PSK frames and a two-block D8PSK frame back "
        "to back fill both RS buffers, so block 2 of the third frame loses its windows from data symbol 2 on "
        "until the stall ends, 39 windows (one half cycle). No packet comes from block 2. A one-block D8PSK frame "
        "follows, sync four windows after the last dropped window, and is received. OVERRUNS 39.",
        [idle, PhaseSpec(100.5), idle],
        [FrameSpec(1, MOD_D8PSK, 1, 0, 1),
         FrameSpec(1, MOD_D8PSK, 1, 0, 22),
         FrameSpec(1, MOD_D8PSK, 2, 1, 5),
         FrameSpec(1, MOD_D8PSK, 1, 2, 31)],
        (1, 1, 28, 39), model_phases=(1,))


CASES = [
    Case("latency",
         "P0 one longest frame (D8PSK, two blocks, re-sync in the second half cycle), sync at position 1. "
         "P1 and P2 idle noise with coincident crossings. Latency measured on P0.",
         coincident(),
         [FrameSpec(0, MOD_D8PSK, 2, 0, 1)],
         latency_frame=0),

    Case("modulations",
         "P0 one DBPSK frame (crosses the half cycle). P1 one two-block DQPSK frame, then a sync and a header "
         "with modulation 0. P2 two one-block D8PSK frames back to back, then a sync and a header with a bad "
         "CRC. Both faulty headers count as header errors. Crossings of P1 and P2 100 and 200 samples after P0's.",
         [PhaseSpec(100.5), PhaseSpec(200.5), PhaseSpec(300.5)],
         [FrameSpec(0, MOD_DBPSK, 1, 0, 1),
          FrameSpec(1, MOD_DQPSK, 2, 0, 1),
          FrameSpec(1, MOD_DQPSK, 1, 1, 23, header_fault="modulation"),
          FrameSpec(2, MOD_D8PSK, 1, 0, 1),
          FrameSpec(2, MOD_D8PSK, 1, 0, 22),
          FrameSpec(2, MOD_D8PSK, 1, 1, 5, header_fault="crc")]),

    Case("workload",
         "All phases two back-to-back longest frames (D8PSK, two blocks), coincident crossings. Cyclic impulses "
         "at positions 3, 10 and 25 of every half cycle, blanked from the second half cycle on (position 3 "
         "holds the second frame's header). CLIP_LEVEL 480.",
         coincident(impulses=(window_offset(3), window_offset(10), window_offset(25))),
         [FrameSpec(phase, MOD_D8PSK, 2, half_cycle, position)
          for phase in range(3) for half_cycle, position in ((0, 0), (1, 2))],
         clip_level=480, header_clips=True),

    Case("resets",
         "P0 frame A (D8PSK, one block) at positions 4 to 24 of the first half cycle and frame B at position 1 "
         "of the second. P1 and P2 one D8PSK frame each at positions 2 and 3 of the second half cycle. "
         "Coincident crossings, nothing in flight between frame A and the second crossing, and no frame "
         "before frame A, so a BIST run may start at sample 150.",
         coincident(),
         [FrameSpec(0, MOD_D8PSK, 1, 0, 4),
          FrameSpec(0, MOD_D8PSK, 1, 1, 1),
          FrameSpec(1, MOD_D8PSK, 1, 1, 2),
          FrameSpec(2, MOD_D8PSK, 1, 1, 3)],
         bist_sample=150),

    Case("rslimits",
         "P0 D8PSK two blocks with 9 byte errors in codeword 1 (uncorrectable) and 8 in codeword 2. "
         "P1 D8PSK with data symbols 0 and 1 blanked (64 erased bytes, so the flags are dropped) and 9 byte "
         "errors, which errors-only decoding cannot correct. P2 D8PSK with data "
         "symbols 9 and 10 blanked (8 erased bytes) and 4 byte errors, so 2e + f = 16 exceeds the flagged "
         "limit of 14 and the codeword is corrected errors-only. "
         "Impulses learned in the first half cycle, coincident crossings. CLIP_LEVEL 480.",
         [PhaseSpec(100.5), PhaseSpec(100.5, impulses=(window_offset(4), window_offset(5))),
          PhaseSpec(100.5, impulses=(window_offset(13), window_offset(14)))],
         [FrameSpec(0, MOD_D8PSK, 2, 0, 1,
                    byte_errors=errors_at(0, range(3, 239, 29)) + errors_at(1, range(5, 239, 30))),
          FrameSpec(1, MOD_D8PSK, 1, 1, 2, byte_errors=errors_at(0, range(7, 239, 27))),
          FrameSpec(2, MOD_D8PSK, 1, 1, 2, byte_errors=errors_at(0, (40, 100, 160, 200)))],
         clip_level=480, header_clips=True),

    stall_overrun(),

    Case("erasure_limit",
         "60 Hz, POSITIONS 32, ERASE_THRESHOLD 5. P0 one D8PSK frame, sync at position 26, across the second "
         "crossing. Impulses learned in the first half cycle blank data symbols 4 and 5 after the re-sync, which "
         "flags bytes 1, 5, ..., 61 as erasures, and each of these 16 bytes is also wrong. With f = 16 the flags "
         "are dropped, and 16 byte errors leave the codeword uncorrectable. The expected output is the model's. "
         "P1 one D8PSK frame at level 0.4, sync at position 20, and P2 one DQPSK frame at level 0.6, sync at "
         "position 16, both the first frame after the fill at NOISE_INIT 64 and both uncorrectable in release 1.1 "
         "(W11). CLIP_LEVEL 480.",
         # The first half cycle runs on 375-sample slots until a period is measured, the second on 312, and
         # these offsets land in slots 1 and 2 under both, inside the windows of positions 1 and 2.
         [PhaseSpec(100.5, 60.0, impulses=(400, 780), level=0.85), PhaseSpec(100.5, 60.0, level=0.4),
          PhaseSpec(100.5, 60.0, level=0.6)],
         [FrameSpec(0, MOD_D8PSK, 1, 0, 26, byte_errors=errors_at(0, range(1, 62, 4))),
          FrameSpec(1, MOD_D8PSK, 1, 0, 20, seed=21),
          FrameSpec(2, MOD_DQPSK, 1, 0, 16, seed=22)],
         positions=32, clip_level=480, erase_threshold=5, header_clips=True, model_phases=(0,)),

    # P0 and P1 play two single-phase tests side by side. Each keeps the noise, payload, sequence number and
    # level that it had as a case of its own, so its samples are unchanged and both take one case length.
    # P0: the impulse stays above CLIP_LEVEL for its first 88 samples, from offset 250 of position 1 into the
    # window of position 2, and lies in one 375-sample slot, so the slot's profile blanks both windows.
    # P1: DQPSK at the usual level of 0.85 under CLIP_LEVEL 480 decoded with many wrong bytes in release 1.1
    # even without impulses, so the level was raised to keep byte 200 the only error.
    # P2: the frame of weakness W11, the noise, payload and sequence number of P1 at 0.85 without impulses.
    Case("dropped_flags",
         "P0 (adjacent blanks) one D8PSK frame, sync at position 30, across the second crossing, with 8 byte "
         "errors. A cyclic impulse of 120 samples, learned in the first half cycle, straddles the boundary of "
         "positions 1 and 2 and blanks data symbols 7 and 8 after the re-sync. At the reset ERASE_THRESHOLD they "
         "flag 64 bytes, so the flags are dropped and the errors corrected without them. "
         "P1 (sixteen flags) one DQPSK frame at level 0.95, sync at position 37, across the second crossing, with "
         "one byte error at byte 200. Impulses learned in the first half cycle blank data symbols 0 and 4 after "
         "the re-sync, which flags bytes 0, 4, ..., 60 at the reset ERASE_THRESHOLD. With f = 16 the flags are "
         "dropped and the byte error is corrected errors-only. P2 (first update, W11) the same DQPSK frame without "
         "impulses or byte error at level 0.85, as the first frame after the fill at NOISE_INIT 64, which release "
         "1.1 left uncorrectable. CLIP_LEVEL 480.",
         [PhaseSpec(100.5, impulses=(SYMBOL_SAMPLES + 250,), impulse_width=120, impulse_decay=48.0, level=0.85),
          PhaseSpec(100.5, impulses=(window_offset(1), window_offset(5)), level=0.95, seed=7),
          PhaseSpec(100.5, level=0.85, seed=7)],
         [FrameSpec(0, MOD_D8PSK, 1, 0, 30, byte_errors=errors_at(0, (12, 47, 83, 120, 151, 181, 208, 233))),
          FrameSpec(1, MOD_DQPSK, 1, 0, 37, byte_errors=errors_at(0, (200,)), seed=1, sequence=0),
          FrameSpec(2, MOD_DQPSK, 1, 0, 37, seed=1, sequence=0)],
         clip_level=480, header_clips=True),

    Case("mains50",
         "One D8PSK frame a phase, sync at position 21, across the second crossing with three data symbols "
         "after the re-sync. P0 49.5 Hz, offset +8. P1 "
         "50.5 Hz, offset -20 before the crossing and +20 after. P2 50.0 Hz, offset +40 (outside the prefix) and "
         "a +100 sample phase jump at the crossing that both ends follow; its expected output is the model's. "
         "Jitter 2 samples, first crossings together.",
         [PhaseSpec(100.5, 49.5, jitter=2, offsets=(8,)),
          PhaseSpec(100.5, 50.5, jitter=2, offsets=(-20, 20)),
          PhaseSpec(100.5, 50.0, jitter=2, offsets=(40,), jump=(1, 100))],
         [FrameSpec(phase, MOD_D8PSK, 1, 0, 21) for phase in range(3)],
         model_phases=(2,)),

    Case("mains60",
         "60 Hz, POSITIONS 32, jitter 2 samples, first crossings together. One D8PSK frame a phase, sync at "
         "position 12, across the second crossing. Offsets P0 -8, P1 +20, P2 -40 (outside the prefix, expected "
         "output is the model's).",
         [PhaseSpec(100.5, 60.0, jitter=2, offsets=(-8,)),
          PhaseSpec(100.5, 60.0, jitter=2, offsets=(20,)),
          PhaseSpec(100.5, 60.0, jitter=2, offsets=(-40,))],
         [FrameSpec(phase, MOD_D8PSK, 1, 0, 12) for phase in range(3)],
         positions=32, model_phases=(2,)),

    # P2's last symbol is transformed first. P1's waits for it and goes ahead of P0's, which completes after that
    # transform, so the Viterbi decoder finds the blocks of P1 and P0 waiting in that order behind P2's.
    Case("low_snr",
         "One D8PSK frame a phase at position 0 of the first half cycle, 4 dB per carrier. All three codewords "
         "are uncorrectable and leave as the model's Viterbi decoder gives them, so their bytes show any "
         "difference in the soft values or the traceback. First crossings at samples 31 (P2), 32 (P1) and 101 "
         "(P0), so the blocks finish in the order P2, P1, P0.",
         [PhaseSpec(100.5), PhaseSpec(31.5), PhaseSpec(30.5)],
         [FrameSpec(phase, MOD_D8PSK, 1, 0, 0, uncorrectable=(0,)) for phase in range(3)],
         snr_db=4.0, seed=2),

    # Every phase plays a blanked frame in its second half cycle. The impulses ring at bin 40, inside the band, so
    # clipping leaves those symbols wrong instead of nearly empty. Their data symbols 0, 5, 9 and 15 flag bytes
    # 225, 229, ..., 253 at the reset ERASE_THRESHOLD, and every flagged byte is also sent wrong, with three more
    # unflagged byte errors. The third half cycle of each phase carries a frame across a crossing rule.
    # P1: the crossing comes 200 samples late, after the flywheel restart. Its slot 0 keeps the profile of 546
    # learned from the impulse of amplitude 950, where an update at the second restart would leave 417, below
    # CLIP_LEVEL. So data symbol 10 at position 1 is blanked, and with symbols 0 and 9, blanked at positions 29
    # and 38, it flags bytes 2, 6, ..., 30.
    Case("crossing_reject",
         "P0 locked after its third pulse. Its fourth pulse comes 700 samples late (a mains phase jump that the "
         "transmitter does not follow), is rejected, and the grid runs on from the prediction. One D8PSK frame "
         "at position 30 across that crossing. P1 and P2 are locked too, and their fourth pulses come 200 "
         "samples late (taken after the flywheel restart) and 200 samples early (taken inside the window), both "
         "followed by the transmitter. P1 one D8PSK frame at position 27 across its late crossing, with nine "
         "data symbols after the re-sync. Data symbols 0, 9 and 10 are blanked, 10 by an impulse that slot 0 "
         "learned before the flywheel restart, which flags bytes 2, 6, ..., 30. These 8 bytes and 3 more are "
         "sent wrong. P2 one D8PSK frame at position 26 across its early crossing. Every phase also plays one "
         "D8PSK frame at position 12 of its second half cycle. Impulses ringing inside the band, learned in the "
         "first half cycle, blank its data symbols 0, 5, 9 and 15, which flags bytes 225, 229, ..., 253. These 8 "
         "bytes and 3 more are sent wrong, so 2e + f = 14 and the flagged decoding corrects all 11, where "
         "clipping alone leaves the codeword uncorrectable. CLIP_LEVEL 480.",
         [PhaseSpec(first, jump=jump, jump_followed=followed, impulses=impulses, impulse_width=230,
                    impulse_decay=200.0, impulse_bin=40)
          for first, jump, followed, impulses in (
              (100.5, (3, 700), False, BLANKED_WINDOWS),
              (100.5, (3, 200), True, BLANKED_WINDOWS + (window_offset(38, into=18), (325, 950.0, 48))),
              (1100.5, (3, -200), True, BLANKED_WINDOWS))],
         [FrameSpec(phase, MOD_D8PSK, 1, 1, 12, byte_errors=errors_at(0, list(range(225, 254, 4)) + unflagged),
                    uncorrectable=())
          for phase, unflagged in ((0, [20, 100, 180]), (1, [30, 110, 190]), (2, [40, 120, 200]))] +
         [FrameSpec(0, MOD_D8PSK, 1, 2, 30),
          FrameSpec(1, MOD_D8PSK, 1, 2, 27, byte_errors=errors_at(0, list(range(2, 31, 4)) + [60, 140, 220]),
                    uncorrectable=()),
          FrameSpec(2, MOD_D8PSK, 1, 2, 26)],
         clip_level=480),
]


# A quiet line rounds most samples to 0, and most products of a noise window to 0 or -1. Seed 79 puts a noise
# symbol on which the ratio test alone finds a sync just before one frame of every phase, so that frame's sync
# symbol is taken for the header and the frame is lost unless the energy floor holds.
def quiet_line():
    return Case("quiet_line",
                "Quiet line: Gaussian noise of 0.3 (P0), 0.8 (P1) and 1.5 LSB rms (P2) throughout, rounded, "
                "coincident crossings. Clean one-block frames on the receiver's grid at carrier amplitudes of 21.6, "
                "18.6 and 19.0 LSB, each after 1 to 4 noise symbols: P0 D8PSK at positions 1 and 23, P1 D8PSK at 2 "
                "and 27, P2 DQPSK at 1 and D8PSK at 33, the second frame of each phase across the second crossing. "
                "Without the floor E_MIN of specification 3.4 a sync found on the noise symbol just before one frame "
                "of every phase loses that frame. Expected output and counters are the model's, with every frame "
                "decoded and no header error.",
                [PhaseSpec(100.5, level=0.5, line_noise=noise) for noise in (0.3, 0.8, 1.5)],
                [FrameSpec(0, MOD_D8PSK, 1, 0, 1),
                 FrameSpec(0, MOD_D8PSK, 1, 0, 23),
                 FrameSpec(1, MOD_D8PSK, 1, 0, 2),
                 FrameSpec(1, MOD_D8PSK, 1, 0, 27),
                 FrameSpec(2, MOD_DQPSK, 1, 0, 1),
                 FrameSpec(2, MOD_D8PSK, 1, 0, 33)],
                model_phases=(0, 1, 2), seed=79)


CASES.append(quiet_line())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    rows = []
    for case in CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        length, amplitude, receiver = write_case(case)
        rows.append((case.name, str(length), case.summary))
        print(f"{case.name:14s} {length:6d} samples, carrier amplitude {amplitude:5.1f}, model frames "
              f"{receiver.frames} header errors {receiver.header_errors} uncorrectable {receiver.uncorrectable} "
              f"erasures {[c.erasures for c in receiver.codewords]} corrected {[c.corrected for c in receiver.codewords]}")
    if not arguments.names:
        write_readme(rows)
    return 0


def write_readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` from the transmitter and channel",
        "models. Each case folder holds one sample file a phase (``afe0.mem`` to ``afe2.mem``), the expected",
        "output (``expect.mem``) and the run parameters (``params.mem``). P0 to P2 name the phases. An",
        "uncorrectable codeword leaves the block as received, so its expected bytes are those that the model",
        "decodes, and they are compared like any other. ``model/gen_timing.py`` then adds the bounds of every",
        "codeword's output time (``timing.mem``, specification section 4.1). The cases are listed below.",
        "",
    ]
    headings = ("Case", "Samples", "Content")
    widths = [max(len(row[k]) for row in rows + [headings]) for k in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += [
        "",
        "Each frame of case crossing_reject depends on one rule of the front end, as listed below. In the model a",
        "front end that breaks the rule loses the frame's bytes. ``model/check.py --clip-only`` and",
        "``--late-pulse ignored`` or ``--late-pulse ends_slot`` show this for the rules that the model can break.",
        "",
        "=====  ===========================  ==================================================================",
        "Phase  Frame                        Rule",
        "=====  ===========================  ==================================================================",
        "P0     half cycle 1, position 12    blanking against the learned profile, flagged decoding",
        "P0     half cycle 2, position 30    a locked pulse outside the window is ignored, flywheel restart",
        "P1     half cycle 1, position 12    blanking against the learned profile, flagged decoding",
        "P1     half cycle 2, position 27    a pulse after the flywheel restart is accepted late, and that",
        "                                    restart keeps slot 0 of the flywheel grid and its peak running",
        "P2     half cycle 1, position 12    blanking against the learned profile, flagged decoding",
        "P2     half cycle 2, position 26    a locked pulse inside the window is accepted early",
        "=====  ===========================  ==================================================================",
        "",
        "Two earlier cases were removed because a run already covers their rule. Case d8psk_clean held one clean",
        "one-block D8PSK frame, and the modulations run plays two of them back to back on P2 of case modulations.",
        "Case header_impulse held a header blanked by a learned impulse, and every phase of case workload blanks the",
        "header of its second frame at position 3 in the same way.",
    ]
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
