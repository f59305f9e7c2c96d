# Register-port tables
import math

import numpy as np

from model import dab, tables


def test_twiddle_entries():
    words = tables.twiddle_words()
    assert len(words) == 256
    assert words[0] == 0x0000_7FFF
    assert words[128] == (12539 << 16) | 30273
    assert words[255] == (round(32767 * math.sin(2 * math.pi * 255 / 2048)) << 16) | round(
        32767 * math.cos(2 * math.pi * 255 / 2048)
    )


def test_output_bins_follow_bit_reversed_order():
    bins = tables.output_bins()
    assert len(bins) == dab.CARRIERS
    assert list(bins[:6]) == [512, 1536, 256, 1280, 768, 1792]
    assert sorted(bins) == sorted(dab.carrier_bin(dab.CARRIER_INDEX))


def test_deint_words_hold_position_and_phase():
    words = tables.deint_words()
    assert len(words) == 256
    assert all(word == 0 for word in words[192:])

    entries = [(words[j // 8] >> (16 * (j % 8))) & 0xFFFF for j in range(dab.CARRIERS)]
    carriers = dab.bin_carrier(tables.output_bins())
    positions = np.array([entry & 0x7FF for entry in entries])
    phases = np.array([(entry >> 11) & 0x3 for entry in entries])
    assert all(entry >> 13 == 0 for entry in entries)
    assert sorted(positions) == list(range(dab.CARRIERS))

    # Position q must be the one whose carrier the interleaver names
    assert np.array_equal(dab.interleaver()[positions], carriers)
    assert np.array_equal(phases, dab.reference_phases()[dab.carrier_slot(carriers)])
