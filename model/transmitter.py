# DAB mode I transmitter
import numpy as np

from model import dab

# Carrier amplitude, so that I and Q each have an rms near 360
CARRIER_AMPLITUDE = 13.0

# Samples evaluated at once, to bound memory
CHUNK = 512


class Transmitter:
    """Complex baseband of a DAB mode I transmitter with random data.

    Time counts samples at 2.048 MS/s from the start of frame 0's null
    symbol and may be fractional, so that a channel can resample the
    signal exactly. Every frame carries the same reference symbol and
    its own random bits, drawn from the seed, the frame and the symbol.
    """

    def __init__(self, seed):
        self.seed = seed
        self.carrier_cache = {}
        self.reference = dab.reference_symbol()
        self.slot_of_position = dab.carrier_slot(dab.interleaver())

    def bits(self, frame, symbol):
        if symbol < dab.FIRST_DATA_SYMBOL or symbol > dab.SYMBOLS_PER_FRAME:
            raise ValueError(f"symbol {symbol} carries no data")
        generator = np.random.default_rng([self.seed, frame + (1 << 16), symbol])
        return generator.integers(0, 2, 2 * dab.CARRIERS)

    def carriers(self, frame, symbol):
        """Carrier values in dab.CARRIER_INDEX order."""
        key = (frame, symbol)
        if key in self.carrier_cache:
            return self.carrier_cache[key]
        if symbol == dab.PHASE_REFERENCE_SYMBOL:
            values = self.reference
        else:
            increment = np.empty(dab.CARRIERS, dtype=complex)
            increment[self.slot_of_position] = dab.qpsk_map(self.bits(frame, symbol))
            values = self.carriers(frame, symbol - 1) * increment
        self.carrier_cache[key] = values
        return values

    def periodic(self, values, position):
        """Symbol at evenly spaced times that share one fractional part, by inverse transform."""
        whole = np.round(position).astype(int)
        fraction = position[0] - whole[0]
        spectrum = np.zeros(dab.FFT_POINTS, dtype=complex)
        shift = np.exp(2j * np.pi * dab.CARRIER_INDEX * fraction / dab.FFT_POINTS)
        spectrum[dab.carrier_bin(dab.CARRIER_INDEX)] = values * shift
        symbol = np.fft.ifft(spectrum) * dab.FFT_POINTS
        return symbol[whole % dab.FFT_POINTS]

    def baseband(self, times):
        times = np.asarray(times, dtype=float)
        output = np.zeros(times.shape, dtype=complex)
        frame = np.floor(times / dab.FRAME_SAMPLES).astype(int)
        offset = times - frame * dab.FRAME_SAMPLES
        symbol = np.where(
            offset < dab.NULL_SAMPLES,
            0,
            1 + np.floor((offset - dab.NULL_SAMPLES) / dab.SYMBOL_SAMPLES).astype(int),
        )

        # Sum the carriers of each symbol at its own times
        for key in sorted(set(zip(frame.tolist(), symbol.tolist()))):
            if key[1] == 0:
                continue
            selected = np.flatnonzero((frame == key[0]) & (symbol == key[1]))
            position = offset[selected] - dab.useful_start(key[1])
            values = self.carriers(*key) * CARRIER_AMPLITUDE
            if np.ptp(position - np.round(position)) < 1e-9 and np.all(np.diff(position) > 0):
                output[selected] = self.periodic(values, position)
                continue
            for first in range(0, len(selected), CHUNK):
                part = slice(first, first + CHUNK)
                phase = np.outer(position[part], dab.CARRIER_INDEX) * (2 * np.pi / dab.FFT_POINTS)
                output[selected[part]] = np.exp(1j * phase) @ values
        return output
