# Bit-accurate receive chain
import argparse
import heapq
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import casefiles, dab

# The unit models import each other by module name, so their folder goes on the path
sys.path.insert(0, str(Path(__file__).resolve().parent))
import demap  # noqa: E402
import fft  # noqa: E402
import frontend  # noqa: E402
import loops  # noqa: E402
import phaseref  # noqa: E402

# Register reset values
NULL_THRESHOLD = 0x40
FREQUENCY_SHIFT = 3
TIMING_SHIFT = 4

# Schedule, in clk_dsp cycles, with one butterfly
CYCLES_PER_LINE = 128
FORWARD_CYCLES = 12912
INVERSE_CYCLES = 13419
SEARCH_CYCLES = 21600

# Stage 1 reads the 2048 capture words one a cycle, and the front end's
# accesses, at most two a line, are granted first
READ_CYCLES = 2100

# Lines run after the last sample, for the last transforms
DRAIN_LINES = 2000


@dataclass
class Stream:
    index: int
    front: frontend.StreamFrontEnd = field(default_factory=frontend.StreamFrontEnd)
    loop: loops.StreamLoop = None
    previous: tuple = None
    read_end: int = 0
    parked: dict = field(default_factory=dict)
    results: list = field(default_factory=list)

    def __post_init__(self):
        self.loop = loops.StreamLoop(self.index)
        self.loop.enable(True)


def tag_fields(tag):
    return tag & 3, (tag >> 2) & 0x7F, (tag >> 9) & 0xFFF, (tag >> 21) & 1


