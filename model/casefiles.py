# Test case files
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import dab

# Lines of params.hex
PARAM_LINES = 0
PARAM_SYMBOLS = 1
PARAM_FIRST_SYMBOL = 2
PARAM_EXACT = 3
PARAM_STREAM_MASK = 4
PARAM_COMBINED = 5
PARAM_MAX_ERRORS = 6
PARAM_USEFUL_END = 7
PARAM_TUNER_MASK = 8
PARAM_COUNT = 9

STREAMS = 4
SAMPLE_LIMIT = 32767
WORDS_PER_SYMBOL = dab.CARRIERS // 8


@dataclass
class Case:
    samples: np.ndarray
    params: list
    expected: list
    twiddle: list
    deint: list

    @property
    def first_symbol(self):
        return self.params[PARAM_FIRST_SYMBOL]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_lines(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, found '{text}'")
            values.append(int(text, 16))
    return values


def pack_samples(samples):
    """128-bit lines {q3,i3,q2,i2,q1,i1,q0,i0} from a lines x 4 integer complex array."""
    real = np.rint(samples.real).astype(np.int64)
    imaginary = np.rint(samples.imag).astype(np.int64)
    peak = max(np.max(np.abs(real)), np.max(np.abs(imaginary)))
    if peak > SAMPLE_LIMIT:
        raise ValueError(f"sample {peak} does not fit 16 bits")
    lines = []
    for row in range(samples.shape[0]):
        value = 0
        for stream in range(STREAMS):
            value |= (int(real[row, stream]) & 0xFFFF) << (32 * stream)
            value |= (int(imaginary[row, stream]) & 0xFFFF) << (32 * stream + 16)
        lines.append(value)
    return lines


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack_samples(lines):
    samples = np.empty((len(lines), STREAMS), dtype=complex)
    for row, value in enumerate(lines):
        for stream in range(STREAMS):
            real = signed16((value >> (32 * stream)) & 0xFFFF)
            imaginary = signed16((value >> (32 * stream + 16)) & 0xFFFF)
            samples[row, stream] = complex(real, imaginary)
    return samples


def pack_expected(bits):
    """192 data words of one symbol; nibbles hold the hard bits, real part above imaginary."""
    words = []
    for word in range(WORDS_PER_SYMBOL):
        value = 0
        for part in range(8):
            position = 8 * word + part
            value |= int(bits[position]) << (8 * part + 4)
            value |= int(bits[position + dab.CARRIERS]) << (8 * part)
        words.append(value)
    return words


def pack_soft(soft_real, soft_imag):
    """192 data words of one symbol as the link carries them, 4-bit two's complement nibbles."""
    words = []
    for word in range(WORDS_PER_SYMBOL):
        value = 0
        for part in range(8):
            position = 8 * word + part
            value |= (int(soft_real[position]) & 0xF) << (8 * part + 4)
            value |= (int(soft_imag[position]) & 0xF) << (8 * part)
        words.append(value)
    return words


def unpack_expected(words):
    if len(words) % WORDS_PER_SYMBOL:
        raise ValueError(f"{len(words)} expected words is not a whole number of symbols")
    symbols = []
    for first in range(0, len(words), WORDS_PER_SYMBOL):
        bits = np.zeros(2 * dab.CARRIERS, dtype=int)
        for word in range(WORDS_PER_SYMBOL):
            value = words[first + word]
            for part in range(8):
                real = (value >> (8 * part + 4)) & 0xF
                imaginary = (value >> (8 * part)) & 0xF
                if real > 1 or imaginary > 1:
                    raise ValueError(f"expected word {first + word} holds {value:016x}")
                bits[8 * word + part] = real
                bits[8 * word + part + dab.CARRIERS] = imaginary
        symbols.append(bits)
    return symbols


def write_case(folder, samples, params, expected, twiddle, deint, exact=None):
    """Write a case; exact holds the data words of each tuner, the header words and the stream registers, if given."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "samples.hex", pack_samples(samples), 32)
    write_lines(folder / "twiddle.hex", twiddle, 8)
    write_lines(folder / "deint.hex", deint, 32)
    for tuner, symbols in enumerate(expected):
        words = [word for bits in symbols for word in pack_expected(bits)]
        write_lines(folder / f"expect{tuner}.hex", words, 16)
    if exact is not None:
        soft, headers, registers = exact
        for tuner, words in enumerate(soft):
            write_lines(folder / f"soft{tuner}.hex", words, 16)
        write_lines(folder / "headers.hex", headers, 16)
        write_lines(folder / "registers.hex", registers, 8)
    write_lines(folder / "params.hex", params, 8)


def write_settings(folder, params, exact, note):
    """Write a case that plays another case's samples: its params, exact values and a README line."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    soft, headers, registers = exact
    for tuner, words in enumerate(soft):
        write_lines(folder / f"soft{tuner}.hex", words, 16)
    write_lines(folder / "headers.hex", headers, 16)
    write_lines(folder / "registers.hex", registers, 8)
    write_lines(folder / "params.hex", params, 8)
    (folder / "README").write_text(note)


def read_case(folder):
    folder = Path(folder)
    params = read_lines(folder / "params.hex", 8)
    if len(params) != PARAM_COUNT:
        raise ValueError(f"{folder}: params.hex has {len(params)} lines, not {PARAM_COUNT}")
    samples = unpack_samples(read_lines(folder / "samples.hex", 32))
    if len(samples) != params[PARAM_LINES]:
        raise ValueError(f"{folder}: {len(samples)} sample lines, params say {params[PARAM_LINES]}")
    expected = []
    for tuner in range(2):
        symbols = unpack_expected(read_lines(folder / f"expect{tuner}.hex", 16))
        if len(symbols) != params[PARAM_SYMBOLS]:
            raise ValueError(f"{folder}: expect{tuner}.hex holds {len(symbols)} symbols")
        expected.append(symbols)
    return Case(
        samples=samples,
        params=params,
        expected=expected,
        twiddle=read_lines(folder / "twiddle.hex", 8),
        deint=read_lines(folder / "deint.hex", 32),
    )
