"""Reference model of the fitter and the table evaluator.

Fixed-point formats (two's complement, Qm.n = m integer bits including sign, n fraction bits):

  sample y, z          12-bit Q1.11, value = LSB / 2048
  regressor phi        24-bit Q6.18, phi_(k,m) = y[n-m] * q[n-m]^k with q = 2|y|^2
  operand A (P, pi, w, e, q, evaluator G)   32-bit Q12.20
  operand B (phi, g, rq)                    24-bit Q6.18
  product A*B          Q18.38 (57 bits after the complex combine)
  accumulators         48-bit Q22.26 (product >> 12, floor)
  P                    32-bit Q12.20 in u_pmat_re and u_pmat_im, P(0) = 64 * I
  weights w            32-bit Q12.20, index 2k+m
  evaluator u          18-bit unsigned Q6.12
  table word           Q2.14 real in [31:16], imaginary in [15:0]

The basis uses q = 2|y|^2 rather than |y|^2 so that every order has a similar
power at a typical drive of -9 dBFS, and the evaluator uses the same units:
u = 2|x|^2 = (I^2 + Q^2) / 2^21 at the mid-point of each table index.
"""

import numpy as np

DELTA_SHIFT = 6          # P(0) = 2^6 * I
FRAC_BITS_A = 20
FRAC_BITS_B = 18
FRAC_BITS_ACC = 26
LAGS = range(-4, 5)
FIT_SAMPLES = 248
LAMBDA_SHIFT_MIN = 7     # FIT_CTRL clamp, from pmat_growth_bound
LAMBDA_SHIFT_MAX = 12
PMAT_LIMIT = 1024        # half of the Q12.20 range
ERROR_OVERFLOW = 4

# FINE DELAY
GRID = 256               # delay in 1/256 sample
SEARCH_STEPS = (64, 16, 4)
LAGS_FINE = 10           # whole lags of the window sums, coarse - 4 to coarse + 5
TAP_COUNT = 8            # interpolator taps at n - 3 to n + 4
PI_SHIFT = 6             # accumulator to the 32-bit operand, as pi
SUM_SCALE = 3            # tau times 8 in the sums of C tau and S tau
ENERGY_SCALE = 6         # tau times 64 in the sums of tau S tau
SQUARE_SHIFT = 11        # p to the operand of |p|^2 and conj(p0) p1
OBJECTIVE_GAIN = 12      # extra bits of the objective, denominator at least 2^(25 + gain)

# Cubic Farrow constants of the 8-tap interpolator, Q2.13, row k holds the coefficients of f^k for
# the taps at n - 3 to n + 4. They fit a Hann-windowed sinc of half-width 5 over f in [0, 1] by least
# squares with the f^0 row held at the unit pulse, so the taps at f = 0 pass z unchanged.
FARROW = (
    (0, 0, 0, 8192, 0, 0, 0, 0),
    (-1042, 3020, -8002, 533, 7251, -2769, 998, -164),
    (1906, -4939, 13053, -18303, 10739, -2680, 1149, -734),
    (-864, 1904, -5026, 9572, -9827, 5490, -2170, 904),
)


def pmat_growth_bound(s, samples=FIT_SAMPLES):
    """Largest eigenvalue P can reach from 2^DELTA_SHIFT * I when a direction is never excited."""
    return 2.0 ** DELTA_SHIFT * (1 - 2.0 ** -s) ** -samples


def lambda_shift_written(value):
    """Lambda shift that FIT_CTRL stores for a written bits 7:4."""
    return max(LAMBDA_SHIFT_MIN, min(LAMBDA_SHIFT_MAX, value))


# FIXED-POINT HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    """Exact complex product of integer pairs (re, im)."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def swap(a):
    return (a[1], a[0])


def accumulate(pairs):
    """Sum of exact complex products, each floored at bit 12 as it enters a 48-bit accumulator."""
    total = [0, 0]
    for a, b in pairs:
        product = cmul(a, b)
        total[0] += product[0] >> 12
        total[1] += product[1] >> 12
    return tuple(total)


def shift_sat(value, shift, bits=32):
    return (sat(value[0] >> shift, bits), sat(value[1] >> shift, bits))


def msb(value):
    return value.bit_length() - 1


def magnitude(value):
    """One's complement magnitude, whose leading one bounds the shift that keeps value in range."""
    return value if value >= 0 else ~value


def horner_step(g, u, weight):
    """One step of the fitter's Horner loop on one part: round(g u / 2^12) + weight, in 32 bits."""
    return sat(rnd(g * u, 12) + weight, 32)


