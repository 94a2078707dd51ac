#!/usr/bin/env python3

import argparse
import os
import time

# One thread per worker process, set before numpy loads its libraries
os.environ.setdefault("OMP_NUM_THREADS", "1")

from multiprocessing import Pool

import numpy as np

import lane
from fit_level import carrier
from fitter import FIT_SAMPLES, FixedFitter, evaluate_tables, regressor_float, rls_float

# AMPLIFIER OF THE FRAC_DELAY TEST
GAIN = 0.85 * np.exp(1j * np.radians(20.0))
GAIN3 = -0.25 + 0.12j                    # on |x|^2, x in full scale
GAIN5 = -0.10                            # on |x|^4
MEMORY = 0.05 * np.exp(1j * np.radians(-29.0))
FULL_SCALE = 2048.0
DAC_HALF_TAPS = 8                        # top_amplifier spans 16 DAC samples

# LOOP
INDEX_SHIFT = 13
LAMBDA_SHIFT = 8
WHOLE_DELAY = 2                          # feedback sample j is taken at DAC position j - 2 + mu
WINDOW = 256
LENGTH = 3600
CAPTURE_STARTS = (800, 1400)
MEASURE_START = 2400
MEASURE_COUNT = 1000
OVERSAMPLE = 4
BAND_EDGE = (1 + 0.35) / 4               # carrier edge in cycles per DAC sample, roll-off 0.35

# FINE DELAY
GRID = 256
SEARCH_STEPS = (64, 16, 4)               # in 1/GRID sample
TAP_OFFSETS = np.arange(-3, 5)
KERNEL_HALF_WIDTH = 5.0                  # Hann window wider than the 8 taps, see the kernel comparison
FARROW_ORDER = 3
COEFFICIENT_BITS = 16
COEFFICIENT_FRACTION = 14                # interpolator taps in Q2.14

PHASES = (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.7, 0.75, 0.875)
SEEDS = (1, 2, 3)
QUICK_PHASES = (0.0, 0.25, 0.5, 0.7)
QUICK_SEEDS = (1,)
SENSITIVITY_OFFSETS = (-16, -8, -4, -2, 0, 2, 4, 8, 16)
METHODS = ("M0", "M1", "M1-fixed", "M1-8tap", "M2-sinc", "M2-linear", "M3-sinc", "M3-linear", "M3-fixed")
METHOD_TEXT = {
    "M0": "present fitter, parabola in 1/16 and linear interpolation of y",
    "M1": "exact delay, z on the ADC grid by the DAC waveform, floating-point RLS",
    "M1-fixed": "exact delay, z on the ADC grid by the DAC waveform, FixedFitter",
    "M1-8tap": "exact delay, 8-tap interpolation of z, FixedFitter",
    "M2-sinc": "peak of |C|, 8-tap interpolation of z, FixedFitter",
    "M2-linear": "peak of |C|, linear interpolation of z, FixedFitter",
    "M3-sinc": "two-regressor residual, 8-tap interpolation of z, FixedFitter",
    "M3-linear": "two-regressor residual, linear interpolation of z, FixedFitter",
    "M3-fixed": "FixedFitter's own fixed-point search and interpolator",
}
FIXED_PHASES = (0.0, 0.25, 0.5, 0.7)     # the phases of tests/fit_phase/run.sh


# SIGNALS

def window_sinc(t, half):
    t = np.asarray(t, float)
    return np.where(np.abs(t) < half, np.sinc(t) * (0.5 + 0.5 * np.cos(np.pi * t / half)), 0.0)


def dac_waveform(samples, positions):
    positions = np.asarray(positions, float)
    base = np.floor(positions).astype(int)
    fraction = positions - base
    out = np.zeros(len(positions), complex)
    for k in range(1 - DAC_HALF_TAPS, DAC_HALF_TAPS + 1):
        out += samples[base + k] * window_sinc(fraction - k, DAC_HALF_TAPS)
    return out


