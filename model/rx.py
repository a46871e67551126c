# ------------------------------------------------------------------
# rx.py
# Bit-accurate receiver model
# ------------------------------------------------------------------

from bisect import bisect_right

import numpy as np

from fec import (BITS_PER_CARRIER, BLOCK_POSITIONS, CARRIERS, CODED_BITS, CODEWORD_BYTES, FFT_SIZE,
                 FIRST_DATA_BIN, INTERLEAVER_ROWS, MOD_DBPSK, MOD_DQPSK, MOD_D8PSK, PAYLOAD_BYTES,
                 REFERENCE_BIN, SLOTS, SOFT_ERASED, SYMBOL_SAMPLES, SYMBOLS_PER_BLOCK, SYNC_BITS, TRELLIS_STEPS,
                 BRANCH_C0, BRANCH_C1, bit_length, parse_header, rs_decode, bits_to_bytes)

WINDOW_FIRST = 22
WINDOW_LAST  = 277
MIDDLE       = 150
DEFAULT_H    = 12000
INDEX_MAX    = 16383


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

class Config:
    def __init__(self, positions=39, clip_level=1600, noise_init=64, erase_threshold=6, clip_only=False,
                 late_pulse="kept"):
        self.positions = positions
        self.clip_level = clip_level
        self.noise_init = noise_init
        self.erase_threshold = erase_threshold
        self.clip_only = clip_only

        # reference faults of the late pulse: "ignored", or "ends_slot" (slot 0 ends at the second restart)
        self.late_pulse = late_pulse

        # windows that a stalled output stream drops: (phase, half cycle, position, count)
        self.dropped = None


# ------------------------------------------------------------------
# Front end
# ------------------------------------------------------------------

class Symbol:
    def __init__(self, sample, position, slot, erased, window, profile_update=False):
        self.sample = sample
        self.position = position
        self.slot = slot
        self.resync = position == 0
        self.erased = erased
        self.window = window
        self.profile_update = profile_update


