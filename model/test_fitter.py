import numpy as np
import pytest

from fitter import (ERROR_OVERFLOW, GRID, LAGS_FINE, LAMBDA_SHIFT_MAX, LAMBDA_SHIFT_MIN, PMAT_LIMIT, FixedFitter,
                    batch_ls, capture_pair, cmul, conj, corner_capture, evaluate_tables, farrow_taps,
                    lambda_shift_written, linear_capture, mixed_symbols, pmat_growth_bound, regressor_float,
                    ring_capture, rls_float, weights_to_float, word_to_iq)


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
    z_words = [word_to_iq(v) for v in pd_words]
    z = np.array([complex(*fitter.target(z_words, n)) for n in range(start, start + 248)]) / 2048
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


# OVERFLOW OF THE PASS

def test_smallest_safe_lambda_shift():
    safe = [s for s in range(4, LAMBDA_SHIFT_MAX + 1) if pmat_growth_bound(s) <= PMAT_LIMIT]
    assert safe[0] == LAMBDA_SHIFT_MIN == 7
    assert safe == list(range(LAMBDA_SHIFT_MIN, LAMBDA_SHIFT_MAX + 1))
    assert 440 < pmat_growth_bound(7) < 450
    assert pmat_growth_bound(6) > 2048


@pytest.mark.parametrize("written,stored", [(0, 7), (4, 7), (6, 7), (7, 7), (8, 8), (12, 12), (15, 12)])
def test_lambda_shift_clamp(written, stored):
    assert lambda_shift_written(written) == stored


def carrier_through_linear_amplifier(peak=1170, gain=0.8, lag=3):
    return linear_capture(mixed_symbols(160, 1), peak, gain, lag)


@pytest.mark.parametrize("shift", [4, 5])
def test_fast_forgetting_overflows(shift):
    fb, pd = carrier_through_linear_amplifier()
    fitter = FixedFitter(lambda_shift=shift)
    ok, code, weights = fitter.run(fb, pd)
    assert not ok and code == ERROR_OVERFLOW and weights is None
    assert "pmat" in fitter.overflow
    assert fitter.best_lag == 3


def test_fast_forgetting_float_reference():
    fb, pd = carrier_through_linear_amplifier()
    fitter = FixedFitter(lambda_shift=5)
    fitter.run(fb, pd)
    _, _, reference = float_reference(fitter, fb, pd, 1 - 2.0 ** -5)
    assert abs(reference[0] - 1.25) < 0.01
    assert np.max(np.abs(reference[1:])) < 0.05


def test_two_rings_overflow_p():
    fb, pd = ring_capture([0.25, 0.5], 1 / 16, 3)
    fitter = FixedFitter(lambda_shift=6)
    ok, code, _ = fitter.run(fb, pd)
    assert not ok and code == ERROR_OVERFLOW
    assert fitter.overflow == {"pmat"}


def test_corner_constellation_overflows_regressor():
    gain = 0.97 * np.exp(1j * np.pi * 17 / 180)
    fb, pd = corner_capture([0x7FFF, 0x5000, 0, 0x2000], gain, 0, 5)
    y = np.array([word_to_iq(v) for v in fb])
    assert all(y[:, c].min() == -2048 and y[:, c].max() == 2047 for c in range(2))
    fitter = FixedFitter(lambda_shift=8)
    ok, code, weights = fitter.run(fb, pd)
    assert not ok and code == ERROR_OVERFLOW and weights is None
    assert "regressor" in fitter.overflow


@pytest.mark.parametrize("peak,gain,lag", [(1170, 0.8, 3), (2000, 1.0, 2)])
def test_minimum_lambda_shift_fits(peak, gain, lag):
    fb, pd = carrier_through_linear_amplifier(peak, gain, lag)
    fitter = FixedFitter(lambda_shift=LAMBDA_SHIFT_MIN)
    ok, code, weights = fitter.run(fb, pd)
    assert ok and code == 0 and not fitter.overflow
    assert fitter.best_lag == lag
    y = np.array([complex(*word_to_iq(v)) for v in fb]) / 2048
    if peak == 2000:
        assert np.max(np.abs(y) ** 2) > 1.05
    largest = max(max(abs(c) for c in fitter.pmat[(i, i)]) for i in range(10)) / 2.0 ** 20
    assert largest < PMAT_LIMIT
    _, _, reference = float_reference(fitter, fb, pd, 1 - 2.0 ** -LAMBDA_SHIFT_MIN)
    fixed = weights_to_float(weights)
    assert abs(fixed[0] - 1 / gain) < 0.01
    assert np.max(np.abs(fixed - reference)) < 0.05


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


