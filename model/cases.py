# Test case generator
import argparse
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from model import casefiles, chain, dab, demap, tables
from model.channel import Antenna, Tuner, receive
from model.transmitter import Transmitter

CASE_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"

# First data symbol checked in every case
FIRST_SYMBOL = dab.FIRST_DATA_SYMBOL

# Lines kept after the last useful part
TAIL_LINES = 32

# Tuner offset of 60,000 clk_dsp cycles at the testbench's rate
BENCH_CYCLES_PER_LINE = 128
TUNER_DELAY_CYCLES = 60000
TUNER_DELAY_LINES = round(TUNER_DELAY_CYCLES / BENCH_CYCLES_PER_LINE)


# Lag of tuner 1 in the stream_off case
STREAM_OFF_LAG_LINES = 95

# Lines ahead of the earlier tuner's null
# A stream acquires in the first frame only from a symbol grid. Its delay line
# gives the first grid after a warm-up of one symbol and an epoch of 4096
# samples, and the null starts there. The null detector reports the null
# about 200 lines later, which is the margin, since a grid forms from a lead
# of 6,440 lines.
DELAY_LINE_WARM_UP = dab.SYMBOL_SAMPLES
GRID_EPOCH = 4096
LEAD_LINES = DELAY_LINE_WARM_UP + GRID_EPOCH

def start_for(timing, lead, drift_ppm=0.0):
    """Transmitter time of line 0 that puts the phase-reference symbol's useful part at a timing.

    The timing counts lines from the first useful sample of a phase-reference
    symbol whose null starts at the lead, and may be fractional.
    """
    line = lead + dab.useful_start(dab.PHASE_REFERENCE_SYMBOL) + timing
    return dab.useful_start(dab.PHASE_REFERENCE_SYMBOL) - line * (1 + drift_ppm * 1e-6)


@dataclass
class CaseSpec:
    name: str
    tuners: list
    snr_db: float
    noise_seed: int
    expected_tuners: int = 0b11
    combined_tuners: int = 0b11
    max_errors: int = 0
    # Expected data symbols, as many as the testbench's run of the case checks
    symbols: int = 2
    # Transmitter frame whose data symbols are expected
    frame: int = 0
    # Case whose samples, tables and expected bits this one plays again
    source: str = None
    stream_mask: int = 0xF
    # First line that the enabled streams take, after the run has reset the datapath
    start_line: int = 0
    # Soft-bit scale of each expected symbol of each tuner, or None for 0 throughout
    scales: tuple = None


# Antenna gain of the nominal carrier level
# At gain 1 a carrier leaves the transform at about 43 (the amplitude of 13
# times the front end's 2G), 6 dB above the Demapper document's nominal 21,
# where most soft values saturate at 7. At half gain a combined pair gives
# soft values of about 4 to 5, so the exact comparison sees one-step errors.
NOMINAL_GAIN = 0.5


def workload_tuners(lead, level=1.0):
    return [
        Tuner(
            seed=101,
            start=start_for(0.3, lead),
            frequency_offset=0.031,
            antennas=[Antenna(1.0 * level, 0.4), Antenna(0.85 * level, -1.9)],
        ),
        Tuner(
            seed=102,
            start=start_for(0.3, lead),
            frequency_offset=-0.024,
            antennas=[Antenna(0.9 * level, 2.2), Antenna(1.0 * level, 0.9)],
        ),
    ]


