# Tests of the signal_loss case generator
import numpy as np
import pytest

from model import casefiles, dab, long_cases

# Lines compared in each part of the case
SPAN = 20000


@pytest.fixture(scope="module")
def case():
    return long_cases.build()


def correlation(first, second):
    return abs(np.vdot(first, second)) / np.sqrt(np.vdot(first, first).real * np.vdot(second, second).real)


def test_lines_cover_three_frames_after_the_return(case):
    samples, params, _ = case
    assert params[long_cases.PARAM_LOSS_LINE] < params[long_cases.PARAM_RETURN_LINE]
    tracking_end = params[long_cases.PARAM_RETURN_LINE] + long_cases.TRACKING_FRAMES * dab.FRAME_SAMPLES
    assert params[casefiles.PARAM_LINES] == len(samples) > tracking_end
    assert dab.GUARD_SAMPLES < params[long_cases.PARAM_MOVE_LINES] < dab.SYMBOL_SAMPLES // 2


def test_lost_stream_keeps_its_power(case):
    samples, params, _ = case
    loss = params[long_cases.PARAM_LOSS_LINE]
    before = np.mean(np.abs(samples[loss - SPAN : loss, 2]) ** 2)
    during = np.mean(np.abs(samples[loss : loss + SPAN, 2]) ** 2)
    assert during / before == pytest.approx(1.0, abs=0.05)


def test_lost_stream_carries_noise_alone(case):
    samples, params, _ = case
    loss = params[long_cases.PARAM_LOSS_LINE]
    assert correlation(samples[loss - SPAN : loss, 2], samples[loss - SPAN : loss, 3]) > 0.9
    assert correlation(samples[loss : loss + SPAN, 2], samples[loss : loss + SPAN, 3]) < 0.05


def test_signal_returns_later_by_the_move(case):
    samples, params, _ = case
    back = params[long_cases.PARAM_RETURN_LINE]
    move = params[long_cases.PARAM_MOVE_LINES]
    returned = samples[back : back + SPAN, 2]
    assert correlation(returned, samples[back - move : back - move + SPAN, 3]) > 0.9
    assert correlation(returned, samples[back : back + SPAN, 3]) < 0.1
