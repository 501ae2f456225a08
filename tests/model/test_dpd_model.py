# ===========================================================================
# test_dpd_model.py  Unit tests of float24 and the adapter model
# ===========================================================================

import copy
import pathlib

import numpy as np
import pytest

import dpd_model as dm
import float24 as f24
import plant as pl

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
TAPS = pl.lowpass_taps()


def registers(lam=0.99, **values):
    return dm.Registers(lambda_=f24.encode(lam)[0], lambda_inv=f24.encode(1 / lam)[0], taps=TAPS, **values)


def words_complex(words):
    return (words[:, 0] + 1j * words[:, 1]) / 32768.0


# ===========================================================================
# Float24
# ===========================================================================

def test_register_defaults():
    assert f24.encode(0.99)[0] == 0x3F7D71
    assert f24.encode(1 / 0.99)[0] == 0x3F814B
    assert f24.encode(100.0)[0] == 0x42C800
    assert f24.encode(2.0 ** 40)[0] == 0x538000
    assert f24.encode(1.0)[0] == f24.ONE


@pytest.mark.parametrize("a, b, expected", [
    # E = 0 inputs are zero, whatever their sign and fraction
    (0x007FFF, 0x3F8000, (0x000000, 0)),
    (0x807FFF, 0xBF8000, (0x000000, 0)),
    # zero results are +0
    (0x800000, 0x3F8000, (0x000000, 0)),
    (0xBF8000, 0x000000, (0x000000, 0)),
    # E = 255 is finite: 2^128 * 2^-1 = 2^127
    (0x7F8000, 0x3F0000, (0x7F0000, 0)),
    # saturation keeps the sign
    (0x7F7FFF, 0x400000, (0x7F7FFF, 1)),
    (0xFF7FFF, 0x400000, (0xFF7FFF, 1)),
    (0x7F8000, 0x3F8000, (0x7F7FFF, 1)),
    # below the smallest normal: +0, also for a negative result
    (0x008000, 0x3F0000, (0x000000, 0)),
    (0x808000, 0x3F0000, (0x000000, 0)),
    # (1 + 2^-15)(1 + 2^-1) = 1.5 + 1.5 * 2^-15: tie, to even
    (0x3F8001, 0x3FC000, (0x3FC002, 0)),
    # (2 - 2^-15)^2 rounds up to 4 with a carry into the exponent
    (0x3FFFFF, 0x3FFFFF, (0x407FFE, 0)),
])
def test_fmul_edges(a, b, expected):
    assert f24.fmul(a, b) == expected
    y, overflow = f24.fmul_array(np.array([a]), np.array([b]))
    assert (int(y[0]), int(overflow[0])) == expected


def test_fmul_rounds_up_to_smallest_normal():
    # 65534 * 32769 = 2^31 - 2: just below 2^-126 before rounding, E = 1 after
    a = (63 << 15) | (65534 - 32768)
    b = (64 << 15) | (32769 - 32768)
    assert f24.decode(a) * f24.decode(b) < f24.MIN_NORMAL
    assert f24.fmul(a, b) == (0x008000, 0)


@pytest.mark.parametrize("a, b, expected", [
    (0x3F8000, 0xBF8000, (0x000000, 0)),
    (0x800000, 0x800000, (0x000000, 0)),
    # 1 + 2^-16 is a tie: stays 1.0; 1 + 3 * 2^-16 goes to 1 + 2^-14
    (0x3F8000, 0x378000, (0x3F8000, 0)),
    (0x3F8000, 0x384000, (0x3F8002, 0)),
    # carry: (2 - 2^-15) + 2^-16 = 2
    (0x3FFFFF, 0x378000, (0x400000, 0)),
    # cancellation to one unit
    (0x3F8001, 0xBF8000, (0x380000, 0)),
    # max + max saturates
    (0x7F7FFF, 0x7F7FFF, (0x7F7FFF, 1)),
    (0xFF7FFF, 0xFF7FFF, (0xFF7FFF, 1)),
    # E = 255 plus its negative is an exact zero
    (0x7F8000, 0xFF8000, (0x000000, 0)),
])
def test_fadd_edges(a, b, expected):
    assert f24.fadd(a, b) == expected
    y, overflow = f24.fadd_array(np.array([a]), np.array([b]))
    assert (int(y[0]), int(overflow[0])) == expected


def test_neg_and_fsub():
    assert f24.neg(0x000000) == 0x000000
    assert f24.neg(0x800000) == 0x000000
    assert f24.neg(0x007FFF) == 0x000000
    assert f24.neg(0x3F8000) == 0xBF8000
    assert f24.fsub(0x3F8000, 0x3F8000) == (0x000000, 0)
    assert f24.fsub(0x3F8000, 0xBF8000) == (0x400000, 0)


def test_frecip():
    assert f24.frecip(0x3F8000) == (0x3F8000, 0)
    assert f24.frecip(0x400000) == (0x3F0000, 0)
    # 1/3 and 1/(2 - 2^-15) both round up
    assert f24.frecip(f24.encode(3.0)[0]) == (0x3EAAAB, 0)
    assert f24.frecip(0x3FFFFF) == (0x3F0001, 0)
    # reciprocal of 2^127 is 2^-127, below the smallest normal
    assert f24.frecip(0x7F0000) == (0x000000, 0)
    assert f24.frecip(0x00C000) == (0x7E2AAB, 0)


def test_fix2float():
    assert f24.fix2float(0) == 0
    assert f24.fix2float(32768) == f24.ONE
    assert f24.fix2float(-32768) == 0xBF8000
    # Q1.15 is exact
    for k in (1, -1, 32767, -32767, 12345):
        assert f24.decode(f24.fix2float(k)) == k / 32768
    # 17 significant bits: ties to even in the magnitude
    assert f24.fix2float(0x10001) == f24.encode(2.0)[0]
    assert f24.fix2float(0x10003) == f24.encode((0x10004) / 32768)[0]
    assert f24.fix2float(-0x10001) == f24.encode(-2.0)[0]
    # 18 bits, carry to 4.0
    assert f24.fix2float(0x1FFFF) == f24.encode(4.0)[0]


def test_float2q315():
    assert f24.float2q315(f24.ONE) == (32768, 0)
    assert f24.float2q315(f24.encode(2.0 ** -16)[0]) == (1, 0)
    assert f24.float2q315(f24.encode(-(2.0 ** -16))[0]) == (0, 0)
    assert f24.float2q315(f24.encode(-3 * 2.0 ** -16)[0]) == (-1, 0)
    assert f24.float2q315(f24.encode(4.0 - 2.0 ** -14)[0]) == (131070, 0)
    assert f24.float2q315(f24.encode(4.0)[0]) == (131071, 1)
    assert f24.float2q315(f24.encode(-4.0)[0]) == (-131072, 0)
    assert f24.float2q315(0xFF7FFF) == (-131072, 1)
    assert f24.float2q315(0x800000) == (0, 0)


