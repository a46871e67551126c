# ------------------------------------------------------------------
# tx.py
# Frame transmitter for one mains phase
# ------------------------------------------------------------------

import numpy as np

from fec import (BITS_PER_CARRIER, CARRIERS, FFT_SIZE, FIRST_DATA_BIN, PAYLOAD_BYTES, PREFIX_SAMPLES, REFERENCE_BIN,
                 SYMBOL_SAMPLES, SYMBOLS_PER_BLOCK, SYNC_BITS, conv_encode, bytes_to_bits, header_bits, interleave,
                 rs_encode)

# ------------------------------------------------------------------
# Differential phase mapping
# ------------------------------------------------------------------

QPSK_DEGREES = {(0, 0): 45.0, (1, 0): 135.0, (1, 1): 225.0, (0, 1): 315.0}


def _d8psk_table():
    table = {}
    for n in range(8):
        angle = np.deg2rad(22.5 + 45.0 * n)
        re, im = np.cos(angle), np.sin(angle)
        table[(int(re < 0), int(im < 0), int(abs(re) < abs(im)))] = 22.5 + 45.0 * n
    return table


D8PSK_DEGREES = _d8psk_table()


def carrier_steps(bits, bits_per_carrier):
    degrees = []
    for c in range(CARRIERS):
        group = tuple(bits[c * bits_per_carrier:(c + 1) * bits_per_carrier])
        if bits_per_carrier == 1:
            degrees.append(180.0 * group[0])
        elif bits_per_carrier == 2:
            degrees.append(QPSK_DEGREES[group])
        else:
            degrees.append(D8PSK_DEGREES[group])
    return np.deg2rad(np.array(degrees))


def symbol_waveform(steps):
    # one carrier of amplitude 1 per used bin, prefix taken from the end of the 256 samples
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[REFERENCE_BIN] = 1.0
    spectrum[FIRST_DATA_BIN:FIRST_DATA_BIN + CARRIERS] = np.exp(1j * np.cumsum(steps))
    body = np.real(np.fft.ifft(spectrum)) * FFT_SIZE
    return np.concatenate([body[-PREFIX_SAMPLES:], body])


# ------------------------------------------------------------------
# Frame symbols
# ------------------------------------------------------------------

SYNC_WAVEFORM = symbol_waveform(carrier_steps(SYNC_BITS, 2))


def block_positions(payload, errors=()):
    codeword = rs_encode(payload)
    for index, value in errors:
        codeword[index] ^= value
    return interleave(conv_encode(bytes_to_bits(codeword)))


class Frame:
    """A frame's symbols. byte_errors holds (block, byte index, XOR value) applied to the codeword
    after RS encoding; header_fault is None, 'crc' (one CRC bit inverted) or 'modulation' (field 0
    with a matching CRC); a frame with a header fault is sent as sync and header only."""

    def __init__(self, payload, modulation, sequence=0, byte_errors=(), header_fault=None):
        blocks = len(payload) // PAYLOAD_BYTES
        assert blocks in (1, 2) and len(payload) == blocks * PAYLOAD_BYTES
        self.payload = list(payload)
        self.modulation = modulation
        self.blocks = blocks
        self.sequence = sequence
        self.byte_errors = list(byte_errors)
        if header_fault == "modulation":
            self.header = header_bits(0, blocks, sequence)
        else:
            self.header = header_bits(modulation, blocks, sequence)
        if header_fault == "crc":
            self.header[16] ^= 1
        self.symbols = [("sync", SYNC_WAVEFORM), ("header", self._header_waveform())]
        if header_fault is not None:
            return
        for block in range(blocks):
            payload = self.payload[block * PAYLOAD_BYTES:(block + 1) * PAYLOAD_BYTES]
            errors = [(index, value) for number, index, value in self.byte_errors if number == block]
            self.symbols += [("data", waveform) for waveform in self._data_waveforms(payload, errors)]

    def _header_waveform(self):
        bits = [self.header[c % 24] for c in range(CARRIERS)]
        return symbol_waveform(carrier_steps(bits, 1))

    def _data_waveforms(self, payload, errors):
        bits_per_carrier = BITS_PER_CARRIER[self.modulation]
        per_symbol = CARRIERS * bits_per_carrier
        count = SYMBOLS_PER_BLOCK[self.modulation]
        positions = block_positions(payload, errors)
        positions += [0] * (count * per_symbol - len(positions))
        return [symbol_waveform(carrier_steps(positions[s * per_symbol:(s + 1) * per_symbol], bits_per_carrier))
                for s in range(count)]


# ------------------------------------------------------------------
# Placement on the symbol grid
# ------------------------------------------------------------------

def frame_slots(frame, half_cycle, position, positions):
    """List (half cycle, position, kind, waveform) for every symbol, re-syncs inserted."""
    placed = []
    queue = list(frame.symbols)
    first = True
    while queue:
        if position >= positions:
            half_cycle += 1
            position = 0
        kind, waveform = queue[0]
        if position == 0 and not first:
            placed.append((half_cycle, position, "resync", SYNC_WAVEFORM))
        else:
            placed.append((half_cycle, position, kind, waveform))
            queue.pop(0)
        first = False
        position += 1
    return placed


def transmit(length, grid_origins, placements, amplitude):
    """Sum the placed symbols into a signal of the given length; grid_origins[h] is the
    transmitter's first sample of position 0 in half cycle h."""
    signal = np.zeros(length)
    for half_cycle, position, _, waveform in placements:
        start = grid_origins[half_cycle] + SYMBOL_SAMPLES * position
        assert 0 <= start and start + SYMBOL_SAMPLES <= length, "frame runs past the case"
        signal[start:start + SYMBOL_SAMPLES] += amplitude * waveform
    return signal


def last_sample(grid_origins, placements):
    half_cycle, position, _, _ = placements[-1]
    return grid_origins[half_cycle] + SYMBOL_SAMPLES * position + SYMBOL_SAMPLES - 1
