"""Demapper model, bit-exact with rtl/ofdm_demap.sv."""

import numpy as np

FFT_POINTS = 2048
CARRIERS = 1536
SLOTS_PER_WORD = 12
ENTRIES_PER_WORD = 8
DATA_WORDS = 192
HEADER_TYPE = 0xA


def bitrev11(value):
    result = 0
    for bit in range(11):
        if (value >> bit) & 1:
            result |= 1 << (10 - bit)
    return result


def bin_used(bin_index):
    return 1 <= bin_index <= 768 or 1280 <= bin_index <= 2047


def output_bins():
    """Bins in the transform's output order, index = ordinal j."""
    bins = []
    for position in range(FFT_POINTS):
        bin_index = bitrev11(position)
        if bin_used(bin_index):
            bins.append(bin_index)
    return np.array(bins, dtype=np.int64)


def bin_to_carrier(bin_index):
    return bin_index if bin_index < 1024 else bin_index - FFT_POINTS


def dab_interleaver():
    """Carrier k for output position n, after the mode I frequency interleaving rule."""
    carriers = []
    value = 0
    for _ in range(FFT_POINTS):
        value = (13 * value + 511) % FFT_POINTS
        if 256 <= value <= 1792 and value != 1024:
            carriers.append(value - 1024)
    return np.array(carriers, dtype=np.int64)


def deint_table(phases, carrier_of_position=None):
    """Table entries by ordinal j: position in [10:0], phase in [12:11]."""
    if carrier_of_position is None:
        carrier_of_position = dab_interleaver()
    position_of_carrier = {int(k): n for n, k in enumerate(carrier_of_position)}
    bins = output_bins()
    entries = np.zeros(CARRIERS, dtype=np.int64)
    for ordinal, bin_index in enumerate(bins):
        position = position_of_carrier[bin_to_carrier(int(bin_index))]
        entries[ordinal] = position | (int(phases[ordinal]) & 3) << 11
    return entries


def deint_words(entries):
    words = []
    for word in range(DATA_WORDS):
        value = 0
        for slot in range(ENTRIES_PER_WORD):
            value |= int(entries[8 * word + slot]) << (16 * slot)
        words.append(value)
    return words


STORED_LIMIT = 511
FACTOR_LIMIT = 2047
PRODUCT_SHIFT = 3
PRODUCT_LIMIT = 2047


def stored(y_re, y_im):
    """Previous-symbol value: each part limited to ten bits."""
    limit = STORED_LIMIT
    return np.clip(np.asarray(y_re), -limit, limit), np.clip(np.asarray(y_im), -limit, limit)


def prev_words(v_re, v_im):
    """The 128 words of one stream in u_prev."""
    words = []
    for word in range(CARRIERS // SLOTS_PER_WORD):
        value = 0
        for slot in range(SLOTS_PER_WORD):
            j = SLOTS_PER_WORD * word + slot
            value |= (int(v_re[j]) & 0x3FF) << (20 * slot)
            value |= (int(v_im[j]) & 0x3FF) << (20 * slot + 10)
        words.append(value)
    return words


def product(y_re, y_im, v_re, v_im):
    """Differential product scaled and limited to 12 bits a part."""
    y_re = np.clip(np.asarray(y_re, dtype=np.int64), -FACTOR_LIMIT, FACTOR_LIMIT)
    y_im = np.clip(np.asarray(y_im, dtype=np.int64), -FACTOR_LIMIT, FACTOR_LIMIT)
    v_re = np.asarray(v_re, dtype=np.int64)
    v_im = np.asarray(v_im, dtype=np.int64)
    p_re = y_re * v_re + y_im * v_im
    p_im = y_im * v_re - y_re * v_im
    limit = PRODUCT_LIMIT
    return np.clip(p_re >> PRODUCT_SHIFT, -limit, limit), np.clip(p_im >> PRODUCT_SHIFT, -limit, limit)


# Soft-bit scale of a tuner, a gain of 2**k against the fixed scale of release 1.1
SCALE_MIN = -4
SCALE_MAX = 3


def soft(value, scale=0):
    """Soft values of sums at a scale k, rounded half up; k = 0 gives (S + 8) >>> 4."""
    if not SCALE_MIN <= scale <= SCALE_MAX:
        raise ValueError(f"soft-bit scale {scale} is outside {SCALE_MIN} to {SCALE_MAX}")
    shift = 4 - scale
    return np.clip((np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift, -7, 7)


def park(e_re, e_im, entries):
    """Parked capture words by output position."""
    words = np.zeros(CARRIERS, dtype=np.int64)
    positions = np.asarray(entries) & 0x7FF
    words[positions] = (np.asarray(e_re) & 0xFFF) | (np.asarray(e_im) & 0xFFF) << 12
    return words


def unpark(words):
    words = np.asarray(words, dtype=np.int64)
    e_re = words & 0xFFF
    e_im = (words >> 12) & 0xFFF
    e_re = np.where(e_re >= 1 << 11, e_re - (1 << 12), e_re)
    e_im = np.where(e_im >= 1 << 11, e_im - (1 << 12), e_im)
    return e_re, e_im


def header(tuner, frame, symbol, slip, cut, antenna, combined, scale=0):
    value = HEADER_TYPE << 60
    value |= (tuner & 1) << 57
    value |= (frame & 0xFFF) << 40
    value |= (symbol & 0xFF) << 32
    value |= (scale & 7) << 4
    value |= (slip & 1) << 3
    value |= (cut & 1) << 2
    value |= (antenna & 1) << 1
    value |= combined & 1
    return value


def data_words(s_re, s_im, scale=0):
    """192 link words from sums by output position."""
    soft_re = soft(s_re, scale) & 0xF
    soft_im = soft(s_im, scale) & 0xF
    words = []
    for word in range(DATA_WORDS):
        value = 0
        for slot in range(8):
            n = 8 * word + slot
            value |= int(soft_re[n]) << (8 * slot + 4)
            value |= int(soft_im[n]) << (8 * slot)
        words.append(value)
    return words


def packet(tuner, frame, symbol, slip, cut, antenna, parked_first, parked_second=None, scale=0):
    """Header and data words of one packet from parked capture words, at the tuner's scale."""
    a_re, a_im = unpark(parked_first)
    combined = parked_second is not None
    if combined:
        b_re, b_im = unpark(parked_second)
        a_re = a_re + b_re
        a_im = a_im + b_im
        antenna = 0
    first = header(tuner, frame, symbol, slip, cut, antenna, int(combined), scale)
    return [first] + data_words(a_re, a_im, scale)


def demap_symbol(y_re, y_im, prev_re, prev_im, entries):
    """One data symbol of one stream: new stored values and parked words."""
    e_re, e_im = product(y_re, y_im, prev_re, prev_im)
    new_re, new_im = stored(y_re, y_im)
    return new_re, new_im, park(e_re, e_im, entries)


def dqpsk_bits(soft_re, soft_im):
    """Hard decisions of the soft bits, for a quick check of a channel."""
    return (np.asarray(soft_re) < 0).astype(int), (np.asarray(soft_im) < 0).astype(int)