def test_q15mul():
    assert f24.q15mul(16384, 16384) == 8192
    assert f24.q15mul(-32768, -32768) == 32767
    assert f24.q15mul(1, 16384) == 1
    assert f24.q15mul(-1, 16384) == 0
    assert f24.q15mul(3, 16384) == 2
    assert f24.q15mul(-3, 16384) == -1


def test_numpy_matches_exact():
    rng = np.random.default_rng(1)
    a = rng.integers(0, 1 << 24, 3000)
    b = rng.integers(0, 1 << 24, 3000)
    b = (b & ~(0xFF << 15)) | (np.clip(((a >> 15) & 0xFF) + rng.integers(-17, 18, a.size), 0, 255) << 15)
    for scalar, vector in ((f24.fmul, f24.fmul_array), (f24.fadd, f24.fadd_array), (f24.fsub, f24.fsub_array)):
        y, overflow = vector(a, b)
        for index in range(a.size):
            assert scalar(int(a[index]), int(b[index])) == (y[index], overflow[index])
    y, overflow = f24.frecip_array(a)
    for index in range(a.size):
        if (a[index] >> 15) & 0xFF:
            assert f24.frecip(int(a[index])) == (y[index], overflow[index])


def read_vectors(name):
    lines = (CASES / "float24" / f"{name}.hex").read_text().splitlines()
    assert lines[0].startswith(f"// {name}.hex  written by tests/model/make_float_vectors.py")
    return [int(line, 16) for line in lines[1:]]


def test_vector_files():
    rows = read_vectors("fmul")
    assert len(rows) >= 3000
    a = np.array([r >> 52 for r in rows], dtype=np.int64)
    b = np.array([(r >> 28) & 0xFFFFFF for r in rows], dtype=np.int64)
    y, overflow = f24.fmul_array(a, b)
    assert [(r >> 4) & 0xFFFFFF for r in rows] == y.tolist()
    assert [r & 1 for r in rows] == overflow.astype(int).tolist()

    rows = read_vectors("fadd")
    a = np.array([r >> 52 for r in rows], dtype=np.int64)
    b = np.array([(r >> 28) & 0xFFFFFF for r in rows], dtype=np.int64)
    y, overflow = f24.fadd_array(a, b)
    assert [(r >> 4) & 0xFFFFFF for r in rows] == y.tolist()
    assert [r & 1 for r in rows] == overflow.astype(int).tolist()

    rows = read_vectors("frecip")
    y, overflow = f24.frecip_array(np.array([r >> 28 for r in rows]))
    assert [(r >> 4) & 0xFFFFFF for r in rows] == y.tolist()
    assert [r & 1 for r in rows] == overflow.astype(int).tolist()

    rows = read_vectors("fix2float")
    k = np.array([r >> 28 for r in rows], dtype=np.int64)
    k = np.where(k >= 1 << 17, k - (1 << 18), k)
    assert [(r >> 4) & 0xFFFFFF for r in rows] == f24.fix2float_array(k).tolist()

    rows = read_vectors("float2q315")
    q, saturated = f24.float2q315_array(np.array([r >> 24 for r in rows]))
    assert [(r >> 4) & 0x3FFFF for r in rows] == (q & 0x3FFFF).tolist()
    assert [r & 1 for r in rows] == saturated.astype(int).tolist()


# ===========================================================================
# Basis
# ===========================================================================

def test_magnitude_rounding():
    # s = 2, 8, 13, 20: sqrt 1.41, 2.83, 3.61, 4.47
    assert dm.magnitude(np.array([1, 2, 3, 4]), np.array([1, 2, 2, 2])).tolist() == [1, 3, 4, 4]
    assert dm.magnitude(np.array([-32768]), np.array([-32768])).tolist() == [32767]


def test_basis_default_taps():
    rng = np.random.default_rng(4)
    x_i, x_q = pl.reference(rng)
    phi_i, phi_q = dm.basis(x_i, x_q, dm.Registers().taps)

    # h[7] = h[8] = 0.5: phi_1(n) = (x(n - 7) + x(n - 8) + 1) >> 1
    padded = np.concatenate([np.zeros(8, dtype=np.int64), x_i])
    expected = (padded[1:257] + padded[0:256] + 1) >> 1
    assert phi_i[0].tolist() == expected.tolist()
    assert phi_i[0][:7].tolist() == [0] * 7

    # order 3 is x |x|^2 by Q1.15 products, filtered the same way
    m = dm.magnitude(x_i, x_q)
    v3 = f24.q15mul_array(x_q, f24.q15mul_array(m, m))
    padded = np.concatenate([np.zeros(8, dtype=np.int64), v3])
    assert phi_q[2].tolist() == ((padded[1:257] + padded[0:256] + 1) >> 1).tolist()


# ===========================================================================
# Update arithmetic
# ===========================================================================

def test_init_publishes_its_set():
    model = dm.Dpd()
    words = model.init(0x42C800)
    assert len(model.publications) == 1
    assert words[0].tolist() == [32768, 0]
    assert not words[1:].any()
    assert all((slot == words).all() for slot in model.slots)
    assert model.p_re[5, 5] == 100.0 and model.p_re[5, 6] == 0.0 and not model.p_im.any()


def scalar_update(p, u, e, w, wc, lam, lam_inv, p_limit):
    """Literal transcription of one update on float24 bits."""
    flags = 0

    def mul(a, b):
        nonlocal flags
        y, overflow = f24.fmul(a, b)
        flags |= overflow
        return y

    def add(a, b):
        nonlocal flags
        y, overflow = f24.fadd(a, b)
        flags |= overflow
        return y

    def sub(a, b):
        return add(a, f24.neg(b))

    def cadd(a, b):
        return add(a[0], b[0]), add(a[1], b[1])

    def cmul(a, b):
        return sub(mul(a[0], b[0]), mul(a[1], b[1])), add(mul(a[0], b[1]), mul(a[1], b[0]))

    def cmulc(a, b):
        return add(mul(a[0], b[0]), mul(a[1], b[1])), sub(mul(a[0], b[1]), mul(a[1], b[0]))

    pi = []
    for i in range(32):
        acc = (0, 0)
        for j in range(32):
            acc = cadd(acc, cmul(p[i][j], u[j]))
        pi.append(acc)
    if max(f24.decode_exact(p[i][i][0]) for i in range(32)) > f24.decode_exact(p_limit):
        lam = lam_inv = f24.ONE
    t = [add(mul(u[i][0], pi[i][0]), mul(u[i][1], pi[i][1])) for i in range(32)]
    r = 0
    for i in range(24):
        r = add(r, t[i])
    s = add(add(add(t[24], t[25]), add(t[26], t[27])), add(add(t[28], t[29]), add(t[30], t[31])))
    alpha = add(add(r, lam), s)
    g = f24.frecip(alpha)[0]
    h = mul(g, lam_inv)
    p_next = [[None] * 32 for _ in range(32)]
    for i in range(32):
        for j in range(32):
            q = cmulc(pi[j], pi[i])
            p_next[i][j] = (sub(mul(lam_inv, p[i][j][0]), mul(h, q[0])), sub(mul(lam_inv, p[i][j][1]), mul(h, q[1])))
    acc = (0, 0)
    for i in range(32):
        d = (sub(w[i][0], wc[i][0]), sub(w[i][1], wc[i][1]))
        acc = cadd(acc, cmulc(d, u[i]))
    xi = (sub(e[0], acc[0]), sub(e[1], acc[1]))
    c = (mul(g, xi[0]), mul(g, f24.neg(xi[1])))
    w_next = [cadd(w[i], cmul(pi[i], c)) for i in range(32)]
    return p_next, w_next, flags