def farrow_taps(fraction):
    """Interpolator taps in Q2.14 for the position n + fraction / 256."""
    u = fraction << 4
    taps = []
    for j in range(TAP_COUNT):
        g = FARROW[3][j] << 8
        for k in (2, 1, 0):
            g = horner_step(g, u, FARROW[k][j] << 8)
        taps.append(sat(rnd(g, 7), 16))
    return taps


def split_delay(delay):
    """Whole lag of the feedback read and the fraction of z, delay = whole - fraction / 256."""
    whole = -((-delay) // GRID)
    return whole, whole * GRID - delay


def word_to_iq(word):
    i = (word >> 12) & 0xFFF
    q = word & 0xFFF
    if i >= 2048:
        i -= 4096
    if q >= 2048:
        q -= 4096
    return i, q


def iq_to_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def pmat_address(i, j):
    """Upper-triangle address, row by row."""
    return i * 10 - (i * (i - 1)) // 2 + (j - i)


def pmat_entries():
    return [(i, j) for i in range(10) for j in range(i, 10)]


# FIXED-POINT FITTER

class FixedFitter:
    """Bit-exact model of rtl/top/fitter.sv. With fine_search off it models the fitter before the fine
    delay search (the feedback interpolated linearly at 1/16 sample), which the fine delay study compares."""

    def __init__(self, lambda_shift=8, energy_min=0x100, frac_enable=True, fine_search=True):
        self.s = lambda_shift
        self.energy_min = energy_min
        self.frac_enable = frac_enable
        self.fine_search = fine_search
        self.w = [(0, 0)] * 10
        self.trace = []
        self.overflow = set()

    def clip(self, value, bits, kind):
        """Saturation that marks the pass as overflowed."""
        result = sat(value, bits)
        if result != value:
            self.overflow.add(kind)
        return result

    # energy and lag search
    def window_check(self, y, z):
        a = [i * i + q * q for i, q in y]
        b = [i * i + q * q for i, q in z]
        self.energy_y = sum(a[c] >> 1 for c in range(4, 252)) >> 7
        self.energy_z_sum = sum(b[c] >> 1 for c in range(4, 252))
        self.energy_z = self.energy_z_sum >> 7
        self.corr = {}
        for lag in LAGS:
            self.corr[lag] = sum(((a[c + lag] >> 1) * (b[c] >> 1)) >> 12 for c in range(4, 252))
        best = -4
        for lag in LAGS:
            if self.corr[lag] > self.corr[best]:
                best = lag
        self.best_lag = best
        self.frac = 0
        if self.frac_enable and -3 <= best <= 3:
            minus = self.corr[best - 1]
            centre = self.corr[best]
            plus = self.corr[best + 1]
            num = plus - minus
            den = 2 * centre - minus - plus
            if den > 0:
                remainder = 16 * abs(num) + den
                quotient = 0
                while remainder >= 2 * den and quotient < 8:
                    remainder -= 2 * den
                    quotient += 1
                self.frac = quotient if num >= 0 else -quotient
                if self.frac > 7:
                    self.frac = 7
        return self.energy_y >= self.energy_min and self.energy_z >= self.energy_min

    # fine delay
    def window_sums(self, y, z):
        """Cross sums C(k) = sum y[n] conj(z[n - lag]) and the auto sums of z over lags coarse - 4 to
        coarse + 5 on the window n in [coarse + 5, coarse + 251), each normalized into 32 bits."""
        coarse = self.best_lag
        low = coarse - 4
        window = range(coarse + 5, coarse + 251)
        cross = [tuple(sum(cmul(y[n], conj(z[n - low - k]))[c] for n in window) for c in range(2))
                 for k in range(LAGS_FINE)]
        auto = {}
        for a in range(LAGS_FINE):
            for b in range(a, LAGS_FINE):
                auto[(a, b)] = tuple(sum(cmul(conj(z[n - low - a]), z[n - low - b])[c] for n in window)
                                     for c in range(2))
        bits = 0
        for c in cross:
            bits |= magnitude(c[0]) | magnitude(c[1])
        self.cross_shift = 30 - max(0, msb(bits))
        self.auto_shift = max(0, 28 - max(0, msb(self.energy_z_sum)))
        self.cross = [(c[0] << self.cross_shift, c[1] << self.cross_shift) for c in cross]
        self.auto = {key: (sat(v[0] << self.auto_shift, 32), sat(v[1] << self.auto_shift, 32))
                     for key, v in auto.items()}

    def auto_entry(self, a, b):
        return self.auto[(a, b)] if a <= b else conj(self.auto[(b, a)])

    def delay_limits(self):
        return (self.best_lag - 1) * GRID + 1, (self.best_lag + 1) * GRID

    def clamp_delay(self, delay):
        low, high = self.delay_limits()
        return min(max(delay, low), high)

    def objective(self, delay):
        """Energy of y that a z(n - d) + b z(n - d - 1) explains, on a scale common to the fit."""
        whole, fraction = split_delay(delay)
        beta = whole - self.best_lag
        taps = farrow_taps(fraction)
        tau0 = [0] * LAGS_FINE
        tau1 = [0] * LAGS_FINE
        for j, tap in enumerate(taps):
            tau0[beta + 7 - j] = tap
            tau1[beta + 8 - j] = tap
        def pi(value):
            return shift_sat(value, PI_SHIFT)

        def dot(values, tau, scale):
            return accumulate((values[k], (tau[k] << scale, 0)) for k in range(LAGS_FINE))

        rows = [[self.auto_entry(i, k) for k in range(LAGS_FINE)] for i in range(LAGS_FINE)]
        p0 = pi(dot(self.cross, tau0, SUM_SCALE))
        p1 = pi(dot(self.cross, tau1, SUM_SCALE))
        u1 = [pi(dot(rows[i], tau1, SUM_SCALE)) for i in range(LAGS_FINE)]
        u0 = [pi(dot(rows[i], tau0, SUM_SCALE)) for i in range(LAGS_FINE)]
        r11 = (pi(dot(u1, tau1, ENERGY_SCALE))[0], 0)
        r01 = pi(dot(u1, tau0, ENERGY_SCALE))
        r00 = (pi(dot(u0, tau0, ENERGY_SCALE))[0], 0)
        r10 = pi(dot(u0, tau1, ENERGY_SCALE))

        # 24-bit operands from the tops of the 32-bit values, and -2 r01
        p0b, p1b, r11b, r00b, r10b = (shift_sat(v, 9, 24) for v in (p0, p1, r11, r00, r10))
        r01n = (sat(-(r01[0] >> 8), 24), sat(-(r01[1] >> 8), 24))
        p0s, p1s = (shift_sat(v, SQUARE_SHIFT) for v in (p0, p1))

        m0 = pi(accumulate([(p0s, conj(p0b))]))
        m1 = pi(accumulate([(p1s, conj(p1b))]))
        x = pi(accumulate([(p1s, conj(p0b))]))
        denominator = accumulate([(r00, r11b), (swap(r01), swap(r10b))])[0]
        numerator = pi(accumulate([(m0, r11b), (m1, r00b), (x, r01n)]))[0]

        denominator = max(denominator, 1 << (25 + OBJECTIVE_GAIN))
        top = msb(denominator)
        recip = (1 << 45) // (denominator >> (top - 23))
        value = numerator * recip
        shifted = value >> (top - 3 - OBJECTIVE_GAIN)
        result = sat((shifted + 1) >> 1, 32)
        self.search_trace.append({"delay": delay, "taps": taps, "p0": p0, "p1": p1, "r00": r00, "r11": r11,
                                  "r01": r01, "r10": r10, "m0": m0, "m1": m1, "x": x,
                                  "numerator": numerator, "denominator": denominator, "objective": result})
        return result

    def fine_delay(self, y, z):
        """Delay of the feedback in 1/256 sample, whole lag of the y read and taps for z."""
        self.search_trace = []
        self.delay = self.best_lag * GRID
        if -3 <= self.best_lag <= 3 and self.frac_enable:
            self.window_sums(y, z)
            delay = self.clamp_delay(self.best_lag * GRID + self.frac * (GRID // 16))
            for step in SEARCH_STEPS:
                minus = self.objective(self.clamp_delay(delay - step))
                centre = self.objective(delay)
                plus = self.objective(self.clamp_delay(delay + step))
                num = plus - minus
                bend = 2 * centre - minus - plus
                if bend > 0:
                    quotient = min(step, (step * abs(num) + bend) // (2 * bend))
                    offset = quotient if num >= 0 else -quotient
                else:
                    offset = step if plus > minus else -step
                delay = self.clamp_delay(delay + offset)
            self.delay = delay
        self.whole, fraction = split_delay(self.delay)
        self.fraction = self.delay - self.best_lag * GRID
        self.taps = farrow_taps(fraction)

    def first_index(self):
        if not self.fine_search:
            return 4 if self.best_lag >= 0 else 5
        return 5 if self.whole < -3 else 4

    def resample(self, y, k):
        """Feedback sample at position k + lag + frac/16, linear interpolation."""
        if self.fine_search:
            return y[k + self.whole]
        frac = self.frac
        base = k + self.best_lag
        if frac < 0:
            base -= 1
            frac += 16
        assert 0 <= base <= 255
        lo = y[base]
        if frac == 0:
            return lo
        assert base + 1 <= 255
        hi = y[base + 1]
        return tuple(lo[c] + (((hi[c] - lo[c]) * frac + 8) >> 4) for c in range(2))

    def target(self, z, n):
        """RLS target: z interpolated at the feedback's sampling instant, rounded to 12 bits."""
        if not self.fine_search:
            return z[n]
        acc = [0, 0]
        for j, tap in enumerate(self.taps):
            sample = z[min(n + j - 3, 255)]
            for c in range(2):
                acc[c] += sample[c] * tap
        return tuple(sat(rnd(a, 14), 12) for a in acc)

    def powers(self, sample):
        i, q = sample
        square = (i * i + q * q) >> 1
        terms = [(i << 7, q << 7)]
        for _ in range(4):
            product = cmul((square, 0), terms[-1])
            terms.append((self.clip(rnd(product[0], 20), 24, "regressor"),
                          self.clip(rnd(product[1], 20), 24, "regressor")))
        return terms

    def fit(self, y, z):
        s = self.s
        lam = (1 << 26) - (1 << (26 - s))
        pmat = {}
        for i, j in pmat_entries():
            pmat[(i, j)] = ((1 << (DELTA_SHIFT + 20)) if i == j else 0, 0)
        w = [(0, 0)] * 10
        self.overflow = set()
        start = self.first_index()
        previous = self.powers(self.resample(y, start - 1))
        for n in range(start, start + FIT_SAMPLES):
            current = self.powers(self.resample(y, n))
            phi = [None] * 10
            for k in range(5):
                phi[2 * k] = current[k]
                phi[2 * k + 1] = previous[k]
            previous = current

            # pi = P phi
            acc = [[0, 0] for _ in range(10)]
            for i, j in pmat_entries():
                p = pmat[(i, j)]
                first = cmul(p, phi[j])
                acc[i][0] += first[0] >> 12
                acc[i][1] += first[1] >> 12
                if j != i:
                    second = cmul(conj(p), phi[i])
                    acc[j][0] += second[0] >> 12
                    acc[j][1] += second[1] >> 12
            for a in acc:
                assert -(1 << 47) <= a[0] < (1 << 47) and -(1 << 47) <= a[1] < (1 << 47)
            pi = [(self.clip(a[0] >> 6, 32, "pi"), self.clip(a[1] >> 6, 32, "pi")) for a in acc]

            # d and the a-priori error
            dsum = 0
            esum = [0, 0]
            for i in range(10):
                dsum += cmul(pi[i], conj(phi[i]))[0] >> 12
                product = cmul(w[i], phi[i])
                esum[0] += product[0] >> 12
                esum[1] += product[1] >> 12
            d = max(dsum, 0) + lam
            zi, zq = self.target(z, n)
            error = ((zi << 15) - esum[0], (zq << 15) - esum[1])
            error = (self.clip(error[0] >> 6, 32, "error"), self.clip(error[1] >> 6, 32, "error"))

            # reciprocal of d
            msb = d.bit_length() - 1
            mantissa = d >> (msb - 23)
            recip = (1 << 45) // mantissa
            # The RTL flags a gain part from the product shifted by msb - 3 before its last rounding
            # bit, so -2^24 - 1 is flagged although it rounds to the limit.
            g = []
            for i in range(10):
                product = cmul(pi[i], (recip, 0))
                for part in product:
                    shifted = part >> (msb - 3)
                    if shifted >= (1 << 24) - 1 or shifted < -(1 << 24):
                        self.overflow.add("gain")
                g.append((sat(rnd(product[0], msb - 2), 24), sat(rnd(product[1], msb - 2), 24)))

            # weights
            for i in range(10):
                product = cmul(error, conj(g[i]))
                w[i] = (self.clip(w[i][0] + rnd(product[0], 18), 32, "weight"),
                        self.clip(w[i][1] + rnd(product[1], 18), 32, "weight"))

            # P update
            for i, j in pmat_entries():
                p = pmat[(i, j)]
                product = cmul(conj(pi[j]), g[i])
                new = []
                for c in range(2):
                    t = (p[c] << 6) - (product[c] >> 12)
                    t = t + (t >> s) + (t >> (2 * s))
                    if i == j and c == 1:
                        new.append(0)
                    else:
                        new.append(self.clip(rnd(t, 6), 32, "pmat"))
                pmat[(i, j)] = tuple(new)

            self.trace.append({"n": n, "phi": phi, "pi": pi, "d": d, "recip": recip,
                               "msb": msb, "error": error, "g": g, "w": list(w)})
        self.w = w
        self.pmat = pmat
        return w

    def run(self, fb_words, pd_words):
        """Whole fit on 256 captured words. Returns (ok, error_code, weights)."""
        y = [word_to_iq(v) for v in fb_words]
        z = [word_to_iq(v) for v in pd_words]
        if not self.window_check(y, z):
            return False, 3, None
        if self.fine_search:
            self.fine_delay(y, z)
        weights = self.fit(y, z)
        if self.overflow:
            return False, ERROR_OVERFLOW, None
        return True, 0, weights


def weights_to_float(w):
    return np.array([complex(a, b) for a, b in w]) / 2.0 ** 20


# EVALUATOR

def evaluator_u(index, index_shift):
    odd = 2 * index + 1
    if index_shift >= 10:
        u = odd << (index_shift - 10)
    else:
        u = odd >> (10 - index_shift)
    return min(u, (1 << 18) - 1)


def evaluate_tables(w, index_shift):
    """Table words of table 0 and table 1, in the lane's Q2.14 format."""
    tables = ([], [])
    for index in range(256):
        u = evaluator_u(index, index_shift)
        for m in range(2):
            acc = w[8 + m]
            for k in (3, 2, 1, 0):
                product = (acc[0] * u, acc[1] * u)
                acc = (sat(rnd(product[0], 12) + w[2 * k + m][0], 32),
                       sat(rnd(product[1], 12) + w[2 * k + m][1], 32))
            real = sat(rnd(acc[0], 6), 16) & 0xFFFF
            imag = sat(rnd(acc[1], 6), 16) & 0xFFFF
            tables[m].append((real << 16) | imag)
    return tables


# FLOATING-POINT REFERENCES

def regressor_float(y):
    """Rows phi[n] for n = 1 .. len(y)-1, y in full-scale units, index 2k+m."""
    q = 2.0 * np.abs(y) ** 2
    basis = np.array([y * q ** k for k in range(5)])
    rows = np.zeros((len(y) - 1, 10), complex)
    for k in range(5):
        rows[:, 2 * k] = basis[k, 1:]
        rows[:, 2 * k + 1] = basis[k, :-1]
    return rows


def rls_float(rows, targets, lam, delta, conjugate_gain=True):
    count = rows.shape[1]
    pmat = np.eye(count, dtype=complex) * delta
    w = np.zeros(count, complex)
    history = []
    for phi, z in zip(rows, targets):
        pi = pmat @ phi
        d = (lam + np.vdot(phi, pi)).real
        g = pi / d
        e = z - w @ phi
        w = w + (np.conj(g) if conjugate_gain else g) * e
        pmat = (pmat - np.outer(g, pi.conj())) / lam
        history.append(w.copy())
    return w, history


def batch_ls(rows, targets, lam=1.0, delta=None):
    """Weighted least squares; with delta, the exact solution that RLS tracks."""
    count = len(targets)
    weights = lam ** np.arange(count - 1, -1, -1)
    matrix = (rows.conj().T * weights) @ rows
    vector = (rows.conj().T * weights) @ targets
    if delta is not None:
        matrix = matrix + np.eye(rows.shape[1]) * lam ** count / delta
    return np.linalg.solve(matrix, vector)


# TEST SIGNALS

def root_raised_cosine(beta, sps, span):
    t = np.arange(-span * sps, span * sps + 1) / sps
    h = np.zeros_like(t)
    for n, tt in enumerate(t):
        if abs(tt) < 1e-9:
            h[n] = 1 - beta + 4 * beta / np.pi
        elif abs(abs(4 * beta * tt) - 1) < 1e-9:
            h[n] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / 4 / beta)
                                        + (1 - 2 / np.pi) * np.cos(np.pi / 4 / beta))
        else:
            h[n] = (np.sin(np.pi * tt * (1 - beta)) + 4 * beta * tt * np.cos(np.pi * tt * (1 + beta))) \
                / (np.pi * tt * (1 - (4 * beta * tt) ** 2))
    return h / np.sqrt(np.sum(h ** 2))


def apsk16_signal(count, rms, seed):
    rng = np.random.default_rng(seed)
    ring = np.concatenate([np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4))),
                           2.7 * np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))])
    symbols = ring[rng.integers(0, 16, count // 2 + 16)]
    upsampled = np.zeros(2 * len(symbols), complex)
    upsampled[::2] = symbols
    x = np.convolve(upsampled, root_raised_cosine(0.25, 2, 6), "same")[16:16 + count]
    return x / np.sqrt(np.mean(np.abs(x) ** 2)) * rms


def amplifier(x):
    """Rapp AM/AM, AM/PM and a small memory term, unit small-signal gain."""
    a = np.abs(x)
    v = x / (1 + (a / 0.9) ** 6) ** (1 / 6) * np.exp(1j * 0.25 * a ** 2 / (1 + a ** 2))
    delayed = np.concatenate([[0], v[:-1]])
    return v + 0.05 * delayed * np.abs(delayed) ** 2


def fractional_delay(x, delay):
    """Band-limited delay by an FFT phase ramp (circular)."""
    freq = np.fft.fftfreq(len(x))
    return np.fft.ifft(np.fft.fft(x) * np.exp(-2j * np.pi * freq * delay))


def quantize(x):
    i = np.clip(np.round(x.real * 2048), -2048, 2047).astype(int)
    q = np.clip(np.round(x.imag * 2048), -2048, 2047).astype(int)
    return [iq_to_word(int(a), int(b)) for a, b in zip(i, q)]


def capture_pair(rms=0.3, delay=0.0, seed=1):
    """Feedback and predistorter-output capture words for one window."""
    x = apsk16_signal(512, rms, seed)
    y = fractional_delay(amplifier(x), delay)
    return quantize(y[128:384]), quantize(x[128:384])


def mixed_symbols(count, seed):
    """QPSK, 8PSK and 16APSK symbols in random turn, unit outer ring."""
    rng = np.random.default_rng(seed)
    constellations = [np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4))),
                      np.exp(1j * np.pi / 4 * np.arange(8)),
                      np.concatenate([np.exp(1j * (np.pi / 4 + np.pi / 2 * np.arange(4))) / 2.7,
                                      np.exp(1j * (np.pi / 12 + np.pi / 6 * np.arange(12)))])]
    symbols = []
    for _ in range(count):
        points = constellations[rng.integers(3)]
        symbols.append(points[rng.integers(len(points))])
    return np.array(symbols)


