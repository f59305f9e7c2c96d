# Tuner and antenna channels
from dataclasses import dataclass, field

import numpy as np

from model import dab
from model.transmitter import CARRIER_AMPLITUDE


@dataclass
class Antenna:
    gain: float = 1.0
    phase: float = 0.0
    present: bool = True


@dataclass
class Tuner:
    """One tuner: a transmitter seen through two antennas.

    Line n of the output is taken at transmitter time
    start + n * (1 + drift_ppm * 1e-6). The frequency offset counts
    carrier spacings (1 kHz) and applies to the receiver's own sample
    index, as an offset of the tuner's oscillator would. Lines before
    signal_from carry noise alone, as from a tuner that has not yet found
    the ensemble.
    """

    seed: int
    start: float
    frequency_offset: float = 0.0
    drift_ppm: float = 0.0
    signal_from: int = 0
    antennas: list = field(default_factory=lambda: [Antenna(), Antenna()])

    def sample_times(self, lines):
        return self.start + np.arange(lines) * (1 + self.drift_ppm * 1e-6)

    def line_of(self, time):
        """First line taken at or after a transmitter time."""
        return int(np.ceil((time - self.start) / (1 + self.drift_ppm * 1e-6)))


def signal_power():
    """Mean complex power of the transmitter outside the null symbol."""
    return CARRIER_AMPLITUDE**2 * dab.CARRIERS


def receive(transmitter, tuner, lines, snr_db, generator):
    """Complex samples of the tuner's two antennas, before quantization.

    The noise of each antenna is set from the SNR and that antenna's own
    signal power over the whole 2.048 MHz band. An absent antenna, and every
    antenna before the tuner's signal starts, delivers noise alone, at the
    power that a present one with the same gain would deliver as signal, as
    a tuner's gain control would leave it.
    """
    baseband = np.zeros(lines, dtype=complex)
    baseband[tuner.signal_from :] = transmitter.baseband(tuner.sample_times(lines)[tuner.signal_from :])
    rotation = np.exp(2j * np.pi * tuner.frequency_offset * np.arange(lines) / dab.FFT_POINTS)
    baseband = baseband * rotation

    streams = []
    for antenna in tuner.antennas:
        power = signal_power() * antenna.gain**2
        if antenna.present:
            signal = baseband * antenna.gain * np.exp(1j * antenna.phase)
            noise_power = power / 10 ** (snr_db / 10)
        else:
            signal = np.zeros(lines, dtype=complex)
            noise_power = power
        noise = generator.normal(size=(2, lines)) * np.sqrt(noise_power / 2)
        if antenna.present and tuner.signal_from > 0:
            noise[:, : tuner.signal_from] *= np.sqrt(power / noise_power)
        streams.append(signal + noise[0] + 1j * noise[1])
    return streams