def amplifier(z, positions):
    positions = np.asarray(positions, float)
    v = dac_waveform(z, positions) / FULL_SCALE
    previous = dac_waveform(z, positions - 1) / FULL_SCALE
    power = np.abs(v) ** 2
    return FULL_SCALE * (GAIN * v * (1 + GAIN3 * power + GAIN5 * power ** 2) + MEMORY * previous)


def round_away(values):
    return np.trunc(values + np.copysign(0.5, values))


def to_12_bits(values):
    return (np.clip(round_away(values.real), -2048, 2047)
            + 1j * np.clip(round_away(values.imag), -2048, 2047))


def predistort(x, tables):
    out = np.zeros(len(x), complex)
    previous = (0, 0)
    previous_index = 0
    for n, sample in enumerate(x):
        current = (int(sample.real), int(sample.imag))
        index = lane.table_index(*current, INDEX_SHIFT)
        i, q = lane.predistort(current, previous, tables[0][index], tables[1][previous_index])
        out[n] = complex(i, q)
        previous = current
        previous_index = index
    return out


def unity_tables():
    return [lane.UNITY_GAIN] * 256, [0] * 256


def ideal_predistorter(x):
    """Sample-wise inverse of the amplifier at the DAC instants, overall gain 1, peaks held at the largest output."""
    radius = np.linspace(0.0, 1.5, 30001)
    response = radius * np.abs(GAIN * (1 + GAIN3 * radius ** 2 + GAIN5 * radius ** 4))
    peak = int(np.argmax(response))
    radius = radius[:peak + 1]
    response = response[:peak + 1]
    target = x / FULL_SCALE
    z = target / GAIN
    for _ in range(10):
        previous = np.concatenate([[0], z[:-1]])
        wanted = target - MEMORY * previous
        r = np.interp(np.abs(wanted), response, radius)
        gain = GAIN * (1 + GAIN3 * r ** 2 + GAIN5 * r ** 4)
        z = r * np.exp(1j * (np.angle(wanted) - np.angle(gain)))
    return to_12_bits(z * FULL_SCALE)


# CARRIER ERROR

def carrier_error_db(output, reference):
    cross = np.vdot(reference, output)
    copy_power = abs(cross) ** 2 / np.vdot(reference, reference).real
    return 10 * np.log10((np.vdot(output, output).real - copy_power) / copy_power + 1e-12)


def inband_error_db(z, x):
    positions = MEASURE_START + np.arange(MEASURE_COUNT * OVERSAMPLE) / OVERSAMPLE
    output = amplifier(z, positions)
    reference = dac_waveform(x, positions)
    gain = np.vdot(reference, output) / np.vdot(reference, reference)
    taper = np.hanning(len(positions))
    error = np.fft.fft((output - gain * reference) * taper)
    copy = np.fft.fft(gain * reference * taper)
    inside = np.abs(np.fft.fftfreq(len(positions), 1.0 / OVERSAMPLE)) <= BAND_EDGE
    return 10 * np.log10(np.sum(np.abs(error[inside]) ** 2) / np.sum(np.abs(copy[inside]) ** 2))


def three_tap_error_db(output, before, reference, after):
    """Error against the best three-tap linear filter of the reference, which leaves out linear memory."""
    rows = np.stack([before, reference, after], 1)
    taps, *_ = np.linalg.lstsq(rows, output, rcond=None)
    copy = rows @ taps
    return 10 * np.log10(np.vdot(output - copy, output - copy).real / np.vdot(copy, copy).real)


def measure(z, x, phase):
    n = np.arange(MEASURE_START, MEASURE_START + MEASURE_COUNT)
    at_dac = carrier_error_db(to_12_bits(amplifier(z, n)), x[n])
    at_adc = carrier_error_db(to_12_bits(amplifier(z, n + phase)), dac_waveform(x, n + phase))
    three_dac = three_tap_error_db(to_12_bits(amplifier(z, n)), x[n - 1], x[n], x[n + 1])
    three_adc = three_tap_error_db(to_12_bits(amplifier(z, n + phase)), dac_waveform(x, n - 1 + phase),
                                   dac_waveform(x, n + phase), dac_waveform(x, n + 1 + phase))
    return at_dac, at_adc, inband_error_db(z, x), three_dac, three_adc


