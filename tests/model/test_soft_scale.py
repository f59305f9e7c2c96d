# Soft-bit scale of each tuner
import numpy as np
import pytest

from model import demap

SUMS = np.arange(-5000, 5000)


def test_scale_0_is_the_release_rounding():
    assert np.array_equal(demap.soft(SUMS), np.clip((SUMS + 8) >> 4, -7, 7))
    assert np.array_equal(demap.soft(SUMS, 0), demap.soft(SUMS))


@pytest.mark.parametrize("scale", range(-4, 4))
def test_scale_divides_by_a_power_of_two_rounding_half_up(scale):
    divisor = 2 ** (4 - scale)
    expected = [min(7, max(-7, (value + divisor // 2) // divisor)) for value in SUMS.tolist()]
    assert demap.soft(SUMS, scale).tolist() == expected


@pytest.mark.parametrize("scale", [-5, 4])
def test_scale_outside_the_field_is_refused(scale):
    with pytest.raises(ValueError):
        demap.soft(SUMS, scale)


def test_header_carries_the_scale_in_bits_6_to_4():
    base = demap.header(1, 5, 9, 1, 0, 0, 1)
    for scale in range(-4, 4):
        word = demap.header(1, 5, 9, 1, 0, 0, 1, scale)
        assert word & ~0x70 == base
        assert (word >> 4) & 7 == scale & 7
        assert not word & 0x80


def test_packet_at_scale_0_is_unchanged():
    rng = np.random.default_rng(3)
    words = rng.integers(0, 1 << 24, demap.CARRIERS)
    assert demap.packet(0, 1, 4, 0, 1, 1, words) == demap.packet(0, 1, 4, 0, 1, 1, words, scale=0)
    scaled = demap.packet(0, 1, 4, 0, 1, 1, words, scale=-2)
    assert scaled[0] == demap.packet(0, 1, 4, 0, 1, 1, words)[0] | 0x60
