# ============================================================================
# test_delay_error.py -- peak delay statistics on a tiny frame
# ============================================================================

import numpy as np
import pytest

import delay_error
from delay_error import BIN_SPACING, Config, DopplerCase, Geometry, Peak, score
from irc_model.arith import BIN_STEP
from irc_model.host import Frame
from irc_model.maps import MAP_WORDS

TINY = Config(frame=Frame(coh_blocks=200, sec_intervals=2, pre_shift=3, post_shift=4), seconds=2, runs=3,
              snr_db=(10.0,))


def peak_map(lag, doppler_bin, window, steered):
    words = np.zeros(MAP_WORDS, dtype=np.uint32)
    words[16:2064] = 100
    words[16 + 16 * lag + doppler_bin] = 5000
    words[16 + 16 * lag + doppler_bin + 1] = 4999
    words[12] = window
    words[13] = steered & 0xFFFFFFFF
    return words


@pytest.fixture(scope="module")
def tiny_peaks():
    return delay_error.run_all(TINY, jobs=1)


def test_strong_signal_peaks_on_every_case(tiny_peaks):
    peaks = tiny_peaks[0]
    # three runs cover the three Doppler cases on all four tracks
    assert sorted((geometry, doppler) for geometry, doppler, _ in peaks) == [
        (geometry, doppler) for geometry in range(4) for doppler in range(3)]
    for geometry, doppler, peak in peaks:
        expected = 0.0 if TINY.geometries[geometry].delay % 1 == 0 else 0.5
        assert abs(peak.error) == expected, (geometry, doppler, peak)
        assert peak.lag_right and peak.bin_right and not peak.saturated, (geometry, doppler, peak)


def test_table_of_the_tiny_run(tiny_peaks):
    lines = delay_error.main_table(TINY, tiny_peaks).splitlines()
    assert lines[3].split() == ["10", "integer", "6", "1.000", "0.610", "to", "1.000", "1.000", "1.000", "0.00", "0"]
    assert lines[4].split() == ["10", "half-sample", "6", "1.000", "0.610", "to", "1.000", "1.000", "1.000", "0.50",
                                "0.5"]


def test_score_right_and_wrong_peaks():
    steered = -40000
    words = peak_map(lag=10, doppler_bin=3, window=500, steered=steered)
    on_bin_3 = steered + round(-4.5 * BIN_SPACING)

    assert score(words, 510.0, on_bin_3) == Peak(error=0.0, lag_right=True, bin_right=True, saturated=False)
    assert score(words, 511.0, on_bin_3) == Peak(error=-1.0, lag_right=False, bin_right=True, saturated=False)
    assert score(words, 509.5, on_bin_3).lag_right and score(words, 510.5, on_bin_3).lag_right
    assert not score(words, 508.5, on_bin_3).lag_right

    # between bins 3 and 4 both are right, a quarter bin past 4 leaves 3 wrong
    assert score(words, 510.0, steered - 4 * BIN_SPACING).bin_right
    assert score(words, 510.0, steered - 5 * BIN_SPACING).bin_right
    assert not score(words, 510.0, steered + round(-3.25 * BIN_SPACING)).bin_right
    assert not score(words, 510.0, steered + round(-4.5 * BIN_SPACING) + BIN_SPACING).bin_right

    words[6] = 1
    assert score(words, 510.0, on_bin_3).saturated


def test_doppler_cases_in_register_units():
    case = DopplerCase("test", 2000.0, 0.5)
    assert case.steered == round(2000.0 * 25e-9 * 2**32)
    assert case.true_step - case.steered == BIN_STEP


def test_interpolator_taps():
    whole = delay_error.interpolator(0.0)
    assert whole[delay_error.TAP_CENTRE] == 1 << 14 and np.count_nonzero(whole) == 1
    half = delay_error.interpolator(0.5)
    assert (half == half[::-1]).all()
    assert abs(int((half ** 2).sum()) / 2**28 - 1) < 1e-4


def test_interpolated_source_against_the_direct_beam():
    # with no fraction the reflected source is the direct beam's source 100 samples back
    signal = delay_error.FractionalSignal(3, 0, 100.0, 0.0, 0.0, 2.5, 25000)
    source_i, source_q = signal.source(50, 64)
    raw_i, raw_q = delay_error.noise_pairs(3, 0, 50 - 100 + signal.delay, 64)
    assert (source_i == raw_i).all() and (source_q == raw_q).all()

    # half a sample more sits between the same source samples
    signal = delay_error.FractionalSignal(3, 0, 100.5, 0.0, 0.0, 2.5, 25000)
    source_i, _ = signal.source(50, 64)
    raw_i, _ = delay_error.noise_pairs(3, 0, 50 - 100 + signal.delay - 16, 64 + 31)
    expected = (np.convolve(raw_i, signal.taps, "valid") + (1 << 13)) >> 14
    assert (source_i == expected).all()


def test_wilson_interval():
    low, high = delay_error.wilson(5, 10)
    assert low == pytest.approx(0.2366, abs=1e-4) and high == pytest.approx(0.7634, abs=1e-4)
    assert delay_error.wilson(0, 10)[0] == 0.0
    assert delay_error.wilson(10, 10)[0] == pytest.approx(0.7225, abs=1e-4)


def test_geometry_lags():
    assert [geometry.lag for geometry in delay_error.GEOMETRIES] == [3.0, 64.0, 64.5, 123.5]
    assert Geometry("x", 10.5, 4).lag == 6.5
