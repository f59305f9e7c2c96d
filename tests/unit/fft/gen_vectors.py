#!/usr/bin/env python3
# Transform engine test vectors
import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import fft  # noqa: E402

FORWARD = 0
INVERSE = 1


def capture_words(real, imag):
    return [(int(r) & 0x7FFFF) | ((int(i) & 0x7FFFF) << 19) for r, i in zip(real, imag)]


def random_symbol(rng, scale):
    """An OFDM-like symbol: random QPSK on the used bins, to time domain."""
    spectrum = np.zeros(fft.POINTS, dtype=complex)
    for b in range(fft.POINTS):
        if fft.bin_used(b):
            spectrum[b] = (rng.choice([-1, 1]) + 1j * rng.choice([-1, 1]))
    signal = np.fft.ifft(spectrum)
    signal *= scale / np.sqrt(np.mean(np.abs(signal) ** 2))
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


def make_jobs(rng):
    jobs = []

    # Typical level, no slope
    real, imag = random_symbol(rng, 3000)
    jobs.append(dict(kind=FORWARD, stream=1, slope=0, symbol=5, frame=17, slip=0,
                     words=capture_words(real, imag)))

    # Inverse with full-scale values, -32768 included
    real = rng.integers(-32768, 32768, fft.POINTS)
    imag = rng.integers(-32768, 32768, fft.POINTS)
    real[7] = -32768
    imag[9] = -32768
    jobs.append(dict(kind=INVERSE, stream=2, real=real, imag=imag))

    # Values beyond 16 bits, clipped on entry, and a negative slope
    real = rng.integers(-200000, 200000, fft.POINTS)
    imag = rng.integers(-200000, 200000, fft.POINTS)
    jobs.append(dict(kind=FORWARD, stream=3, slope=-37, symbol=75, frame=4095, slip=1,
                     words=capture_words(real, imag)))

    # Strong symbol and the largest positive slope
    real, imag = random_symbol(rng, 9000)
    jobs.append(dict(kind=FORWARD, stream=0, slope=2047, symbol=2, frame=0, slip=0,
                     words=capture_words(real, imag)))

    # Full-scale tone in bin 3, clipping in the multiplier, and the most negative slope
    n = np.arange(fft.POINTS)
    real = np.round(32767 * np.cos(2 * math.pi * 3 * n / fft.POINTS)).astype(np.int64)
    imag = np.round(32767 * np.sin(2 * math.pi * 3 * n / fft.POINTS)).astype(np.int64)
    jobs.append(dict(kind=FORWARD, stream=2, slope=-2048, symbol=1, frame=1234, slip=0,
                     words=capture_words(real, imag)))

    # A second inverse, an impulse response of a few taps
    spectrum = np.zeros(fft.POINTS, dtype=complex)
    for b in range(fft.POINTS):
        if fft.bin_used(b):
            k = b if b < 1024 else b - 2048
            spectrum[b] = 512 * np.exp(-2j * math.pi * 5 * k / fft.POINTS)
    values = spectrum[fft.BITREV]
    jobs.append(dict(kind=INVERSE, stream=1, real=np.round(values.real).astype(np.int64),
                     imag=np.round(values.imag).astype(np.int64)))
    return jobs


def tag_of(job):
    if job["kind"] == INVERSE:
        return job["stream"]
    return job["stream"] | (job["symbol"] << 2) | (job["frame"] << 9) | (job["slip"] << 21)


def pack(real, imag):
    return ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the transform unit test vectors.")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    table = fft.table_words()
    jobs = make_jobs(rng)

    job_lines = []
    capture = []
    stream = []
    expect = []
    for number, job in enumerate(jobs):
        slope = job.get("slope", 0)
        job_lines.append((job["kind"] << 40) | ((slope & 0xFFF) << 24) | tag_of(job))
        if job["kind"] == FORWARD:
            capture.extend(job["words"])
            _, real, imag = fft.forward(job["words"], slope, table)
            name = f"forward, stream {job['stream']}, slope {slope}"
        else:
            stream.extend(pack(r, i) for r, i in zip(job["real"], job["imag"]))
            real, imag = fft.inverse(job["real"], job["imag"], table)
            name = f"inverse, stream {job['stream']}"
        expect.extend(pack(r, i) for r, i in zip(real, imag))
        print(f"job {number}: {name}, {len(real)} results")

    write_lines(args.out / "table.hex", table, 8)
    write_lines(args.out / "jobs.hex", [len(jobs)] + job_lines, 11)
    write_lines(args.out / "capture.hex", capture, 10)
    write_lines(args.out / "stream.hex", stream, 8)
    write_lines(args.out / "expect.hex", expect, 8)
    print(f"vectors written to {args.out}")


if __name__ == "__main__":
    main()
