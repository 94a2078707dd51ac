import numpy as np
import pytest

from fitter import (FixedFitter, batch_ls, capture_pair, evaluate_tables, regressor_float, rls_float,
                    weights_to_float, word_to_iq)


def circular_case(seed=7, count=256):
    rng = np.random.default_rng(seed)
    y = (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * 0.3
    true_weights = rng.standard_normal(10) * 0.2 + 1j * rng.standard_normal(10) * 0.2
    true_weights[0] = 1.0
    rows = regressor_float(y)
    return rows, rows @ true_weights, true_weights


# RLS AGAINST BATCH LEAST SQUARES

def test_rls_matches_batch_least_squares():
    rows, targets, true_weights = circular_case()
    rls, _ = rls_float(rows, targets, lam=1.0, delta=1e9)
    batch = batch_ls(rows, targets)
    assert np.max(np.abs(rls - batch)) < 1e-6
    assert np.max(np.abs(batch - true_weights)) < 1e-6


def test_rls_matches_regularized_weighted_solution():
    rows, targets, _ = circular_case(seed=11)
    lam = 1 - 2.0 ** -8
    rls, _ = rls_float(rows, targets, lam=lam, delta=64.0)
    batch = batch_ls(rows, targets, lam=lam, delta=64.0)
    assert np.max(np.abs(rls - batch)) < 1e-6


def test_wrong_conjugate_diverges():
    rows, targets, true_weights = circular_case()
    right, _ = rls_float(rows, targets, lam=1.0, delta=1e9)
    wrong, history = rls_float(rows, targets, lam=1.0, delta=1e9, conjugate_gain=False)
    assert np.max(np.abs(right - true_weights)) < 1e-6
    assert np.max(np.abs(wrong - true_weights)) > 0.1


def test_wrong_conjugate_single_term():
    rows = np.array([[1j], [1j]])
    targets = np.array([1j, 1j])
    _, history = rls_float(rows, targets, lam=1.0, delta=1.0, conjugate_gain=False)
    assert np.allclose([h[0] for h in history], [-0.5, -1.0])
    _, history = rls_float(rows, targets, lam=1.0, delta=1.0)
    assert np.allclose([h[0] for h in history], [0.5, 2.0 / 3.0])


# FIXED-POINT MODEL AGAINST THE FLOAT RLS

def float_reference(fitter, fb_words, pd_words, lam):
    y = [word_to_iq(v) for v in fb_words]
    start = fitter.first_index()
    samples = np.array([complex(*fitter.resample(y, k)) for k in range(start - 1, start + 248)]) / 2048
    z = np.array([complex(*word_to_iq(v)) for v in pd_words])[start:start + 248] / 2048
    rows = regressor_float(samples)
    weights, _ = rls_float(rows, z, lam, 64.0)
    return rows, z, weights


@pytest.mark.parametrize("rms", [0.2, 0.3, 0.4])
def test_fixed_point_tracks_float(rms):
    fb, pd = capture_pair(rms=rms, delay=0.0, seed=3)
    fitter = FixedFitter(lambda_shift=8)
    ok, _, weights = fitter.run(fb, pd)
    assert ok
    assert fitter.best_lag == 0 and fitter.frac == 0
    rows, z, reference = float_reference(fitter, fb, pd, 1 - 2.0 ** -8)
    fixed = weights_to_float(weights)
    assert np.max(np.abs(fixed - reference)) < 1e-3
    residual = z - rows @ fixed
    assert 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(z) ** 2)) < -45


@pytest.mark.parametrize("delay,lag", [(1.0, 1), (-2.0, -2), (4.0, 4), (-4.0, -4)])
def test_lag_search(delay, lag):
    fb, pd = capture_pair(rms=0.3, delay=delay, seed=5)
    fitter = FixedFitter()
    ok, _, _ = fitter.run(fb, pd)
    assert ok
    assert fitter.best_lag == lag
    assert fitter.frac == 0


@pytest.mark.parametrize("delay", [0.5, 1.25, -2.75])
def test_fractional_delay(delay):
    fb, pd = capture_pair(rms=0.3, delay=delay, seed=5)
    fitter = FixedFitter()
    ok, _, weights = fitter.run(fb, pd)
    assert ok
    estimate = fitter.best_lag + fitter.frac / 16
    assert abs(estimate - delay) <= 0.25
    rows, z, _ = float_reference(fitter, fb, pd, 1 - 2.0 ** -8)
    residual = z - rows @ weights_to_float(weights)
    assert 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(z) ** 2)) < -18


def test_low_energy_keeps_tables():
    fb, pd = capture_pair(rms=0.005, seed=2)
    fitter = FixedFitter(energy_min=0x100)
    ok, code, weights = fitter.run(fb, pd)
    assert not ok and code == 3 and weights is None


# EVALUATOR

def test_evaluator_linear_gain():
    weights = [(0, 0)] * 10
    weights[0] = (1 << 20, 0)
    tables = evaluate_tables(weights, 15)
    assert all(word == 0x40000000 for word in tables[0])
    assert all(word == 0 for word in tables[1])


def test_evaluator_matches_polynomial():
    fb, pd = capture_pair(rms=0.3, seed=3)
    fitter = FixedFitter()
    _, _, weights = fitter.run(fb, pd)
    tables = evaluate_tables(weights, 15)
    w = weights_to_float(weights)
    for index in (0, 17, 100, 255):
        u = (index + 0.5) * 2 ** 15 / 2 ** 21
        for m in range(2):
            gain = sum(w[2 * k + m] * u ** k for k in range(5))
            word = tables[m][index]
            real = ((word >> 16) ^ 0x8000) - 0x8000
            imag = ((word & 0xFFFF) ^ 0x8000) - 0x8000
            expect = (np.clip(gain.real, -2, 2 - 2 ** -14), np.clip(gain.imag, -2, 2 - 2 ** -14))
            assert abs(real / 2 ** 14 - expect[0]) < 2e-4
            assert abs(imag / 2 ** 14 - expect[1]) < 2e-4
