# Bit-accurate chain
import numpy as np
import pytest

from model import casefiles, cases, chain, tables

NAMES = [spec.name for spec in cases.case_specs()]


@pytest.fixture(scope="module")
def sent():
    """Chain results and faults of every committed case, computed once."""
    outcomes = {}
    for name in NAMES:
        print(f"running {name} through the chain")
        outcomes[name] = chain.check_case(cases.CASE_FOLDER / name, report=print)
    return outcomes


def error_free(result, symbols=2):
    return result.errors == [(cases.FIRST_SYMBOL + number, 0) for number in range(symbols)]


@pytest.mark.parametrize("name", NAMES)
def test_chain_meets_case_params(name, sent):
    _, faults = sent[name]
    assert faults == []


def test_traffic_combines_three_symbols(sent):
    results, _ = sent["traffic"]
    for result in results:
        assert error_free(result, symbols=3)
        assert all(result.combined.values())


def test_workload_combines_both_tuners(sent):
    results, _ = sent["workload"]
    for result in results:
        assert error_free(result)
        assert all(result.combined.values())


def test_acquisition_tuner_1_sends_nothing(sent):
    results, _ = sent["acquisition"]
    assert error_free(results[0], symbols=1)
    assert all(results[0].combined.values())
    assert results[1].packets == []
    assert [references[0][0] for references in results[1].references] == [3, 3]


def test_antenna_absent_tuner_0_sends_one_antenna(sent):
    results, _ = sent["antenna_absent"]
    assert error_free(results[0])
    assert not any(results[0].combined.values())
    assert results[0].references[1] == []
    assert error_free(results[1])
    assert all(results[1].combined.values())


def test_tuner_offset_decodes_both_tuners(sent):
    results, _ = sent["tuner_offset"]
    for result in results:
        assert error_free(result, symbols=1)
        assert all(result.combined.values())


# Every stream's phase-reference timing is a sample off, so each window slips
# when symbol 3 starts
def test_drift_slips_before_symbol_3(sent):
    results, _ = sent["drift"]
    for result in results:
        assert error_free(result)
        assert result.slips == {2: False, 3: True}


# The second phase-reference result finds the drift of a whole frame, about
# 12 samples, and the windows slip back without breaking symbol 3's products
def test_drift_decodes_the_second_frame():
    spec = next(spec for spec in cases.case_specs() if spec.name == "drift")
    samples, params, expected = cases.build(spec, frame=1)
    print(f"running drift with frame 1 expected: {params[casefiles.PARAM_LINES]} lines")
    results = chain.check(
        np.rint(samples),
        tables.twiddle_words(),
        tables.deint_words(),
        expected,
        cases.FIRST_SYMBOL,
        report=print,
        frame=1,
    )
    for result in results:
        assert error_free(result)
        assert all(result.combined.values())
        assert result.slips[3]
        assert [abs(references[-1][2]) for references in result.references] == [12, 12]
    assert chain.verdict(results, params) == []


def test_short_lead_sends_nothing():
    case = casefiles.read_case(cases.CASE_FOLDER / "workload")
    samples = case.samples[300:]
    print(f"running {len(samples)} lines of streams 0 and 1, the first 300 lines dropped")
    results = chain.check(
        samples, case.twiddle, case.deint, case.expected, case.first_symbol, report=print, enabled=(0, 1)
    )
    assert results[0].packets == []
    assert chain.verdict(results, case.params)[0] == "tuner 0 did not send symbol 2"


def test_wrong_expected_bit_is_counted():
    case = casefiles.read_case(cases.CASE_FOLDER / "workload")
    expected = [[bits.copy() for bits in symbols] for symbols in case.expected]
    expected[0][1][100] ^= 1
    print("running streams 0 and 1 of workload with one expected bit of symbol 3 inverted")
    results = chain.check(
        case.samples, case.twiddle, case.deint, expected, case.first_symbol, report=print, enabled=(0, 1)
    )
    assert results[0].errors == [(2, 0), (3, 1)]
    assert chain.verdict(results, case.params)[0] == "tuner 0 symbol 3 has 1 bit errors"


# Without a grid the stream acquires after the null and tracks from the next
# frame's phase-reference symbol
def test_short_lead_decodes_the_second_frame():
    spec = next(spec for spec in cases.case_specs() if spec.name == "workload")
    samples, params, expected = cases.build(spec, frame=1)
    samples = np.rint(samples[300:])
    print(f"running {len(samples)} lines of streams 0 and 1, the first 300 lines dropped")
    results = chain.check(
        samples,
        tables.twiddle_words(),
        tables.deint_words(),
        expected,
        cases.FIRST_SYMBOL,
        report=print,
        enabled=(0, 1),
        frame=1,
    )
    assert error_free(results[0])
    assert all(results[0].combined.values())
