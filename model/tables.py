# Register-port table contents
import math

import numpy as np

from model import dab

TWIDDLE_ENTRIES = 256
DEINT_WORDS = 256
DEINT_ENTRIES_PER_WORD = 8
BIN_BITS = 11


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle_words():
    """32-bit TWIDDLE entries: cosine in [15:0], sine in [31:16], both Q15."""
    words = []
    for entry in range(TWIDDLE_ENTRIES):
        angle = 2 * math.pi * entry / dab.FFT_POINTS
        cosine = round_half_away(32767 * math.cos(angle)) & 0xFFFF
        sine = round_half_away(32767 * math.sin(angle)) & 0xFFFF
        words.append((sine << 16) | cosine)
    return words


def bit_reverse(value, width=BIN_BITS):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def output_bins():
    """Used bins in the order the transform sends them (bit-reversed bin order)."""
    bins = []
    for index in range(dab.FFT_POINTS):
        bin_number = bit_reverse(index)
        if 1 <= bin_number <= dab.HALF_CARRIERS:
            bins.append(bin_number)
        elif bin_number >= dab.FFT_POINTS - dab.HALF_CARRIERS:
            bins.append(bin_number)
    return np.array(bins)


def deint_entries():
    """16-bit DEINT entries by ordinal: [10:0] output position, [12:11] reference phase."""
    carriers = dab.bin_carrier(output_bins())
    slots = dab.carrier_slot(carriers)
    position = dab.deinterleaver()[slots]
    phase = dab.reference_phases()[slots]
    return (position | (phase << 11)).astype(int)


def deint_words():
    """128-bit DEINT words: entry j in bits [16*(j%8)+15:16*(j%8)] of word j/8."""
    entries = deint_entries()
    words = [0] * DEINT_WORDS
    for ordinal, entry in enumerate(entries):
        word = ordinal // DEINT_ENTRIES_PER_WORD
        words[word] |= int(entry) << (16 * (ordinal % DEINT_ENTRIES_PER_WORD))
    return words
