#!/usr/bin/env python3
"""Make a four-stream acquisition case and its expected results."""

import argparse
import os
import sys

# One thread for the numerical library, so the run keeps to its share
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from frontend import StreamFrontEnd  # noqa: E402
from loops import StreamLoop  # noqa: E402

FRAME = 196608
NULL_LENGTH = 2656
SYMBOL = 2552
RESULT_DELAY = 1000
FREQUENCY_SHIFT = 3
TIMING_SHIFT = 4
THRESHOLD = 64

# Channel of each stream: start in the frame, offset in carriers, timing
# bias of the stand-in (samples the true window lies earlier), noise,
# sample-clock drift
STREAMS = [
    (190000, 0.30, 0, 0.02, 0.0),
    (189997, 0.27, 0, 0.02, 0.0),
    (189000, 2.10, 0, 0.02, 20e-6),
    (189020, -0.45, 100, 0.02, 20e-6),
]

# Stream 1's memory is held by the demapper until 3,200 samples before its
# second null, too late for a symbol grid, and stream 0 is switched off for
# a while
HOLD_STREAM = 1
HOLD_SAMPLES = 200000
OFF_STREAM = 0
OFF_SAMPLES = (450000, 450100)

# The stand-in reports a false integer offset of +1 on stream 2's third
# phase reference, while it tracks
FALSE_OFFSET_STREAM = 2
FALSE_OFFSET_RESULT = 3


CARRIERS = np.r_[np.arange(-768, 0), np.arange(1, 769)]


# The transmitter is a plain DAB mode I one: random reference phases, random
# DQPSK data, a null symbol and a 504-sample guard


def transmitter(rng, frames):
    """Carrier values of each symbol of one tuner, unit power."""
    symbols = []
    for _ in range(frames):
        phase = rng.integers(0, 4, CARRIERS.size)
        for _ in range(76):
            symbols.append(np.exp(1j * np.pi / 2 * phase + 1j * np.pi / 4))
            phase = (phase + rng.integers(0, 4, CARRIERS.size)) % 4
    return symbols


def sampled(symbols):
    """Transmitted signal at whole samples, by inverse transforms."""
    out = []
    for number, values in enumerate(symbols):
        if number % 76 == 0:
            out.append(np.zeros(NULL_LENGTH, complex))
        spectrum = np.zeros(2048, complex)
        spectrum[CARRIERS % 2048] = values
        body = np.fft.ifft(spectrum) * np.sqrt(2048 * 2048 / 1536)
        out.append(np.r_[body[-504:], body])
    return np.concatenate(out)


def waveform(symbols, times):
    """Transmitted signal at times in samples from the first null.

    Within a symbol the fraction of the first sample stands for all, which
    is off by at most 0.05 samples at the drifts used here.
    """
    if np.all(times == np.round(times)):
        return sampled(symbols)[times.astype(int)]
    out = np.zeros(times.size, complex)
    frame = np.floor(times / FRAME).astype(int)
    inside = times - frame * FRAME - NULL_LENGTH
    index = np.floor(inside / SYMBOL).astype(int)
    key = np.where(index >= 0, frame * 76 + index, -1)
    for number in np.unique(key):
        if number < 0 or number >= len(symbols):
            continue
        pick = np.flatnonzero(key == number)
        u = inside[pick] - (number % 76) * SYMBOL - 504
        fraction = u[0] - np.floor(u[0])
        spectrum = np.zeros(2048, complex)
        spectrum[CARRIERS % 2048] = (symbols[number]
                                     * np.exp(2j * np.pi * CARRIERS * fraction / 2048))
        body = np.fft.ifft(spectrum) * np.sqrt(2048 * 2048 / 1536)
        out[pick] = body[np.round(u - fraction).astype(int) % 2048]
    return out