# INTERPOLATOR

class Interpolator:
    """8-tap windowed sinc for positions n + f, f in [0, 1), from a cubic Farrow structure with 16-bit constants."""

    def __init__(self):
        fractions = np.arange(GRID + 1) / GRID
        exact = window_sinc(fractions[:, None] - TAP_OFFSETS[None, :], KERNEL_HALF_WIDTH)
        basis = fractions[:, None] ** np.arange(FARROW_ORDER + 1)[None, :]
        farrow, *_ = np.linalg.lstsq(basis, exact, rcond=None)
        self.constant_fraction = COEFFICIENT_BITS - 1 - int(np.ceil(np.log2(np.max(np.abs(farrow)) + 1e-9)))
        scale = 2.0 ** self.constant_fraction
        self.farrow = np.round(farrow * scale) / scale
        self.farrow_float = farrow
        self.exact = exact

    def taps(self, fraction_grid):
        """Taps for f = fraction_grid / GRID, rounded to Q2.14 as the unit computes them once per fit."""
        f = fraction_grid / GRID
        taps = self.farrow[FARROW_ORDER].copy()
        for order in range(FARROW_ORDER - 1, -1, -1):
            taps = taps * f + self.farrow[order]
        scale = 2.0 ** COEFFICIENT_FRACTION
        return np.clip(np.round(taps * scale), -2 ** (COEFFICIENT_BITS - 1), 2 ** (COEFFICIENT_BITS - 1) - 1) / scale

    def accuracy(self):
        fractions = np.arange(GRID + 1)
        quantized = np.array([self.taps(f) for f in fractions])
        basis = (fractions / GRID)[:, None] ** np.arange(FARROW_ORDER + 1)[None, :]
        unquantized = basis @ self.farrow_float
        return np.max(np.abs(unquantized - self.exact)), np.max(np.abs(quantized - self.exact))


def linear_taps(fraction_grid):
    taps = np.zeros(len(TAP_OFFSETS))
    taps[3] = 1 - fraction_grid / GRID
    taps[4] = fraction_grid / GRID
    return taps


