"""Compare the transform queue probe's run on the repaired copy with its run on a broken copy.

Usage: python3 eco/repair/queue_probe.py REPAIRED.log BROKEN.log EXPECT

EXPECT comes from the broken copy's patch: 'the same outputs' or 'outputs that
differ'. Both logs must hold a finished run of queue_order with the queue
monitor's lines, the repaired run must pass, and the broken copy must queue at
least one forward request later than the repaired one, so that its fault was
reached. With 'the same outputs', the forward and inverse requests must then
enter the queue in the same order, and every line that the bench printed (packets,
registers, the checksums of every output in every cycle) must be the same.
With 'outputs that differ', some such line must differ.
"""
import re
import sys

FORWARD = re.compile(r"^queue_probe: forward (\d+) stream (\d+) symbol (\d+) at clk_dsp cycle (\d+), (\d+) queued$")
INVERSE = re.compile(r"^queue_probe: inverse (\d+) stream (\d+) at clk_dsp cycle (\d+), (\d+) queued$")
CHECKSUMS = ("queue_probe: link outputs checksum ", "queue_probe: register outputs checksum ")
# Lines that the bench and the monitor print; the simulator's own lines begin with a path or with none of these
BENCH_LINE = re.compile(r"^(BENCH |[a-z_]+: )")
EXPECTATIONS = ("the same outputs", "outputs that differ")


def fail(text):
    print(f"queue_probe: FAIL, {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as f:
            lines = [line.rstrip("\n") for line in f]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    forwards = []
    pushes = []
    printed = []
    for line in lines:
        match = FORWARD.match(line)
        if match:
            number, stream, symbol, cycle, _ = (int(x) for x in match.groups())
            if number != len(forwards):
                fail(f"{path}: forward request {number} out of sequence")
            forwards.append((stream, symbol, cycle))
            pushes.append(("forward", stream, symbol))
        elif INVERSE.match(line):
            pushes.append(("inverse", int(INVERSE.match(line).group(2)), None))
        elif line.startswith("queue_probe: forward ") or line.startswith("queue_probe: inverse "):
            fail(f"{path}: unparsed monitor line '{line}'")
        elif BENCH_LINE.match(line):
            printed.append(line)
    for prefix in CHECKSUMS:
        if not any(line.startswith(prefix) for line in printed):
            fail(f"{path} has no line '{prefix}...', so the run did not end")
    if not any(line.startswith("queue_order: tuner ") for line in printed):
        fail(f"{path} has no packet lines of queue_order")
    if not forwards:
        fail(f"{path} shows no forward request entering the queue")
    return forwards, pushes, printed, lines


def main(repaired_path, broken_path, expect):
    if expect not in EXPECTATIONS:
        fail(f"the expectation '{expect}' is none of {', '.join(EXPECTATIONS)}")
    repaired, repaired_pushes, repaired_printed, repaired_lines = read(repaired_path)
    broken, broken_pushes, broken_printed, _ = read(broken_path)
    verdicts = [line for line in repaired_lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        fail(f"queue_order did not pass on the repaired copy ({repaired_path})")

    # The fault must have held a request back
    delays = [b[2] - r[2] for r, b in zip(repaired, broken)]
    later = sum(1 for delay in delays if delay > 0)
    print(f"queue_probe: {len(repaired)} forward requests on the repaired copy, {len(broken)} on the broken one; "
          f"{later} queued later on the broken copy, by up to {max(delays, default=0)} clk_dsp cycles")
    if later == 0:
        fail("no forward request entered the queue later on the broken copy, so the run did not reach the fault")

    same_order = repaired_pushes == broken_pushes
    differing = [(a, b) for a, b in zip(repaired_printed, broken_printed) if a != b]
    same_lines = not differing and len(repaired_printed) == len(broken_printed)
    print(f"queue_probe: forward and inverse requests queued in {'the same' if same_order else 'another'} order; "
          f"{len(repaired_printed)} and {len(broken_printed)} printed lines, {len(differing)} of them differ")
    for a, b in differing[:4]:
        print(f"queue_probe:   repaired: {a}")
        print(f"queue_probe:   broken:   {b}")

    if expect == "the same outputs":
        if not same_order:
            fail("the broken copy queued the requests in another order")
        if not same_lines:
            fail("the broken copy printed other lines")
        print("queue_probe: PASS, the broken copy gave the same outputs in every cycle and the same transform order")
    else:
        if same_lines:
            fail("the broken copy gave the same outputs, which its patch says differ")
        print("queue_probe: PASS, the broken copy's outputs differ, as its patch says")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
