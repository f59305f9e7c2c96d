# Case of the signal_loss run
import argparse
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import casefiles, dab, tables
from model.cases import FIRST_SYMBOL, LEAD_LINES, TAIL_LINES, last_useful_line, workload_tuners
from model.channel import Antenna, receive
from model.transmitter import Transmitter

# Lines of params.hex after the common ones
PARAM_LOSS_LINE = 9
PARAM_RETURN_LINE = 10
PARAM_MOVE_LINES = 11

LOST_STREAM = 2
LOSS_SYMBOL = 70
RETURN_FRAME = 3
RETURN_SYMBOL = 4

# The signal comes back later than before by more than the guard and by less
# than the half symbol that the two antennas of a tuner may lie apart.
MOVE_LINES = 640

# Frames that a stream may take to track again after its signal returns
TRACKING_FRAMES = 3

SNR_DB = 30.0
NOISE_SEED = 9
EXPECTED_SYMBOLS = 2


def build(lead=LEAD_LINES):
    """Samples, params and expected bits of the signal_loss case.

    Both tuners are those of the traffic case. Stream 2 delivers noise alone,
    at the power of its signal, from the guard of symbol 70 of frame 0 to the
    guard of symbol 4 of frame 3, and then its signal again MOVE_LINES later
    than before. The case runs on to TRACKING_FRAMES frames after the return.
    The first two data symbols of frame 0 are expected from both tuners.
    """
    tuners = workload_tuners(lead)
    lost_tuner = tuners[LOST_STREAM // 2]
    antenna = lost_tuner.antennas[LOST_STREAM % 2]
    loss_line = lost_tuner.line_of(dab.symbol_start(LOSS_SYMBOL))
    return_line = lost_tuner.line_of(RETURN_FRAME * dab.FRAME_SAMPLES + dab.symbol_start(RETURN_SYMBOL))
    lines = return_line + TRACKING_FRAMES * dab.FRAME_SAMPLES + TAIL_LINES
    generator = np.random.default_rng(NOISE_SEED)

    # Build every stream as the traffic case does
    streams = []
    expected = []
    for tuner in tuners:
        transmitter = Transmitter(tuner.seed)
        streams.extend(receive(transmitter, tuner, lines, SNR_DB, generator))
        expected.append([transmitter.bits(0, FIRST_SYMBOL + n) for n in range(EXPECTED_SYMBOLS)])

    # Replace the lost stream by noise and then by its moved signal
    transmitter = Transmitter(lost_tuner.seed)
    absent = replace(lost_tuner, antennas=[Antenna(antenna.gain, antenna.phase, present=False)])
    noise = receive(transmitter, absent, lines, SNR_DB, generator)[0]
    moved = replace(lost_tuner, start=lost_tuner.start - MOVE_LINES, antennas=[antenna])
    returned = receive(transmitter, moved, lines, SNR_DB, generator)[0]
    line = np.arange(lines)
    streams[LOST_STREAM] = np.where(
        line < loss_line, streams[LOST_STREAM], np.where(line < return_line, noise, returned)
    )

    params = [0] * (PARAM_MOVE_LINES + 1)
    params[casefiles.PARAM_LINES] = lines
    params[casefiles.PARAM_SYMBOLS] = EXPECTED_SYMBOLS
    params[casefiles.PARAM_FIRST_SYMBOL] = FIRST_SYMBOL
    params[casefiles.PARAM_EXACT] = 0
    params[casefiles.PARAM_STREAM_MASK] = 0xF
    params[casefiles.PARAM_COMBINED] = 0b11
    params[casefiles.PARAM_MAX_ERRORS] = 0
    params[casefiles.PARAM_USEFUL_END] = last_useful_line(tuners[0], FIRST_SYMBOL)
    params[casefiles.PARAM_TUNER_MASK] = 0b11
    params[PARAM_LOSS_LINE] = loss_line
    params[PARAM_RETURN_LINE] = return_line
    params[PARAM_MOVE_LINES] = MOVE_LINES
    return np.stack(streams, axis=1), params, expected


def main():
    parser = argparse.ArgumentParser(description="Write the signal_loss case, which is never committed.")
    parser.add_argument("--out", type=Path, required=True, help="folder of the case folder")
    arguments = parser.parse_args()

    samples, params, expected = build()
    folder = arguments.out / "signal_loss"
    casefiles.write_case(folder, samples, params, expected, tables.twiddle_words(), tables.deint_words())
    peak = int(np.max(np.abs(np.concatenate([samples.real, samples.imag]))))
    print(
        f"signal_loss: {params[casefiles.PARAM_LINES]} lines in {folder}, stream {LOST_STREAM} lost from line "
        f"{params[PARAM_LOSS_LINE]} to {params[PARAM_RETURN_LINE]}, back {MOVE_LINES} lines later, peak sample {peak}"
    )


if __name__ == "__main__":
    main()
