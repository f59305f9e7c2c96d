# Soft-bit scale of each tuner
import filecmp

import numpy as np
import pytest

from model import casefiles, cases, demap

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


def test_soft_scale_case_regenerates(tmp_path):
    spec = cases.soft_scale_spec()
    cases.generate(spec, tmp_path)
    folder = cases.CASE_FOLDER / spec.name
    files = sorted(path.name for path in folder.iterdir())
    assert sorted(path.name for path in (tmp_path / spec.name).iterdir()) == files
    _, mismatch, missing = filecmp.cmpfiles(folder, tmp_path / spec.name, files, shallow=False)
    assert mismatch == [] and missing == []


def nibbles(words):
    values = [(word >> (4 * part)) & 0xF for word in words for part in range(16)]
    return np.array([value - 16 if value >= 8 else value for value in values])


def test_soft_scale_case_fits_its_source():
    spec = cases.soft_scale_spec()
    folder = cases.CASE_FOLDER / spec.name
    params = casefiles.read_lines(folder / "params.hex", 8)
    source = casefiles.read_lines(cases.CASE_FOLDER / spec.source / "params.hex", 8)
    for line in (casefiles.PARAM_LINES, casefiles.PARAM_SYMBOLS, casefiles.PARAM_FIRST_SYMBOL, casefiles.PARAM_USEFUL_END):
        assert params[line] == source[line]
    assert params[casefiles.PARAM_STREAM_MASK] == 0b0111
    assert params[casefiles.PARAM_COMBINED] == 0b01


def test_soft_scale_case_headers_and_levels():
    spec = cases.soft_scale_spec()
    folder = cases.CASE_FOLDER / spec.name
    count = casefiles.read_lines(folder / "params.hex", 8)[casefiles.PARAM_SYMBOLS]
    headers = casefiles.read_lines(folder / "headers.hex", 16)
    fields = [(word >> 4) & 7 for word in headers]
    print(f"soft_scale: header scale fields {fields}, combined {[word & 1 for word in headers]}")
    assert fields == [value & 7 for values in spec.scales for value in values]
    assert [word & 1 for word in headers] == [1] * count + [0] * count

    # Tuner 1 at -1 lies inside the limit, and -4 still gives values of 1
    words = casefiles.read_lines(folder / "soft1.hex", 16)
    per_symbol = casefiles.WORDS_PER_SYMBOL
    first = nibbles(words[:per_symbol])
    last = nibbles(words[per_symbol : 2 * per_symbol])
    print(f"soft_scale: tuner 1 largest {np.max(np.abs(first))} at -1, {np.count_nonzero(last)} values not 0 at -4")
    assert np.max(np.abs(first)) < 7
    assert np.count_nonzero(last) > len(last) // 4


def test_product_limit_changes_a_combined_value_at_the_lowest_scale():
    strong_re, _ = demap.product(200, 0, 160, 0)
    opposed_re, _ = demap.product(-100, 0, 80, 0)
    assert int(strong_re) == 2047 and int(opposed_re) == -1000
    assert int(demap.soft(strong_re + opposed_re, -4)) == 4
    assert int(demap.soft(4000 - 1000, -4)) == 7


def test_combined_sum_leans_negative_at_the_highest_scale():
    small_re, _ = demap.product(1, 0, 1, 0)
    small_neg_re, _ = demap.product(-1, 0, 1, 0)
    assert int(demap.soft(2 * small_re, 3)) == 0
    assert int(demap.soft(2 * small_neg_re, 3)) == -1
