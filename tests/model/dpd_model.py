# ===========================================================================
# dpd_model.py  Bit-exact block-level model of the adapter
# ===========================================================================

import math
from dataclasses import dataclass, field, replace

import numpy as np

import float24 as f24

ORDERS = 8
TAPS = 4
SIZE = ORDERS * TAPS
BLOCK = 256
FIRST_SAMPLE = 18
MAX_UPDATES = BLOCK - FIRST_SAMPLE

FLAG_OVERFLOW = 0x1
FLAG_ALPHA_SKIP = 0x2
FLAG_CMD_REFUSED = 0x4
FLAG_P_LIMIT = 0x8


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Registers:
    chain: int = 0
    align_delay: int = 0
    update_count: int = 238
    lambda_: int = 0x3F7D71
    lambda_inv: int = 0x3F814B
    delta_inv: int = 0x42C800
    p_limit: int = 0x538000
    taps: tuple = (0, 0, 0, 0, 0, 0, 0, 0x4000)

    def with_values(self, **values):
        return replace(self, **values)


def effective_count(update_count):
    count = update_count & 0xFF
    return count if 1 <= count <= MAX_UPDATES else MAX_UPDATES


def filter_taps(taps):
    half = [int(t) for t in taps]
    return np.array(half + half[::-1], dtype=np.int64)


# ---------------------------------------------------------------------------
# Basis generation
# ---------------------------------------------------------------------------

def magnitude(i, q):
    power = i.astype(np.int64) ** 2 + q.astype(np.int64) ** 2
    root = np.array([math.isqrt(int(p)) for p in power], dtype=np.int64)
    root = np.where(power > root * root + root, root + 1, root)
    return np.minimum(root, 32767)