def case_specs(lead=LEAD_LINES):
    return [
        CaseSpec(
            name="workload",
            tuners=workload_tuners(lead, NOMINAL_GAIN),
            snr_db=30.0,
            noise_seed=1,
        ),
        # The runs that lose symbols on purpose need a third one that arrives
        # whole after the loss.
        CaseSpec(
            name="traffic",
            tuners=workload_tuners(lead),
            snr_db=30.0,
            noise_seed=7,
            symbols=3,
        ),
        CaseSpec(
            name="acquisition",
            tuners=[
                Tuner(
                    seed=201,
                    start=start_for(-0.4, lead),
                    frequency_offset=0.018,
                    antennas=[Antenna(0.95, -0.7), Antenna(1.0, 1.3)],
                ),
                Tuner(
                    seed=202,
                    start=start_for(1.4, lead),
                    frequency_offset=3.27,
                    antennas=[Antenna(1.0, 0.2), Antenna(0.8, -2.6)],
                ),
            ],
            snr_db=30.0,
            noise_seed=2,
            expected_tuners=0b01,
            combined_tuners=0b01,
            symbols=1,
        ),
        # The acquisition case's tuners with tuner 1 95 lines later, so that
        # its phase-reference transforms are requested while tuner 0's first
        # one runs. The stream_off run disables stream 3 while its request
        # still waits in the loop controller.
        CaseSpec(
            name="stream_off",
            tuners=[
                Tuner(
                    seed=201,
                    start=start_for(-0.4, lead),
                    frequency_offset=0.018,
                    antennas=[Antenna(0.95, -0.7), Antenna(1.0, 1.3)],
                ),
                Tuner(
                    seed=202,
                    start=start_for(-0.4 + STREAM_OFF_LAG_LINES, lead),
                    frequency_offset=3.27,
                    antennas=[Antenna(1.0, 0.2), Antenna(0.8, -2.6)],
                ),
            ],
            snr_db=30.0,
            noise_seed=2,
            expected_tuners=0b01,
            combined_tuners=0b01,
        ),
        CaseSpec(
            name="antenna_absent",
            tuners=[
                Tuner(
                    seed=301,
                    start=start_for(0.7, lead),
                    frequency_offset=-0.015,
                    antennas=[Antenna(1.0, 1.1), Antenna(1.0, 0.0, present=False)],
                ),
                Tuner(
                    seed=302,
                    start=start_for(0.7, lead),
                    frequency_offset=0.022,
                    antennas=[Antenna(0.9, -0.4), Antenna(1.0, 2.8)],
                ),
            ],
            snr_db=30.0,
            noise_seed=3,
            combined_tuners=0b10,
        ),
        CaseSpec(
            name="tuner_offset",
            tuners=[
                Tuner(
                    seed=401,
                    start=start_for(0.4, lead),
                    frequency_offset=0.027,
                    antennas=[Antenna(1.0, -1.2), Antenna(0.9, 0.6)],
                ),
                Tuner(
                    seed=402,
                    start=start_for(0.4 + TUNER_DELAY_LINES, lead),
                    frequency_offset=-0.033,
                    antennas=[Antenna(0.85, 1.7), Antenna(1.0, -0.3)],
                ),
            ],
            snr_db=30.0,
            noise_seed=4,
            symbols=1,
        ),
        # Tuner 0 at half level keeps its soft values below the limit of 7.
        # Stream 2's phase-reference response peaks between two samples, and
        # tuner 1's phases put the imaginary parts of the two on either side
        # of 1280, a boundary of the peak search's byte products.
        CaseSpec(
            name="low_level",
            tuners=[
                Tuner(
                    seed=601,
                    start=start_for(0.5, lead),
                    frequency_offset=-0.021,
                    antennas=[Antenna(0.5, 2.9), Antenna(0.4, -0.5)],
                ),
                Tuner(
                    seed=602,
                    start=start_for(0.5, lead),
                    frequency_offset=0.017,
                    antennas=[Antenna(0.9, -1.597), Antenna(1.0, 0.303)],
                ),
            ],
            snr_db=30.0,
            noise_seed=6,
        ),
        CaseSpec(
            name="drift",
            tuners=[
                Tuner(
                    seed=501,
                    start=start_for(-0.34, lead, 60.0),
                    frequency_offset=0.012,
                    drift_ppm=60.0,
                    antennas=[Antenna(1.0, 0.8), Antenna(0.9, -2.0)],
                ),
                Tuner(
                    seed=502,
                    start=start_for(0.2, lead, -60.0),
                    frequency_offset=-0.009,
                    drift_ppm=-60.0,
                    antennas=[Antenna(0.95, 2.5), Antenna(1.0, -0.1)],
                ),
            ],
            snr_db=30.0,
            noise_seed=5,
        ),
    ]


# Tuner 1 of the frames case finds no signal for a whole frame, so it locks on
# the transmitter's second frame and counts it as its frame 0, while tuner 0
# counts it as frame 1. Tuner 0 drifts, and its phase-reference result in
# tracking sets the drift rate of streams 0 and 1 from an error of about 12
# samples, whose rate step needs bit 9.
FRAMES_DRIFT_PPM = -60.0


def frames_spec(lead=LEAD_LINES):
    return CaseSpec(
        name="frames",
        tuners=[
            Tuner(
                seed=701,
                start=start_for(0.3, lead, FRAMES_DRIFT_PPM),
                frequency_offset=0.019,
                drift_ppm=FRAMES_DRIFT_PPM,
                antennas=[Antenna(1.0, -0.6), Antenna(0.9, 1.4)],
            ),
            Tuner(
                seed=702,
                start=start_for(-0.2, lead),
                frequency_offset=-0.026,
                signal_from=dab.FRAME_SAMPLES,
                antennas=[Antenna(0.95, 2.1), Antenna(1.0, -1.0)],
            ),
        ],
        snr_db=30.0,
        noise_seed=8,
        symbols=3,
        frame=1,
    )


