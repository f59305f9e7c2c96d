# Floating-point reference receiver
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

from model import casefiles, dab

N = dab.FFT_POINTS

# Null detector
NULL_WINDOW = 256
NULL_THRESHOLD = 64 / 256
LEVEL_SAMPLES = 1024
NULL_MINIMUM = 1024

# Cyclic-prefix search around the null detector's estimate
PREFIX_SPAN = 128

# Integer offset search and lock test
OFFSET_SPAN = 16
LOCK_QUALITY = 0.5


@dataclass
class Acquisition:
    """What a stream found on its phase-reference symbol."""

    null_end: int
    prefix_start: int
    fraction: float
    integer_offset: int
    quality: float
    window: int
    timing: float

    @property
    def frequency(self):
        return self.integer_offset + self.fraction


@dataclass
class StreamTrack:
    acquisition: Acquisition
    windows: dict = field(default_factory=dict)
    timings: dict = field(default_factory=dict)
    slips: dict = field(default_factory=dict)
    products: dict = field(default_factory=dict)


@dataclass
class TunerResult:
    streams: list
    combined: bool
    bits: dict
    margins: dict


def sliding_sum(values, length):
    total = np.concatenate([[0.0], np.cumsum(values)])
    return total[length:] - total[:-length]


def detect_null(samples, start=0):
    """Line at which the first null after start ends, or None.

    The running level follows the 256-sample sum of |I|+|Q| and holds
    while the sum is below the threshold, so that the null itself does
    not pull the level down.
    """
    part = samples[start:]
    if len(part) < NULL_WINDOW:
        return None
    sums = sliding_sum(np.abs(part.real) + np.abs(part.imag), NULL_WINDOW)
    level = sums[0]
    below = None
    for index, value in enumerate(sums):
        if value < NULL_THRESHOLD * level:
            if below is None:
                below = index
            continue
        if below is not None and index - below >= NULL_MINIMUM:
            return start + index + NULL_WINDOW - 1
        below = None
        level += (value - level) / LEVEL_SAMPLES
    return None


def prefix_estimate(samples, centre):
    """Maximum-likelihood guard start and fractional frequency offset."""
    first = max(centre - PREFIX_SPAN, 0)
    last = min(centre + PREFIX_SPAN, len(samples) - dab.SYMBOL_SAMPLES)
    if last < first:
        return None
    span = samples[first : last + dab.SYMBOL_SAMPLES]
    product = span[:-N] * np.conj(span[N:])
    energy = 0.5 * (np.abs(span[:-N]) ** 2 + np.abs(span[N:]) ** 2)
    correlation = sliding_sum(product, dab.GUARD_SAMPLES)
    metric = np.abs(correlation) - sliding_sum(energy, dab.GUARD_SAMPLES)
    best = int(np.argmax(metric))
    fraction = -np.angle(correlation[best]) / (2 * np.pi)
    return first + best, fraction


def derotate(samples, start, frequency):
    lines = np.arange(start, start + N)
    return samples[start : start + N] * np.exp(-2j * np.pi * frequency * lines / N)


def carriers_at(samples, window, frequency, timing=0.0):
    """Carriers of the transform window, corrected for the timing's phase slope."""
    spectrum = np.fft.fft(derotate(samples, window, frequency))
    values = spectrum[dab.carrier_bin(dab.CARRIER_INDEX)]
    return values * np.exp(2j * np.pi * dab.CARRIER_INDEX * timing / N)


def adjacent_pairs():
    """Slots of carrier pairs (k - 1, k) that are both used."""
    slots = np.arange(1, dab.CARRIERS)
    return slots[slots != dab.HALF_CARRIERS]


def integer_offset(spectrum, reference):
    """Differential correlation against the reference over plus or minus 16 carriers."""
    pairs = adjacent_pairs()
    expected = reference[pairs] * np.conj(reference[pairs - 1])
    best = (0.0, 0, 0.0)
    for shift in range(-OFFSET_SPAN, OFFSET_SPAN + 1):
        values = spectrum[dab.carrier_bin(dab.CARRIER_INDEX + shift)]
        differential = values[pairs] * np.conj(values[pairs - 1])
        score = np.abs(np.sum(differential * np.conj(expected)))
        if score > best[0]:
            quality = score / np.sum(np.abs(differential))
            best = (score, shift, quality)
    return best[1], best[2]