def test_update_matches_scalar_transcription():
    rng = np.random.default_rng(5)
    regs = registers(update_count=5)
    model = dm.Dpd()
    model.init(regs.delta_inv)
    plant = pl.Plant(gain=0.9 * np.exp(0.2j), compression=0.1)
    x_i, x_q = pl.reference(rng)
    y_i, y_q = plant.respond(x_i, x_q, TAPS, model.publications[0], rng)
    model.run_block(x_i, x_q, y_i, y_q, model.publications[0], TAPS, regs)

    # one more update from this state, by both routes
    phi_i, phi_q = dm.basis(x_i, x_q, TAPS)
    n = 40
    u_re, u_im = dm.regressor(phi_i, phi_q, n)
    e_re = float(f24.fix2float_values(phi_i[0, n] - y_i[n]))
    e_im = float(f24.fix2float_values(phi_q[0, n] - y_q[n]))
    wcap = model.publications[0]
    wc_re = f24.fix2float_values(wcap[:, 0])
    wc_im = -f24.fix2float_values(wcap[:, 1])

    def bits(values):
        return f24.encode_values(values).tolist()

    p = [list(zip(row_re, row_im)) for row_re, row_im in zip(bits(model.p_re), bits(model.p_im))]
    u = list(zip(bits(u_re), bits(u_im)))
    w = list(zip(bits(model.w_re), bits(model.w_im)))
    wc = list(zip(bits(wc_re), bits(wc_im)))
    e = (int(f24.encode_values(e_re)), int(f24.encode_values(e_im)))
    p_next, w_next, flags = scalar_update(p, u, e, w, wc, regs.lambda_, regs.lambda_inv, regs.p_limit)

    model.update(u_re, u_im, e_re, e_im, wc_re, wc_im, regs)
    assert [list(zip(a, b)) for a, b in zip(bits(model.p_re), bits(model.p_im))] == p_next
    assert list(zip(bits(model.w_re), bits(model.w_im))) == w_next
    assert flags == 0 and model.flags == 0


def test_dr04_step_is_g_conj_xi_first():
    g = f24.frecip(f24.encode(3.0)[0])[0]
    three = f24.encode(3.0)[0]
    error = f24.encode(0.875)[0]
    model_order = f24.fmul(three, f24.fmul(g, error)[0])[0]
    other_order = f24.fmul(f24.fmul(g, three)[0], error)[0]
    assert abs(model_order - other_order) == 1

    # u = unit vector 1, P = 3 I, lambda = 0: pi_1 = 3, alpha = 3, xi = 0.875
    model = dm.Dpd()
    model.init(three)
    u_re = np.zeros(32)
    u_re[1] = 1.0
    regs = dm.Registers(lambda_=0x000000, lambda_inv=f24.ONE)
    model.update(u_re, np.zeros(32), 0.875, 0.0, model.w_re.copy(), model.w_im.copy(), regs)
    assert int(f24.encode_values(model.w_re[1])) == model_order


def test_alpha_takes_lambda_before_the_tree():
    # r = 1, lambda = 3 * 2^-17, s = 2^-16: (r + lambda) + s = 1 + 2^-14,
    # whereas (r + s) + lambda would give 1 + 2^-15
    model = dm.Dpd(trace=True)
    model.init(f24.ONE)
    u_re = np.zeros(32)
    u_re[0] = 1.0
    u_re[24] = 2.0 ** -8
    regs = dm.Registers(lambda_=f24.encode(3 * 2.0 ** -17)[0])
    model.update(u_re, np.zeros(32), 0.0, 0.0, model.w_re.copy(), model.w_im.copy(), regs)
    assert model.records[0].alpha == 1 + 2.0 ** -14


# ===========================================================================
# Closed loop
# ===========================================================================

def run_loop(plant, lam, blocks, count, send_after, seed=7, stale=False, **values):
    regs = registers(lam, update_count=count, **values)
    model = dm.Dpd(stale_error=stale, trace=True)
    model.init(regs.delta_inv)
    pl.closed_loop(model, plant, blocks, regs, send_after, np.random.default_rng(seed))
    return model


def residuals(plant, publications):
    x_i, x_q = pl.reference(np.random.default_rng(99))
    return [plant.residual(x_i, x_q, TAPS, words) for words in publications]


@pytest.mark.parametrize("lam", [0.98, 0.999])
def test_dr01_converges_to_channel_inverse(lam):
    gain = 0.85 * np.exp(0.3j)
    plant = pl.Plant(gain=gain)
    send_after = [max(i - 1, 0) for i in range(10)]
    model = run_loop(plant, lam, 10, 48, send_after)
    error = residuals(plant, model.publications)
    final = words_complex(model.publications[-1])
    assert error[-1] < 0.15 * error[0]
    assert abs(final[0] - 1 / gain) < 0.05
    assert np.abs(final[1:4]).max() < 0.05
    assert model.flags == 0


def test_dr01_stale_error_diverges():
    plant = pl.Plant(gain=0.85 * np.exp(0.3j))
    send_after = [max(i - 1, 0) for i in range(10)]
    model = run_loop(plant, 0.98, 10, 48, send_after, stale=True)
    error = residuals(plant, model.publications)
    assert error[-1] > 5 * error[0]


def test_dr05_pure_phase_error_shrinks():
    plant = pl.Plant(gain=np.exp(0.5j))
    model = run_loop(plant, 0.98, 6, 32, list(range(6)), seed=3)
    error = residuals(plant, model.publications)
    assert all(later < earlier for earlier, later in zip(error, error[1:]))

    # publishing w instead of conj(w) makes the same phase error grow
    plant = pl.Plant(gain=np.exp(0.5j), conjugate_words=True)
    model = run_loop(plant, 0.98, 6, 32, list(range(6)), seed=3)
    error = residuals(plant, model.publications)
    assert error[-1] > 3 * error[0]


def test_p_limit_stops_growth():
    plant = pl.Plant(gain=0.9)
    rng_seed = 11

    def run(p_limit):
        regs = registers(0.99, update_count=60, delta_inv=f24.encode(1000.0)[0], p_limit=p_limit)
        model = dm.Dpd(trace=True)
        model.init(regs.delta_inv)
        rng = np.random.default_rng(rng_seed)
        for _ in range(4):
            x_i, x_q = pl.reference(rng, rms=0.05)
            words = model.publications[-1]
            y_i, y_q = plant.respond(x_i, x_q, TAPS, words)
            model.run_block(x_i, x_q, y_i, y_q, words, TAPS, regs)
        return model

    free = run(0x7F7FFF)
    assert np.diag(free.p_re)[-1] > 2.5 * 4096
    assert free.flags == 0

    limited = run(f24.encode(4096.0)[0])
    assert np.diag(limited.p_re).max() <= 4096 / 0.99
    assert limited.flags == dm.FLAG_P_LIMIT
    first = [record.limited for record in limited.records].index(True)
    assert all(record.limited for record in limited.records[first:])