# The soft_scale run plays the low_level samples with stream 3 disabled, so
# tuner 0 sends combined packets near the nominal level and tuner 1 sends
# stream 2 alone, 6 dB above it. The run resets the datapath in the lead and
# enables the streams again before line 64, which leaves the delay line about
# 6,580 lines before the null, enough for a symbol grid. Tuner 0 sends its
# first symbol at the reset scale and its second at +3. Tuner 1 sends at -1,
# where its soft values of about 4 lie inside the limit, and then at -4, which
# still gives values of 1 at that level.
SOFT_SCALE_START_LINE = 64


def soft_scale_spec(lead=LEAD_LINES):
    low_level = next(spec for spec in case_specs(lead) if spec.name == "low_level")
    return replace(
        low_level,
        name="soft_scale",
        source="low_level",
        stream_mask=0b0111,
        combined_tuners=0b01,
        start_line=SOFT_SCALE_START_LINE,
        scales=((0, 3), (-1, -4)),
    )


def last_useful_line(tuner, symbol, frame=0):
    end = frame * dab.FRAME_SAMPLES + dab.useful_start(symbol) + dab.FFT_POINTS
    return tuner.line_of(end) - 1


def build(spec, frame=0):
    """Samples, params and expected bits of one case, expecting symbols of the given frame."""
    last_symbol = FIRST_SYMBOL + spec.symbols - 1
    ends = [last_useful_line(tuner, last_symbol, frame) for tuner in spec.tuners]
    lines = max(ends) + 1 + TAIL_LINES
    generator = np.random.default_rng(spec.noise_seed)
    streams = []
    expected = []
    for tuner in spec.tuners:
        transmitter = Transmitter(tuner.seed)
        streams.extend(receive(transmitter, tuner, lines, spec.snr_db, generator))
        symbols = range(FIRST_SYMBOL, last_symbol + 1)
        expected.append([transmitter.bits(frame, symbol) for symbol in symbols])

    params = [0] * casefiles.PARAM_COUNT
    params[casefiles.PARAM_LINES] = lines
    params[casefiles.PARAM_SYMBOLS] = spec.symbols
    params[casefiles.PARAM_FIRST_SYMBOL] = FIRST_SYMBOL
    params[casefiles.PARAM_EXACT] = 1
    params[casefiles.PARAM_STREAM_MASK] = spec.stream_mask
    params[casefiles.PARAM_COMBINED] = spec.combined_tuners
    params[casefiles.PARAM_MAX_ERRORS] = spec.max_errors
    params[casefiles.PARAM_USEFUL_END] = last_useful_line(spec.tuners[0], FIRST_SYMBOL, frame)
    params[casefiles.PARAM_TUNER_MASK] = spec.expected_tuners
    return np.stack(streams, axis=1), params, expected


def symbol_scales(scales, first):
    """Scale functions of the chain from each tuner's scales of the expected symbols, 0 elsewhere."""
    if scales is None:
        return (0, 0)

    def tuner_scale(values):
        return lambda frame, symbol: values[symbol - first] if 0 <= symbol - first < len(values) else 0

    return tuple(tuner_scale(values) for values in scales)


def exact_values(samples, params, twiddle, deint, report=print, start_line=0, scales=None):
    """Data words of each tuner, the headers of its expected symbols and the stream registers.

    A tuner that the case does not expect gets zeros. The cut flag stays
    clear, because the chain has no link. The registers are STREAM_STATUS,
    STREAM_FREQ and STREAM_TIMING of each stream in turn, as the loops hold
    them once the case has ended.
    """
    count = params[casefiles.PARAM_SYMBOLS]
    first = params[casefiles.PARAM_FIRST_SYMBOL]
    mask = params[casefiles.PARAM_STREAM_MASK]
    enabled = tuple(stream for stream in range(casefiles.STREAMS) if mask >> stream & 1)
    receive_chain = chain.Chain(twiddle, deint, enabled, symbol_scales(scales, first))
    receive_chain.run(np.rint(samples), report, start_line)

    soft = []
    headers = []
    for tuner in range(2):
        if not params[casefiles.PARAM_TUNER_MASK] >> tuner & 1:
            soft.append([0] * (count * casefiles.WORDS_PER_SYMBOL))
            headers.extend([0] * count)
            continue

        # Take the last frame that sent each symbol, as the chain's check does
        sent = receive_chain.soft_bits(tuner)
        words = []
        for symbol in range(first, first + count):
            keys = [key for key in sent if key[1] == symbol]
            if not keys:
                raise ValueError(f"the chain sends no symbol {symbol} on tuner {tuner}")
            frame = keys[-1][0]
            soft_real, soft_imag, combined, slip, antenna, scale = sent[keys[-1]]
            report(
                f"tuner {tuner} frame {frame} symbol {symbol}: combined {combined}, slip {slip}, antenna {antenna}, "
                f"scale {scale}"
            )
            words.extend(casefiles.pack_soft(soft_real, soft_imag))
            headers.append(demap.header(tuner, frame, symbol, int(slip), 0, antenna, int(combined), scale))
        soft.append(words)

    registers = []
    for stream in receive_chain.streams:
        registers.extend(stream.loop.status())
    return soft, headers, registers


