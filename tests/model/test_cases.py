# Committed test cases
import filecmp
import shutil

import numpy as np
import pytest

from model import casefiles, cases, receiver, tables

NAMES = [spec.name for spec in cases.case_specs()]


@pytest.fixture(scope="module")
def decoded():
    """Float receiver results of every committed case, computed once."""
    results = {}
    for name in NAMES:
        print(f"decoding {name}")
        results[name] = receiver.check_case(cases.CASE_FOLDER / name, report=print)
    return results


SPECS = {spec.name: spec for spec in cases.case_specs()}


@pytest.mark.parametrize("name", NAMES)
def test_case_files_are_well_formed(name):
    case = casefiles.read_case(cases.CASE_FOLDER / name)
    peak = np.max(np.abs(np.concatenate([case.samples.real, case.samples.imag])))
    # The peak follows the strongest antenna, about 1,400 at gain 1
    gain = max(antenna.gain for tuner in SPECS[name].tuners for antenna in tuner.antennas)
    assert 1024 * gain <= peak < 2048
    assert case.twiddle == tables.twiddle_words()
    assert case.deint == tables.deint_words()
    assert case.params[casefiles.PARAM_STREAM_MASK] == 0xF
    assert case.params[casefiles.PARAM_USEFUL_END] < case.params[casefiles.PARAM_LINES]


@pytest.mark.parametrize("name", NAMES)
def test_float_receiver_decodes_every_tuner(name, decoded):
    errors, results = decoded[name]
    symbols = casefiles.read_case(cases.CASE_FOLDER / name).params[casefiles.PARAM_SYMBOLS]
    for tuner, counts in enumerate(errors):
        assert [count for _, count in counts] == [0] * symbols, f"tuner {tuner}: {counts}"


@pytest.mark.parametrize("name", NAMES)
def test_combining_matches_params(name, decoded):
    case = casefiles.read_case(cases.CASE_FOLDER / name)
    results = decoded[name][1]
    combined = case.params[casefiles.PARAM_COMBINED]
    expected = case.params[casefiles.PARAM_TUNER_MASK]
    for tuner, result in enumerate(results):
        if expected >> tuner & 1:
            assert result.combined == bool(combined >> tuner & 1)


def test_absent_antenna_is_not_acquired(decoded):
    results = decoded["antenna_absent"][1]
    assert results[0].streams[1] is None
    assert all(entry is not None for entry in results[1].streams)


def test_acquisition_finds_integer_offset(decoded):
    results = decoded["acquisition"][1]
    assert [entry.acquisition.integer_offset for entry in results[1].streams] == [3, 3]
    assert [entry.acquisition.integer_offset for entry in results[0].streams] == [0, 0]


def test_tuners_are_offset_by_469_lines(decoded):
    results = decoded["tuner_offset"][1]
    windows = [result.streams[0].acquisition.window for result in results]
    assert windows[1] - windows[0] == cases.TUNER_DELAY_LINES


def test_drift_slips_each_tuner_once(decoded):
    results = decoded["drift"][1]
    for result in results:
        for entry in result.streams:
            slips = [slip for slip in entry.slips.values() if slip]
            assert len(slips) == 1


def test_low_level_keeps_tuner_0_below_the_limit():
    folder = cases.CASE_FOLDER / "low_level"
    for name, limited in (("soft0.hex", True), ("soft1.hex", False)):
        words = casefiles.read_lines(folder / name, 16)
        nibbles = [(word >> (4 * part)) & 0xF for word in words for part in range(16)]
        largest = max(min(nibble, 16 - nibble) for nibble in nibbles)
        print(f"low_level {name}: largest soft magnitude {largest}")
        assert (largest < 7) == limited


def test_registers_follow_the_stream_states():
    for name in NAMES:
        words = casefiles.read_lines(cases.CASE_FOLDER / name / "registers.hex", 8)
        assert len(words) == 12
        states = [words[3 * stream] & 7 for stream in range(4)]
        print(f"{name}: stream states {states}")
        assert all(state in (1, 4, 5) for state in states)


def test_drift_decodes_with_timing_held():
    errors, results = receiver.check_case(cases.CASE_FOLDER / "drift", report=print, follow_drift=False)
    assert all(count == 0 for counts in errors for _, count in counts)
    for result in results:
        for entry in result.streams:
            assert not any(entry.slips.values())


def test_second_frame_decodes():
    spec = next(spec for spec in cases.case_specs() if spec.name == "workload")
    samples, params, expected = cases.build(spec, frame=1)
    print(f"workload with frame 1 expected: {params[casefiles.PARAM_LINES]} lines")
    results = receiver.receive(np.rint(samples))
    for tuner, result in enumerate(results):
        for index, bits in enumerate(expected[tuner]):
            assert np.array_equal(result.bits[cases.FIRST_SYMBOL + index], bits)


def test_check_counts_a_wrong_expected_bit(tmp_path):
    folder = tmp_path / "workload"
    shutil.copytree(cases.CASE_FOLDER / "workload", folder)
    path = folder / "expect0.hex"
    lines = path.read_text().splitlines()
    lines[200] = f"{int(lines[200], 16) ^ 0x10:016x}"
    path.write_text("\n".join(lines) + "\n")
    errors, _ = receiver.check_case(folder, report=print)
    assert errors[0] == [(2, 0), (3, 1)]


def test_truncated_case_is_refused(tmp_path):
    folder = tmp_path / "workload"
    shutil.copytree(cases.CASE_FOLDER / "workload", folder)
    path = folder / "samples.hex"
    path.write_text("\n".join(path.read_text().splitlines()[:-1]) + "\n")
    with pytest.raises(ValueError):
        casefiles.read_case(folder)


@pytest.mark.parametrize("name", NAMES)
def test_generator_rewrites_committed_files(name, tmp_path):
    spec = next(spec for spec in cases.case_specs() if spec.name == name)
    cases.generate(spec, tmp_path)
    files = sorted(path.name for path in (cases.CASE_FOLDER / name).iterdir())
    _, mismatch, missing = filecmp.cmpfiles(
        cases.CASE_FOLDER / name, tmp_path / name, files, shallow=False
    )
    assert mismatch == [] and missing == []


def test_frames_case_counts_the_tuners_a_frame_apart():
    folder = cases.CASE_FOLDER / "frames"
    params = casefiles.read_lines(folder / "params.hex", 8)
    count = params[casefiles.PARAM_SYMBOLS]
    headers = casefiles.read_lines(folder / "headers.hex", 16)
    frames = [(word >> 40) & 0xFFF for word in headers]
    symbols = [(word >> 32) & 0xFF for word in headers]
    print(f"frames: header frames {frames}, symbols {symbols}")
    assert frames == [1] * count + [0] * count
    assert symbols == list(range(cases.FIRST_SYMBOL, cases.FIRST_SYMBOL + count)) * 2

    # Every stream tracks, and the status holds each tuner's own count
    words = casefiles.read_lines(folder / "registers.hex", 8)
    status = [words[3 * stream] for stream in range(4)]
    assert [word & 7 for word in status] == [5] * 4
    assert [(word >> 16) & 0xFFF for word in status] == [1, 1, 0, 0]