def phase_line(values):
    """Weighted least-squares fit of the phases of values to a + b * k.

    The phases are taken about their mean direction, so that a slope of
    up to about pi across the band does not wrap.
    """
    centre = np.angle(np.sum(values))
    phase = np.angle(values * np.exp(-1j * centre))
    weight = np.abs(values)
    k = dab.CARRIER_INDEX
    design = np.stack([weight, weight * k], axis=1)
    intercept, slope = np.linalg.lstsq(design, weight * phase, rcond=None)[0]
    return centre + intercept, slope


def fine_timing(values, reference):
    """Timing in samples, positive when the window starts early, from the impulse response."""
    response = np.zeros(N, dtype=complex)
    response[dab.carrier_bin(dab.CARRIER_INDEX)] = values * np.conj(reference)
    impulse = np.fft.ifft(response)
    peak = int(np.argmax(np.abs(impulse)))
    if peak >= N // 2:
        peak -= N

    # Refine by the residual phase slope
    residual = values * np.conj(reference) * np.exp(2j * np.pi * dab.CARRIER_INDEX * peak / N)
    return peak - phase_line(residual)[1] * N / (2 * np.pi)


def acquire(samples, start=0):
    reference = dab.reference_symbol()
    null_end = detect_null(samples, start)
    if null_end is None:
        return None
    estimate = prefix_estimate(samples, null_end - int(NULL_THRESHOLD * NULL_WINDOW))
    if estimate is None:
        return None
    prefix_start, fraction = estimate
    window = prefix_start + dab.GUARD_SAMPLES
    if window + N > len(samples):
        return None

    # Integer offset on the fractionally corrected spectrum
    spectrum = np.fft.fft(derotate(samples, window, fraction))
    offset, quality = integer_offset(spectrum, reference)
    if quality < LOCK_QUALITY:
        return None

    # Fine timing, with the window moved to the nearest sample
    frequency = offset + fraction
    timing = fine_timing(carriers_at(samples, window, frequency), reference)
    step = int(np.round(timing))
    return Acquisition(
        null_end=null_end,
        prefix_start=prefix_start,
        fraction=fraction,
        integer_offset=offset,
        quality=quality,
        window=window + step,
        timing=timing - step,
    )


def qpsk_decide(values):
    return (np.sign(values.real) + 1j * np.sign(values.imag)) / np.sqrt(2)


def residual_timing(products, passes=2):
    """Timing change in samples between the two symbols of DQPSK products, and their common phase.

    A first common phase comes from the fourth power of the products,
    which removes the modulation. The decisions then give the phase error
    of each carrier, to which a line is fitted, twice.
    """
    phase = np.angle(-np.sum(products**4)) / 4
    change = 0.0
    for _ in range(passes):
        corrected = products * np.exp(1j * (2 * np.pi * dab.CARRIER_INDEX * change / N - phase))
        error = corrected * np.conj(qpsk_decide(corrected))
        intercept, slope = phase_line(error)
        phase += intercept
        change -= slope * N / (2 * np.pi)
    return change, phase


def track(samples, acquisition, follow_drift=True):
    """Follow timing drift over the data symbols, slipping the window by whole samples.

    The timing of each symbol is predicted from the last change and
    corrected by the residual phase slope of its DQPSK products. When the
    prediction passes half a sample the window moves by one sample and the
    slope steps back by one sample, so that the products keep their phase.
    Without follow_drift the timing stays as the phase-reference symbol
    found it, and only the common phase of the products is corrected.
    """
    result = StreamTrack(acquisition=acquisition)
    window = acquisition.window
    timing = acquisition.timing
    drift = 0.0
    frequency = acquisition.frequency
    previous = carriers_at(samples, window, frequency, timing)
    result.windows[dab.PHASE_REFERENCE_SYMBOL] = window
    result.timings[dab.PHASE_REFERENCE_SYMBOL] = timing

    for symbol in range(dab.FIRST_DATA_SYMBOL, dab.SYMBOLS_PER_FRAME + 1):
        window += dab.SYMBOL_SAMPLES
        predicted = timing + drift
        slip = int(np.round(predicted))
        window += slip
        predicted -= slip
        if window + N > len(samples):
            break

        carriers = carriers_at(samples, window, frequency, predicted)
        passes = 2 if follow_drift else 0
        change, phase = residual_timing(carriers * np.conj(previous), passes)
        carriers = carriers * np.exp(2j * np.pi * dab.CARRIER_INDEX * change / N)
        products = carriers * np.conj(previous) * np.exp(-1j * phase)

        drift = predicted + change - timing + slip
        timing = predicted + change
        previous = carriers
        result.windows[symbol] = window
        result.timings[symbol] = timing
        result.slips[symbol] = slip
        result.products[symbol] = products
    return result


