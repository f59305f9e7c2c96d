# DAB mode I numbers
import numpy as np

FFT_POINTS = 2048
GUARD_SAMPLES = 504
SYMBOL_SAMPLES = FFT_POINTS + GUARD_SAMPLES
NULL_SAMPLES = 2656
SYMBOLS_PER_FRAME = 76
FRAME_SAMPLES = NULL_SAMPLES + SYMBOLS_PER_FRAME * SYMBOL_SAMPLES
CARRIERS = 1536
HALF_CARRIERS = CARRIERS // 2
SAMPLE_RATE = 2.048e6

# Symbol 1 is the phase reference, 2 to 76 carry data
PHASE_REFERENCE_SYMBOL = 1
FIRST_DATA_SYMBOL = 2

# Carrier indices -768..-1, 1..768
CARRIER_INDEX = np.concatenate(
    [np.arange(-HALF_CARRIERS, 0), np.arange(1, HALF_CARRIERS + 1)]
)

# Seed of the reference phases
PHASE_SEED = 0x0FD0


def carrier_slot(k):
    """Index of carrier k in CARRIER_INDEX order."""
    k = np.asarray(k)
    return np.where(k < 0, k + HALF_CARRIERS, k + HALF_CARRIERS - 1)


def carrier_bin(k):
    return np.asarray(k) % FFT_POINTS


def bin_carrier(b):
    b = np.asarray(b)
    return np.where(b > FFT_POINTS // 2, b - FFT_POINTS, b)


def symbol_start(symbol):
    """Sample offset of a symbol's guard from the start of its frame's null."""
    return NULL_SAMPLES + (symbol - 1) * SYMBOL_SAMPLES


def useful_start(symbol):
    return symbol_start(symbol) + GUARD_SAMPLES


def interleaver():
    """Carrier k = F[n] that carries output position n."""
    values = []
    value = 0
    for _ in range(FFT_POINTS):
        if 256 <= value <= 1792 and value != 1024:
            values.append(value - 1024)
        value = (13 * value + 511) % FFT_POINTS
    return np.array(values)


def deinterleaver():
    """Output position carried by each carrier, in CARRIER_INDEX order."""
    position = np.empty(CARRIERS, dtype=int)
    position[carrier_slot(interleaver())] = np.arange(CARRIERS)
    return position


def reference_phases():
    """Reference phase index v (symbol = exp(j*pi/2*v)) per carrier, in CARRIER_INDEX order.

    The phases are the project's own, not those of the broadcast standard.
    They come from a 31-bit linear congruential generator seeded with
    PHASE_SEED, taking its top two bits once a carrier.
    """
    state = PHASE_SEED
    phases = np.empty(CARRIERS, dtype=int)
    for index in range(CARRIERS):
        state = (1103515245 * state + 12345) % (1 << 31)
        phases[index] = state >> 29
    return phases


def reference_symbol():
    return np.exp(0.5j * np.pi * reference_phases())


def qpsk_map(bits):
    """DQPSK increment of each output position from 3072 bits (bit 0 maps to +1)."""
    bits = np.asarray(bits)
    real = 1 - 2 * bits[:CARRIERS]
    imaginary = 1 - 2 * bits[CARRIERS:]
    return (real + 1j * imaginary) / np.sqrt(2)


def qpsk_bits(values):
    """Hard bits of values in output order, real-part bits first."""
    values = np.asarray(values)
    return np.concatenate([values.real < 0, values.imag < 0]).astype(int)
