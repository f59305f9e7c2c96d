# Transform engine model
import math
import sys

import numpy as np

POINTS = 2048
BITS = 11
TABLE_ENTRIES = 256
DIAGONAL = 23170
FULL = 32767
USED_LOW = 768
USED_HIGH = 1280
CARRIERS = 1536


def bitrev(value, width=BITS):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bitrev(p) for p in range(POINTS)], dtype=np.int64)


def bin_used(b):
    return b != 0 and not USED_LOW < b < USED_HIGH


def table_words():
    """Octant table: round(32767*cos) in [15:0], round(32767*sin) in [31:16]."""
    words = []
    for entry in range(TABLE_ENTRIES):
        angle = 2 * math.pi * entry / POINTS
        cosine = math.floor(FULL * math.cos(angle) + 0.5) & 0xFFFF
        sine = math.floor(FULL * math.sin(angle) + 0.5) & 0xFFFF
        words.append((sine << 16) | cosine)
    return words


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def twiddle(index, table):
    """W(index) of the engine, folded from the octant table."""
    index &= POINTS - 1
    octant = index >> 8
    rest = index & 0xFF
    mirror = octant & 1
    if mirror and rest == 0:
        cosine, sine = DIAGONAL, DIAGONAL
    else:
        word = table[(256 - rest) & 0xFF if mirror else rest]
        cosine, sine = signed16(word), signed16(word >> 16)
    if mirror:
        cosine, sine = sine, cosine
    quadrant = index >> 9
    # Negation wraps in 16 bits, as in the engine
    if quadrant == 0:
        pair = (cosine, sine)
    elif quadrant == 1:
        pair = (-sine, cosine)
    elif quadrant == 2:
        pair = (-cosine, -sine)
    else:
        pair = (sine, -cosine)
    return signed16(pair[0]), signed16(pair[1])


def twiddle_arrays(table):
    pairs = [twiddle(index, table) for index in range(POINTS)]
    cosine = np.array([p[0] for p in pairs], dtype=np.int64)
    sine = np.array([p[1] for p in pairs], dtype=np.int64)
    return cosine, sine


def clip16(value):
    return np.clip(value, -FULL, FULL)


def half(value):
    # Round half to even, so that no bias collects in the low bins
    return (value + ((value >> 1) & 1)) >> 1


def rot(real, imag, cosine, sine):
    out_real = (real * cosine - imag * sine + 16384) >> 15
    out_imag = (real * sine + imag * cosine + 16384) >> 15
    return clip16(out_real), clip16(out_imag)


def capture_entry(words):
    """Capture words (I in [18:0], Q in [37:19]) clipped to -32767..32767."""
    words = np.asarray(words, dtype=np.int64)
    real = words & 0x7FFFF
    imag = (words >> 19) & 0x7FFFF
    real = np.where(real >= 1 << 18, real - (1 << 19), real)
    imag = np.where(imag >= 1 << 18, imag - (1 << 19), imag)
    return clip16(real), clip16(imag)


def used_positions():
    return [p for p in range(POINTS) if bin_used(bitrev(p))]


def forward(words, slope, table):
    """Forward transform of one capture memory.

    Returns (bins, real, imag) in output order, 1536 entries each.
    """
    real, imag = capture_entry(words)
    cosine, sine = twiddle_arrays(table)
    index = np.arange(POINTS)

    # Stages 1 to 10, decimation in frequency
    for stage in range(1, 11):
        distance_bit = BITS - stage
        distance = 1 << distance_bit
        upper = index[(index >> distance_bit) & 1 == 0]
        lower = upper + distance
        exponent = (upper % distance) << (stage - 1)
        angle = (-exponent) & (POINTS - 1)
        sum_real = half(real[upper] + real[lower])
        sum_imag = half(imag[upper] + imag[lower])
        diff_real = half(real[upper] - real[lower])
        diff_imag = half(imag[upper] - imag[lower])
        rot_real, rot_imag = rot(diff_real, diff_imag, cosine[angle], sine[angle])
        real[upper], imag[upper] = sum_real, sum_imag
        real[lower], imag[lower] = rot_real, rot_imag

    # Stage 11 with the timing slope
    positions = np.array(used_positions(), dtype=np.int64)
    even = positions & ~1
    odd = positions | 1
    sign = np.where(positions & 1, -1, 1)
    y_real = half(real[even] + sign * real[odd])
    y_imag = half(imag[even] + sign * imag[odd])
    bins = BITREV[positions]
    carrier = np.where(bins >= POINTS // 2, bins - POINTS, bins)
    angle = ((carrier * slope) >> 4) & (POINTS - 1)
    out_real, out_imag = rot(y_real, y_imag, cosine[angle], sine[angle])
    return bins, out_real, out_imag


def inverse(values_real, values_imag, table):
    """Inverse transform of the 2048 values of the phase-reference unit.

    Returns (real, imag) in natural order.
    """
    real = clip16(np.asarray(values_real, dtype=np.int64).copy())
    imag = clip16(np.asarray(values_imag, dtype=np.int64).copy())
    cosine, sine = twiddle_arrays(table)
    index = np.arange(POINTS)

    # Stages 1 to 11, decimation in time
    for stage in range(1, 12):
        distance_bit = stage - 1
        distance = 1 << distance_bit
        upper = index[(index >> distance_bit) & 1 == 0]
        lower = upper + distance
        if stage == 1:
            w_real = np.full(upper.shape, FULL, dtype=np.int64)
            w_imag = np.zeros(upper.shape, dtype=np.int64)
        else:
            exponent = (upper % distance) << (BITS - stage)
            angle = (-exponent) & (POINTS - 1)
            w_real, w_imag = cosine[angle], sine[angle]
        u_real, u_imag = rot(real[lower], imag[lower], w_real, w_imag)
        a_real, a_imag = real[upper], imag[upper]
        real[upper], imag[upper] = half(a_real + u_real), half(a_imag + u_imag)
        real[lower], imag[lower] = half(a_real - u_real), half(a_imag - u_imag)
    return real, imag


def self_check(seed=1):
    """Compare the model with a floating-point transform."""
    rng = np.random.default_rng(seed)
    table = table_words()

    # Forward with a slope, against numpy's transform
    samples = rng.integers(-6000, 6000, POINTS) + 1j * rng.integers(-6000, 6000, POINTS)
    words = [(int(s.real) & 0x7FFFF) | ((int(s.imag) & 0x7FFFF) << 19) for s in samples]
    slope = -37
    bins, real, imag = forward(words, slope, table)
    reference = np.fft.fft(samples) / POINTS
    carrier = np.where(bins >= POINTS // 2, bins - POINTS, bins)
    reference = reference[bins] * np.exp(2j * np.pi * ((carrier * slope) >> 4) / POINTS)
    error = np.abs(real + 1j * imag - reference)
    print(f"forward: {len(bins)} carriers, largest error {error.max():.2f} LSB")
    if len(bins) != CARRIERS or error.max() > 2.0:
        return False

    # Inverse, value p holding bin bitrev11(p)
    spectrum = rng.integers(-16000, 16000, POINTS) + 1j * rng.integers(-16000, 16000, POINTS)
    values = spectrum[BITREV]
    real, imag = inverse(values.real.astype(np.int64), values.imag.astype(np.int64), table)
    reference = np.fft.fft(spectrum) / POINTS
    error = np.abs(real + 1j * imag - reference)
    print(f"inverse: largest error {error.max():.2f} LSB")
    return error.max() <= 2.0


if __name__ == "__main__":
    ok = self_check()
    print("model check " + ("passed" if ok else "FAILED"))
    sys.exit(0 if ok else 1)
