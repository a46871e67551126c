# ------------------------------------------------------------------
# fec.py
# Codes used by the transmitter and receiver models
# ------------------------------------------------------------------

import numpy as np

# ------------------------------------------------------------------
# Frame constants
# ------------------------------------------------------------------

SYMBOL_SAMPLES    = 300
PREFIX_SAMPLES    = 44
FFT_SIZE          = 256
WINDOW_START      = 22
REFERENCE_BIN     = 8
FIRST_DATA_BIN    = 9
CARRIERS          = 72
SLOTS             = 32
PAYLOAD_BYTES     = 239
CODEWORD_BYTES    = 255
PARITY_BYTES      = 16
FLAGGED_LIMIT     = 14
TRELLIS_STEPS     = 2046
CODED_BITS        = 4092
BLOCK_POSITIONS   = 4096
INTERLEAVER_ROWS  = 64

MOD_DBPSK = 1
MOD_DQPSK = 2
MOD_D8PSK = 3

BITS_PER_CARRIER = {MOD_DBPSK: 1, MOD_DQPSK: 2, MOD_D8PSK: 3}
SYMBOLS_PER_BLOCK = {MOD_DBPSK: 57, MOD_DQPSK: 29, MOD_D8PSK: 19}
MODULATION_NAMES = {MOD_DBPSK: "DBPSK", MOD_DQPSK: "DQPSK", MOD_D8PSK: "D8PSK"}

SOFT_ERASED = -8


def bit_length(value):
    return int(value).bit_length()


# ------------------------------------------------------------------
# GF(256), primitive polynomial 0x11D
# ------------------------------------------------------------------

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow(power):
    return GF_EXP[power % 255]


def poly_eval(coefficients, x):
    # coefficients[k] multiplies x^k
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    generator = [1]
    for root in range(PARITY_BYTES):
        product = [0] * (len(generator) + 1)
        for k, coefficient in enumerate(generator):
            product[k + 1] ^= coefficient
            product[k] ^= gf_mul(coefficient, gf_pow(root))
        generator = product
    return generator


RS_GENERATOR = _generator()


# ------------------------------------------------------------------
# RS(255,239) encoder
# ------------------------------------------------------------------