def linear_capture(symbols, peak, gain, lag, delay=0.0):
    """Shaped carrier with its largest I or Q at peak LSB, and its feedback through a linear
    amplifier of complex gain, lag samples late."""
    upsampled = np.zeros(2 * len(symbols), complex)
    upsampled[::2] = symbols
    x = np.convolve(upsampled, root_raised_cosine(0.25, 2, 6), "same")[32:32 + 264]
    x = x / np.max(np.abs(np.concatenate([x.real, x.imag]))) * peak / 2048
    y = fractional_delay(gain * x, delay)
    return quantize(y[4 - lag:260 - lag]), quantize(x[4:260])


def ring_capture(radii, delay, seed):
    """Carrier whose samples lie on rings of the given radii, feedback delay samples late."""
    rng = np.random.default_rng(seed)
    x = rng.choice(radii, 512) * np.exp(2j * np.pi * rng.random(512))
    y = fractional_delay(x, delay)
    return quantize(y[128:384]), quantize(x[128:384])


def corner_capture(taps, gain, lag, seed):
    """16APSK with every point near a corner of the 12-bit range, through the lane's polyphase
    shaper with the given Q1.15 taps, and a linear amplifier that clips at the rails."""
    rng = np.random.default_rng(seed)
    magnitudes = rng.integers(1850, 2048, (16, 2))
    signs = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]] * 4)
    points = magnitudes * signs
    symbols = points[rng.integers(0, 16, 160)]
    samples = []
    for k in range(len(symbols)):
        for phase in range(2):
            parts = []
            for c in range(2):
                acc = sum(taps[2 * t + phase] * symbols[k - t][c] for t in range(len(taps) // 2) if k >= t)
                parts.append(max(-2048, min(2047, (acc + (1 << 14)) >> 15)))
            samples.append(complex(*parts))
    x = np.array(samples[40:40 + 264]) / 2048
    return quantize(gain * x[4 - lag:260 - lag]), quantize(x[4:260])