def test_recaptured_block_uses_newest_set():
    regs = registers(0.98, update_count=24)
    model = dm.Dpd(trace=True)
    model.init(regs.delta_inv)
    rng = np.random.default_rng(21)
    pl.closed_loop(model, pl.Plant(gain=0.85 * np.exp(0.3j)), 2, regs, [0, 1], rng)
    assert np.abs(words_complex(model.publications[2]) - words_complex(model.publications[1])).max() > 0.05

    # Block 2 is recaptured after publication 2 through a transparent plant,
    # so y = conj(w_cap)^H u and xi must equal phi_1 - w^H u for the current w.
    x_i, x_q = pl.reference(rng)
    y_i, y_q = pl.Plant().respond(x_i, x_q, TAPS, model.publications[2])
    phi_i, phi_q = dm.basis(x_i, x_q, TAPS)
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    u = u_re + 1j * u_im
    expected = (phi_i[0, dm.FIRST_SAMPLE] + 1j * phi_q[0, dm.FIRST_SAMPLE]) / 32768.0 \
        - np.vdot(model.w_re + 1j * model.w_im, u)

    deviation = {}
    for slot in (1, 2):
        trial = copy.deepcopy(model)
        trial.records = []
        trial.run_block(x_i, x_q, y_i, y_q, model.publications[slot], TAPS, regs)
        deviation[slot] = abs(trial.records[0].xi - expected)
    assert deviation[2] < 2e-4
    assert deviation[1] > 10 * deviation[2]


