# Cases of the signal_loss, signal_silence and signal_return runs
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
PARAM_NULL_END_LINE = 12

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


# Each run's case: whether the lost signal leaves its noise at the level it had, the symbols of frames 0 and
# RETURN_FRAME whose guards start the loss and the return, and how much later the signal returns. The silent cases'
# loss runs from the end of the useful part of symbol 70: in signal_silence to that of symbol 4, where the stream has
# searched for a null for about 6,700 samples, and in signal_return to that of symbol 6, two symbols later, with the
# signal's old timing.
CASES = {
    "signal_loss": {"silent": False, "loss_symbol": LOSS_SYMBOL, "return_symbol": RETURN_SYMBOL},
    "signal_silence": {"silent": True, "loss_symbol": LOSS_SYMBOL + 1, "return_symbol": RETURN_SYMBOL + 1},
    "signal_return": {"silent": True, "loss_symbol": LOSS_SYMBOL + 1, "return_symbol": RETURN_SYMBOL + 3, "move_lines": 0},
}


def build(lead=LEAD_LINES, silent=False, loss_symbol=LOSS_SYMBOL, return_symbol=RETURN_SYMBOL, move_lines=MOVE_LINES):
    """Samples, params and expected bits of a long run's case.

    Both tuners are those of the traffic case. Stream 2 loses its signal from
    the guard of loss_symbol of frame 0 to the guard of return_symbol of frame
    3, and then receives it again move_lines later than before. While the signal is
    lost, the stream delivers noise alone: at the power of its signal, as from
    a front end that keeps its output level, or, when silent, the noise that it
    had before, SNR_DB below the signal, as from an antenna that has lost the
    transmitter. The case runs on to TRACKING_FRAMES frames after the return,
    and it gives the line at which the first null after the return ends. The
    first two data symbols of frame 0 are expected from both tuners.
    """
    tuners = workload_tuners(lead)
    lost_tuner = tuners[LOST_STREAM // 2]
    antenna = lost_tuner.antennas[LOST_STREAM % 2]
    loss_line = lost_tuner.line_of(dab.symbol_start(loss_symbol))
    return_line = lost_tuner.line_of(RETURN_FRAME * dab.FRAME_SAMPLES + dab.symbol_start(return_symbol))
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
    if silent:
        noise = noise * 10 ** (-SNR_DB / 20)
    moved = replace(lost_tuner, start=lost_tuner.start - move_lines, antennas=[antenna])
    returned = receive(transmitter, moved, lines, SNR_DB, generator)[0]
    null_end_line = moved.line_of((RETURN_FRAME + 1) * dab.FRAME_SAMPLES + dab.symbol_start(1))
    line = np.arange(lines)
    streams[LOST_STREAM] = np.where(
        line < loss_line, streams[LOST_STREAM], np.where(line < return_line, noise, returned)
    )

    params = [0] * (PARAM_NULL_END_LINE + 1)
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
    params[PARAM_MOVE_LINES] = move_lines
    params[PARAM_NULL_END_LINE] = null_end_line
    return np.stack(streams, axis=1), params, expected


def main():
    parser = argparse.ArgumentParser(description="Write the long runs' cases, which are never committed.")
    parser.add_argument("--out", type=Path, required=True, help="folder of the case folders")
    parser.add_argument("--case", choices=sorted(CASES), required=True, help="case to write")
    arguments = parser.parse_args()

    name = arguments.case
    samples, params, expected = build(**CASES[name])
    folder = arguments.out / name
    casefiles.write_case(folder, samples, params, expected, tables.twiddle_words(), tables.deint_words())
    peak = int(np.max(np.abs(np.concatenate([samples.real, samples.imag]))))
    print(
        f"{name}: {params[casefiles.PARAM_LINES]} lines in {folder}, stream {LOST_STREAM} lost from line "
        f"{params[PARAM_LOSS_LINE]} to {params[PARAM_RETURN_LINE]}, back {params[PARAM_MOVE_LINES]} lines later, first null after "
        f"the return ending at line {params[PARAM_NULL_END_LINE]}, peak sample {peak}"
    )


if __name__ == "__main__":
    main()