def basis(x_i, x_q, taps):
    """Filtered orders phi_k(n): two int64 arrays of shape (8, 256)."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    m = magnitude(x_i, x_q)

    # unfiltered orders
    v_i = np.empty((ORDERS, len(x_i)), dtype=np.int64)
    v_q = np.empty_like(v_i)
    v_i[0], v_q[0] = x_i, x_q
    power = m
    for k in range(1, ORDERS):
        v_i[k] = f24.q15mul_array(x_i, power)
        v_q[k] = f24.q15mul_array(x_q, power)
        power = f24.q15mul_array(power, m)

    # symmetric band-limiting filter, no history before sample 0
    h = filter_taps(taps)
    phi_i = np.empty_like(v_i)
    phi_q = np.empty_like(v_q)
    for k in range(ORDERS):
        for source, target in ((v_i, phi_i), (v_q, phi_q)):
            total = np.convolve(source[k], h)[: len(x_i)]
            target[k] = np.clip((total + (1 << 14)) >> 15, -32768, 32767)
    return phi_i, phi_q


def regressor(phi_i, phi_q, n):
    """u_i for i = 4(k - 1) + m as float24 values, real and imaginary."""
    index = n - np.arange(TAPS)
    return (phi_i[:, index].reshape(SIZE) / 32768.0,
            phi_q[:, index].reshape(SIZE) / 32768.0)


# ---------------------------------------------------------------------------
# Update trace
# ---------------------------------------------------------------------------

@dataclass
class UpdateRecord:
    sample: int
    alpha: float
    skipped: bool
    limited: bool
    xi: complex = 0j
    gain: float = 0.0


# ---------------------------------------------------------------------------
# Adapter state
# ---------------------------------------------------------------------------

@dataclass
class Dpd:
    stale_error: bool = False
    trace: bool = False
    initialized: bool = False
    flags: int = 0
    publications: list = field(default_factory=list)
    records: list = field(default_factory=list)
    slots: list = field(default_factory=lambda: [None, None])
    pointer: int = 0
    publication_slots: list = field(default_factory=list)

    # rounding with overflow tracking
    def _round(self, values):
        rounded, overflow = f24.round_values(values)
        if overflow.any():
            self.flags |= FLAG_OVERFLOW
        return rounded

    def _round_scalar(self, value):
        rounded, overflow = f24.round_float(float(value))
        if overflow:
            self.flags |= FLAG_OVERFLOW
        return rounded

    # ---------------------------------------------------------------- INIT
    def restart(self, delta_inv):
        """P = delta_inv I, as INIT and a skipped update write it."""
        delta = float(f24.decode_array(delta_inv))
        self.p_re = np.diag(np.full(SIZE, delta))
        self.p_im = np.zeros((SIZE, SIZE))

    def init(self, delta_inv):
        self.restart(delta_inv)
        self.w_re = np.zeros(SIZE)
        self.w_im = np.zeros(SIZE)
        self.w_re[0] = 1.0
        self.initialized = True
        words = self.publish()
        self.slots = [words, words]
        return words

    def reset(self):
        """Core reset: P uninitialized, flags and sets cleared."""
        self.initialized = False
        self.flags = 0

    # ---------------------------------------------------------- publication
    def coefficient_words(self):
        coef_i = f24.q315_values(self.w_re)[0]
        coef_q = f24.q315_values(-self.w_im)[0]
        return np.stack([coef_i, coef_q], axis=1)

    def publish(self):
        """Writes conj(w) into the other slot and moves the pointer to it."""
        words = self.coefficient_words()
        self.pointer ^= 1
        self.slots[self.pointer] = words
        self.publications.append(words)
        self.publication_slots.append(self.pointer)
        return words

    def wcap_words(self, publication):
        """The slot named by the mark of a bank whose window opened after
        the given publication, as the update engine finds it now."""
        if len(self.publications) - 1 - publication > 1:
            raise ValueError(f"slot of publication {publication} already rewritten")
        return self.slots[self.publication_slots[publication]]

    # --------------------------------------------------------------- block
    def run_block(self, x_i, x_q, y_i, y_q, wcap, taps, registers, stop_after=None):
        """Runs one block. registers is a Registers or a function of the
        update number (1, 2, ...) giving the copy taken at its start.
        Returns the published words, or None when STOP came before any
        update."""
        if not self.initialized:
            raise RuntimeError("block run before INIT")
        at_update = registers if callable(registers) else (lambda k: registers)
        if stop_after == 0:
            return None

        phi_i, phi_q = basis(x_i, x_q, taps)
        wcap = np.asarray(wcap, dtype=np.int64)
        wc_re = f24.fix2float_values(wcap[:, 0])
        wc_im = -f24.fix2float_values(wcap[:, 1])
        error_i = f24.fix2float_values(phi_i[0] - np.asarray(y_i, dtype=np.int64))
        error_q = f24.fix2float_values(phi_q[0] - np.asarray(y_q, dtype=np.int64))

        k = 0
        while True:
            k += 1
            regs = at_update(k)
            n = FIRST_SAMPLE + k - 1
            u_re, u_im = regressor(phi_i, phi_q, n)
            self.update(u_re, u_im, error_i[n], error_q[n], wc_re, wc_im, regs, n)
            if k >= effective_count(regs.update_count) or k == stop_after:
                break
        return self.publish()

    # -------------------------------------------------------------- update
    def accumulate_rows(self, terms):
        """acc = cadd(acc, term_j) for j in order, every row at once."""
        acc = np.zeros(terms.shape[:2])
        partial = np.empty((SIZE,) + acc.shape)
        for j in range(SIZE):
            acc = f24.round_unchecked(acc + terms[:, :, j])
            partial[j] = acc

        # Range checks are deferred to one test of every partial sum, and the
        # sum is redone with them only when one of them would have acted.
        magnitude = np.abs(partial)
        if np.any(magnitude > f24.MAX_VALUE) or np.any((magnitude < f24.MIN_NORMAL) & (magnitude > 0)):
            acc = np.zeros(terms.shape[:2])
            for j in range(SIZE):
                acc = self._round(acc + terms[:, :, j])
        return acc

    def accumulate(self, terms_re, terms_im):
        rnd1 = self._round_scalar
        acc_re = acc_im = 0.0
        for term_re, term_im in zip(terms_re.tolist(), terms_im.tolist()):
            acc_re = rnd1(acc_re + term_re)
            acc_im = rnd1(acc_im + term_im)
        return acc_re, acc_im

    def update(self, u_re, u_im, e_re, e_im, wc_re, wc_im, regs, sample=0):
        rnd = self._round
        rnd1 = self._round_scalar
        lam = float(f24.decode_array(regs.lambda_))
        lam_inv = float(f24.decode_array(regs.lambda_inv))
        p_limit = float(f24.decode_array(regs.p_limit))
        p_re, p_im = self.p_re, self.p_im

        # pass 1: pi_i = sum_j P_ij u_j, accumulated in column order
        product = rnd(np.stack([p_re * u_re, p_im * u_im, p_re * u_im, p_im * u_re]))
        terms = rnd(np.stack([product[0] - product[1], product[2] + product[3]]))
        pi_re, pi_im = self.accumulate_rows(terms)

        limited = bool(np.max(np.diag(p_re)) > p_limit)
        if limited:
            lam = lam_inv = 1.0
            self.flags |= FLAG_P_LIMIT

        # alpha: 24 rows in order, the last 8 as a tree, lambda last
        product = rnd(np.stack([u_re * pi_re, u_im * pi_im]))
        t = rnd(product[0] + product[1]).tolist()
        r = 0.0
        for i in range(24):
            r = rnd1(r + t[i])
        s = rnd1(rnd1(rnd1(t[24] + t[25]) + rnd1(t[26] + t[27]))
                 + rnd1(rnd1(t[28] + t[29]) + rnd1(t[30] + t[31])))
        alpha = rnd1(rnd1(r + lam) + s)

        # skip test: P restarts from delta_inv I and w stays
        record = UpdateRecord(sample, alpha, False, limited)
        if self.trace:
            self.records.append(record)
        if alpha <= 0.0 or alpha < lam or alpha == f24.MAX_VALUE:
            record.skipped = True
            self.flags |= FLAG_ALPHA_SKIP
            self.restart(regs.delta_inv)
            return

        # gain
        g = rnd1(1.0 / alpha)
        h = rnd1(g * lam_inv)

        # pass 2: P' = lambda_inv P - h pi_i conj(pi_j)
        row_re, row_im = pi_re[:, None], pi_im[:, None]
        col_re, col_im = pi_re[None, :], pi_im[None, :]
        product = rnd(np.stack([col_re * row_re, col_im * row_im, col_re * row_im, col_im * row_re]))
        q = rnd(np.stack([product[0] + product[1], product[2] - product[3]]))
        scaled = rnd(np.stack([lam_inv * p_re, lam_inv * p_im, h * q[0], h * q[1]]))
        p_next = rnd(scaled[:2] - scaled[2:])

        # a priori error against the set in force at capture
        if self.stale_error:
            xi_re, xi_im = float(e_re), float(e_im)
        else:
            d_re, d_im = rnd(np.stack([self.w_re - wc_re, self.w_im - wc_im]))
            product = rnd(np.stack([d_re * u_re, d_im * u_im, d_re * u_im, d_im * u_re]))
            terms = rnd(np.stack([product[0] + product[1], product[2] - product[3]]))
            acc_re, acc_im = self.accumulate(terms[0], terms[1])
            xi_re = rnd1(e_re - acc_re)
            xi_im = rnd1(e_im - acc_im)

        # step c = g conj(xi), then w_i += pi_i c
        c_re = rnd1(g * xi_re)
        c_im = rnd1(g * -xi_im)
        product = rnd(np.stack([pi_re * c_re, pi_im * c_im, pi_re * c_im, pi_im * c_re]))
        step = rnd(np.stack([product[0] - product[1], product[2] + product[3]]))
        self.w_re, self.w_im = rnd(np.stack([self.w_re + step[0], self.w_im + step[1]]))

        self.p_re, self.p_im = p_next
        record.xi = complex(xi_re, xi_im)
        record.gain = g