class Chain:
    """The unit models of one block, fed a case line by line.

    Transforms are computed when they are requested and take effect
    when the schedule says they end. Forward transforms are served one
    at a time in request order, and a stream's guard copies wait until
    its transform has read the capture memory. The phase-reference unit
    serves the lowest pending stream and finishes it before the next, and
    its inverse transform queues behind the forward transforms requested
    during the search.

    Each tuner's soft-bit scale is a number from -4 to 3, or a function
    that gives it from a packet's frame and symbol, as SOFT_SCALE holds it
    when the packet's readout starts.
    """

    def __init__(self, twiddle, deint, enabled=(0, 1, 2, 3), scales=(0, 0)):
        self.table = twiddle
        entries = []
        for word in deint[: dab.CARRIERS // 8]:
            entries.extend((word >> (16 * slot)) & 0xFFFF for slot in range(8))
        self.entries = np.array(entries, dtype=np.int64)
        self.phases = (self.entries >> 11) & 3
        self.streams = [Stream(index) for index in range(4)]
        self.enabled = [self.streams[index] for index in enabled]
        self.scales = tuple(scales)
        for stream in self.streams:
            stream.loop.enable(stream in self.enabled)
        self.events = []
        self.sequence = 0
        self.engine_free = 0
        self.search_free = 0
        self.pending = []
        self.searching = False
        self.cycle = 0

    def schedule(self, cycle, action):
        heapq.heappush(self.events, (cycle, self.sequence, action))
        self.sequence += 1

    def partner(self, stream):
        return self.streams[stream.index ^ 1].loop

    def forward(self, stream, tag, slope):
        """Transform the capture memory now; use the carriers when the engine is done."""
        words = [word & ((1 << 38) - 1) for word in stream.front.memory]
        _, real, imag = fft.forward(words, slope, self.table)
        start = max(self.cycle, self.engine_free)
        stream.read_end = start + READ_CYCLES
        self.engine_free = start + FORWARD_CYCLES
        self.schedule(self.engine_free, lambda: self.carriers(stream, tag, real, imag))

    def carriers(self, stream, tag, real, imag):
        _, symbol, frame, slip = tag_fields(tag)
        if symbol == dab.PHASE_REFERENCE_SYMBOL:
            stream.previous = demap.stored(real, imag)
            self.reference(stream)
            return
        if stream.previous is None:
            return
        new_real, new_imag, parked = demap.demap_symbol(real, imag, *stream.previous, self.entries)
        stream.previous = (new_real, new_imag)
        stream.parked[(frame, symbol)] = (parked, slip)

    def reference(self, stream):
        """Queue the offset search of a stream's phase reference."""
        self.pending.append((stream, stream.previous))
        if not self.searching:
            self.search(max(self.cycle, self.search_free))

    def search(self, start):
        """Offset search of the lowest pending stream, then the inverse transform when the offset is 0."""
        lowest = min(range(len(self.pending)), key=lambda position: self.pending[position][0].index)
        stream, stored = self.pending.pop(lowest)
        self.searching = True
        offset = phaseref.integer_offset(*stored, self.phases)
        finish = start + SEARCH_CYCLES
        if offset == 0:
            values = phaseref.inverse_input(*stored, self.phases)
            response = fft.inverse(*values, self.table)
            timing, clear, _ = phaseref.peak(*response)
            self.schedule(finish, lambda: self.inverse(stream, finish, (0, clear, timing)))
        else:
            self.schedule(finish, lambda: self.report(stream, finish, (offset, False, 0)))

    def inverse(self, stream, request, result):
        # Book the engine only when the search ends, so that forward transforms
        # requested during the search go first, as in the engine's queue
        finish = max(request, self.engine_free) + INVERSE_CYCLES
        self.engine_free = finish
        self.schedule(finish, lambda: self.report(stream, finish, result))

    def report(self, stream, finish, result):
        stream.results.append(result)
        stream.loop.result(*result, self.partner(stream))
        self.search_free = finish
        self.searching = False
        if self.pending:
            self.search(finish)

    def line(self, values):
        """One sample of every stream."""
        for stream in self.enabled:
            value = values[stream.index]
            loop = stream.loop
            action, address, search = loop.action()
            report = stream.front.sample(
                int(value.real),
                int(value.imag),
                loop.freq,
                action,
                address,
                search,
                loop.slip,
                self.cycle >= stream.read_end,
                NULL_THRESHOLD,
            )
            request = loop.event(
                report["block"], report["low"], report["peak"], False, self.partner(stream), TIMING_SHIFT
            )
            if report["angle"] is not None:
                loop.angle(report["angle"], FREQUENCY_SHIFT)
            if request is not None:
                self.forward(stream, *request)

    def run(self, samples, report=print, start=0):
        """Feed every line, the enabled streams taking samples from line start on."""
        lines = len(samples)
        for number in range(lines + DRAIN_LINES):
            self.cycle = number * CYCLES_PER_LINE
            while self.events and self.events[0][0] <= self.cycle:
                heapq.heappop(self.events)[2]()
            if start <= number < lines:
                self.line(samples[number])
            if number % 2000 == 0:
                states = " ".join(str(stream.loop.state) for stream in self.streams)
                report(f"line {number}: stream states {states}")
        while self.events:
            heapq.heappop(self.events)[2]()

    def scale(self, tuner, frame, symbol):
        scale = self.scales[tuner]
        return scale(frame, symbol) if callable(scale) else scale

    def soft_bits(self, tuner):
        """Soft values, combining, slip, antenna and scale for each (frame, symbol) that the tuner sent.

        The antenna is the stream within the pair that sent a symbol alone,
        and 0 on a combined symbol, as in the header.
        """
        first, second = self.streams[2 * tuner], self.streams[2 * tuner + 1]
        symbols = {}
        for key in sorted(set(first.parked) | set(second.parked)):
            senders = [stream for stream in (first, second) if key in stream.parked]
            parts = [stream.parked[key] for stream in senders]
            total_real = 0
            total_imag = 0
            for words, _ in parts:
                real, imag = demap.unpark(words)
                total_real = total_real + real
                total_imag = total_imag + imag
            slip = any(slip for _, slip in parts)
            combined = len(parts) == 2
            antenna = 0 if combined else senders[0].index & 1
            scale = self.scale(tuner, *key)
            symbols[key] = (
                demap.soft(total_real, scale),
                demap.soft(total_imag, scale),
                combined,
                slip,
                antenna,
                scale,
            )
        return symbols


@dataclass
class TunerResult:
    """What a tuner sent for the expected symbols of a case."""

    errors: list
    combined: dict
    slips: dict
    references: list
    packets: list


def check_case(folder, report=print, scales=(0, 0)):
    """Chain results of a case and the ways in which they differ from its params."""
    case = casefiles.read_case(folder)
    results = check(case.samples, case.twiddle, case.deint, case.expected, case.first_symbol, report, scales=scales)
    return results, verdict(results, case.params)


def check(
    samples, twiddle, deint, expected, first_symbol, report=print, enabled=(0, 1, 2, 3), frame=None, scales=(0, 0)
):
    """Bit errors per tuner and expected symbol (None where not sent), with combining and slips.

    A symbol is taken from the given frame count, or else from the last frame
    that has it, which is the frame that a case expects.
    """
    chain = Chain(twiddle, deint, enabled, scales)
    chain.run(samples, report)
    results = []
    for tuner in range(2):
        sent = chain.soft_bits(tuner)
        streams = chain.streams[2 * tuner : 2 * tuner + 2]
        for stream in streams:
            report(f"stream {stream.index}: phase-reference results {stream.results}")
        result = TunerResult([], {}, {}, [stream.results for stream in streams], sorted(sent))
        for index, bits in enumerate(expected[tuner]):
            symbol = first_symbol + index
            found = [value for key, value in sent.items() if key[1] == symbol and frame in (None, key[0])]
            if not found:
                result.errors.append((symbol, None))
                continue
            soft_real, soft_imag, combined, slip, _, _ = found[-1]
            level = np.mean(np.abs(np.concatenate([soft_real, soft_imag])))
            report(
                f"tuner {tuner} symbol {symbol}: combined {combined}, slip {slip}, "
                f"mean soft magnitude {level:.2f}"
            )
            wrong_real = np.where(bits[: dab.CARRIERS] == 0, soft_real <= 0, soft_real >= 0)
            wrong_imag = np.where(bits[dab.CARRIERS :] == 0, soft_imag <= 0, soft_imag >= 0)
            result.errors.append((symbol, int(np.sum(wrong_real) + np.sum(wrong_imag))))
            result.combined[symbol] = combined
            result.slips[symbol] = slip
        report(f"tuner {tuner}: sent {sorted(sent)}, errors {result.errors}")
        results.append(result)
    return results


def verdict(results, params):
    """Differences between the chain's results and params lines 5, 6 and 8."""
    faults = []
    for tuner, result in enumerate(results):
        if not params[casefiles.PARAM_TUNER_MASK] >> tuner & 1:
            if result.packets:
                faults.append(f"tuner {tuner} sent {result.packets}, the case expects nothing")
            continue
        combined = bool(params[casefiles.PARAM_COMBINED] >> tuner & 1)
        for symbol, count in result.errors:
            if count is None:
                faults.append(f"tuner {tuner} did not send symbol {symbol}")
            elif count > params[casefiles.PARAM_MAX_ERRORS]:
                faults.append(f"tuner {tuner} symbol {symbol} has {count} bit errors")
            elif result.combined[symbol] != combined:
                faults.append(f"tuner {tuner} symbol {symbol} has combined {result.combined[symbol]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Run test cases through the bit-accurate chain.")
    parser.add_argument("folders", nargs="+", help="case folders")
    parser.add_argument(
        "--scales",
        nargs=2,
        type=int,
        default=(0, 0),
        metavar=("K0", "K1"),
        help="soft-bit scale of tuner 0 and tuner 1, -4 to 3 (default 0 0)",
    )
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.folders:
        print(f"{folder}:")
        _, faults = check_case(folder, scales=arguments.scales)
        for fault in faults:
            print(f"{folder}: FAIL: {fault}")
        print(f"{folder}: {'FAIL' if faults else 'PASS'}")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
