#!/usr/bin/env python3
# ===========================================================================
# make_row_cases.py  Writes the chain cases of the row testbench
# ===========================================================================

import argparse
import math
import pathlib
import sys

import numpy as np

import dpd_model as dm
import float24 as f24
import make_cases as mc
import plant as pl

GENERATOR = "tests/model/make_row_cases.py"

# Chain 1 drives its own amplifier, with another phase, stronger compression
# and a different memory term, so the two loops never converge to one set.
SECOND_AMPLIFIER = pl.Plant(gain=0.88 * np.exp(-0.6j), compression=0.14, am_pm=0.08,
                            memory=0.03 * np.exp(-0.3j), noise=2.0e-5)


# ---------------------------------------------------------------------------
# Chains of the workload
# ---------------------------------------------------------------------------

def chain0():
    regs = mc.base_registers(chain=0, update_count=6)
    case = mc.Case("row_chain0", "u_west, CHAIN 0: 3 blocks of 6 updates, pipelined, closed loop",
                   seed=201, regs=regs)
    for send_after in (0, 0, 1):
        case.block(send_after)
    return case


def chain1():
    lam, lam_inv = mc.lam_bits(0.98)
    regs = mc.base_registers(chain=1, align_delay=90, update_count=8, lambda_=lam, lambda_inv=lam_inv,
                             taps=mc.TAPS_NARROW)
    case = mc.Case("row_chain1", "u_east, CHAIN 1: 3 blocks of 8 updates at lambda 0.98, ALIGN_DELAY 90, "
                   "narrow taps, pipelined, closed loop through a second amplifier",
                   seed=202, regs=regs, plant=SECOND_AMPLIFIER)
    for send_after in (0, 0, 1):
        case.block(send_after)
    return case


# ---------------------------------------------------------------------------
# Chains of the dense run
# ---------------------------------------------------------------------------

# Amplifiers far from the identity, so that the first updates after INIT take
# large steps and the high orders reach many Q3.15 units
WEAK_AMPLIFIER = pl.Plant(gain=0.62 * np.exp(0.9j), compression=0.35, am_pm=0.3,
                          memory=0.08 * np.exp(1.1j), noise=2.0e-5)
HOT_AMPLIFIER = pl.Plant(gain=1.45 * np.exp(-1.2j), compression=0.25, am_pm=-0.2,
                         memory=0.06 * np.exp(-0.4j), noise=2.0e-5)

# TAP0 of 1 lets one reference sample move a filter sum by exactly one unit
TAPS_UNIT_EDGE = (1,) + pl.lowpass_taps(0.2)[1:]


def edge_block(case, count, rms=0.15):
    """A block whose order-1 I sums sit one unit below a rounding step.

    x_i(n) is moved, sample by sample, until the exact filter sum of phi_1.I(n)
    is 2^14 - 1 modulo 2^15 for every updated n, so that phi_1.I rounds down
    by the narrowest margin that the filter allows."""
    x_i, x_q = pl.reference(case.rng, rms=rms, peak=0.6)
    taps = dm.filter_taps(case.regs.taps)
    updated = range(dm.FIRST_SAMPLE, dm.FIRST_SAMPLE + count)

    def total(n):
        return int(np.dot(taps, x_i[n - 15: n + 1][::-1]))

    for n in updated:
        step = (2 ** 14 - 1 - total(n)) % 2 ** 15
        if step >= 2 ** 14:
            step -= 2 ** 15
        if not -32768 <= x_i[n] + step <= 32767:
            step += 2 ** 15 if step < 0 else -2 ** 15
        x_i[n] += step
    assert all(total(n) % 2 ** 15 == 2 ** 14 - 1 for n in updated)

    words = case.model.wcap_words(0)
    y_i, y_q = case.plant.respond(x_i, x_q, case.regs.taps, words, case.rng)
    case.given_block(0, (x_i, x_q), (y_i, y_q))


# Magnitudes from 0.5 to 1 with a power product p_j = q15mul(p_(j-1), m),
# j = 2 to 7, that lies less than 2^-9 of a unit above its rounding step
MARGIN = 64


def product_near_step(m):
    power = m
    for _ in range(2, 8):
        total = power * m + 2 ** 14
        if total % 2 ** 15 < MARGIN:
            return True
        power = total >> 15
    return False


NEAR_STEP_MAGNITUDES = [m for m in range(2 ** 14, 2 ** 15) if product_near_step(m)]


