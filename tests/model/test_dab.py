# DAB mode I numbers
import numpy as np

from model import dab


def test_frame_lasts_96_ms():
    assert dab.SYMBOL_SAMPLES == 2552
    assert dab.FRAME_SAMPLES == 196608
    assert dab.FRAME_SAMPLES / dab.SAMPLE_RATE == 0.096


def test_interleaver_is_a_permutation_of_the_carriers():
    carriers = dab.interleaver()
    assert len(carriers) == dab.CARRIERS
    assert sorted(carriers) == sorted(dab.CARRIER_INDEX)


def test_interleaver_follows_the_recursion():
    # Check PI(1) to PI(4), which are all kept
    assert list(dab.interleaver()[:4]) == [511 - 1024, 1010 - 1024, 1353 - 1024, 1716 - 1024]


def test_deinterleaver_inverts_interleaver():
    carriers = dab.interleaver()
    positions = dab.deinterleaver()
    assert np.array_equal(positions[dab.carrier_slot(carriers)], np.arange(dab.CARRIERS))


def test_reference_phases_are_fixed_and_spread():
    phases = dab.reference_phases()
    assert np.array_equal(phases, dab.reference_phases())
    assert list(phases[:8]) == [0, 3, 3, 0, 3, 2, 3, 1]
    counts = np.bincount(phases, minlength=4)
    assert counts.min() > 300


def test_qpsk_map_sends_bit_zero_as_plus_one():
    bits = np.zeros(2 * dab.CARRIERS, dtype=int)
    bits[dab.CARRIERS] = 1
    bits[1] = 1
    values = dab.qpsk_map(bits) * np.sqrt(2)
    assert values[0] == 1 - 1j
    assert values[1] == -1 + 1j
    assert values[2] == 1 + 1j
    assert np.array_equal(dab.qpsk_bits(values), bits)
