#!/usr/bin/env python3
"""Write the demapper and phase-reference unit test cases from the models."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import demap  # noqa: E402
import phaseref  # noqa: E402

AMPLITUDE = 21.0

# Last word of counts.hex, by which the bench knows that a case was read
CASE_MARK = 0xCA5E0001

# Command codes of the testbench
WAIT = 0x01
TABLE = 0x02
SYMBOL = 0x03
TRACK = 0x04
CTRL = 0x05
DEADLINE = 0x06
LINK_RESET = 0x07
DRAIN = 0x08
CHECK_LINK = 0x09
RESULTS = 0x0A
CHECK_HOLD = 0x0B
TABLE_READS = 0x0C
RESET = 0x0D
PART = 0x0E
REST = 0x0F
LINK_LEVEL = 0x10
CHECK_WAIT = 0x11
ENGINE = 0x12
MARK = 0x13
END = 0x00

# Forward transform, start to last result, at one butterfly a cycle
FORWARD_CYCLES = 12912


def record(op, a=0, b=0, c=0, d=0):
    value = (op & 0xFF) << 120 | (a & 0xFFFFFF) << 96 | (b & 0xFFFFFFFF) << 64
    value |= (c & 0xFFFFFFFF) << 32 | (d & 0xFFFFFFFF)
    return f"{value:032x}"


class Case:
    def __init__(self, seed, snr_db):
        self.rng = np.random.default_rng(seed)
        self.noise = AMPLITUDE * 10 ** (-snr_db / 20) / np.sqrt(2)
        self.bins = demap.output_bins()
        self.carrier_of_ordinal = np.array([demap.bin_to_carrier(int(b)) for b in self.bins])
        self.interleaver = demap.dab_interleaver()
        self.phase_of_carrier = {k: int(self.rng.integers(4)) for k in range(-768, 769) if k}
        phases = [self.phase_of_carrier[int(k)] for k in self.carrier_of_ordinal]
        self.phases = np.array(phases)
        self.entries = demap.deint_table(self.phases, self.interleaver)
        self.commands = []
        self.carriers = []
        self.expect = [[], []]
        self.pi_values = []
        self.inverse = []
        self.results = []
        self.words = 0
        self.stored = {}
        self.parked = {}
        self.transmitted = [None, None]
        self.bits = {}
        self.channel = [self.make_channel() for _ in range(4)]
        self.tracking = 0xF
        self.frames = [0, 0, 0, 0]
        self.symbols = [0, 0, 0, 0]
        self.cut = [1, 1]

    def make_channel(self):
        taps = self.rng.normal(size=3) + 1j * self.rng.normal(size=3)
        taps[0] += 2.0
        delays = np.array([0, 3, 11])
        k = self.carrier_of_ordinal
        response = sum(t * np.exp(-2j * np.pi * k * d / 2048) for t, d in zip(taps, delays))
        return response / np.sqrt(np.mean(np.abs(response) ** 2))

    def command(self, *args):
        self.commands.append(record(*args))

    def receive(self, stream, transmitted, shift=0):
        """Carriers of a stream in output order, with the spectrum moved up by shift."""
        y = np.zeros(demap.CARRIERS, dtype=complex)
        by_carrier = dict(zip(self.carrier_of_ordinal.tolist(), transmitted.tolist()))
        for j, k in enumerate(self.carrier_of_ordinal):
            source = int(k) - shift
            if source in by_carrier:
                y[j] = by_carrier[source]
        y = y * self.channel[stream] * AMPLITUDE
        y += self.noise * (self.rng.normal(size=y.size) + 1j * self.rng.normal(size=y.size))
        re = np.clip(np.round(y.real), -32768, 32767).astype(np.int64)
        im = np.clip(np.round(y.imag), -32768, 32767).astype(np.int64)
        return re, im

    def send(self, stream, frame, symbol, re, im, slip=0, gap=12000):
        offset = len(self.carriers) // demap.CARRIERS
        for value_re, value_im in zip(re, im):
            self.carriers.append(f"{(int(value_im) & 0xFFFF) << 16 | (int(value_re) & 0xFFFF):08x}")
        self.command(SYMBOL, stream, (frame & 0xFFF) << 8 | (symbol & 0x7F) << 1 | slip, offset)
        self.command(WAIT, 0, gap)

    def reference(self, frame, shifts, delays, noise_response=(), gap=3000):
        for tuner in range(2):
            self.transmitted[tuner] = np.array([1j ** self.phase_of_carrier[int(k)] for k in self.carrier_of_ordinal])
        for stream in range(4):
            reference = self.transmitted[stream // 2]
            k = self.carrier_of_ordinal
            delayed = reference * np.exp(-2j * np.pi * k * delays[stream] / 2048)
            re, im = self.receive(stream, delayed, shifts[stream])
            self.stored[stream] = demap.stored(re, im)
            self.send(stream, frame, 1, re, im, gap=gap)
            self.expect_reference(stream, stream in noise_response)

    def expect_reference(self, stream, noise_response=False):
        v_re, v_im = self.stored[stream]
        offset = phaseref.integer_offset(v_re, v_im, self.phases)
        if offset != 0:
            self.results.append((stream, 0, offset & 0x3F, 0))
            return
        x_re, x_im = phaseref.inverse_input(v_re, v_im, self.phases)
        for a, b in zip(x_re, x_im):
            self.pi_values.append(f"{(int(b) & 0xFFFF) << 16 | (int(a) & 0xFFFF):08x}")
        natural = np.zeros(2048, dtype=complex)
        natural[[demap.bitrev11(p) for p in range(2048)]] = x_re + 1j * x_im
        h = np.fft.fft(natural) / 2048
        if noise_response:
            h = 300 * (self.rng.normal(size=2048) + 1j * self.rng.normal(size=2048))
        h_re = np.clip(np.round(h.real), -32768, 32767).astype(np.int64)
        h_im = np.clip(np.round(h.imag), -32768, 32767).astype(np.int64)
        for a, b in zip(h_re, h_im):
            self.inverse.append(f"{(int(b) & 0xFFFF) << 16 | (int(a) & 0xFFFF):08x}")
        timing, clear, _ = phaseref.peak(h_re, h_im)
        self.results.append((stream, int(clear), 0, timing & 0xFFF))

    def data_symbol(self, tuner):
        """Next transmitted symbol of a tuner and its bits by output position."""
        bits_re = self.rng.integers(2, size=demap.CARRIERS)
        bits_im = self.rng.integers(2, size=demap.CARRIERS)
        symbols = ((1 - 2 * bits_re) + 1j * (1 - 2 * bits_im)) / np.sqrt(2)
        position_of_carrier = {int(k): n for n, k in enumerate(self.interleaver)}
        q = np.array([symbols[position_of_carrier[int(k)]] for k in self.carrier_of_ordinal])
        self.transmitted[tuner] = self.transmitted[tuner] * q
        return bits_re, bits_im

    def stream_data(self, stream, frame, symbol, slip=0, park=True, gap=12000):
        re, im = self.receive(stream, self.transmitted[stream // 2])
        v_re, v_im = self.stored[stream]
        new_re, new_im, parked = demap.demap_symbol(re, im, v_re, v_im, self.entries)
        self.stored[stream] = (new_re, new_im)
        if park:
            self.parked[stream] = parked
        self.send(stream, frame, symbol, re, im, slip, gap)

    def packet(self, tuner, frame, symbol, first, second=None, slip=0, may_cut=False):
        parked_second = None if second is None else self.parked[second]
        words = demap.packet(tuner, frame, symbol, slip, self.cut[tuner], first & 1, self.parked[first], parked_second)
        self.cut[tuner] = 0
        flag = 2 if may_cut else 0
        self.expect[tuner].append(f"{(flag | 1) << 64 | words[0]:020x}")
        for word in words[1:]:
            self.expect[tuner].append(f"{word:020x}")
        if not may_cut:
            self.words += len(words)
        return words

    def check_bits(self, words, bits):
        soft_re = []
        soft_im = []
        for word in words[1:]:
            for slot in range(8):
                value = (word >> (8 * slot)) & 0xFF
                soft_re.append(((value >> 4) ^ 8) - 8)
                soft_im.append((value & 0xF ^ 8) - 8)
        hard_re, hard_im = demap.dqpsk_bits(soft_re, soft_im)
        known_re = np.array(soft_re) != 0
        known_im = np.array(soft_im) != 0
        errors = int(np.sum((hard_re != bits[0]) & known_re) + np.sum((hard_im != bits[1]) & known_im))
        return errors

    def track(self):
        symbols = 0
        for stream in range(4):
            symbols |= (self.symbols[stream] & 0x7F) << (7 * stream)
        frames_low = self.frames[0] | self.frames[1] << 12
        frames_high = self.frames[2] | self.frames[3] << 12
        self.command(TRACK, self.tracking, symbols, frames_low, frames_high)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.command(END)
        tables = [f"{w:032x}" for w in demap.deint_words(self.entries)]
        files = {
            "commands.hex": self.commands,
            "carriers.hex": self.carriers,
            "table.hex": tables,
            "expect0.hex": self.expect[0],
            "expect1.hex": self.expect[1],
            "pi.hex": self.pi_values or ["0"],
            "inverse.hex": self.inverse or ["0"],
            "results.hex": [f"{s:01x}{ok:01x}{off:02x}{t:03x}" for s, ok, off, t in self.results] or ["0"],
        }
        for name, lines in files.items():
            (folder / name).write_text("\n".join(lines) + "\n")
        counts = [len(self.expect[0]), len(self.expect[1]), len(self.results), CASE_MARK]
        (folder / "counts.hex").write_text("".join(f"{n:08x}\n" for n in counts))


def pairing_case(seed):
    """Combining, one-antenna packets, lost partners, deadlines and link resets."""
    case = Case(seed, snr_db=18)
    frame = 5
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols, offsets 0, +3, -5 and 0")
    case.reference(frame, shifts=[0, 3, -5, 0], delays=[37, 5, 0, -12])
    case.command(RESULTS, 0, 4)

    print("symbol 2, streams in order, both pairs combined")
    bits = [case.data_symbol(0), case.data_symbol(1)]
    case.symbols = [2] * 4
    case.track()
    for stream in range(4):
        case.stream_data(stream, frame, 2)
    case.packet(0, frame, 2, 0, 1)
    case.packet(1, frame, 2, 2, 3)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)

    print("symbol 3, tuners interleaved, a slip on stream 2, table reads alongside")
    bits = [case.data_symbol(0), case.data_symbol(1)]
    case.symbols = [3] * 4
    case.track()
    case.command(TABLE_READS, 0, 1)
    case.stream_data(0, frame, 3)
    case.stream_data(2, frame, 3, slip=1)
    case.stream_data(1, frame, 3)
    case.stream_data(3, frame, 3)
    words0 = case.packet(0, frame, 3, 0, 1)
    words1 = case.packet(1, frame, 3, 2, 3, slip=1)
    case.command(DRAIN, 0, case.words)
    case.command(TABLE_READS, 0, 0)
    errors = case.check_bits(words0, bits[0]) + case.check_bits(words1, bits[1])
    print(f"  model bit errors on symbol 3, zeros left out: {errors}")
    assert errors < 20

    print("symbol 4, combining off: the first stream of each pair sends alone")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [4] * 4
    case.track()
    case.command(CTRL, 0, 0x0F)
    case.stream_data(1, frame, 4)
    case.stream_data(3, frame, 4)
    case.stream_data(0, frame, 4, park=False)
    case.stream_data(2, frame, 4, park=False)
    case.packet(0, frame, 4, 1)
    case.packet(1, frame, 4, 3)
    case.command(DRAIN, 0, case.words)

    print("symbol 5, stream 1 not tracking, and stream 3 leaving tracking while 2 waits")
    case.data_symbol(0)
    case.data_symbol(1)
    case.command(CTRL, 0, 0x1F)
    case.symbols = [5] * 4
    case.tracking = 0xD
    case.track()
    case.stream_data(0, frame, 5)
    case.stream_data(2, frame, 5, gap=4000)
    case.tracking = 0x5
    case.track()
    case.command(WAIT, 0, 4000)
    case.stream_data(1, frame, 5, park=False)
    case.stream_data(3, frame, 5, park=False)
    case.packet(0, frame, 5, 0)
    case.packet(1, frame, 5, 2)
    case.command(DRAIN, 0, case.words)

    print("symbol 6, a deadline on a waiting stream and a link reset in a readout")
    case.data_symbol(0)
    case.data_symbol(1)
    case.tracking = 0xF
    case.symbols = [6] * 4
    case.track()
    case.stream_data(0, frame, 6, gap=3000)
    case.command(CHECK_HOLD, 0, 0x1)
    case.command(DEADLINE, 0x1, 2)
    case.command(WAIT, 0, 100)
    case.command(CHECK_HOLD, 0, 0)
    case.cut[0] = 1
    case.stream_data(1, frame, 6, gap=3000)
    case.tracking = 0xE
    case.track()
    case.command(WAIT, 0, 100)
    case.packet(0, frame, 6, 1)
    case.command(DRAIN, 0, case.words)
    case.tracking = 0xF
    case.track()
    case.stream_data(2, frame, 6)
    case.stream_data(3, frame, 6, gap=1200)
    case.command(LINK_RESET, 0, 40)
    case.packet(1, frame, 6, 2, 3, may_cut=True)
    case.cut[1] = 1
    case.command(WAIT, 0, 5000)
    case.command(CHECK_LINK, 0, 2)

    print("symbol 7, both pairs combined again, cut flagged on tuner 1")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [7] * 4
    case.track()
    for stream in range(4):
        case.stream_data(stream, frame, 7)
    case.packet(0, frame, 7, 0, 1)
    case.packet(1, frame, 7, 2, 3)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 2)
    return case


def rate_case(seed):
    """Full-rate symbols, saturated products, a tuner still busy, and a dropped wait."""
    case = Case(seed, snr_db=20)
    frame = 4094
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols, offsets 0, -16, 16 and 0")
    case.reference(frame, shifts=[0, -16, 16, 0], delays=[-300, 0, 0, 511])
    case.command(RESULTS, 0, 4)

    for symbol in (2, 3, 4):
        print(f"symbol {symbol}, four streams close together, back to back in symbol 2")
        case.data_symbol(0)
        case.data_symbol(1)
        case.symbols = [symbol] * 4
        case.track()
        for stream in range(4):
            case.stream_data(stream, frame, symbol, gap=0 if symbol == 2 and stream < 3 else 3500)
        case.packet(0, frame, symbol, 0, 1)
        case.packet(1, frame, symbol, 2, 3)
        case.command(DRAIN, 0, case.words)

    print("symbol 5, stream 0 120 times louder, so that its carriers, stored carriers and products reach their limits")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [5] * 4
    case.track()
    case.channel[0] = case.channel[0] * 120
    for stream in range(4):
        case.stream_data(stream, frame, 5, gap=3500)
    case.packet(0, frame, 5, 0, 1)
    case.packet(1, frame, 5, 2, 3)
    case.command(DRAIN, 0, case.words)
    case.channel[0] = case.channel[0] / 120

    print("symbol 6 and 7, stream 0 arriving while its tuner still reads out")
    case.data_symbol(0)
    case.symbols = [6] * 4
    case.track()
    case.stream_data(0, frame, 6, gap=100)
    case.stream_data(1, frame, 6, gap=10)
    case.packet(0, frame, 6, 0, 1)
    case.data_symbol(0)
    case.symbols = [7] * 4
    case.track()
    case.stream_data(0, frame, 7, park=False, gap=4000)
    case.cut[0] = 1
    case.command(DRAIN, 0, case.words)
    case.stream_data(1, frame, 7, gap=500)
    case.command(CHECK_HOLD, 0, 0x2)
    case.command(DEADLINE, 0x2, 1)
    case.command(WAIT, 0, 10)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 1)

    print("symbol 8, combined again with the cut flagged")
    case.data_symbol(0)
    case.symbols = [8] * 4
    case.track()
    case.stream_data(0, frame, 8, gap=100)
    case.stream_data(1, frame, 8, gap=100)
    case.packet(0, frame, 8, 0, 1)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)

    print("symbol 76, the last data symbol, and symbol 77, which is only stored")
    for symbol in (76, 77):
        case.data_symbol(0)
        case.symbols = [symbol] * 4
        case.track()
        case.stream_data(0, frame, symbol, park=symbol == 76, gap=100)
        case.stream_data(1, frame, symbol, park=symbol == 76, gap=100)
    case.packet(0, frame, 76, 0, 1)
    case.command(DRAIN, 0, case.words)
    case.command(WAIT, 0, 5000)
    case.command(CHECK_HOLD, 0, 0)
    return case


def reset_case(seed):
    """Datapath resets in a readout and in a transform, with traffic in the first cycle after each."""
    case = Case(seed, snr_db=20)
    frame = 17
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols of tuner 0, offsets 0 and 2")
    for tuner in range(2):
        case.transmitted[tuner] = np.array([1j ** case.phase_of_carrier[int(k)] for k in case.carrier_of_ordinal])
    for stream, shift in ((0, 0), (1, 2)):
        re, im = case.receive(stream, case.transmitted[0], shift)
        case.stored[stream] = demap.stored(re, im)
        case.send(stream, frame, 1, re, im, gap=3000)
        case.expect_reference(stream)
    case.command(RESULTS, 0, 2)

    print("symbol 2 combined, and a reset in its readout")
    case.data_symbol(0)
    case.symbols = [2] * 4
    case.track()
    case.stream_data(0, frame, 2, gap=100)
    case.stream_data(1, frame, 2, gap=1000)
    case.command(RESET, 0, 20)
    case.packet(0, frame, 2, 0, 1, may_cut=True)
    case.cut[0] = 1
    case.command(CHECK_LINK, 0, 0)
    case.command(CHECK_HOLD, 0, 0)

    print("symbol 3 offered in the first cycle after the reset, with table reads")
    case.data_symbol(0)
    case.symbols = [3] * 4
    case.track()
    case.command(TABLE_READS, 0, 2)
    case.stream_data(0, frame, 3, gap=100)
    case.command(TABLE_READS, 0, 0)
    case.stream_data(1, frame, 3, gap=100)
    case.packet(0, frame, 3, 0, 1)
    case.command(DRAIN, 0, case.words)

    print("symbol 4 of stream 0 cut by a reset, then a new frame")
    case.data_symbol(0)
    re, im = case.receive(0, case.transmitted[0])
    offset = len(case.carriers) // demap.CARRIERS
    for value_re, value_im in zip(re, im):
        case.carriers.append(f"{(int(value_im) & 0xFFFF) << 16 | (int(value_re) & 0xFFFF):08x}")
    case.command(PART, 0, (frame & 0xFFF) << 8 | 4 << 1, offset, 700)
    case.command(RESET, 0, 3)
    case.cut[0] = 1
    case.command(CHECK_HOLD, 0, 0)
    frame += 1
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()
    for tuner in range(2):
        case.transmitted[tuner] = np.array([1j ** case.phase_of_carrier[int(k)] for k in case.carrier_of_ordinal])
    for stream in (0, 1):
        re, im = case.receive(stream, case.transmitted[0])
        case.stored[stream] = demap.stored(re, im)
        case.send(stream, frame, 1, re, im, gap=3000)
        case.expect_reference(stream)
    case.command(RESULTS, 0, 4)
    case.data_symbol(0)
    case.symbols = [2] * 4
    case.track()
    case.stream_data(0, frame, 2, gap=100)
    case.stream_data(1, frame, 2, gap=100)
    case.packet(0, frame, 2, 0, 1)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 0)
    return case


def abandon_case(seed):
    """Deadlines while a stream parks, pairs that do not match, and a link reset before a readout."""
    case = Case(seed, snr_db=20)
    frame = 300
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols, offsets 1, 0, 0 and -1, with noise for the impulse response of stream 2")
    case.reference(frame, shifts=[1, 0, 0, -1], delays=[0, 100, -1000, 0], noise_response=(2,))
    case.command(RESULTS, 0, 4)

    print("symbol 2, a deadline while stream 0 parks as the first of its pair")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [2] * 4
    case.track()
    re, im = case.receive(0, case.transmitted[0])
    v_re, v_im = case.stored[0]
    case.stored[0] = demap.stored(re, im)
    offset = len(case.carriers) // demap.CARRIERS
    for value_re, value_im in zip(re, im):
        case.carriers.append(f"{(int(value_im) & 0xFFFF) << 16 | (int(value_re) & 0xFFFF):08x}")
    tag = (frame & 0xFFF) << 8 | 2 << 1
    case.command(PART, 0, tag, offset, 700)
    case.command(DEADLINE, 0x1, 2)
    case.command(REST, 0, tag, offset, 700)
    case.command(WAIT, 0, 200)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 1)
    case.cut[0] = 1
    case.stream_data(1, frame, 2, gap=200)
    case.command(CHECK_HOLD, 0, 0x2)
    case.tracking = 0xE
    case.track()
    case.packet(0, frame, 2, 1)
    case.command(DRAIN, 0, case.words)

    print("symbol 2 of tuner 1, a deadline while stream 3 parks as the second of its pair")
    case.tracking = 0xE
    case.stream_data(2, frame, 2, gap=200)
    case.command(CHECK_HOLD, 0, 0x4)
    re, im = case.receive(3, case.transmitted[1])
    case.stored[3] = demap.stored(re, im)
    offset = len(case.carriers) // demap.CARRIERS
    for value_re, value_im in zip(re, im):
        case.carriers.append(f"{(int(value_im) & 0xFFFF) << 16 | (int(value_re) & 0xFFFF):08x}")
    case.command(PART, 3, tag, offset, 500)
    case.command(CHECK_HOLD, 0, 0xC)
    case.command(DEADLINE, 0x8, 1)
    case.command(REST, 3, tag, offset, 500)
    case.command(WAIT, 0, 200)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 2)
    case.cut[1] = 1

    print("symbol 3, stream 1 a symbol ahead, so stream 0 sends alone")
    case.data_symbol(0)
    case.data_symbol(1)
    case.tracking = 0xF
    case.symbols = [3, 4, 3, 3]
    case.track()
    case.stream_data(0, frame, 3)
    case.stream_data(1, frame, 3, park=False)
    case.packet(0, frame, 3, 0)

    print("symbol 3 of tuner 1 while the link is in reset, sent once it ends")
    case.command(LINK_LEVEL, 0, 1)
    case.stream_data(2, frame, 3, gap=100)
    case.stream_data(3, frame, 3, gap=3000)
    case.command(CHECK_HOLD, 0, 0xC)
    case.command(LINK_LEVEL, 0, 0)
    case.packet(1, frame, 3, 2, 3)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)
    case.command(CHECK_LINK, 0, 2)
    return case


def interlock_case(seed):
    """Data symbols that arrive while the phase-reference unit still reads their stream."""
    case = Case(seed, snr_db=20)
    frame = 9
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols back to back, offsets 2, -1, -3 and 4, so that only searches read the carriers")
    case.reference(frame, shifts=[2, -1, -3, 4], delays=[0, 0, 0, 0], gap=0)

    print("symbol 2 of each stream at once, each held until the search of its stream ends")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [2] * 4
    case.track()
    for stream in range(4):
        case.stream_data(stream, frame, 2, gap=0)
        case.command(CHECK_WAIT, 0, 4000 if stream == 0 else 10000, 30000)
    case.command(RESULTS, 0, 4)
    case.packet(0, frame, 2, 0, 1)
    case.packet(1, frame, 2, 2, 3)
    case.command(DRAIN, 0, case.words)

    print("symbol 3 of each stream, with nothing reserved and no wait")
    case.data_symbol(0)
    case.data_symbol(1)
    case.symbols = [3] * 4
    case.track()
    for stream in range(4):
        case.stream_data(stream, frame, 3, gap=3000)
        case.command(CHECK_WAIT, 0, 0, 20)
    case.packet(0, frame, 3, 0, 1)
    case.packet(1, frame, 3, 2, 3)
    case.command(DRAIN, 0, case.words)
    case.command(CHECK_HOLD, 0, 0)
    return case


def schedule_case(seed):
    """Four phase-reference symbols a forward transform apart, each with an inverse transform."""
    case = Case(seed, snr_db=20)
    frame = 40
    case.command(TABLE)
    case.command(CTRL, 0, 0x1F)
    case.frames = [frame] * 4
    case.symbols = [1] * 4
    case.track()

    print("reference symbols with no offset, the engine busy with their forward transforms")
    case.command(ENGINE, 0, 4 * FORWARD_CYCLES)
    case.command(WAIT, 0, FORWARD_CYCLES - 1700)
    case.reference(frame, shifts=[0, 0, 0, 0], delays=[3, -40, 200, 0], gap=FORWARD_CYCLES - 1700)
    case.commands.pop()
    case.command(MARK)
    case.command(RESULTS, 0, 4)

    print("symbol 2 of tuner 0")
    case.data_symbol(0)
    case.symbols = [2] * 4
    case.track()
    case.stream_data(0, frame, 2, gap=100)
    case.stream_data(1, frame, 2, gap=100)
    case.packet(0, frame, 2, 0, 1)
    case.command(DRAIN, 0, case.words)
    return case


CASES = {"pairing": pairing_case, "rate": rate_case, "reset": reset_case, "abandon": abandon_case,
         "interlock": interlock_case, "schedule": schedule_case}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name, build in CASES.items():
        print(f"writing the {name} case, seed {args.seed}, to {args.folder / name}")
        case = build(args.seed)
        case.write(args.folder / name)
        print(f"  {len(case.commands)} commands, {len(case.carriers) // demap.CARRIERS} symbols, "
              f"{len(case.expect[0]) + len(case.expect[1])} expected words, {len(case.results)} results")


if __name__ == "__main__":
    main()