# FINE DELAY

def window_sinc(t, half=5.0):
    return np.where(np.abs(t) < half, np.sinc(t) * (0.5 + 0.5 * np.cos(np.pi * t / half)), 0.0)


def test_farrow_taps_pass_z_at_whole_samples():
    assert farrow_taps(0) == [0, 0, 0, 1 << 14, 0, 0, 0, 0]


def test_farrow_taps_follow_the_windowed_sinc():
    offsets = np.arange(-3, 5)
    worst = 0.0
    for fraction in range(GRID):
        taps = np.array(farrow_taps(fraction)) / 2.0 ** 14
        worst = max(worst, np.max(np.abs(taps - window_sinc(fraction / GRID - offsets))))
    assert worst < 5.2e-3


def test_auto_sums_from_one_row_and_edge_terms():
    # The unit forms S(a, b) for a > 0 from S(a - 1, b - 1) and the two products at the window's edges.
    fb, pd = capture_pair(rms=0.3, delay=0.4, seed=9)
    fitter = FixedFitter(fine_search=True)
    y = [word_to_iq(v) for v in fb]
    z = [word_to_iq(v) for v in pd]
    assert fitter.window_check(y, z)
    fitter.window_sums(y, z)
    low = fitter.best_lag - 4
    first = fitter.best_lag + 5 - low
    last = fitter.best_lag + 251 - low
    raw = {}
    for a in range(LAGS_FINE):
        for b in range(a, LAGS_FINE):
            raw[(a, b)] = tuple(sum(cmul(conj(z[n - a]), z[n - b])[c] for n in range(first, last)) for c in range(2))
    for a in range(1, LAGS_FINE):
        for b in range(a, LAGS_FINE):
            entering = cmul(conj(z[first - a]), z[first - b])
            leaving = cmul(conj(z[last - a]), z[last - b])
            assert raw[(a, b)] == tuple(raw[(a - 1, b - 1)][c] + entering[c] - leaving[c] for c in range(2))
    shift = fitter.auto_shift
    assert fitter.auto == {key: (value[0] << shift, value[1] << shift) for key, value in raw.items()}
    assert all(-(1 << 31) <= part < (1 << 31) for c in fitter.cross for part in c)


@pytest.mark.parametrize("delay,seed", [(0.0, 5), (0.5, 5), (1.25, 6), (-2.75, 7), (0.3, 8), (2.9, 9)])
def test_fine_delay_search(delay, seed):
    fb, pd = capture_pair(rms=0.3, delay=delay, seed=seed)
    fitter = FixedFitter(fine_search=True)
    ok, _, weights = fitter.run(fb, pd)
    assert ok
    assert abs(fitter.delay - delay * GRID) <= 3
    assert fitter.delay == fitter.best_lag * GRID + fitter.fraction
    assert len(fitter.search_trace) == 9
    rows, z, _ = float_reference(fitter, fb, pd, 1 - 2.0 ** -8)
    residual = z - rows @ weights_to_float(weights)
    assert 10 * np.log10(np.mean(np.abs(residual) ** 2) / np.mean(np.abs(z) ** 2)) < -30


@pytest.mark.parametrize("delay,lag", [(4.0, 4), (-4.0, -4)])
def test_no_fine_search_at_the_edge_lags(delay, lag):
    fb, pd = capture_pair(rms=0.3, delay=delay, seed=5)
    fitter = FixedFitter(fine_search=True)
    ok, _, _ = fitter.run(fb, pd)
    assert ok
    assert fitter.best_lag == lag and fitter.delay == lag * GRID and fitter.fraction == 0
    assert fitter.search_trace == []
    assert fitter.first_index() == (5 if lag < 0 else 4)


def test_interpolated_target_in_range():
    fb, pd = capture_pair(rms=0.45, delay=0.5, seed=3)
    fitter = FixedFitter(fine_search=True)
    z = [word_to_iq(v) for v in pd]
    assert fitter.run(fb, pd)[0]
    start = fitter.first_index()
    for n in range(start, start + 248):
        expect = sum(t * complex(*z[n + j - 3]) for j, t in enumerate(fitter.taps)) / 2.0 ** 14
        got = fitter.target(z, n)
        assert abs(got[0] - expect.real) <= 0.5 or abs(got[0]) == 2048 or got[0] == 2047
        assert abs(got[1] - expect.imag) <= 0.5 or abs(got[1]) == 2048 or got[1] == 2047