def sign_misses(words, bits):
    """Soft values of one symbol's data words that are 0 or of the wrong sign for the bits sent."""
    count = 0
    for word, value in enumerate(words):
        for part in range(8):
            position = 8 * word + part
            for shift, bit in ((8 * part + 4, bits[position]), (8 * part, bits[position + dab.CARRIERS])):
                soft = (value >> shift) & 0xF
                soft = soft - 16 if soft >= 8 else soft
                count += soft >= 0 if bit else soft <= 0
    return count


def allowed_misses(soft, expected):
    """Most sign misses of any expected symbol, with its tuner and symbol number."""
    worst = (0, 0, 0)
    for tuner, symbols in enumerate(expected):
        for number, bits in enumerate(symbols):
            words = soft[tuner][number * casefiles.WORDS_PER_SYMBOL : (number + 1) * casefiles.WORDS_PER_SYMBOL]
            worst = max(worst, (sign_misses(words, bits), tuner, number))
    return worst


def settings_note(spec):
    """README line of a case that plays another case's samples."""
    def listed(items):
        return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"

    streams = listed([str(stream) for stream in range(casefiles.STREAMS) if spec.stream_mask >> stream & 1])
    scales = listed(
        [f"{', '.join(f'{value:+d}' if value else '0' for value in values)} on tuner {tuner}"
         for tuner, values in enumerate(spec.scales)]
    )
    return (
        f"Written by python3 -m model.cases {spec.name}, never by hand. The samples, tables and expected bits are "
        f"those of ../{spec.source}. Streams {streams} take samples from line {spec.start_line}, and the "
        f"expected symbols are sent at soft-bit scales {scales}.\n"
    )


def generate(spec, out, frame=0, report=print):
    """Build a case, run the chain on it and write every file."""
    samples, params, expected = build(spec, frame)
    twiddle = tables.twiddle_words()
    deint = tables.deint_words()
    exact = exact_values(
        samples, params, twiddle, deint, lambda text: report(f"{spec.name}: {text}"), spec.start_line, spec.scales
    )

    # Allow the values that a low scale rounds to 0, which the sign check counts as wrong
    if spec.scales is not None:
        misses, tuner, number = allowed_misses(exact[0], expected)
        report(f"{spec.name}: at most {misses} soft values at 0 or of the wrong sign, tuner {tuner} symbol {number}")
        params[casefiles.PARAM_MAX_ERRORS] = max(params[casefiles.PARAM_MAX_ERRORS], misses)

    if spec.source is None:
        casefiles.write_case(out / spec.name, samples, params, expected, twiddle, deint, exact)
    else:
        casefiles.write_settings(out / spec.name, params, exact, settings_note(spec))
    return samples, params


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASE_FOLDER, help="folder of the case folders")
    parser.add_argument(
        "--frame", type=int, help="frame whose data symbols are expected (default: the case's own)"
    )
    parser.add_argument(
        "--lead",
        type=int,
        default=LEAD_LINES,
        help=f"lines ahead of the earlier tuner's null (default {LEAD_LINES})",
    )
    parser.add_argument(
        "--gain",
        type=float,
        default=1.0,
        help="multiply every antenna's gain, for trial cases written with --out (default 1)",
    )
    parser.add_argument(
        "--scales",
        nargs=2,
        type=int,
        metavar=("K0", "K1"),
        help="soft-bit scale of every expected symbol of tuner 0 and tuner 1, for trial cases written with --out",
    )
    arguments = parser.parse_args()

    specs = case_specs(arguments.lead) + [frames_spec(arguments.lead), soft_scale_spec(arguments.lead)]
    for spec in specs:
        for tuner in spec.tuners:
            for antenna in tuner.antennas:
                antenna.gain *= arguments.gain
        if arguments.scales is not None:
            spec.scales = tuple((scale,) * spec.symbols for scale in arguments.scales)
    known = {spec.name for spec in specs}
    unknown = set(arguments.names) - known
    if unknown:
        parser.error(f"unknown cases: {', '.join(sorted(unknown))}")

    # Write the frames case only by name, because it takes minutes
    for spec in specs:
        if spec.name == "frames" and "frames" not in arguments.names:
            continue
        if arguments.names and spec.name not in arguments.names:
            continue
        frame = spec.frame if arguments.frame is None else arguments.frame
        samples, params = generate(spec, arguments.out, frame)
        peak = int(np.max(np.abs(np.concatenate([samples.real, samples.imag]))))
        print(f"{spec.name}: {params[0]} lines, peak sample {peak}")


if __name__ == "__main__":
    main()