def decision_margin(values):
    """Smallest angle in degrees between a value and the nearest decision boundary."""
    error = np.angle(values * np.conj(qpsk_decide(values)))
    return float(np.degrees(np.pi / 4 - np.max(np.abs(error))))


def acquire_last(samples):
    """Acquisition on the last phase-reference symbol that the samples hold."""
    found = acquire(samples)
    while found is not None:
        later = acquire(samples, found.window + (dab.SYMBOLS_PER_FRAME - 2) * dab.SYMBOL_SAMPLES)
        if later is None:
            break
        found = later
    return found


def receive_tuner(streams, follow_drift=True):
    """Acquire and demodulate the two antennas of one tuner, in the last frame that starts in the samples."""
    tracks = []
    for samples in streams:
        acquisition = acquire_last(samples)
        if acquisition is None:
            tracks.append(None)
        else:
            tracks.append(track(samples, acquisition, follow_drift))
    locked = [entry for entry in tracks if entry is not None]
    bits = {}
    margins = {}
    if locked:
        symbols = set(locked[0].products)
        for entry in locked[1:]:
            symbols &= set(entry.products)
        position_slot = dab.carrier_slot(dab.interleaver())
        for symbol in sorted(symbols):
            total = sum(entry.products[symbol] for entry in locked)
            bits[symbol] = dab.qpsk_bits(total[position_slot])
            margins[symbol] = decision_margin(total)
    return TunerResult(streams=tracks, combined=len(locked) == 2, bits=bits, margins=margins)


def receive(samples, follow_drift=True):
    """Both tuners of a four-stream sample array (lines x 4, complex)."""
    results = []
    for tuner in range(2):
        streams = [samples[:, 2 * tuner], samples[:, 2 * tuner + 1]]
        results.append(receive_tuner(streams, follow_drift))
    return results


def check_case(folder, report=print, follow_drift=True):
    """Bit errors of the float receiver against a case's expected bits.

    Returns a list per tuner of (symbol, errors) pairs and the tuner results.
    A tuner whose expected symbols were not demodulated counts every bit
    of them as wrong.
    """
    case = casefiles.read_case(folder)
    results = receive(case.samples, follow_drift)
    errors = []
    for tuner, result in enumerate(results):
        expected = case.expected[tuner]
        counts = []
        for index, bits in enumerate(expected):
            symbol = case.first_symbol + index
            if symbol in result.bits:
                count = int(np.sum(result.bits[symbol] != bits))
            else:
                count = bits.size
            counts.append((symbol, count))
        errors.append(counts)
        for stream, entry in enumerate(result.streams):
            name = f"stream {2 * tuner + stream}"
            if entry is None:
                report(f"{name}: not acquired")
                continue
            found = entry.acquisition
            slips = {symbol: slip for symbol, slip in entry.slips.items() if slip}
            report(
                f"{name}: null end {found.null_end}, window {found.window}, "
                f"frequency {found.frequency:+.4f}, timing {found.timing:+.3f}, "
                f"quality {found.quality:.3f}, slips {slips}"
            )
        combined = "combined" if result.combined else "one antenna"
        margins = ", ".join(f"{value:.1f}" for value in result.margins.values())
        report(f"tuner {tuner} ({combined}): errors {counts}, margin {margins} degrees")
    return errors, results


def main():
    parser = argparse.ArgumentParser(description="Decode test cases with the float receiver.")
    parser.add_argument("folders", nargs="+", help="case folders")
    parser.add_argument(
        "--hold-timing", action="store_true", help="keep the phase-reference timing, follow no drift"
    )
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.folders:
        print(f"{folder}:")
        errors, _ = check_case(folder, follow_drift=not arguments.hold_timing)
        failed |= any(count for counts in errors for _, count in counts)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