def split_delay(delay_grid):
    """Whole lag of the feedback read and the fraction of the z interpolation, delay = lag - fraction."""
    whole = -((-delay_grid) // GRID)
    return whole, whole * GRID - delay_grid


def interpolate_window(z, whole_fraction_taps):
    taps = whole_fraction_taps
    out = np.zeros(WINDOW, complex)
    for n in range(3, WINDOW - 4):
        out[n] = np.dot(taps, z[n + TAP_OFFSETS])
    return to_12_bits(out)


# FINE DELAY ESTIMATORS

class WindowSums:
    """Cross and auto lag sums of one capture over the feedback window n in [coarse + 5, coarse + 251)."""

    def __init__(self, y, z, coarse, lags_above):
        self.coarse = coarse
        self.low = coarse - 4
        self.count = 9 + lags_above
        self.first = coarse + 5
        self.last = coarse + 251
        n = np.arange(self.first, self.last)
        self.cross = np.array([np.sum(y[n] * np.conj(z[n - lag])) for lag in range(self.low, self.low + self.count)])
        self.z = z
        self.auto = None

    def build_auto(self):
        """S(a, b) = sum over the window of conj(z[n - a]) z[n - b], from one row of lag sums and edge terms."""
        z = self.z
        n = np.arange(self.first, self.last)
        size = self.count
        table = np.zeros((size, size), complex)
        for lag in range(size):
            table[0, lag] = np.sum(np.conj(z[n - self.low]) * z[n - self.low - lag])
            table[lag, 0] = np.conj(table[0, lag])
        for a in range(1, size):
            for b in range(a, size):
                entering = np.conj(z[self.first - a - self.low]) * z[self.first - b - self.low]
                leaving = np.conj(z[self.last - a - self.low]) * z[self.last - b - self.low]
                table[a, b] = table[a - 1, b - 1] + entering - leaving
                table[b, a] = np.conj(table[a, b])
        direct = np.array([[np.sum(np.conj(z[n - a]) * z[n - b]) for b in range(self.low, self.low + size)]
                           for a in range(self.low, self.low + size)])
        assert np.array_equal(table, direct)
        self.auto = table


def correlation_objective(sums, interpolator, delay_grid):
    whole, fraction = split_delay(delay_grid)
    taps = interpolator.taps(fraction)
    lags = whole - TAP_OFFSETS - sums.low
    return abs(np.dot(taps, sums.cross[lags])) ** 2


def residual_objective(sums, interpolator, delay_grid):
    """Energy that y ~ a z(n - d) + b z(n - d - 1) explains, so the residual is smallest at its largest value."""
    whole, fraction = split_delay(delay_grid)
    taps = interpolator.taps(fraction)
    lags = whole - TAP_OFFSETS - sums.low
    p0 = np.dot(taps, sums.cross[lags])
    p1 = np.dot(taps, sums.cross[lags + 1])
    auto = sums.auto
    r00 = taps @ auto[np.ix_(lags, lags)] @ taps
    r11 = taps @ auto[np.ix_(lags + 1, lags + 1)] @ taps
    r01 = taps @ auto[np.ix_(lags, lags + 1)] @ taps
    numerator = r11.real * abs(p0) ** 2 + r00.real * abs(p1) ** 2 - 2 * (np.conj(p0) * r01 * p1).real
    return numerator / (r00.real * r11.real - abs(r01) ** 2)


def parabola_search(objective, start_grid, coarse):
    low = (coarse - 1) * GRID + 1
    high = (coarse + 1) * GRID
    delay = min(max(start_grid, low), high)
    evaluations = 0
    for step in SEARCH_STEPS:
        points = [min(max(delay + offset, low), high) for offset in (-step, 0, step)]
        minus, centre, plus = (objective(p) for p in points)
        evaluations += 3
        bend = 2 * centre - minus - plus
        if bend > 0:
            offset = min(max(step * (plus - minus) / (2 * bend), -step), step)
        else:
            offset = step if plus > minus else -step
        delay = min(max(int(round(delay + offset)), low), high)
    return delay, evaluations


def grid_search(objective, coarse):
    candidates = range((coarse - 1) * GRID + 1, (coarse + 1) * GRID + 1)
    values = [objective(d) for d in candidates]
    return candidates[int(np.argmax(values))]


# FITS

def pairs(samples):
    return [(int(v.real), int(v.imag)) for v in samples]


def float_weights(y, target, whole):
    start = 4 if whole >= 0 else 5
    rows = regressor_float(y[start - 1 + whole:start + whole + FIT_SAMPLES] / FULL_SCALE)
    targets = target[start:start + FIT_SAMPLES] / FULL_SCALE
    weights, _ = rls_float(rows, targets, 1 - 2.0 ** -LAMBDA_SHIFT, 2.0 ** 6)
    return [(int(round(w.real * 2 ** 20)), int(round(w.imag * 2 ** 20))) for w in weights]


def fixed_weights(fitter, y, target, whole):
    fitter.best_lag = whole
    fitter.frac = 0
    weights = fitter.fit(pairs(y), pairs(target))
    assert not fitter.overflow, fitter.overflow
    return weights


def one_fit(method, z, start, phase, interpolator, offset=0):
    y = to_12_bits(amplifier(z, start + np.arange(WINDOW) - WHOLE_DELAY + phase))
    window = z[start:start + WINDOW]
    true_grid = int(round((WHOLE_DELAY - phase) * GRID))
    fitter = FixedFitter(lambda_shift=LAMBDA_SHIFT, fine_search=False)
    assert fitter.window_check(pairs(y), pairs(window))
    coarse = fitter.best_lag
    start_grid = coarse * GRID + fitter.frac * GRID // 16
    info = {"coarse": start_grid - true_grid}

    if method == "M3-fixed":
        fitter = FixedFitter(lambda_shift=LAMBDA_SHIFT)
        assert fitter.window_check(pairs(y), pairs(window))
        fitter.fine_delay(pairs(y), pairs(window))
        weights = fitter.fit(pairs(y), pairs(window))
        assert not fitter.overflow, fitter.overflow
        info["error"] = fitter.delay - true_grid
        return weights, info

    if method == "M0":
        weights = fitter.fit(pairs(y), pairs(window))
        assert not fitter.overflow, fitter.overflow
        info["error"] = start_grid - true_grid
        return weights, info

    if method.startswith("M1"):
        whole, fraction = split_delay(true_grid + offset)
        target = np.zeros(WINDOW, complex)
        inner = np.arange(3, WINDOW - 4)
        target[inner] = dac_waveform(z, start + inner + fraction / GRID)
        info["error"] = offset
        if method == "M1":
            return float_weights(y, target, whole), info
        if method == "M1-8tap":
            return fixed_weights(fitter, y, interpolate_window(window, interpolator.taps(fraction)), whole), info
        return fixed_weights(fitter, y, to_12_bits(target), whole), info

    sums = WindowSums(y, window, coarse, 1 if method.startswith("M3") else 0)
    if method.startswith("M3"):
        sums.build_auto()

        def objective(d):
            return residual_objective(sums, interpolator, d)
    else:
        def objective(d):
            return correlation_objective(sums, interpolator, d)
    estimate, evaluations = parabola_search(objective, start_grid, coarse)
    info["error"] = estimate - true_grid
    info["grid"] = grid_search(objective, coarse) - true_grid
    info["evaluations"] = evaluations
    whole, fraction = split_delay(estimate)
    taps = interpolator.taps(fraction) if method.endswith("sinc") else linear_taps(fraction)
    return fixed_weights(fitter, y, interpolate_window(window, taps), whole), info


def closed_loop(job, offset=0):
    method, phase, seed = job
    interpolator = Interpolator()
    x = carrier(seed, LENGTH)
    tables = unity_tables()
    results = []
    infos = []
    for start in CAPTURE_STARTS + (None,):
        z = predistort(x, tables)
        results.append(measure(z, x, phase))
        if start is None:
            break
        weights, info = one_fit(method, z, start, phase, interpolator, offset)
        infos.append(info)
        tables = evaluate_tables(weights, INDEX_SHIFT)
    return job, results, infos


def sensitivity(job):
    offset, phase, seed = job
    _, stages, _ = closed_loop(("M1-fixed", phase, seed), offset)
    return job, stages[2]


BIAS_CASES = {
    "as set": {},
    "no memory term": {"MEMORY": 0.0},
    "linear with memory": {"GAIN3": 0.0, "GAIN5": 0.0},
}
BIAS_PHASES = (0.0, 0.5, 0.625)


def bias_cause(job):
    case, method, phase, seed = job
    saved = {name: globals()[name] for name in BIAS_CASES[case]}
    globals().update(BIAS_CASES[case])
    try:
        _, stages, infos = closed_loop((method, phase, seed))
    finally:
        globals().update(saved)
    return job, (stages[2][0], [info["error"] for info in infos])


def ideal_floor(job):
    phase, seed = job
    x = carrier(seed, LENGTH)
    return job, measure(ideal_predistorter(x), x, phase)


def kernel_comparison(seed):
    """Match of 8-tap kernels to the DAC waveform on a predistorted carrier after one M1 fit."""
    x = carrier(seed, LENGTH)
    z = predistort(x, unity_tables())
    weights, _ = one_fit("M1", z, CAPTURE_STARTS[0], 0.5, None)
    z = predistort(x, evaluate_tables(weights, INDEX_SHIFT))
    n = np.arange(MEASURE_START, MEASURE_START + MEASURE_COUNT)
    rows = []
    interpolator = Interpolator()
    for phase in (0.25, 0.5):
        reference = dac_waveform(z, n + phase)
        fraction = int(phase * GRID)
        line = [phase]
        for half in (4.0, 4.5, 5.0, 6.0):
            taps = window_sinc(phase - TAP_OFFSETS, half)
            line.append(carrier_error_db(sum(t * z[n + k] for t, k in zip(taps, TAP_OFFSETS)), reference))
        taps = interpolator.taps(fraction)
        line.append(carrier_error_db(sum(t * z[n + k] for t, k in zip(taps, TAP_OFFSETS)), reference))
        taps = linear_taps(fraction)
        line.append(carrier_error_db(sum(t * z[n + k] for t, k in zip(taps, TAP_OFFSETS)), reference))
        rows.append(line)
    spectrum = np.abs(np.fft.fft(x[1024:3072] * np.hanning(2048))) ** 2
    above = np.abs(np.fft.fftfreq(2048)) > 0.35
    return rows, 10 * np.log10(np.sum(spectrum[above]) / np.sum(spectrum))


# COST
MEASURED_FIT_CYCLES = 64298              # top testbench, whole fit with the table update
BUDGET_CYCLES = 256 * WINDOW
FETCH_SAVING = 2 * FIT_SAMPLES           # FETCH steps 3 and 4, the linear interpolation of y, are no longer needed


def cost_rows(evaluations):
    """Per fit, for the estimator window of 246 positions. Cycle counts are estimates from the datapath."""
    positions = 246
    pass_cycles = 260                    # one lag sum per multiplier and pass, as in the present scan
    farrow = 8 * FARROW_ORDER            # real multiplies for the 8 taps of one delay
    rows = []

    # M2: nine cross sums, |C|^2 at each point, a division per parabola vertex
    cross = 9
    sums_cycles = (cross + 1) // 2 * pass_cycles
    search_multiplies = evaluations * (farrow + 16 + 2) + len(SEARCH_STEPS) * 4
    search_cycles = evaluations * 12 + len(SEARCH_STEPS) * 12
    rows.append(("M2", cross * positions, 0, search_multiplies, len(SEARCH_STEPS), 2 * cross + 8,
                 sums_cycles, search_cycles))

    # M3: ten cross and ten auto sums, edge terms for the other 45 auto entries, a 2x2 solve at each point
    cross = 10
    auto = 10
    edges = auto * (auto - 1)
    sums_cycles = (cross + auto) // 2 * pass_cycles + edges // 2
    per_evaluation = farrow + 36 + 3 * 36 + 36 + 16 + 14
    search_multiplies = evaluations * per_evaluation + len(SEARCH_STEPS) * 4
    search_cycles = evaluations * (per_evaluation // 4 + 45) + len(SEARCH_STEPS) * 30
    rows.append(("M3", (cross + auto) * positions, edges, search_multiplies, evaluations + len(SEARCH_STEPS),
                 2 * (cross + auto * (auto + 1) // 2) + 8, sums_cycles, search_cycles))
    return rows


# REPORT

def summarize(values):
    return max(values), float(np.mean(values))


def print_report(results, floors, kernels, sensitivities, biases, interpolator, phases, seeds, elapsed):
    kernels, above = kernels
    print("Fine delay study: frac_delay loop at the model level, 16APSK through the 4-tap lane shaper,")
    print("two fits from unity tables with lambda shift %d, INDEX_SHIFT %d, %d seeds per phase"
          % (LAMBDA_SHIFT, INDEX_SHIFT, len(seeds)))
    print("feedback sample j at DAC position j - %d + mu, so the true delay is %d - mu" % (WHOLE_DELAY, WHOLE_DELAY))
    print()
    for method in METHODS:
        print("%-10s %s" % (method, METHOD_TEXT[method]))
    print()

    # interpolator
    farrow_error, quantized_error = interpolator.accuracy()
    print("INTERPOLATOR")
    print("8 taps, Hann-windowed sinc of half-width %.1f, cubic Farrow constants in %d bits (%d fraction bits)"
          % (KERNEL_HALF_WIDTH, COEFFICIENT_BITS, interpolator.constant_fraction))
    print("largest tap error against the exact windowed sinc over f in [0, 1]: %.2e (Farrow),"
          " %.2e (Farrow and Q2.14 taps)" % (farrow_error, quantized_error))
    print()
    print("error of 8-tap interpolation of z against the DAC waveform, dB (z after one M1 fit, seed %d)" % SEEDS[0])
    print("%6s %9s %9s %9s %9s %9s %9s" % ("mu", "Hann 4", "Hann 4.5", "Hann 5", "Hann 6", "Farrow", "linear"))
    for line in kernels:
        print("%6.2f" % line[0] + "".join(" %9.1f" % v for v in line[1:]))
    print("carrier power above 0.35 of the sample rate: %.1f dB" % above)
    print()

    # per case
    print("CARRIER ERROR, dB (DAC instants / ADC instants), delay error in 1/256 sample")
    print("%-10s %6s %4s %13s %13s %13s %8s %11s %11s" % ("method", "mu", "seed", "before", "fit 1", "fit 2",
                                                          "in-band", "delay 1", "delay 2"))
    for method in METHODS:
        for phase in phases:
            for seed in seeds:
                stages, infos = results[(method, phase, seed)]
                delays = ["%+5d" % info["error"] + ("" if "grid" not in info else "(%+d)" % info["grid"])
                          for info in infos]
                print("%-10s %6.3f %4d" % (method, phase, seed)
                      + "".join(" %6.1f/%6.1f" % (s[0], s[1]) for s in stages)
                      + " %8.1f" % stages[2][2] + "".join(" %11s" % d for d in delays))
        print()
    print("delay in brackets: the exhaustive search on the 1/256 grid, for comparison with the parabolas")
    print()

    # summary
    print("SUMMARY AFTER FIT 2 OVER PHASES AND SEEDS, dB (worst / mean)")
    print("%-10s %15s %15s %15s %15s" % ("method", "DAC instants", "ADC instants", "in-band", "|delay| max"))
    for method in METHODS:
        cases = [results[(method, p, s)] for p in phases for s in seeds]
        dac = summarize([c[0][2][0] for c in cases])
        adc = summarize([c[0][2][1] for c in cases])
        band = summarize([c[0][2][2] for c in cases])
        delay = max(abs(info["error"]) for c in cases for info in c[1])
        print("%-10s %7.1f/%6.1f %7.1f/%6.1f %7.1f/%6.1f %10d/256" % ((method,) + dac + adc + band + (delay,)))
    print()

    # per phase, mean over seeds
    print("MEAN OVER SEEDS AFTER FIT 2 PER PHASE, dB")
    for index, name in ((0, "DAC instants"), (1, "ADC instants"), (2, "in-band")):
        print("%-10s" % name + "".join(" %6.3f" % p for p in phases))
        for method in METHODS:
            print("%-10s" % method + "".join(
                " %6.1f" % np.mean([results[(method, p, s)][0][2][index] for s in seeds]) for p in phases))
        print()

    # fixed-point search
    fixed = [p for p in FIXED_PHASES if p in phases]
    print("M3-FIXED AFTER FIT 2, dB (worst / mean over seeds): before the fits, after them, and the error")
    print("after the best three-tap linear filter of the shaper output, before and after")
    print("%6s %15s %15s %15s %15s %15s %15s" % ("mu", "DAC before", "DAC after", "ADC after", "3-tap DAC bef.",
                                                "3-tap DAC aft.", "3-tap ADC aft."))
    for phase in fixed:
        cases = [results[("M3-fixed", phase, s)][0] for s in seeds]
        columns = [summarize([c[0][0] for c in cases]), summarize([c[2][0] for c in cases]),
                   summarize([c[2][1] for c in cases]), summarize([c[0][3] for c in cases]),
                   summarize([c[2][3] for c in cases]), summarize([c[2][4] for c in cases])]
        print("%6.3f" % phase + "".join(" %7.1f/%6.1f" % column for column in columns))
    print()

    # floor
    print("FLOOR BETWEEN DAC SAMPLES, mean over seeds, dB")
    print("%-34s" % "mu" + "".join(" %6.3f" % p for p in phases))
    names = ("DAC instants", "ADC instants", "in-band")
    for index, name in enumerate(names):
        values = [np.mean([results[("M1", p, s)][0][2][index] for s in seeds]) for p in phases]
        print("%-34s" % ("M1 after fit 2, " + name) + "".join(" %6.1f" % v for v in values))
    for index, name in enumerate(names):
        values = [np.mean([floors[(p, s)][index] for s in seeds]) for p in phases]
        print("%-34s" % ("exact inverse, " + name) + "".join(" %6.1f" % v for v in values))
    print()

    # bias cause
    print("CAUSE OF THE ESTIMATOR BIAS: amplifier terms removed, delay error of both fits in 1/256 sample,")
    print("DAC-instant error after fit 2 in dB")
    for case in BIAS_CASES:
        for method in ("M2-sinc", "M3-sinc"):
            for phase in BIAS_PHASES:
                cases = [biases[(case, method, phase, s)] for s in seeds]
                errors = [e for c in cases for e in c[1]]
                print("%-20s %-8s mu %5.3f  delay %+3d to %+3d  error %6.1f to %6.1f"
                      % (case, method, phase, min(errors), max(errors), min(c[0] for c in cases),
                         max(c[0] for c in cases)))
    print()

    # sensitivity
    print("DELAY SENSITIVITY: M1-fixed with the delay off by a forced amount, after fit 2, mean over seeds, dB")
    offsets = sorted({job[0] for job in sensitivities})
    print("%-22s" % "error in 1/256 sample" + "".join(" %6d" % o for o in offsets))
    for index, name in ((0, "DAC instants"), (2, "in-band")):
        print("%-22s" % name + "".join(
            " %6.1f" % np.mean([v[index] for job, v in sensitivities.items() if job[0] == o]) for o in offsets))
    print()

    # cost
    evaluations = 3 * len(SEARCH_STEPS)
    print("COST PER FIT, estimate (%d objective evaluations in three parabola rounds, two complex multipliers)"
          % evaluations)
    print("%-6s %9s %6s %9s %9s %6s %8s %8s %9s %8s" % ("method", "sum MACs", "edge", "search x", "divisions",
                                                        "words", "sums cyc", "search", "whole fit", "/sample"))
    for row in cost_rows(evaluations):
        whole = MEASURED_FIT_CYCLES + row[6] + row[7] - FETCH_SAVING
        print("%-6s %9d %6d %9d %9d %6d %8d %8d %9d %8.1f" % (row + (whole, whole / WINDOW)))
    print("whole fit = %d measured + sums + search - %d (no interpolation of y in FETCH), budget %d"
          % (MEASURED_FIT_CYCLES, FETCH_SAVING, BUDGET_CYCLES))
    print("sum MACs and edge are complex products, search x real multiplies, words the stored values in 32 bits")
    print()
    print("run time %.0f s" % elapsed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="phases 0, 0.5 and 0.7 with one seed")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    phases = QUICK_PHASES if args.quick else PHASES
    seeds = QUICK_SEEDS if args.quick else SEEDS

    began = time.time()
    jobs = [(m, p, s) for m in METHODS for p in phases for s in seeds]
    floor_jobs = [(p, s) for p in phases for s in seeds]
    sensitivity_jobs = [(o, 0.5, s) for o in SENSITIVITY_OFFSETS for s in seeds]
    bias_jobs = [(c, m, p, s) for c in BIAS_CASES for m in ("M2-sinc", "M3-sinc") for p in BIAS_PHASES for s in seeds]
    with Pool(min(args.processes, 4)) as pool:
        results = {job: (stages, infos) for job, stages, infos in pool.imap_unordered(closed_loop, jobs)}
        floors = dict(pool.imap_unordered(ideal_floor, floor_jobs))
        sensitivities = dict(pool.imap_unordered(sensitivity, sensitivity_jobs))
        biases = dict(pool.imap_unordered(bias_cause, bias_jobs))
    kernels, above = kernel_comparison(SEEDS[0])
    print_report(results, floors, (kernels, above), sensitivities, biases, Interpolator(), phases, seeds,
                 time.time() - began)


if __name__ == "__main__":
    main()