def near_step_sample(magnitudes, theta):
    """A sample at phase theta whose rounded magnitude is one of magnitudes
    and whose power lies less than MARGIN below the root's rounding step."""
    for m in magnitudes:
        step = m * m + m
        centre = int(round(m * math.cos(theta)))
        best = None
        for i in range(centre - 600, centre + 601):
            if i * i > step - 1:
                continue
            q = math.isqrt(step - 1 - i * i)
            if i * i + q * q < step - MARGIN:
                continue
            q = q if math.sin(theta) >= 0 else -q
            if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
                continue
            distance = abs(math.remainder(math.atan2(q, i) - theta, 2 * math.pi))
            if best is None or distance < best[0]:
                best = (distance, i, q)
        if best is not None:
            return m, best[1], best[2]
    raise ValueError("no sample near both steps")


# Samples whose magnitude saturates at 32767, the last at the power of 2^31
SATURATED_SAMPLES = ((-32768, 0), (32767, -32768), (-32768, 32767), (-32768, -32768))


def near_step_block(case, send_after, count, registers=None):
    """A full-scale block whose samples up to the last updated one sit near
    the rounding steps of the magnitude and of the power products.

    Each such sample keeps the phase of a band-limited reference and takes a
    magnitude of NEAR_STEP_MAGNITUDES, none twice, with I^2 + Q^2 less than
    MARGIN below f^2 + f, where the rounded root moves from f to f + 1. At
    full scale order 8 is about as large as order 1, so rows 28 to 31 carry a
    large share of alpha. Every seventh sample from sample 3 on is one of
    SATURATED_SAMPLES instead."""
    x_i, x_q = pl.reference(case.rng, rms=0.5, peak=0.99)
    unused = list(NEAR_STEP_MAGNITUDES)
    for n in range(dm.FIRST_SAMPLE + count):
        if n % 7 == 3:
            x_i[n], x_q[n] = SATURATED_SAMPLES[n // 7]
            continue
        case.rng.shuffle(unused)
        m, x_i[n], x_q[n] = near_step_sample(unused, math.atan2(x_q[n], x_i[n]))
        unused.remove(m)
        assert dm.magnitude(x_i[n: n + 1], x_q[n: n + 1])[0] == m
    registers = registers or case.regs
    words = case.model.wcap_words(send_after)
    y_i, y_q = case.plant.respond(x_i, x_q, registers.taps, words, case.rng)
    case.given_block(send_after, (x_i, x_q), (y_i, y_q), registers=registers)


# Taps written and applied in the basis phase of block 0 of row_dense0
TAPS_WIDE = pl.lowpass_taps(0.3)


def dense0():
    regs = mc.base_registers(chain=0, update_count=10, delta_inv=f24.encode(255.0)[0], taps=TAPS_UNIT_EDGE)
    changed = regs.with_values(taps=TAPS_WIDE)
    case = mc.Case("row_dense0", "u_west, CHAIN 0: 7 blocks of 10 updates, pipelined, DELTA_INV 255 "
                   "(significand 1.1111111b), TAP0 = 1; block 0 has every updated order-1 I sum one unit "
                   "below a rounding step; the second register list (wide taps) is written and applied "
                   "once block 0's window has ended, in its basis phase, so the taps change from block 1 on; "
                   "blocks 5 and 6 are full scale with samples near the rounding steps of the magnitude and "
                   "the power products; closed loop through a weak amplifier",
                   seed=211, regs=regs, plant=WEAK_AMPLIFIER, event_block=0)
    case.later_writes = mc.register_writes(changed, ["taps"])
    edge_block(case, 10)
    for send_after in (0, 1, 2, 3):
        case.block(send_after, registers=changed, rms=0.3)
    for send_after in (4, 5):
        near_step_block(case, send_after, 10, registers=changed)
    return case


def dense1():
    lam, lam_inv = mc.lam_bits(0.97)
    regs = mc.base_registers(chain=1, align_delay=64, update_count=12, lambda_=lam, lambda_inv=lam_inv,
                             delta_inv=f24.encode(100.0)[0], taps=mc.TAPS_NARROW)
    case = mc.Case("row_dense1", "u_east, CHAIN 1: 7 blocks of 12 updates at lambda 0.97, ALIGN_DELAY 64, "
                   "DELTA_INV 100, narrow taps, pipelined; blocks 5 and 6 are full scale with samples near "
                   "the rounding steps of the magnitude and the power products; closed loop through a hot "
                   "amplifier",
                   seed=212, regs=regs, plant=HOT_AMPLIFIER)
    for send_after in (0, 0, 1, 2, 3):
        case.block(send_after, rms=0.3)
    for send_after in (4, 5):
        near_step_block(case, send_after, 12)
    return case


# ---------------------------------------------------------------------------
# Chains of the limits run
# ---------------------------------------------------------------------------

def q315_edge_block(case, regressor, error):
    """One update from INIT that leaves words exactly half a Q3.15 unit from a
    step and words beyond the Q3.15 range.

    regressor gives u_0 to u_3 (order 1, taps 0 to 3) as integer pairs, and
    every other order is zero because the samples stay below 64. DELTA_INV is
    2^14 times LAMBDA and every t_i flushes to zero, so alpha = LAMBDA and
    w_i = 2^14 u_i conj(e) exactly. With u_i = (a + jb) / 2^15 and
    e = (p + jq) / 2^15, coef_i is (ap + bq) / 2 units and coef_q is
    (aq - bp) / 2 units."""
    taps = dm.filter_taps(case.regs.taps)
    assert list(taps[:7]) == [0] * 7 and taps[7] == 2 ** 14
    x = [np.zeros(dm.BLOCK, dtype=np.int64), np.zeros(dm.BLOCK, dtype=np.int64)]
    for part in range(2):
        # phi(n) = floor((x(n - 7) + x(n - 8) + 1) / 2) with TAP7 alone
        for m in range(dm.TAPS):
            n = dm.FIRST_SAMPLE - (dm.TAPS - 1) + m
            x[part][n - 7] = 2 * regressor[dm.TAPS - 1 - m][part] - x[part][n - 8]
    phi_i, phi_q = dm.basis(x[0], x[1], case.regs.taps)
    n = dm.FIRST_SAMPLE
    assert [(phi_i[0][n - m], phi_q[0][n - m]) for m in range(dm.TAPS)] == list(regressor)
    assert not phi_i[1:].any() and not phi_q[1:].any()

    y = [np.zeros(dm.BLOCK, dtype=np.int64), np.zeros(dm.BLOCK, dtype=np.int64)]
    y[0][n] = phi_i[0][n] - error[0]
    y[1][n] = phi_q[0][n] - error[1]
    case.given_block(0, tuple(x), tuple(y))
    assert not case.model.records[-1].skipped


def q315_words(regressor, error):
    """The words of publication 1 by the formula of q315_edge_block."""
    p, q = error
    words = []
    for index in range(dm.SIZE):
        a, b = regressor[index] if index < dm.TAPS else (0, 0)
        re = 2 * (a * p + b * q) + (2 ** 17 if index == 0 else 0)
        im = 2 * (a * q - b * p)
        words.append([min(max((v + 2) // 4, -2 ** 17), 2 ** 17 - 1) for v in (re, im)])
    return words


# e in units is (2^15, 3) in u_west and (5, 2^15) in u_east. Each instance
# has one saturated word and one exact tie of each sign, in coef_i and in
# coef_q.
LIMITS_REGRESSOR = [((17, 0), (0, -21), (-9, 0), (0, 19)),
                    ((23, 0), (0, -17), (-25, 0), (0, 19))]
LIMITS_ERROR = [(2 ** 15, 3), (5, 2 ** 15)]


def limits(chain):
    lam = f24.encode(2.0 ** (-124 - chain))[0]
    delta_inv = f24.encode(2.0 ** (-110 - chain))[0]
    regs = mc.base_registers(chain=chain, align_delay=36 + chain, update_count=1, lambda_=lam,
                             lambda_inv=f24.ONE, delta_inv=delta_inv, taps=(0,) * 7 + (0x4000,))
    case = mc.Case(f"row_limits{chain}", f"{('u_west', 'u_east')[chain]}, CHAIN {chain}: one block of one "
                   f"update from INIT, ALIGN_DELAY {36 + chain}, LAMBDA 2^{-124 - chain}, LAMBDA_INV 1, "
                   f"DELTA_INV 2^{-110 - chain}, "
                   "TAP7 alone; publication 1 holds exact ties and saturated words of both signs in "
                   "coef_i and coef_q", seed=231 + chain, regs=regs)
    q315_edge_block(case, LIMITS_REGRESSOR[chain], LIMITS_ERROR[chain])
    assert (case.publications[1] == np.array(q315_words(LIMITS_REGRESSOR[chain], LIMITS_ERROR[chain]))).all()
    return case


# Second list of row_limits1, written and applied in the basis phase of
# block 1. LAMBDA_INV of 2^52 takes P's diagonal from 2^-111 to 2^-59 in
# update 1 and to 2^-7 in update 2, where h |pi_i|^2 lies far below half a
# unit in the last place. The diagonal then rounds up to 2^-7 through a carry
# into the exponent. P reaches about 2^45 in update 3, so P_LIMIT is raised to
# the largest finite value.
CARRY_REGISTERS = dict(lambda_=f24.encode(2.0 ** -4)[0], lambda_inv=f24.encode(2.0 ** 52)[0],
                       p_limit=f24.MAX_FINITE, update_count=4)

# x(7) to x(14) of block 1, every other sample zero. x(7) to x(13) have
# random phases and magnitudes from 0.4 to 0.9. x(14) only moves phi(21), the
# tap-0 values of update 4, and puts u_0 at (-45, 5580) units. With d_0 of
# update 4 at (0.104248046875, -7.23779296875), the two products of the
# imaginary part of cmulc(d_0, u_0) are then 0.0177... and 0.0099..., whose
# difference is exactly 2^-7, half the base of the larger one's binade.
CARRY_SAMPLES = ((8924, -24786), (-17706, -1710), (18285, 6444), (-11621, 7532),
                 (28104, 8889), (-9757, -13858), (-26672, 11552), (26582, -392))
CARRY_FIRST_SAMPLE = 7


def carry_block(case):
    """Block 1 of row_limits1: four updates after publication 1, under the
    second register list, with y zero."""
    registers = case.regs.with_values(**CARRY_REGISTERS)
    case.later_writes = mc.register_writes(registers, ["lambda_", "lambda_inv", "p_limit", "update_count"])
    case.event_block = 1
    x = [np.zeros(dm.BLOCK, dtype=np.int64), np.zeros(dm.BLOCK, dtype=np.int64)]
    for offset, sample in enumerate(CARRY_SAMPLES):
        for part in range(2):
            x[part][CARRY_FIRST_SAMPLE + offset] = sample[part]
    y = (np.zeros(dm.BLOCK, dtype=np.int64), np.zeros(dm.BLOCK, dtype=np.int64))
    records = case.given_block(1, tuple(x), y, registers=registers)
    assert len(records) == 4 and not any(record.skipped or record.limited for record in records)
    return registers


def limits0():
    return limits(0)


def limits1():
    case = limits(1)
    case.sequence += ("; block 1, sent after publication 1, runs four updates under the second register list "
                      "(LAMBDA 2^-4, LAMBDA_INV 2^52, P_LIMIT largest finite, UPDATE_COUNT 4), applied in its "
                      "basis phase: P's diagonal rounds up to 2^-7 through a carry in update 2, and the two "
                      "imaginary products of entry 0 of the a priori error differ by exactly half the larger "
                      "one's binade base in update 4")
    carry_block(case)
    return case


# ---------------------------------------------------------------------------
# Chain of the stop run
# ---------------------------------------------------------------------------

STOP_BLOCKS = 12
PREFILL_STOP_BLOCKS = 4


# DELTA_INV has fraction bits 8 to 0 set and bit 9 clear, and P_LIMIT is one
# unit in the last place above it, so the diagonal at INIT is below the limit
# by that unit alone.
STOP_DELTA_INV = 0x42C9FF
STOP_P_LIMIT = STOP_DELTA_INV + 1


def stop0():
    regs = mc.base_registers(chain=0, update_count=1, delta_inv=STOP_DELTA_INV, p_limit=STOP_P_LIMIT)
    case = mc.Case("row_stop0", f"u_west, CHAIN 0: {STOP_BLOCKS} blocks of 1 update, sequential, "
                   "DELTA_INV 0x42C9FF, P_LIMIT 0x42CA00; each block is stopped near the end of its "
                   "basis phase and run again, which leaves its publication as it is",
                   seed=221, regs=regs)
    for send_after in range(STOP_BLOCKS):
        case.block(send_after)
    return case


def stop1():
    regs = mc.base_registers(chain=1, update_count=1, delta_inv=STOP_DELTA_INV, p_limit=STOP_P_LIMIT)
    case = mc.Case("row_stop1", f"u_east, CHAIN 1: {PREFILL_STOP_BLOCKS} blocks of 1 update, sequential, "
                   "DELTA_INV 0x42C9FF, P_LIMIT 0x42CA00; "
                   "each block is stopped after its basis phase, before its update starts, and run "
                   "again, which leaves its publication as it is",
                   seed=222, regs=regs)
    for send_after in range(PREFILL_STOP_BLOCKS):
        case.block(send_after)
    return case


CHAINS = [chain0, chain1, dense0, dense1, stop0, stop1, limits0, limits1]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def render(case):
    """The files of make_cases, with this generator named in their first line."""
    files = {}
    for name, text in mc.render_case(case).items():
        first, rest = text.split("\n", 1)
        files[name] = first.replace(mc.GENERATOR, GENERATOR) + "\n" + rest
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.out)

    stale = []
    for make in CHAINS:
        case = mc.build(make)
        directory = root / case.name
        for name, text in render(case).items():
            path = directory / name
            if arguments.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path))
                continue
            directory.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"{case.name:11s} blocks {len(case.blocks)}  publications {len(case.publications)}  "
              f"updates {len(case.model.records)}  flags {case.flags_end:X}")

    if stale:
        for path in stale:
            print(f"differs from its generator: {path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