def checksum(memory):
    """Checksum of a capture memory as the stand-in reads it."""
    total = 0
    for word in memory:
        total = (total * 33 + (word & 0xFFFFFFFF) + (word >> 32)) & 0xFFFFFFFF
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder for the case files")
    parser.add_argument("--samples", type=int, default=610000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset", type=int, default=-1,
                        help="sample line before which the datapath is reset")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Build the received streams
    frames = (args.samples + 200000) // FRAME + 1
    tuners = [transmitter(rng, frames), transmitter(rng, frames)]
    received = []
    for s, (start, offset, _, noise, drift) in enumerate(STREAMS):
        n = np.arange(args.samples)
        base = waveform(tuners[s // 2], start + n * (1 + drift))
        signal = base * np.exp(2j * np.pi * offset * n / 2048)
        signal += noise * (rng.standard_normal(args.samples)
                           + 1j * rng.standard_normal(args.samples))
        signal *= 2000
        i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
        q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
        received.append((i.tolist(), q.tolist()))
        print(f"stream {s} built: {args.samples} samples", flush=True)

    # True last useful sample of each phase-reference symbol
    truth = []
    for start, offset, bias, _, drift in STREAMS:
        ends = []
        for f in range(frames):
            end = f * FRAME + NULL_LENGTH + SYMBOL - 1 - bias
            ends.append(int(round((end - start) / (1 + drift))))
        truth.append((ends, int(round(offset * 8192))))

    with open(os.path.join(args.out, "sync_samples.hex"), "w") as f:
        for n in range(args.samples):
            words = []
            for s in reversed(range(4)):
                i, q = received[s]
                words.append(f"{q[n] & 0xFFFF:04x}{i[n] & 0xFFFF:04x}")
            f.write("".join(words) + "\n")
    with open(os.path.join(args.out, "sync_truth.hex"), "w") as f:
        f.write(f"{len(truth[0][0]):08x}\n")
        for ends, freq in truth:
            f.write(f"{freq & 0xFFFFFFFF:08x}\n")
            for end in ends:
                f.write(f"{end & 0xFFFFFFFF:08x}\n")

    # Run the models closed loop, with the testbench's stand-ins for the
    # transform, phase-reference and demapper units
    ends = [StreamFrontEnd() for _ in range(4)]
    loops = [StreamLoop(s) for s in range(4)]
    for loop in loops:
        loop.enable(True)
    waiting = [None] * 4
    results = [0] * 4
    requests = []
    for n in range(args.samples):
        if n % 50000 == 0:
            print(f"model: sample {n}", flush=True)
        if n == args.reset:
            print(f"model: reset before sample {n}", flush=True)
            for s in range(4):
                memory = ends[s].memory
                ends[s] = StreamFrontEnd()
                ends[s].memory = memory
                loops[s] = StreamLoop(s)
                loops[s].enable(True)
                waiting[s] = None
        for s in range(4):
            loop = loops[s]
            if s == OFF_STREAM and OFF_SAMPLES[0] <= n < OFF_SAMPLES[1]:
                if n == OFF_SAMPLES[0]:
                    loop.enable(False)
                    ends[s].disable()
                    waiting[s] = None
                if n == OFF_SAMPLES[1] - 1:
                    loop.enable(True)
                continue
            action, address, search = loop.action()
            report = ends[s].sample(received[s][0][n], received[s][1][n],
                                    loop.freq, action, address, search,
                                    loop.slip, True, THRESHOLD)
            hold = s == HOLD_STREAM and n < HOLD_SAMPLES
            request = loop.event(report["block"], report["low"],
                                 report["peak"], hold, loops[s ^ 1],
                                 TIMING_SHIFT)
            if waiting[s] is not None:
                waiting[s][0] -= 1
                if waiting[s][0] == 0:
                    _, offset, ok, timing = waiting[s]
                    loop.result(offset, ok, timing, loops[s ^ 1],
                                TIMING_SHIFT)
                    waiting[s] = None
            if request is not None:
                tag, slope = request
                slope &= 0xFFF
                requests.append((s, n, tag, slope, checksum(ends[s].memory)))
                if (tag >> 2) & 127 == 1:
                    frame_ends, freq = truth[s]
                    end = min(frame_ends, key=lambda e: abs(n - e))
                    lateness = n - end
                    signed_slope = slope - 4096 if slope >= 2048 else slope
                    timing = (8 - 16 * lateness - signed_slope) >> 4
                    offset = (freq - loop.freq + 4096) >> 13
                    results[s] += 1
                    if (s == FALSE_OFFSET_STREAM
                            and results[s] == FALSE_OFFSET_RESULT):
                        offset += 1
                    ok = int(offset == 0 and -1024 <= timing < 1024)
                    if offset != 0:
                        timing = 0
                    waiting[s] = [RESULT_DELAY, offset, ok, timing]
                    print(f"model: stream {s} phase reference at {n}: "
                          f"offset {offset} timing {timing} ok {ok}",
                          flush=True)
            if report["angle"] is not None:
                loop.angle(report["angle"], FREQUENCY_SHIFT)

    with open(os.path.join(args.out, "sync_requests.hex"), "w") as f:
        for s, n, tag, slope, total in requests:
            f.write(f"{s:x} {n:08x} {tag:06x} {slope:03x} {total:08x}\n")
    with open(os.path.join(args.out, "sync_status.hex"), "w") as f:
        for loop in loops:
            words = loop.status()
            f.write(" ".join(f"{w:08x}" for w in words) + "\n")
    for s, loop in enumerate(loops):
        print(f"stream {s}: state {loop.state} frame {loop.trk_frame} "
              f"symbol {loop.trk_symbol} freq {loop.freq} "
              f"(true {truth[s][1]}) slope {loop.slope} window {loop.window}")
    print(f"requests: {len(requests)}")


if __name__ == "__main__":
    main()