def rs_encode(payload):
    # byte 0 is the coefficient of x^254, parity bytes 239..254 are x^15..x^0
    assert len(payload) == PAYLOAD_BYTES
    remainder = [0] * PARITY_BYTES
    for byte in payload:
        feedback = byte ^ remainder[PARITY_BYTES - 1]
        for k in range(PARITY_BYTES - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf_mul(feedback, RS_GENERATOR[k])
        remainder[0] = gf_mul(feedback, RS_GENERATOR[0])
    return list(payload) + [remainder[k] for k in range(PARITY_BYTES - 1, -1, -1)]


# ------------------------------------------------------------------
# RS(255,239) errors-and-erasures decoder
# ------------------------------------------------------------------

def rs_syndromes(codeword):
    coefficients = list(reversed(codeword))
    return [poly_eval(coefficients, gf_pow(j)) for j in range(PARITY_BYTES)]


def rs_decode(received, erased):
    """Return (bytes 0..238, uncorrectable flag, corrected count)."""
    received = list(received)
    erasure_powers = [CODEWORD_BYTES - 1 - index for index in range(CODEWORD_BYTES) if erased[index]]

    # more flags than a flagged decoding may take: drop them all and decode errors only
    if len(erasure_powers) > FLAGGED_LIMIT:
        erasure_powers = []

    syndromes = rs_syndromes(received)
    if not any(syndromes):
        return received[:PAYLOAD_BYTES], False, 0

    # a flagged decoding keeps two syndromes as a check, and a rejected one is decoded again without flags
    corrected = None
    if erasure_powers:
        corrected = rs_solve(received, syndromes, erasure_powers, FLAGGED_LIMIT)
    if corrected is None:
        corrected = rs_solve(received, syndromes, [], PARITY_BYTES)
    if corrected is None:
        return received[:PAYLOAD_BYTES], True, 0
    return corrected[:PAYLOAD_BYTES], False, sum(1 for a, b in zip(corrected, received) if a != b)


def rs_solve(received, syndromes, erasure_powers, limit):
    """Return the corrected codeword, or None when 2e + f exceeds limit or the roots do not match."""

    # erasure locator
    locator = [1]
    for power in erasure_powers:
        root = gf_pow(power)
        product = locator + [0]
        for k in range(len(locator)):
            product[k + 1] ^= gf_mul(locator[k], root)
        locator = product

    # Berlekamp-Massey started from the erasure locator
    erasures = len(erasure_powers)
    length = erasures
    previous = list(locator)
    shift = 1
    previous_discrepancy = 1
    for step in range(erasures, PARITY_BYTES):
        discrepancy = syndromes[step]
        for k in range(1, length + 1):
            if k < len(locator):
                discrepancy ^= gf_mul(locator[k], syndromes[step - k])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        candidate = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for k, coefficient in enumerate(previous):
            candidate[k + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= step + erasures:
            previous = list(locator)
            previous_discrepancy = discrepancy
            length = step + 1 + erasures - length
            shift = 1
        else:
            shift += 1
        locator = candidate

    # verdict on the register length L, as in the design
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    if 2 * length - erasures > limit:
        return None

    # Chien search over the 255 positions
    roots = [power for power in range(CODEWORD_BYTES) if poly_eval(locator, gf_pow(-power)) == 0]
    if len(roots) != length:
        return None

    # Forney, first root alpha^0
    evaluator = [0] * PARITY_BYTES
    for k in range(PARITY_BYTES):
        for m in range(min(k + 1, len(locator))):
            evaluator[k] ^= gf_mul(locator[m], syndromes[k - m])
    derivative = [locator[k] if k % 2 == 1 else 0 for k in range(1, len(locator))]
    corrected = list(received)
    for power in roots:
        inverse = gf_pow(-power)
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return None
        magnitude = gf_mul(gf_pow(power), gf_div(poly_eval(evaluator, inverse), denominator))
        corrected[CODEWORD_BYTES - 1 - power] ^= magnitude
    if any(rs_syndromes(corrected)):
        return None
    return corrected


# ------------------------------------------------------------------
# K=7 rate-1/2 convolutional code, generators 133 and 171 octal
# ------------------------------------------------------------------

GENERATOR_C0 = 0o133
GENERATOR_C1 = 0o171


def parity(value):
    return bin(value).count("1") & 1


def reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


def branch_bits(state, bit):
    # state holds the last six inputs, newest in bit 0; the generator's MSB taps the new input
    register = (bit << 6) | reverse6(state)
    return parity(register & GENERATOR_C0), parity(register & GENERATOR_C1)


BRANCH_C0 = np.zeros((64, 2), dtype=np.int64)
BRANCH_C1 = np.zeros((64, 2), dtype=np.int64)
for _state in range(64):
    for _bit in range(2):
        BRANCH_C0[_state, _bit], BRANCH_C1[_state, _bit] = branch_bits(_state, _bit)


def bytes_to_bits(data):
    return [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]


def bits_to_bytes(bits):
    return [sum(bits[8 * j + k] << (7 - k) for k in range(8)) for j in range(len(bits) // 8)]


def conv_encode(bits):
    state = 0
    coded = []
    for bit in list(bits) + [0] * 6:
        c0, c1 = branch_bits(state, bit)
        coded += [c0, c1]
        state = ((state << 1) | bit) & 63
    return coded


# ------------------------------------------------------------------
# Block interleaver
# ------------------------------------------------------------------

def interleaved_position(index):
    return INTERLEAVER_ROWS * (index % INTERLEAVER_ROWS) + index // INTERLEAVER_ROWS


def interleave(coded):
    padded = list(coded) + [0] * (BLOCK_POSITIONS - len(coded))
    positions = [0] * BLOCK_POSITIONS
    for index, bit in enumerate(padded):
        positions[interleaved_position(index)] = bit
    return positions


# ------------------------------------------------------------------
# Header CRC-8 and sync pattern
# ------------------------------------------------------------------

def crc8(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_bits(modulation, blocks, sequence):
    field = modulation | ((blocks - 1) << 2) | (sequence << 8)
    bits = [(field >> k) & 1 for k in range(16)]
    crc = crc8(bits)
    return bits + [(crc >> k) & 1 for k in range(8)]


def parse_header(bits):
    field = sum(bit << k for k, bit in enumerate(bits[:16]))
    crc = sum(bit << k for k, bit in enumerate(bits[16:24]))
    modulation = field & 3
    blocks = ((field >> 2) & 1) + 1
    valid = crc == crc8(bits[:16]) and modulation != 0
    return valid, modulation, blocks


def prbs7(count):
    register = 0x7F
    bits = []
    for _ in range(count):
        bit = ((register >> 6) ^ (register >> 5)) & 1
        bits.append(bit)
        register = ((register << 1) | bit) & 0x7F
    return bits


SYNC_BITS = prbs7(2 * CARRIERS)
