#!/usr/bin/env python3

import os

import numpy as np

import lane
from fitter import FixedFitter, iq_to_word, regressor_float, rls_float, weights_to_float

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "top")
TAPS = 4
APSK16 = 2
LAMBDA_SHIFT = 8
DELAY = 2                                # feedback late by whole samples
LEVELS = (16, 100, 160)                  # feedback rms in LSB
CAPTURES = 8
SETTLE = 100                             # core cycles before the first sample kept
WINDOW = 256
FIRST = 4                                # first fitted position for a lag of 0 or more
FITTED = 248


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# CARRIER FROM THE LANE MODEL

def carrier(seed, count):
    model = lane.LaneModel(taps=TAPS)
    points = read_hex("constellation.hex")[16 * APSK16:16 * APSK16 + 16]
    coefficients = read_hex("shaper_coefficients.hex")[:2 * TAPS]
    requests = [(lane.ADDR_CONST + i, point) for i, point in enumerate(points)]
    requests += [(lane.ADDR_COEF + k, value) for k, value in enumerate(coefficients)]
    requests.append((lane.ADDR_CTRL, APSK16 | 4))
    for addr, data in requests:
        model.step(lrb_en=1, lrb_we=1, lrb_addr=addr, lrb_wdata=data)

    rng = np.random.default_rng(seed)
    word = int(rng.integers(0, 1 << 32))
    samples = []
    for cycle in range(SETTLE + count):
        out = model.step(in_valid=1, in_data=word)
        if out["in_ready"]:
            word = int(rng.integers(0, 1 << 32))
        if cycle >= SETTLE:
            assert out["pd_valid"]
            i, q = lane.unpack_iq(out["pd_data"])
            samples.append(complex(i, q))
    return np.array(samples)


def words(samples):
    i = np.clip(np.round(samples.real), -2048, 2047).astype(int)
    q = np.clip(np.round(samples.imag), -2048, 2047).astype(int)
    return [iq_to_word(int(a), int(b)) for a, b in zip(i, q)], i + 1j * q


# ONE CAPTURE

def fit_pair(source, level):
    z = source[DELAY:DELAY + WINDOW]
    gain = level / np.sqrt(np.mean(np.abs(z) ** 2))
    fb_words, y = words(gain * source[:WINDOW])
    pd_words, z = words(z)

    # Energy check off, because at 16 LSB rms the window's power is about 248, below the default of 256
    fitter = FixedFitter(lambda_shift=LAMBDA_SHIFT, energy_min=0)
    ok, code, weights = fitter.run(fb_words, pd_words)
    assert ok, code
    fixed = weights_to_float(weights)[0] * gain

    rows = regressor_float(y[FIRST + DELAY - 1:FIRST + DELAY + FITTED] / 2048)
    targets = z[FIRST:FIRST + FITTED] / 2048
    weights, _ = rls_float(rows, targets, 1 - 2.0 ** -LAMBDA_SHIFT, 64.0)
    double = weights[0] * gain
    return fixed, double


def main():
    sources = [carrier(seed, WINDOW + DELAY) for seed in range(CAPTURES)]
    print("16APSK, linear amplifier, s = %d, P(0) = 64 I, %d captures per level" % (LAMBDA_SHIFT, CAPTURES))
    print("w00 relative to the right value")
    print("%12s %24s %24s" % ("feedback", "FixedFitter", "double-precision RLS"))
    for level in LEVELS:
        results = np.array([fit_pair(source, level) for source in sources])
        fixed = results[:, 0]
        double = results[:, 1]
        print("%8d LSB %10.3f (%.3f to %.3f) %10.3f (%.3f to %.3f)"
              % (level, np.mean(fixed.real), np.min(fixed.real), np.max(fixed.real),
                 np.mean(double.real), np.min(double.real), np.max(double.real)))


if __name__ == "__main__":
    main()
