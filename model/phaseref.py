"""Phase-reference model, bit-exact with rtl/ofdm_phaseref.sv."""

import numpy as np

from demap import CARRIERS, FFT_POINTS, bin_used, bitrev11

SEARCH = 16
PI_SCALE = 6


def ordinal(position):
    """Ordinal j of a used position p in the transform's output order."""
    p = position
    return p - ((p + 6) >> 3) - ((p + 1) >> 3) + int(p > 6) - int(p > 0)


def carrier_ordinal(carrier):
    """Ordinal of carrier k, or None for an unused carrier."""
    bin_index = carrier % FFT_POINTS
    if not bin_used(bin_index):
        return None
    return ordinal(bitrev11(bin_index))


def rotate(z_re, z_im, quarter_turns):
    """Multiply by j to the power given."""
    turns = quarter_turns & 3
    if turns == 0:
        return z_re, z_im
    if turns == 1:
        return -z_im, z_re
    if turns == 2:
        return -z_re, -z_im
    return z_im, -z_re


def size(c_re, c_im):
    a = abs(c_re)
    b = abs(c_im)
    return max(a, b) + (min(a, b) >> 1)


def correlation(v_re, v_im, phases, offset):
    """C(d) from stored carriers and phases, both indexed by ordinal."""
    acc_re = 0
    acc_im = 0
    for m in range(-769, 768):
        j0 = carrier_ordinal(m)
        j1 = carrier_ordinal(m + 1)
        r0 = carrier_ordinal(m - offset)
        r1 = carrier_ordinal(m + 1 - offset)
        if None in (j0, j1, r0, r1):
            continue
        a_re, a_im = int(v_re[j1]), int(v_im[j1])
        b_re, b_im = int(v_re[j0]), int(v_im[j0])
        z_re = a_re * b_re + a_im * b_im
        z_im = a_im * b_re - a_re * b_im
        delta = (int(phases[r1]) - int(phases[r0])) & 3
        z_re, z_im = rotate(z_re, z_im, -delta)
        acc_re += z_re
        acc_im += z_im
    return acc_re, acc_im


def integer_offset(v_re, v_im, phases):
    best_size = -1
    best_offset = 0
    for offset in range(-SEARCH, SEARCH + 1):
        c_re, c_im = correlation(v_re, v_im, phases, offset)
        value = size(c_re, c_im)
        if value > best_size:
            best_size = value
            best_offset = offset
    return best_offset


def inverse_input(v_re, v_im, phases):
    """The 2048 values sent to the inverse transform."""
    out_re = np.zeros(FFT_POINTS, dtype=np.int64)
    out_im = np.zeros(FFT_POINTS, dtype=np.int64)
    for position in range(FFT_POINTS):
        if not bin_used(bitrev11(position)):
            continue
        j = ordinal(position)
        y_re = int(v_re[j])
        y_im = -int(v_im[j])
        x_re, x_im = rotate(y_re, y_im, int(phases[j]))
        out_re[position] = x_re << PI_SCALE
        out_im[position] = x_im << PI_SCALE
    return out_re, out_im


def peak(h_re, h_im):
    """Fine timing, clear flag and index of the impulse response peak."""
    power = np.asarray(h_re, dtype=np.int64) ** 2 + np.asarray(h_im, dtype=np.int64) ** 2
    index = int(np.argmax(power))
    total = int(power.sum())
    top = int(power[index])
    clear = top > 0 and 64 * top >= total
    timing = index if index < 1024 else index - FFT_POINTS
    return timing, clear, index


def result(v_re, v_im, phases, h_re=None, h_im=None):
    """(offset, ok, fine timing) as the unit reports them."""
    offset = integer_offset(v_re, v_im, phases)
    if offset != 0 or h_re is None:
        return offset, False, 0
    timing, clear, _ = peak(h_re, h_im)
    return 0, clear, timing


def _check():
    assert sum(1 for p in range(FFT_POINTS) if bin_used(bitrev11(p))) == CARRIERS
    count = 0
    for position in range(FFT_POINTS):
        if bin_used(bitrev11(position)):
            assert ordinal(position) == count
            count += 1


_check()
