# ===========================================================================
# test_row_cases.py  Constructions of the row testbench cases
# ===========================================================================

import math
from fractions import Fraction

import numpy as np
import pytest

import dpd_model as dm
import float24 as f24
import make_row_cases as mr

# Rows of lane 1: the upper half of each row group
LANE1_ROWS = list(range(8, 16)) + list(range(20, 24)) + list(range(28, 32))


def exact(value):
    return Fraction(float(value))


def binade_base(value):
    return Fraction(2) ** math.floor(math.log2(abs(value)))


# ---------------------------------------------------------------------------
# Block 1 of row_limits1
# ---------------------------------------------------------------------------

@pytest.fixture(scope="module")
def carry_updates():
    """The four updates of block 1, one at a time, from the state that block
    0 leaves. Returns the model state before each update and after the last."""
    case = mr.limits(1)
    model = case.model
    registers = case.regs.with_values(**mr.CARRY_REGISTERS)

    x_i = np.zeros(dm.BLOCK, dtype=np.int64)
    x_q = np.zeros(dm.BLOCK, dtype=np.int64)
    for offset, (i, q) in enumerate(mr.CARRY_SAMPLES):
        x_i[mr.CARRY_FIRST_SAMPLE + offset] = i
        x_q[mr.CARRY_FIRST_SAMPLE + offset] = q
    phi_i, phi_q = dm.basis(x_i, x_q, registers.taps)

    wcap = np.asarray(case.publications[1], dtype=np.int64)
    wc_re = f24.fix2float_values(wcap[:, 0])
    wc_im = -f24.fix2float_values(wcap[:, 1])
    error_i = f24.fix2float_values(phi_i[0])
    error_q = f24.fix2float_values(phi_q[0])

    states = []
    for n in range(dm.FIRST_SAMPLE, dm.FIRST_SAMPLE + 4):
        u_re, u_im = dm.regressor(phi_i, phi_q, n)
        states.append(dict(p_re=model.p_re.copy(), p_im=model.p_im.copy(), w_re=model.w_re.copy(),
                           w_im=model.w_im.copy(), u_re=u_re, u_im=u_im))
        model.update(u_re, u_im, error_i[n], error_q[n], wc_re, wc_im, registers, n)
    states.append(dict(p_re=model.p_re.copy(), flags=model.flags, records=model.records[-4:],
                       wc_re=wc_re, wc_im=wc_im))
    return states


def test_carry_block_matches_its_case(carry_updates):
    """The replay ends where the generator's case does."""
    case = mr.limits1()
    assert case.model.flags == 0 and len(case.publications) == 3
    assert (case.model.p_re == carry_updates[4]["p_re"]).all()


def test_carry_block_scales_p_to_a_power_of_two(carry_updates):
    """Update 1 multiplies P = 2^-111 I by LAMBDA_INV = 2^52, and every
    product of two pi values flushes to zero."""
    after = carry_updates[1]["p_re"]
    assert (np.diag(carry_updates[0]["p_re"]) == 2.0 ** -111).all()
    assert (after == np.diag(np.full(dm.SIZE, 2.0 ** -59))).all()
    assert not carry_updates[1]["p_im"].any()


def carried_rows(carry_updates):
    """Lane-1 rows whose P'_ii of update 2 subtracts a nonzero h |pi_i|^2
    from 2^-7, with that term."""
    before = carry_updates[1]
    record = carry_updates[4]["records"][1]
    assert record.alpha == 2.0 ** -4 and record.gain == 16.0
    h = f24.round_float(record.gain * 2.0 ** 52)[0]
    rows = {}
    for i in LANE1_ROWS:
        pi_re = f24.round_float(2.0 ** -59 * before["u_re"][i])[0]
        pi_im = f24.round_float(2.0 ** -59 * before["u_im"][i])[0]
        q = f24.round_float(f24.round_float(pi_re * pi_re)[0] + f24.round_float(pi_im * pi_im)[0])[0]
        hq = f24.round_float(h * q)[0]
        if hq != 0:
            rows[i] = hq
    return rows


def test_carry_block_diagonal_rounds_up_through_a_carry(carry_updates):
    """In update 2, lambda_inv P_ii is 2^-7 and h |pi_i|^2 is nonzero but
    at most half a unit in the last place of the binade below, so the exact
    P'_ii lies just below 2^-7 and rounds up into its binade. Lane 1 holds
    such rows, and each keeps 2^-7."""
    rows = carried_rows(carry_updates)
    assert len(rows) >= 8
    for i, hq in rows.items():
        value = Fraction(2) ** -7 - exact(hq)
        assert Fraction(2) ** -7 - Fraction(2) ** -24 <= value < Fraction(2) ** -7
        assert carry_updates[2]["p_re"][i, i] == 2.0 ** -7


def test_carry_block_alpha_depends_on_carried_rows(carry_updates):
    """pi_i of update 3 is 2^-7 u_i on the carried rows, and their t_i make
    up more than a sixteenth of alpha, so a diagonal lost there moves alpha
    and every step of update 3."""
    state = carry_updates[2]
    alpha = carry_updates[4]["records"][2].alpha
    share = sum(2.0 ** -7 * (state["u_re"][i] ** 2 + state["u_im"][i] ** 2) for i in carried_rows(carry_updates))
    assert share > alpha / 16


def test_carry_block_entry_zero_products_differ_by_half_a_binade(carry_updates):
    """In update 4, the imaginary part of cmulc(d_0, u_0) subtracts two
    products of one sign whose difference is exactly half the base of the
    larger one's binade."""
    state = carry_updates[3]
    wc_re, wc_im = carry_updates[4]["wc_re"], carry_updates[4]["wc_im"]
    d_re = f24.round_float(state["w_re"][0] - wc_re[0])[0]
    d_im = f24.round_float(state["w_im"][0] - wc_im[0])[0]
    assert (d_re, d_im) == (0.104248046875, -7.23779296875)
    assert (state["u_re"][0] * 32768, state["u_im"][0] * 32768) == (-45, 5580)

    first = f24.round_float(d_re * state["u_im"][0])[0]
    second = f24.round_float(d_im * state["u_re"][0])[0]
    assert first > 0 and second > 0
    larger = max(first, second)
    assert exact(first) - exact(second) == binade_base(larger) / 2