def test_alpha_skip_and_overflow():
    rng = np.random.default_rng(2)
    x_i, x_q = pl.reference(rng, rms=0.1, peak=0.3)
    regs = dm.Registers(update_count=5, lambda_=f24.encode(-1.0)[0], lambda_inv=f24.encode(-1.0)[0],
                        delta_inv=f24.ONE)
    model = dm.Dpd(trace=True)
    init_words = model.init(regs.delta_inv)
    words = model.run_block(x_i, x_q, x_i, x_q, init_words, regs.taps, regs)
    assert all(record.skipped for record in model.records)
    assert model.flags == dm.FLAG_ALPHA_SKIP
    assert (words == init_words).all()

    regs = dm.Registers(update_count=3, delta_inv=f24.encode(2.0 ** 120)[0], p_limit=0x7F7FFF)
    model = dm.Dpd()
    init_words = model.init(regs.delta_inv)
    model.run_block(x_i, x_q, x_i // 2, x_q // 2, init_words, regs.taps, regs)
    assert model.flags == dm.FLAG_OVERFLOW


def skip_trial(p_diagonal, lam, p_limit=0x7F7FFF, delta_inv=f24.encode(4.0)[0]):
    """One update with u_0 = 0.5, u_1 = 0 and P = diag(p_diagonal). alpha
    is lambda + p_0 / 4, with lambda = 1 when p_1 is above P_LIMIT."""
    model = dm.Dpd(trace=True)
    model.init(f24.ONE)
    model.p_re = np.diag(np.array(p_diagonal + [1.0] * (dm.SIZE - len(p_diagonal))))
    u_re = np.zeros(dm.SIZE)
    u_re[0] = 0.5
    w_before = model.w_re.copy()
    regs = dm.Registers(lambda_=f24.encode(lam)[0], lambda_inv=f24.encode(1 / lam)[0], p_limit=p_limit,
                        delta_inv=delta_inv)
    model.update(u_re, np.zeros(dm.SIZE), 0.25, 0.0, w_before.copy(), np.zeros(dm.SIZE), regs)
    return model, model.records[0], w_before


def test_skip_below_lambda_restarts_p():
    # alpha = 0.99 - 0.0625, positive and below lambda: P restarts from the
    # update's own DELTA_INV and w stays
    model, record, w_before = skip_trial([-0.25], 0.99)
    assert record.skipped and 0 < record.alpha < 0.99
    assert model.flags == dm.FLAG_ALPHA_SKIP
    assert (model.p_re == 4.0 * np.eye(dm.SIZE)).all() and not model.p_im.any()
    assert (model.w_re == w_before).all() and not model.w_im.any()

    # alpha equal to lambda is not skipped
    model, record, _ = skip_trial([0.0], 0.99)
    assert record.alpha == f24.decode(f24.encode(0.99)[0]) and not record.skipped
    assert model.flags == 0

    # the test takes lambda after the P_LIMIT decision: alpha = 1 - 0.0625
    # lies above LAMBDA 0.5 and below the lambda of 1.0 that the update runs
    # with
    model, record, _ = skip_trial([-0.25, 8.0], 0.5, p_limit=f24.encode(4.0)[0])
    assert record.limited and record.skipped and 0.5 < record.alpha < 1.0
    assert model.flags == dm.FLAG_ALPHA_SKIP | dm.FLAG_P_LIMIT


def test_two_published_slots():
    rng = np.random.default_rng(9)
    model = dm.Dpd()
    init_words = model.init(0x42C800)
    x_i, x_q = pl.reference(rng)
    for _ in range(2):
        model.run_block(x_i, x_q, x_q, x_i, model.wcap_words(len(model.publications) - 1), TAPS,
                        dm.Registers(update_count=2))
    # INIT's set survives one publication, not two
    assert (model.slots[model.pointer] == model.publications[2]).all()
    assert (model.wcap_words(1) == model.publications[1]).all()
    with pytest.raises(ValueError):
        model.wcap_words(0)
    assert not (model.publications[2] == init_words).all()


def test_update_count_and_stop():
    rng = np.random.default_rng(8)
    x_i, x_q = pl.reference(rng)

    def updates(registers_at, stop_after=None):
        model = dm.Dpd(trace=True)
        words = model.init(0x42C800)
        result = model.run_block(x_i, x_q, x_i, x_q, words, TAPS, registers_at, stop_after)
        return len(model.records), result

    assert updates(dm.Registers(update_count=1))[0] == 1
    assert updates(dm.Registers(update_count=7))[0] == 7
    assert [dm.effective_count(c) for c in (0, 1, 238, 239, 255)] == [238, 1, 238, 238, 238]

    # the count is taken at the start of each update: 6, 6, then 2
    assert updates(lambda k: dm.Registers(update_count=6 if k < 3 else 2))[0] == 3
    assert updates(dm.Registers(update_count=6), stop_after=2)[0] == 2
    assert updates(dm.Registers(update_count=6), stop_after=0) == (0, None)


# ===========================================================================
# Float64 cross-check
# ===========================================================================

def float64_block(state, x_i, x_q, y_i, y_q, wcap, lam, count):
    p, w = state
    phi_i, phi_q = dm.basis(x_i, x_q, TAPS)
    phi = (phi_i + 1j * phi_q) / 32768.0
    error = phi[0] - (y_i + 1j * y_q) / 32768.0
    w_cap = np.conj(words_complex(wcap))
    for n in range(dm.FIRST_SAMPLE, dm.FIRST_SAMPLE + count):
        u = phi[:, n - np.arange(4)].reshape(32)
        pi = p @ u
        g = 1 / (lam + np.real(np.vdot(u, pi)))
        p = (p - g * np.outer(pi, np.conj(pi))) / lam
        xi = error[n] - np.vdot(w - w_cap, u)
        w = w + pi * g * np.conj(xi)
    return p, w


def test_float64_rls_agrees():
    plant = pl.Plant(gain=0.9 * np.exp(0.4j), compression=0.12, am_pm=0.15)
    regs = registers(0.98, update_count=24)
    model = dm.Dpd()
    model.init(regs.delta_inv)
    state = (100.0 * np.eye(32, dtype=complex), np.eye(32, dtype=complex)[0])
    rng = np.random.default_rng(13)
    send_after = [0, 0, 1, 2, 3, 4]
    for index in range(6):
        x_i, x_q = pl.reference(rng)
        words = model.publications[send_after[index]]
        y_i, y_q = plant.respond(x_i, x_q, TAPS, words, rng)
        model.run_block(x_i, x_q, y_i, y_q, words, TAPS, regs)
        state = float64_block(state, x_i, x_q, y_i, y_q, words, 0.98, 24)

    w24 = model.w_re + 1j * model.w_im
    assert np.abs(w24 - state[1]).max() < 0.01 * np.abs(state[1]).max()


# ===========================================================================
# Sustained adaptation
# ===========================================================================

SUSTAIN_BLOCKS = 10


def sustain(seed, drive, lam=None, delta=None):
    """Closed loop of ten blocks of 238 updates towards a fixed target set.
    drive is ("rms", fraction of full scale) or ("uniform", limit). Returns
    each block's residual and its residual in double precision."""
    regs = dm.Registers()
    if lam is not None:
        lam_bits = f24.encode(lam)[0]
        regs = regs.with_values(lambda_=lam_bits, lambda_inv=f24.frecip(lam_bits)[0],
                                delta_inv=f24.encode(delta)[0])
    lam = f24.decode(regs.lambda_)
    rng = np.random.default_rng(seed)
    plant = pl.TargetPlant(pl.target_set(rng))
    model = dm.Dpd()
    model.init(regs.delta_inv)

    # Double precision on the same samples, with unquantized observations.
    # Its P grows without bound below LAMBDA 1.0, so it runs only at 1.0.
    p = f24.decode(regs.delta_inv) * np.eye(dm.SIZE, dtype=complex)
    w = np.eye(dm.SIZE, dtype=complex)[0]
    start = w.copy()

    residual, exact = [], []
    for _ in range(SUSTAIN_BLOCKS):
        x_i, x_q = pl.white_reference(rng, **{"rms" if drive[0] == "rms" else "limit": drive[1]})
        words = model.publications[-1]
        y_i, y_q = plant.respond(x_i, x_q, regs.taps, words)
        model.run_block(x_i, x_q, y_i, y_q, words, regs.taps, regs)
        residual.append(plant.residual(x_i, x_q, regs.taps, model.publications[-1]))
        if lam != 1.0:
            continue

        phi_i, phi_q = dm.basis(x_i, x_q, regs.taps)
        regressors = pl.regressors(phi_i, phi_q, dm.FIRST_SAMPLE)
        for u in regressors:
            pi = p @ u
            g = 1 / (lam + np.real(np.vdot(u, pi)))
            p = p - g * np.outer(pi, np.conj(pi))
            w = w + pi * g * np.vdot(u, plant.target - w)
        exact.append(float(np.sqrt(np.mean(np.abs(regressors @ np.conj(plant.target - w)) ** 2)
                                   / np.mean(np.abs(regressors @ np.conj(plant.target - start)) ** 2))))
    return residual, exact


# At the defaults the residual falls from 1 (INIT's set) to 0.005 to 0.02
# in the first block and stays at 0.0004 to 0.005 from the second on, with
# a few restarts of P in a run. With the conventional P update alone it
# passed 1 within four to seven blocks in every one of these runs. The
# bounds leave twice the largest residual seen: 0.05 for every block and
# 0.01 once the first three blocks have converged.
@pytest.mark.parametrize("seed, drive", [
    (31, ("rms", 0.1)), (32, ("rms", 0.22)), (33, ("rms", 0.35)),
    (34, ("uniform", 12000)), (35, ("uniform", 20000)),
])
def test_sustained_adaptation_at_defaults(seed, drive):
    residual, _ = sustain(seed, drive)
    assert max(residual) < 0.05, residual
    assert max(residual[3:]) < 0.01, residual


# LAMBDA 0.97 restarts P more often, and each restart sets the residual back
# for a block to at most 0.04. At LAMBDA 1.0 and DELTA_INV 10,000 the
# residual stays near 0.002. Every block must stay below 0.1. At LAMBDA 1.0
# and DELTA_INV 1.0 the regularization never fades, so w leaves INIT's set
# slowly, by the residual of the same algorithm in double precision (0.4 to
# 0.05 over ten blocks), and float24 leaves up to 15 % more. There every
# block must stay below 0.5 and within 30 % of double precision.
@pytest.mark.parametrize("seed, drive, lam, delta", [
    (41, ("rms", 0.1), 0.97, 1.0), (42, ("uniform", 20000), 0.97, 10000.0),
    (43, ("rms", 0.1), 1.0, 1.0), (44, ("rms", 0.35), 1.0, 10000.0),
])
def test_sustained_adaptation_at_setting_corners(seed, drive, lam, delta):
    residual, exact = sustain(seed, drive, lam, delta)
    if lam == 1.0 and delta == 1.0:
        assert max(residual) < 0.5, residual
        assert all(a < 1.3 * b for a, b in zip(residual, exact)), (residual, exact)
    else:
        assert max(residual) < 0.1, residual


# ===========================================================================
# Case files
# ===========================================================================

def read_hex(case, name):
    lines = (CASES / case / name).read_text().splitlines()
    assert lines[0].startswith(f"// {name}  {case}, written by tests/model/make_cases.py")
    return [int(line, 16) for line in lines if not line.startswith("//")]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def test_case_files_are_current():
    import make_cases as mc
    for make in mc.CASES:
        case = mc.build(make)
        for name, text in mc.render_case(case).items():
            assert (CASES / case.name / name).read_text() == text, f"{case.name}/{name}"


def test_converge_case_against_float64_rls():
    """Reads the bench's own files and runs a plain float64 RLS on them."""
    meta = read_hex("converge", "meta.hex")
    blocks = read_hex("converge", "blocks.hex")
    x = np.array(read_hex("converge", "x.hex")).reshape(meta[0], 256)
    y = np.array(read_hex("converge", "y.hex")).reshape(meta[0], 256)
    coef = np.array(read_hex("converge", "coef.hex")).reshape(meta[1], 32)
    words = np.stack([np.vectorize(signed)(coef & 0x3FFFF, 18), np.vectorize(signed)(coef >> 18, 18)], axis=2)

    regs = {}
    for line in read_hex("converge", "regs.hex"):
        if line == 0xFFFF:
            break
        regs[line >> 8] = line & 0xFF
    lam = f24.decode(regs[0x08] | regs[0x09] << 8 | regs[0x0A] << 16)
    taps = tuple(signed(regs[0x20 + 2 * t] | regs[0x21 + 2 * t] << 8, 16) for t in range(8))
    assert lam == pytest.approx(0.98, abs=1e-4) and taps == TAPS

    state = (100.0 * np.eye(32, dtype=complex), np.eye(32, dtype=complex)[0])
    for index, line in enumerate(blocks):
        send_after, count = line >> 32, (line >> 8) & 0xFF
        x_i, x_q = np.vectorize(signed)(x[index] & 0xFFFF, 16), np.vectorize(signed)(x[index] >> 16, 16)
        y_i, y_q = np.vectorize(signed)(y[index] & 0xFFFF, 16), np.vectorize(signed)(y[index] >> 16, 16)
        state = float64_block(state, x_i, x_q, y_i, y_q, words[send_after], lam, count)

    published = words_complex(words[-1])
    reference = np.conj(state[1])
    assert np.abs(published - reference).max() < 0.01 * np.abs(reference).max()


def test_sustain_case_residuals():
    """The residual that the bench forms from resid.hex and the published
    words stays within the case's bounds and equals the plant's."""
    import make_cases as mc
    words = np.array(read_hex("sustain", "resid.hex"), dtype=np.uint64).view(np.float64)
    target = words[0:2 * dm.SIZE:2] + 1j * words[1:2 * dm.SIZE:2]
    coef = np.array(read_hex("sustain", "coef.hex")).reshape(-1, 32)
    sets = np.vectorize(signed)(coef & 0x3FFFF, 18) + 1j * np.vectorize(signed)(coef >> 18, 18)
    upper = np.triu_indices(dm.SIZE)
    size = len(upper[0])
    start = np.eye(dm.SIZE, dtype=complex)[0]

    residual = []
    for block in range(len(mc.SUSTAIN_DRIVES)):
        flat = words[2 * dm.SIZE + 2 * size * block: 2 * dm.SIZE + 2 * size * (block + 1)]
        gram = np.zeros((dm.SIZE, dm.SIZE), dtype=complex)
        gram[upper] = flat[0::2] + 1j * flat[1::2]
        gram = gram + np.conj(np.triu(gram, 1)).T
        v = target - sets[block + 1] / 32768.0
        v0 = target - start
        residual.append(float(np.sqrt(np.real(np.vdot(v, gram @ v)) / np.real(np.vdot(v0, gram @ v0)))))
    assert max(residual) < mc.SUSTAIN_BOUND
    assert max(residual[mc.SUSTAIN_SETTLED_FROM:]) < mc.SUSTAIN_SETTLED_BOUND
    assert residual == pytest.approx(mc.build(mc.sustain).residual, rel=1e-9)


def test_limits_case_leaves_half_unit_ties():
    """Publication 1 of the limits case holds w_i = (phi_i, phi_i) / 2^16 for
    phi = 3, 1, -1, so coef_i and coef_q are exact ties, rounded up."""
    coef = np.array(read_hex("limits", "coef.hex")).reshape(-1, 32)
    coef_i = np.vectorize(signed)(coef[1, 1:4] & 0x3FFFF, 18)
    coef_q = np.vectorize(signed)(coef[1, 1:4] >> 18, 18)
    assert list(coef_i) == [2, 1, 0]
    assert list(coef_q) == [-1, 0, 1]

    regs = {}
    for line in read_hex("limits", "regs.hex"):
        if line == 0xFFFF:
            break
        regs[line >> 8] = line & 0xFF
    lam = f24.decode(regs[0x08] | regs[0x09] << 8 | regs[0x0A] << 16)
    delta = f24.decode(regs[0x10] | regs[0x11] << 8 | regs[0x12] << 16)
    assert delta / lam == 16.0 and delta * 2.0 ** -15 < 2.0 ** -109


def booth_digits(tap):
    """Radix-4 Booth digits of a 16-bit tap, row 0 first."""
    extended = (tap & 0xFFFF) << 1
    table = (0, 1, 1, 2, -2, -1, -1, 0)
    return [table[(extended >> (2 * row)) & 7] for row in range(8)]


def test_limits_case_uses_every_booth_row():
    """Every tap of the limits case has a digit of 2 or -2 in each of its
    eight rows, and the loss of any one row's product changes basis values
    that the case's updates read."""
    import make_cases as mc
    case = mc.build(mc.limits)
    taps = case.regs.taps
    assert all(abs(digit) == 2 for tap in taps for digit in booth_digits(tap))

    changed = np.zeros((8, 8), dtype=int)
    h = dm.filter_taps(taps)
    for block in case.blocks:
        used = slice(dm.FIRST_SAMPLE - dm.TAPS + 1, dm.FIRST_SAMPLE + dm.effective_count(block.count))
        x_i, x_q = block.x
        magnitude = dm.magnitude(x_i, x_q)
        power = magnitude
        orders = [x_i, x_q]
        for _ in range(1, dm.ORDERS):
            orders += [f24.q15mul_array(x_i, power), f24.q15mul_array(x_q, power)]
            power = f24.q15mul_array(power, magnitude)
        for v in orders:
            total = np.convolve(v, h)[: len(v)]
            padded = np.concatenate([np.zeros(15, dtype=np.int64), v])
            for t, tap in enumerate(taps):
                pair = padded[15 - t: 15 - t + len(v)] + padded[t: t + len(v)]
                for row, digit in enumerate(booth_digits(tap)):
                    lost = total - digit * pair * 4 ** row
                    good = np.clip((total + (1 << 14)) >> 15, -32768, 32767)
                    bad = np.clip((lost + (1 << 14)) >> 15, -32768, 32767)
                    changed[t, row] += int((good[used] != bad[used]).sum())
    assert changed.min() >= 10, changed


def test_alpha_ovf_sticky_block():
    """Phase 3 of alpha_ovf: t_0 lies just above a tie, and only the bit of
    its Q product below the round bit makes it round up."""
    import make_cases as mc
    (x_i, x_q), _ = mc.sticky_block()
    phi_i, phi_q = dm.basis(x_i, x_q, mc.STICKY_REGISTERS["taps"])
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    assert list(np.nonzero(u_re)[0]) == [0, 4] and list(np.nonzero(u_im)[0]) == [0]
    assert (u_re[0], u_im[0], u_re[4]) == (725 / 2 ** 15, 3 / 2 ** 15, 16 / 2 ** 15)

    product_i = f24.fmul(f24.encode(u_re[0])[0], f24.encode(u_re[0])[0])[0]
    product_q = f24.fmul(f24.encode(u_im[0])[0], f24.encode(u_im[0])[0])[0]
    assert f24.fields(product_i)[1] - f24.fields(product_q)[1] == 16
    assert f24.decode(product_q) == 9 * 2.0 ** -30
    above_tie = f24.fadd(product_i, product_q)[0]
    at_tie = f24.fadd(product_i, f24.encode(8 * 2.0 ** -30)[0])[0]
    assert above_tie == product_i + 1 and at_tie == product_i

    coef = np.array(read_hex("alpha_ovf", "coef.hex")).reshape(-1, 32)
    meta = read_hex("alpha_ovf", "meta.hex")
    coef_i = signed(int(coef[meta[8] + 1, 0]) & 0x3FFFF, 18)
    assert 2 ** 16 <= coef_i < 2 ** 17


def test_alpha_ovf_restart_block():
    """Block 1 of alpha_ovf: update 2 is skipped and restarts P, so update 3
    runs. Were P kept, update 3 would be skipped and publication 2 would
    lack its step."""
    import make_cases as mc

    class KeptP(dm.Dpd):
        def restart(self, delta_inv):
            if not self.initialized:
                super().restart(delta_inv)

    regs = mc.alpha_ovf().regs
    published = {}
    for model in (dm.Dpd(trace=True), KeptP(trace=True)):
        model.init(regs.delta_inv)
        model.run_block(*mc.restart_block(regs.taps)[0], *mc.restart_block(regs.taps)[1],
                        model.wcap_words(0), regs.taps, regs)
        published[type(model)] = (model.publications[-1], [record.skipped for record in model.records])
    words, skipped = published[dm.Dpd]
    kept_words, kept_skipped = published[KeptP]
    assert skipped == [False, True, False, True] and kept_skipped == [False, True, True, True]
    assert np.abs(words - kept_words).max() > 100

    coef = np.array(read_hex("alpha_ovf", "coef.hex")).reshape(-1, 32)
    assert [int(word) for word in coef[2]] == [(int(q) & 0x3FFFF) << 18 | (int(i) & 0x3FFFF) for i, q in words]


def test_alpha_ovf_limited_skip_block():
    """Phase 4 of alpha_ovf: P = -(2 - 2^-15) I lies above P_LIMIT, so lambda
    is 1 and alpha about 0.9996, above LAMBDA and below the lambda in use."""
    import make_cases as mc
    base = mc.base_registers()
    regs = base.with_values(update_count=1, **mc.LIMITED_SKIP_REGISTERS)
    model = dm.Dpd(trace=True)
    model.init(regs.delta_inv)
    model.run_block(*mc.carry_block()[0], *mc.carry_block()[1], model.wcap_words(0), regs.taps, regs)
    record = model.records[0]
    assert record.limited and record.skipped
    assert f24.decode(regs.lambda_) < record.alpha < 1.0
    assert model.flags == dm.FLAG_ALPHA_SKIP | dm.FLAG_P_LIMIT

    meta = read_hex("alpha_ovf", "meta.hex")
    assert meta[11] == dm.FLAG_ALPHA_SKIP | dm.FLAG_P_LIMIT


def test_alpha_ovf_recip_block():
    """Phase 5 of alpha_ovf: alpha has exponent field 64 and fraction 1, and
    a reciprocal of 2^63 instead of the rounded 2^63 (1 - 2^-15) moves w_0 by
    two Q3.15 units."""
    import make_cases as mc
    (x_i, x_q), (y_i, y_q) = mc.recip_block()
    regs = mc.RECIP_REGISTERS
    phi_i, phi_q = dm.basis(x_i, x_q, regs["taps"])
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    assert list(np.nonzero(u_re)[0]) == [0] and not u_im.any() and u_re[0] == 2.0 ** -15
    e = f24.encode((phi_i[0][dm.FIRST_SAMPLE] - y_i[dm.FIRST_SAMPLE]) / 2 ** 15)[0]
    assert f24.decode(e) == 2.0 ** -14

    pi = f24.fmul(regs["delta_inv"], f24.encode(u_re[0])[0])[0]
    t = f24.fmul(f24.encode(u_re[0])[0], pi)[0]
    alpha = f24.fadd(f24.fadd(t, regs["lambda_"])[0], 0)[0]
    assert alpha == mc.RECIP_ALPHA and alpha >> 15 == 64 and alpha & 0x7FFF == 1

    def first_word(g):
        c = f24.fmul(g, e)[0]
        w = f24.fadd(f24.ONE, f24.fmul(pi, c)[0])[0]
        return round(f24.decode(w) * 2 ** 15)

    assert f24.frecip(alpha)[0] == f24.encode(2.0 ** 63 * (1 - 2.0 ** -15))[0]
    assert first_word(f24.frecip(alpha)[0]) == 3 * 2 ** 15
    assert first_word(f24.encode(2.0 ** 63)[0]) == 3 * 2 ** 15 + 2

    coef = np.array(read_hex("alpha_ovf", "coef.hex")).reshape(-1, 32)
    meta = read_hex("alpha_ovf", "meta.hex")
    assert int(coef[meta[12] + 1, 0]) & 0x3FFFF == 3 * 2 ** 15


def test_alpha_ovf_cancel_block():
    """Phase 6 of alpha_ovf: lambda cancels rows 0 to 23, and t_28 lies 60
    units of 2^-30 below its rounding step, where the first Booth row of
    u_28 u_28 (digit -2) holds 2^10."""
    import make_cases as mc
    (x_i, x_q), _ = mc.cancel_block()
    regs = mc.CANCEL_REGISTERS
    phi_i, phi_q = dm.basis(x_i, x_q, regs["taps"])
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    assert list(np.nonzero(u_re)[0]) == list(range(0, dm.SIZE, dm.TAPS)) and not u_im.any()
    assert u_re[28] == 27431 / 2 ** 15

    u = [f24.encode(value)[0] for value in u_re]
    t = [f24.fmul(value, value)[0] for value in u]
    r = 0
    for i in range(24):
        r = f24.fadd(r, t[i])[0]
    assert f24.fadd(r, regs["lambda_"])[0] == 0
    assert f24.fadd(t[24], t[28])[0] == mc.CANCEL_ALPHA

    significand = (1 << 15) | f24.fields(u[28])[2]
    product = significand * significand
    assert product >> 31 == 1 and (1 << 15) - (product & 0xFFFF) == 60
    assert significand & 3 == 2 and (significand >> 9) & 1
    t_up = f24.fields(t[28])[2] + 1 | (t[28] & ~0x7FFF)
    assert f24.fadd(t[24], t_up)[0] == mc.CANCEL_ALPHA + 1


def test_alpha_ovf_lane_limit_block():
    """Phase 7 of alpha_ovf: after the first update only rows 0 to 7, all in
    lane 0, lie above P_LIMIT."""
    import make_cases as mc
    (x_i, x_q), (y_i, y_q) = mc.carry_block()
    base = mc.base_registers()
    regs = base.with_values(**mc.LANE_LIMIT_REGISTERS)
    model = dm.Dpd(trace=True)
    model.init(regs.delta_inv)
    model.run_block(x_i, x_q, y_i, y_q, model.wcap_words(0), regs.taps, regs, stop_after=1)
    diagonal = np.diag(model.p_re)
    limit = f24.decode(regs.p_limit)
    lane0 = [i for i in range(dm.SIZE) if ((i >> 3) if i < 16 else (i >> 2)) & 1 == 0]
    assert [i for i in range(dm.SIZE) if diagonal[i] > limit] == list(range(8))
    assert set(range(8)) <= set(lane0)
    assert not model.records[0].limited


def test_alpha_ovf_new_delta_restart_block():
    """Phase 8 of alpha_ovf: INIT writes P = -I, and DELTA_INV 4.0 is
    applied before the block. Update 1 is skipped and restarts P from 4.0,
    so updates 2 and 3 run. A restart from INIT's value would skip them too
    and publish INIT's set again."""
    import make_cases as mc

    class InitDelta(dm.Dpd):
        def init(self, delta_inv):
            self.init_delta = delta_inv
            return super().init(delta_inv)

        def restart(self, delta_inv):
            super().restart(getattr(self, "init_delta", delta_inv))

    case = mc.build(mc.alpha_ovf)
    meta = read_hex("alpha_ovf", "meta.hex")
    first = meta[18]
    block = next(block for block in case.blocks if block.send_after == first)
    regs = mc.base_registers(**mc.NEGATIVE_INIT_REGISTERS)
    block_regs = regs.with_values(delta_inv=mc.RESTART_DELTA_INV)
    assert block.flags == mc.FLAG_LIST and f24.decode(regs.delta_inv) == -1.0

    published = {}
    for model in (dm.Dpd(trace=True), InitDelta(trace=True)):
        model.init(regs.delta_inv)
        model.run_block(*block.x, *block.y, model.wcap_words(0), regs.taps, block_regs)
        published[type(model)] = (model.publications[-1], [record.skipped for record in model.records])
    words, skipped = published[dm.Dpd]
    init_words, init_skipped = published[InitDelta]
    assert skipped == [True, False, False] and init_skipped == [True, True, True]
    assert (init_words == case.publications[first]).all()
    assert np.abs(words - init_words).max() > 1000

    coef = np.array(read_hex("alpha_ovf", "coef.hex")).reshape(-1, 32)
    assert [int(word) for word in coef[first + 1]] == [(int(q) & 0x3FFFF) << 18 | (int(i) & 0x3FFFF)
                                                       for i, q in words]


def lane_of_row(i):
    return ((i >> 3) if i < 16 else (i >> 2)) & 1


def pass2_operands(p_re, u_re, regs):
    """lambda_inv P and h q of pass 2 for a real P and a real regressor, in
    the model's order of rounding, with no operand past the largest value."""
    def rnd(values):
        rounded, overflow = f24.round_values(values)
        assert not overflow.any()
        return rounded

    acc = np.zeros(dm.SIZE)
    product = rnd(p_re * u_re)
    for j in range(dm.SIZE):
        acc = rnd(acc + product[:, j])
    t = rnd(u_re * acc)
    r = 0.0
    for i in range(24):
        r = rnd(r + t[i])
    s = rnd(rnd(rnd(t[24] + t[25]) + rnd(t[26] + t[27])) + rnd(rnd(t[28] + t[29]) + rnd(t[30] + t[31])))
    alpha = rnd(rnd(r + f24.decode(regs.lambda_)) + s)
    lam_inv = f24.decode(regs.lambda_inv)
    h = rnd(rnd(1.0 / alpha) * lam_inv)
    q = rnd(np.outer(acc, acc))
    return float(alpha), rnd(lam_inv * p_re), rnd(h * q)


def test_alpha_ovf_sum_carry_blocks():
    """Phase 9 of alpha_ovf: the first block leaves P indefinite, and in the
    second the pass-2 sum of row 28 (lane 1) carries past 2^128 before any
    rounding, from two operands below the largest value. No other sum
    reaches it."""
    import make_cases as mc
    regs = mc.base_registers(p_limit=f24.MAX_FINITE, **mc.INDEFINITE_REGISTERS)
    scaled_regs = regs.with_values(lambda_inv=mc.SUM_CARRY_LAMBDA_INV)
    (first_x, first_y), (second_x, second_y) = mc.sum_carry_blocks()
    model = dm.Dpd(trace=True)
    model.init(regs.delta_inv)
    model.run_block(*first_x, *first_y, model.wcap_words(0), regs.taps, regs)
    assert model.flags == 0 and not model.p_im.any()
    assert np.linalg.eigvalsh(model.p_re).min() < 0
    assert np.argmin(np.diag(model.p_re)) == 28 and lane_of_row(28) == 1

    phi_i, phi_q = dm.basis(*second_x, regs.taps)
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    assert not u_im.any()
    alpha, scaled, hq = pass2_operands(model.p_re, u_re, scaled_regs)
    assert alpha >= f24.decode(regs.lambda_) and alpha > 0
    assert scaled[28, 28] < 0 < hq[28, 28]
    total = np.abs(scaled - hq)
    assert total[28, 28] >= 2.0 ** 128
    total[28, 28] = 0
    assert total.max() < 0.95 * 2.0 ** 128

    model.run_block(*second_x, *second_y, model.wcap_words(1), regs.taps, scaled_regs)
    assert model.flags == dm.FLAG_OVERFLOW
    meta = read_hex("alpha_ovf", "meta.hex")
    assert meta[21] == dm.FLAG_OVERFLOW


def test_alpha_ovf_rounding_carry_block():
    """Phase 10 of alpha_ovf: alpha rounds to LAMBDA, and the pass-2 sum of
    row 28 (lane 1) lies above the midpoint between the largest value and
    2^128 but below 2^128, so only its rounding carries past the range."""
    import make_cases as mc
    regs = mc.base_registers(p_limit=f24.MAX_FINITE, **mc.FAR_CARRY_REGISTERS)
    (x_i, x_q), _ = mc.far_carry_block()
    phi_i, phi_q = dm.basis(x_i, x_q, regs.taps)
    u_re, u_im = dm.regressor(phi_i, phi_q, dm.FIRST_SAMPLE)
    assert list(np.nonzero(u_re)[0]) == list(range(0, dm.SIZE, dm.TAPS)) and not u_im.any()
    p_re = np.diag(np.full(dm.SIZE, f24.decode(regs.delta_inv)))
    alpha, scaled, hq = pass2_operands(p_re, u_re, regs)
    assert alpha == f24.decode(regs.lambda_)
    assert scaled[0, 0] == -f24.MAX_VALUE
    total = np.abs(scaled - hq)
    midpoint = 2.0 ** 128 - 2.0 ** 111
    assert midpoint <= total[28, 28] < 2.0 ** 128
    total[28, 28] = 0
    assert total.max() < midpoint
