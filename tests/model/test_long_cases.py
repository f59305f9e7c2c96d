# Tests of the generator of the long runs' cases
import numpy as np
import pytest

from model import casefiles, dab, long_cases

# Lines compared in each part of the case
SPAN = 20000


@pytest.fixture(scope="module", params=sorted(long_cases.CASES))
def any_case(request):
    return long_cases.build(**long_cases.CASES[request.param])


@pytest.fixture(scope="module")
def case():
    return long_cases.build(**long_cases.CASES["signal_loss"])


@pytest.fixture(scope="module")
def silent_case():
    return long_cases.build(**long_cases.CASES["signal_silence"])


@pytest.fixture(scope="module")
def return_case():
    return long_cases.build(**long_cases.CASES["signal_return"])


def correlation(first, second):
    return abs(np.vdot(first, second)) / np.sqrt(np.vdot(first, first).real * np.vdot(second, second).real)


def test_lines_cover_three_frames_after_the_return(any_case):
    samples, params, _ = any_case
    assert params[long_cases.PARAM_LOSS_LINE] < params[long_cases.PARAM_RETURN_LINE]
    tracking_end = params[long_cases.PARAM_RETURN_LINE] + long_cases.TRACKING_FRAMES * dab.FRAME_SAMPLES
    assert params[casefiles.PARAM_LINES] == len(samples) > tracking_end
    move = params[long_cases.PARAM_MOVE_LINES]
    assert move == 0 or dab.GUARD_SAMPLES < move < dab.SYMBOL_SAMPLES // 2


def test_lost_stream_keeps_its_power(case):
    samples, params, _ = case
    loss = params[long_cases.PARAM_LOSS_LINE]
    before = np.mean(np.abs(samples[loss - SPAN : loss, 2]) ** 2)
    during = np.mean(np.abs(samples[loss : loss + SPAN, 2]) ** 2)
    assert during / before == pytest.approx(1.0, abs=0.05)


def test_lost_stream_carries_noise_alone(any_case):
    samples, params, _ = any_case
    loss = params[long_cases.PARAM_LOSS_LINE]
    assert correlation(samples[loss - SPAN : loss, 2], samples[loss - SPAN : loss, 3]) > 0.9
    assert correlation(samples[loss : loss + SPAN, 2], samples[loss : loss + SPAN, 3]) < 0.05


def test_signal_returns_later_by_the_move(any_case):
    samples, params, _ = any_case
    back = params[long_cases.PARAM_RETURN_LINE]
    move = params[long_cases.PARAM_MOVE_LINES]
    returned = samples[back : back + SPAN, 2]
    assert correlation(returned, samples[back - move : back - move + SPAN, 3]) > 0.9
    if move:
        assert correlation(returned, samples[back : back + SPAN, 3]) < 0.1


def test_first_null_after_the_return_ends_at_its_line(any_case):
    samples, params, _ = any_case
    end = params[long_cases.PARAM_NULL_END_LINE]
    back = params[long_cases.PARAM_RETURN_LINE]
    assert back < end < back + dab.FRAME_SAMPLES
    null = np.mean(np.abs(samples[end - dab.NULL_SAMPLES + 64 : end - 64, 2]) ** 2)
    after = np.mean(np.abs(samples[end + 64 : end + 64 + dab.NULL_SAMPLES, 2]) ** 2)
    assert null < after / 100


def test_silent_stream_keeps_its_noise_level(case, silent_case):
    samples, params, _ = silent_case
    loss = params[long_cases.PARAM_LOSS_LINE]
    before = np.mean(np.abs(samples[loss - SPAN : loss, 2]) ** 2)
    during = np.mean(np.abs(samples[loss : loss + SPAN, 2]) ** 2)
    assert during / before == pytest.approx(10 ** (-long_cases.SNR_DB / 10), rel=0.1)


def test_silent_loss_lies_a_useful_part_after_the_other(case, silent_case):
    params = case[1]
    silent_params = silent_case[1]
    for line in (long_cases.PARAM_LOSS_LINE, long_cases.PARAM_RETURN_LINE):
        assert silent_params[line] - params[line] == dab.SYMBOL_SAMPLES


def test_return_case_keeps_the_old_timing_two_symbols_later(silent_case, return_case):
    params = silent_case[1]
    return_params = return_case[1]
    assert return_params[long_cases.PARAM_MOVE_LINES] == 0
    assert return_params[long_cases.PARAM_LOSS_LINE] == params[long_cases.PARAM_LOSS_LINE]
    move = params[long_cases.PARAM_MOVE_LINES]
    assert return_params[long_cases.PARAM_RETURN_LINE] - params[long_cases.PARAM_RETURN_LINE] == 2 * dab.SYMBOL_SAMPLES
    assert params[long_cases.PARAM_NULL_END_LINE] - return_params[long_cases.PARAM_NULL_END_LINE] == move


def test_return_case_keeps_its_noise_level(return_case):
    samples, params, _ = return_case
    loss = params[long_cases.PARAM_LOSS_LINE]
    back = params[long_cases.PARAM_RETURN_LINE]
    before = np.mean(np.abs(samples[loss - SPAN : loss, 2]) ** 2)
    during = np.mean(np.abs(samples[back - SPAN : back, 2]) ** 2)
    assert during / before == pytest.approx(10 ** (-long_cases.SNR_DB / 10), rel=0.1)