class FrontEnd:
    def __init__(self, config):
        self.config = config
        self.started = False
        self.locked = False
        self.half_cycle = DEFAULT_H
        self.last_interval = None
        self.misses = 0
        self.origin = 0
        self.profile = [0] * SLOTS
        self.peak = [0] * SLOTS
        self.slot = 0
        self.slot_length = DEFAULT_H // SLOTS
        self.flywheel_pending = False
        self.symbols = []
        self.crossings = []
        self.lock_lost = []
        self.window = np.zeros(FFT_SIZE, dtype=np.int64)
        self.window_erased = False

    def tolerance(self):
        return (self.half_cycle * 5) >> 8

    def end_slot(self, slot):
        self.profile[slot] += (self.peak[slot] - self.profile[slot]) >> 2
        self.peak[slot] = 0

        # clip-only reference: a profile held at CLIP_LEVEL never blanks
        if self.config.clip_only:
            self.profile[slot] = min(self.profile[slot], self.config.clip_level)

    def restart(self, sample, ends_slot=True):
        if ends_slot:
            self.end_slot(self.slot)
        self.origin = sample
        self.slot = 0
        self.slot_length = max(1, self.half_cycle // SLOTS)
        self.window_erased = False
        self.crossings.append(sample)

    def accept(self, sample, interval, late=False):
        if interval is not None:
            interval = min(interval, INDEX_MAX)
            tolerance = self.tolerance()
            if not self.locked:
                if (self.last_interval is not None and abs(interval - self.half_cycle) <= tolerance
                        and interval != INDEX_MAX):
                    self.locked = True
            self.half_cycle = interval
            self.last_interval = interval
        self.misses = 0
        self.flywheel_pending = False

        # a late pulse after a flywheel restart keeps slot 0 of the flywheel grid running
        self.restart(sample, ends_slot=interval is not None and not late)

    def crossing(self, sample, pulse):
        if not self.started:
            if pulse:
                self.started = True
                self.accept(sample, None)
            return
        elapsed = sample - self.origin
        if not self.locked:
            if pulse:
                self.accept(sample, elapsed)
            return

        # locked: window around the prediction, flywheel restart at the prediction itself
        tolerance = self.tolerance()
        if pulse and self.flywheel_pending and elapsed <= tolerance and self.config.late_pulse != "ignored":
            self.accept(sample, self.half_cycle + elapsed, late=self.config.late_pulse == "kept")
            return
        if pulse and abs(elapsed - self.half_cycle) <= tolerance:
            self.accept(sample, elapsed)
            return
        if self.flywheel_pending and elapsed == tolerance + 1:
            self.flywheel_pending = False
            self.misses += 1
            if self.misses == 4:
                self.locked = False
                self.misses = 0
                self.last_interval = None
                self.lock_lost.append(sample)
        if elapsed == self.half_cycle:
            self.restart(sample)
            self.flywheel_pending = True

    def run(self, samples, pulses):
        config = self.config
        clip = config.clip_level
        limit = SYMBOL_SAMPLES * config.positions
        for sample, (value, pulse) in enumerate(zip(samples.tolist(), pulses.tolist())):
            crossings = len(self.crossings)
            self.crossing(sample, pulse)
            if not self.started:
                continue
            profile_update = len(self.crossings) != crossings
            elapsed = sample - self.origin
            slot = min(SLOTS - 1, elapsed // self.slot_length)
            if slot != self.slot:
                self.end_slot(self.slot)
                self.slot = slot
                profile_update = True

            # clip or blank against the learned profile
            magnitude = min(abs(value), 2047)
            self.peak[slot] = max(self.peak[slot], magnitude)
            blanked = False
            if magnitude > clip and self.profile[slot] > clip:
                value = 0
                blanked = True
            elif magnitude > clip:
                value = clip if value > 0 else -clip

            # symbol window
            if elapsed >= limit:
                continue
            position, offset = divmod(elapsed, SYMBOL_SAMPLES)
            if WINDOW_FIRST <= offset <= WINDOW_LAST:
                if offset == WINDOW_FIRST:
                    self.window_erased = False
                self.window[offset - WINDOW_FIRST] = value
                self.window_erased |= blanked
                if offset == WINDOW_LAST:
                    middle = min(SLOTS - 1, (SYMBOL_SAMPLES * position + MIDDLE) // self.slot_length)
                    self.symbols.append(Symbol(sample, position, middle, self.window_erased, self.window.copy(),
                                               profile_update))
        return self.symbols


# ------------------------------------------------------------------
# FFT, radix-2 decimation in frequency, in place
# ------------------------------------------------------------------

BITREV8 = np.array([int(f"{k:08b}"[::-1], 2) for k in range(FFT_SIZE)])
TWIDDLE_RE = np.round(4096 * np.cos(2 * np.pi * np.arange(128) / FFT_SIZE)).astype(np.int64)
TWIDDLE_IM = np.round(-4096 * np.sin(2 * np.pi * np.arange(128) / FFT_SIZE)).astype(np.int64)


def fft(window):
    """Return (re, im) of bins 0..255 in natural order from the 12-bit window samples."""
    re = (np.asarray(window, dtype=np.int64) << 3).copy()
    im = np.zeros(FFT_SIZE, dtype=np.int64)
    index = np.arange(FFT_SIZE)
    for stage in range(8):
        span = 128 >> stage
        top = index[(index % (2 * span)) < span]
        bottom = top + span
        twiddle = (top % span) << stage
        wr = TWIDDLE_RE[twiddle]
        wi = TWIDDLE_IM[twiddle]
        sum_re = re[top] + re[bottom]
        sum_im = im[top] + im[bottom]
        diff_re = re[top] - re[bottom]
        diff_im = im[top] - im[bottom]
        re[top] = saturate((sum_re + 1) >> 1, 16)
        im[top] = saturate((sum_im + 1) >> 1, 16)
        re[bottom] = saturate((diff_re * wr - diff_im * wi + 4096) >> 13, 16)
        im[bottom] = saturate((diff_re * wi + diff_im * wr + 4096) >> 13, 16)
    return re[BITREV8], im[BITREV8]


# ------------------------------------------------------------------
# Demapper
# ------------------------------------------------------------------

SYNC_REAL       = 1 - 2 * np.array(SYNC_BITS[0::2])
SYNC_IMAG       = 1 - 2 * np.array(SYNC_BITS[1::2])
SYNC_ENERGY_MIN = 128


def unit_points(modulation):
    if modulation == MOD_DBPSK:
        angles = {(0,): 0.0, (1,): 180.0}
    elif modulation == MOD_DQPSK:
        angles = {(0, 0): 45.0, (1, 0): 135.0, (1, 1): 225.0, (0, 1): 315.0}
    else:
        angles = {}
        for n in range(8):
            angle = np.deg2rad(22.5 + 45.0 * n)
            re, im = np.cos(angle), np.sin(angle)
            angles[(int(re < 0), int(im < 0), int(abs(re) < abs(im)))] = 22.5 + 45.0 * n
    table = {}
    for bits, degrees in angles.items():
        radians = np.deg2rad(degrees)
        table[bits] = (int(np.round(1024 * np.cos(radians))), int(np.round(1024 * np.sin(radians))))
    return table


UNIT_POINTS = {modulation: unit_points(modulation) for modulation in (MOD_DBPSK, MOD_DQPSK, MOD_D8PSK)}


class Demapper:
    def __init__(self, config):
        self.config = config
        self.rotation = [(0, 0)] * 3
        self.noise = [np.full((SLOTS, CARRIERS), config.noise_init, dtype=np.int64) for _ in range(3)]
        self.first = [np.ones((SLOTS, CARRIERS), dtype=bool) for _ in range(3)]

    @staticmethod
    def products(re, im):
        xr = re[REFERENCE_BIN:FIRST_DATA_BIN + CARRIERS]
        xi = im[REFERENCE_BIN:FIRST_DATA_BIN + CARRIERS]
        zr = saturate((xr[1:] * xr[:-1] + xi[1:] * xi[:-1]) >> 6, 20)
        zi = saturate((xi[1:] * xr[:-1] - xr[1:] * xi[:-1]) >> 6, 20)
        return zr, zi

    @staticmethod
    def correlate(zr, zi):
        # z * conj(s) with s at 45 + 90 n degrees, scaled by sqrt 2
        rr = SYNC_REAL * zr + SYNC_IMAG * zi
        ri = SYNC_REAL * zi - SYNC_IMAG * zr
        return int(rr.sum()), int(ri.sum())

    @staticmethod
    def normalise(rr, ri):
        magnitude = max(abs(rr), abs(ri))
        shift = max(0, bit_length(magnitude) - 10)
        return rr >> shift, ri >> shift

    def derotate(self, phase, zr, zi):
        cr, ci = self.rotation[phase]
        return saturate((zr * cr + zi * ci) >> 10, 20), saturate((zi * cr - zr * ci) >> 10, 20)

    def search(self, phase, re, im):
        zr, zi = self.products(re, im)
        rr, ri = self.correlate(zr, zi)
        coherent = abs(rr) + abs(ri)
        energy = int(np.abs(zr).sum() + np.abs(zi).sum())
        self.rotation[phase] = self.normalise(rr, ri)
        return 4 * coherent > 3 * energy and energy >= SYNC_ENERGY_MIN

    def resync(self, phase, re, im):
        zr, zi = self.products(re, im)
        self.rotation[phase] = self.normalise(*self.correlate(zr, zi))

    def header(self, phase, re, im):
        zr, _ = self.derotate(phase, *self.products(re, im))
        combined = zr[0:24] + zr[24:48] + zr[48:72]
        return parse_header([int(value < 0) for value in combined])

    def data(self, phase, re, im, slot, erased, modulation):
        bits_per_carrier = BITS_PER_CARRIER[modulation]
        if erased:
            return np.full(CARRIERS * bits_per_carrier, SOFT_ERASED, dtype=np.int64)
        zr, zi = self.derotate(phase, *self.products(re, im))
        if modulation == MOD_DBPSK:
            metrics = [zr]
        elif modulation == MOD_DQPSK:
            metrics = [zr, zi]
        else:
            metrics = [zr, zi, np.abs(zr) - np.abs(zi)]
        metrics = np.stack(metrics, axis=1)
        decisions = (metrics < 0).astype(np.int64)

        # noise from the error across the decided point
        table = UNIT_POINTS[modulation]
        point = np.array([table[tuple(row)] for row in decisions.tolist()])
        error = (zi * point[:, 0] - zr * point[:, 1]) >> 10
        noise = np.minimum(4095, np.abs(error))
        stored = self.noise[phase][slot]
        estimate = stored + ((noise - stored) >> 3)

        # first update after a fill: running level across the carriers, never above the filtered step
        level = int(stored[0])
        first = self.first[phase][slot]
        for carrier in range(CARRIERS):
            level += (int(noise[carrier]) - level) >> 2
            if first[carrier]:
                estimate[carrier] = min(level, int(estimate[carrier]))
        self.noise[phase][slot] = estimate
        self.first[phase][slot] = False

        shift = np.array([max(bit_length(value) - 2, 0) for value in estimate.tolist()])
        soft = np.clip(metrics >> shift[:, None], -7, 7)
        return soft.reshape(-1)


# ------------------------------------------------------------------
# Viterbi decoder
# ------------------------------------------------------------------

TRACEBACK_DEPTH = 32
DECODE_BLOCK    = 16
STATES          = 64

_NEXT = np.arange(STATES)
_PRED0 = _NEXT >> 1
_PRED1 = (_NEXT >> 1) | 32
_BIT = _NEXT & 1
_E0_FROM0 = BRANCH_C0[_PRED0, _BIT]
_E1_FROM0 = BRANCH_C1[_PRED0, _BIT]
_E0_FROM1 = BRANCH_C0[_PRED1, _BIT]
_E1_FROM1 = BRANCH_C1[_PRED1, _BIT]
METRIC_BITS = 9
METRIC_MASK = (1 << METRIC_BITS) - 1
START_METRIC = -64


def signed_metric(values):
    values = values & METRIC_MASK
    return np.where(values >= 1 << (METRIC_BITS - 1), values - (1 << METRIC_BITS), values)


def deinterleave(positions):
    index = np.arange(CODED_BITS)
    return positions[INTERLEAVER_ROWS * (index % INTERLEAVER_ROWS) + index // INTERLEAVER_ROWS]


def traceback(decisions, state, last, first):
    bits = {}
    for step in range(last, first - 1, -1):
        bits[step] = state & 1
        state = (state >> 1) | (int(decisions[step, state]) << 5)
    return bits


def viterbi(coded, erase_threshold):
    """coded: 4092 soft values in coded order; returns (255 bytes, 255 erased flags)."""
    erased = coded == SOFT_ERASED
    values = np.where(erased, 0, coded)
    first = values[0::2]
    second = values[1::2]

    # path metrics wrap modulo 512 and compare by the sign of their difference
    metric = np.full(STATES, START_METRIC & METRIC_MASK, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((TRELLIS_STEPS, STATES), dtype=np.int64)
    decoded = np.zeros(TRELLIS_STEPS, dtype=np.int64)
    done = 0
    for step in range(TRELLIS_STEPS):
        s0 = first[step]
        s1 = second[step]
        from0 = (metric[_PRED0] + np.where(_E0_FROM0, -s0, s0) + np.where(_E1_FROM0, -s1, s1)) & METRIC_MASK
        from1 = (metric[_PRED1] + np.where(_E0_FROM1, -s0, s0) + np.where(_E1_FROM1, -s1, s1)) & METRIC_MASK
        choose = signed_metric(from1 - from0) > 0
        decisions[step] = choose
        metric = np.where(choose, from1, from0)
        if (step + 1) % DECODE_BLOCK == 0 and step + 1 >= TRACEBACK_DEPTH + DECODE_BLOCK:
            relative = signed_metric(metric - metric[0])
            assert relative.max() - relative.min() < 256, "path metrics spread beyond 9 bits"
            best = int(np.argmax(relative))
            bits = traceback(decisions, best, step, step - TRACEBACK_DEPTH - DECODE_BLOCK + 1)
            for index in range(done, step - TRACEBACK_DEPTH + 1):
                decoded[index] = bits[index]
            done = step - TRACEBACK_DEPTH + 1
    bits = traceback(decisions, 0, TRELLIS_STEPS - 1, done)
    for index in range(done, TRELLIS_STEPS):
        decoded[index] = bits[index]

    data = bits_to_bytes(decoded[:8 * CODEWORD_BYTES].tolist())
    counts = erased[:16 * CODEWORD_BYTES].reshape(CODEWORD_BYTES, 16).sum(axis=1)
    flags = (counts >= erase_threshold).tolist()
    return data, flags


# ------------------------------------------------------------------
# Receiver
# ------------------------------------------------------------------

SEARCH = 0
HEADER = 1
DATA   = 2


class Codeword:
    def __init__(self, phase, second, data, uncorrectable, erasures, corrected, sample):
        self.phase = phase
        self.second = second
        self.data = data
        self.uncorrectable = uncorrectable
        self.erasures = erasures
        self.corrected = corrected
        self.sample = sample


class Job:
    """One symbol's demapper job as frame control offers it. in_frame is the phase's state when the
    symbol is completed, profile_update marks a window whose last sample also ends a noise slot, and
    codeword is the index of the phase's codeword that the job's result completes."""

    def __init__(self, phase, sample, position, kind, in_frame, profile_update):
        self.phase = phase
        self.sample = sample
        self.position = position
        self.kind = kind
        self.in_frame = in_frame
        self.profile_update = profile_update
        self.enters_frame = False
        self.first_of_block = False
        self.codeword = None
        self.ends_frame = False


class Receiver:
    def __init__(self, config=None):
        self.config = config or Config()
        self.demapper = Demapper(self.config)
        self.frames = [0, 0, 0]
        self.header_errors = [0, 0, 0]
        self.uncorrectable = [0, 0, 0]
        self.overruns = [0, 0, 0]
        self.codewords = []
        self.log = []
        self.jobs = []

    def dropped_windows(self, phase, front_end, symbols):
        if self.config.dropped is None or self.config.dropped[0] != phase:
            return set()
        _, half_cycle, position, count = self.config.dropped
        for number, symbol in enumerate(symbols):
            if bisect_right(front_end.crossings, symbol.sample) - 1 == half_cycle and symbol.position == position:
                return set(range(number, number + count))
        raise ValueError(f"phase {phase} has no window at position {position} of half cycle {half_cycle}")

    def run_phase(self, phase, samples, pulses):
        front_end = FrontEnd(self.config)
        symbols = front_end.run(samples, pulses)
        dropped = self.dropped_windows(phase, front_end, symbols)
        lock_lost = list(front_end.lock_lost)
        state = SEARCH
        modulation = blocks = block = index = 0
        positions = None
        expected = 0
        lost = False
        for number, symbol in enumerate(symbols):
            while lock_lost and lock_lost[0] <= symbol.sample:
                lock_lost.pop(0)
                if state != SEARCH:
                    self.log.append((phase, symbol.sample, "frame dropped on lost lock"))
                state = SEARCH

            # a window without a buffer counts inside a frame, and the symbol after it starts a search
            if number in dropped:
                if state != SEARCH:
                    self.overruns[phase] += 1
                if not lost:
                    self.log.append((phase, symbol.sample, f"windows dropped from position {symbol.position}"))
                lost = True
                continue

            in_frame = state != SEARCH

            # a frame drops without a count when a symbol of its grid went missing
            if state != SEARCH and (symbol.position != expected or lost):
                cause = "dropped windows" if lost else "a missing position"
                self.log.append((phase, symbol.sample, f"frame dropped on {cause}"))
                state = SEARCH
            lost = False
            expected = symbol.position + 1 if symbol.position + 1 < self.config.positions else 0

            re, im = fft(symbol.window)
            job = Job(phase, symbol.sample, symbol.position, "SEARCH", in_frame, symbol.profile_update)
            self.jobs.append(job)
            if state == SEARCH:
                if self.demapper.search(phase, re, im):
                    job.enters_frame = True
                    state = HEADER
                    self.log.append((phase, symbol.sample, f"sync at position {symbol.position}"))
            elif symbol.resync:
                job.kind = "SYNC"
                self.demapper.resync(phase, re, im)
            elif state == HEADER:
                job.kind = "HEADER"
                valid, modulation, blocks = self.demapper.header(phase, re, im)
                job.ends_frame = not valid
                if valid:
                    state = DATA
                    block = index = 0
                    positions = np.zeros(BLOCK_POSITIONS, dtype=np.int64)
                    self.frames[phase] += 1
                    self.log.append((phase, symbol.sample, f"header modulation {modulation} blocks {blocks}"))
                else:
                    state = SEARCH
                    self.header_errors[phase] += 1
                    self.log.append((phase, symbol.sample, "header error"))
            else:
                job.kind = "DATA"
                job.first_of_block = index == 0
                soft = self.demapper.data(phase, re, im, symbol.slot, symbol.erased, modulation)
                per_symbol = CARRIERS * BITS_PER_CARRIER[modulation]
                first = index * per_symbol
                count = min(per_symbol, BLOCK_POSITIONS - first)
                positions[first:first + count] = soft[:count]
                index += 1
                if index == SYMBOLS_PER_BLOCK[modulation]:
                    job.codeword = sum(1 for codeword in self.codewords if codeword.phase == phase)
                    job.ends_frame = block + 1 == blocks
                    self.decode_block(phase, block == 1, positions, symbol.sample)
                    block += 1
                    index = 0
                    positions = np.zeros(BLOCK_POSITIONS, dtype=np.int64)
                    if block == blocks:
                        state = SEARCH

    def decode_block(self, phase, second, positions, sample):
        data, flags = viterbi(deinterleave(positions), self.config.erase_threshold)
        payload, uncorrectable, corrected = rs_decode(data, flags)
        if uncorrectable:
            self.uncorrectable[phase] += 1
        verdict = "uncorrectable" if uncorrectable else f"{corrected} bytes corrected"
        self.log.append((phase, sample, f"codeword {2 if second else 1}: {sum(flags)} erased bytes, {verdict}"))
        self.codewords.append(Codeword(phase, second, payload, uncorrectable, sum(flags), corrected, sample))

    def run(self, afe):
        for phase, (samples, pulses) in enumerate(afe):
            self.run_phase(phase, samples, pulses)
        return self

    def output_words(self):
        words = []
        for phase in range(3):
            for codeword in self.codewords:
                if codeword.phase != phase:
                    continue
                for index, byte in enumerate(codeword.data):
                    word = byte | (phase << 8)
                    if index == PAYLOAD_BYTES - 1:
                        word |= 1 << 12
                    if index == 0 and codeword.second:
                        word |= 1 << 13
                    if codeword.uncorrectable:
                        word |= 1 << 14
                    words.append(word)
        return words


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def read_case(folder):
    afe = []
    for phase in range(3):
        with open(f"{folder}/afe{phase}.mem") as handle:
            words = np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)
        samples = words & 0xFFF
        samples = np.where(samples >= 2048, samples - 4096, samples)
        afe.append((samples, (words >> 12) & 1))
    with open(f"{folder}/params.mem") as handle:
        params = [int(line, 16) for line in handle if line.strip()]
    with open(f"{folder}/expect.mem") as handle:
        expect = [int(line, 16) for line in handle if line.strip()]
    return afe, params, expect


def config_for(params):
    config = Config()
    if params[8]:
        config.positions = params[8]
    if params[9]:
        config.clip_level = params[9]
    if len(params) > 10 and params[10]:
        config.erase_threshold = params[10]
    if len(params) > 11 and params[11]:
        config.noise_init = params[11]
    if len(params) > 14 and params[14]:
        word = params[14]
        config.dropped = (word >> 30, (word >> 8) & 0xFF, word & 0xFF, (word >> 16) & 0x3FFF)
    return config
