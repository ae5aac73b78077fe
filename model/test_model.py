# Pitaya-ERL reference model checks

import filecmp
import os

import numpy as np
import pytest

import erl_model as model
import make_cases


def white_record(seed, paths, rms=300.0, noise_rms=2.0):
    rng = np.random.RandomState(seed)
    transmit = make_cases.clip12(rng.normal(0.0, rms, make_cases.HISTORY + model.SAMPLES))
    receive = make_cases.echoes(transmit, paths, rng, noise_rms)
    return make_cases.capture(transmit, receive)


def float_response(tx, rx):
    tx = np.asarray(tx, dtype=float)
    rx = np.asarray(rx, dtype=float)
    r = np.array([np.dot(tx[k:], tx[:model.SAMPLES - k]) for k in range(model.ORDER)]) / np.dot(tx, tx)
    lags = np.arange(model.LAGS)
    xc = np.array([np.dot(rx[k:], tx[:model.SAMPLES - k]) for k in lags]) / np.dot(tx, tx)
    y = xc * model.SAMPLES / (model.SAMPLES - lags)
    matrix = np.array([[r[abs(i - j)] for j in range(model.ORDER)] for i in range(model.ORDER)])
    response = np.zeros(model.LAGS)
    for w in range(model.WINDOWS):
        taps = np.linalg.solve(matrix, y[16 * w:16 * w + model.ORDER])
        first = 0 if w == 0 else 8
        last = 31 if w == model.WINDOWS - 1 else 23
        response[16 * w + first:16 * w + last + 1] = taps[first:last + 1]
    return response


# Check a single echo


def test_single_echo_reads_its_gain():
    tx, rx = white_record(11, [(200, 0.25)])
    result = model.run_update(tx, rx, make_cases.gain_q13(0.1))
    print("tap at lag 200:", result.response[200] / 8192)
    assert result.flagged_count == 0
    assert abs(result.response[200] / 8192 - 0.25) < 0.01
    others = [abs(v) for lag, v in enumerate(result.response) if lag != 200]
    assert max(others) / 8192 < 0.04
    assert result.clusters == [(200, 1, result.response[200])]


def test_response_matches_floating_point():
    tx, rx = white_record(12, [(40, 0.3), (300, 0.15), (777, -0.1)])
    result = model.run_update(tx, rx, 400)
    reference = float_response(tx, rx)
    error = np.max(np.abs(np.array(result.response) / 8192 - reference))
    print("largest difference from floating point:", error)
    assert error < 8 / 8192


# Check the bias correction


def test_bias_correction_at_lag_1000():
    gain = 0.2
    tx, rx = white_record(13, [(1000, gain)])
    result = model.run_update(tx, rx, 400)
    uncorrected = result.xcorr[1000] / result.autocorr[0]
    print("lag 1000 corrected:", result.response[1000] / 8192, "uncorrected:", uncorrected)
    assert abs(result.response[1000] / 8192 - gain) < 0.01
    assert abs(uncorrected - gain * 1048 / 2048) < 0.01


def test_bias_scale_follows_ratio():
    for k in range(model.LAGS):
        exact = 2048 / (2048 - k)
        assert abs(model.bias_scale(k) / 16384 - exact) < 2e-3
    assert model.bias_scale(0) == 16384
    assert max(model.bias_scale(k) for k in range(model.LAGS)) < 32768


# Check the normalization


@pytest.mark.parametrize("r0", [65536, 65537, 131071, 2**20 + 12345, 2**33 - 1, 987654321])
def test_normalization_matches_division(r0):
    shift, inverse = model.normalizer(r0)
    assert 2**14 <= r0 >> shift < 2**15
    assert 2**14 <= inverse < 2**15
    for fraction in (-1.0, -0.731, -0.25, 0.0, 0.1, 0.5, 0.999):
        value = int(fraction * r0)
        assert abs(model.normalize(value, shift, inverse) / 16384 - fraction) < 3 / 16384


# Check flagged updates


def test_single_tone_flags_every_window():
    n = np.arange(model.SAMPLES)
    tx = make_cases.clip12(800.0 * np.sin(2.0 * np.pi * 0.1 * n))
    rx = make_cases.clip12(0.3 * tx)
    result = model.run_update(tx, rx, 100)
    assert result.flagged_count == model.WINDOWS
    assert all(window.reason == "floor" for window in result.windows)
    assert result.response == [0] * model.LAGS
    assert result.words == [model.header_word(0, False, 63, 1)]
    assert result.words[0] == 0x00011FC0


def test_five_tones_flag_at_step_ten():
    case = make_cases.late_flag_case()
    result = model.run_update(case.tx, case.rx, case.threshold)
    steps = sorted(set(window.step for window in result.windows))
    print("flag steps:", steps, "smallest 1 - e^2:", min(window.min_d for window in result.windows))
    assert steps == [10]
    assert all(window.reason == "floor" for window in result.windows)

    # Check the steps before the flag against the floor and the forward format
    trace = []
    window = model.levinson(result.rn, result.y[:model.ORDER], trace)
    assert [step["m"] for step in trace] == list(range(1, 10))
    assert min(step["d"] for step in trace) > model.D_FLOOR
    assert max(abs(v) for step in trace for v in step["forward"]) <= 32767
    assert window.min_d <= model.D_FLOOR
    assert result.response == [0] * model.LAGS
    assert result.words == [model.header_word(0, False, 63, 1)]


def test_silent_transmit_is_r0_low():
    tx = np.zeros(model.SAMPLES, dtype=np.int64)
    rx = np.arange(model.SAMPLES) % 100
    result = model.run_update(tx, rx, 0, update_number=7)
    assert result.r0_low
    assert result.words == [0x00070020]


# Check the picker


def test_picker_splits_and_breaks_ties():
    response = [0] * model.LAGS
    response[10:140] = [500] * 130
    response[139] = -32768
    for index in range(20):
        response[200 + 10 * index] = 300
    kept, found = model.pick(response, 300)
    assert found[:3] == [(10, 64, 500), (74, 64, 500), (138, 2, 32768)]
    assert len(found) == 23
    assert kept[:3] == found[:3]
    assert [c[0] for c in kept[3:]] == [200 + 10 * index for index in range(13)]


def test_zero_threshold_turns_every_lag_on():
    kept, found = model.pick([0] * model.LAGS, 0)
    assert len(found) == 16
    assert kept == [(64 * i, 64, 0) for i in range(16)]
    assert model.cluster_word(960, 64, 0) == (960 | (63 << 10))


# Compare the stored cases


def test_cases_on_disk_match_a_fresh_generation(tmp_path):
    make_cases.generate(str(tmp_path), verbose=False)
    stored = make_cases.CASES_DIRECTORY
    fresh_names = sorted(os.listdir(tmp_path))
    assert sorted(os.listdir(stored)) == fresh_names
    for name in fresh_names:
        path = os.path.join(stored, name)
        if os.path.isdir(path):
            files = sorted(os.listdir(tmp_path / name))
            assert sorted(os.listdir(path)) == files
            match, mismatch, errors = filecmp.cmpfiles(path, tmp_path / name, files, shallow=False)
            assert mismatch == [] and errors == [], name
        else:
            assert filecmp.cmp(path, tmp_path / name, shallow=False)
