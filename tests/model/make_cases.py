#!/usr/bin/env python3
# ===========================================================================
# make_cases.py  Writes the testbench case files from the model
# ===========================================================================

import argparse
import pathlib
import struct
from dataclasses import dataclass, field

import numpy as np

import dpd_model as dm
import float24 as f24
import plant as pl

GENERATOR = "tests/model/make_cases.py"
CHAIN = 5
ALIGN = 37
TAPS = pl.lowpass_taps(0.2)
TAPS_NARROW = pl.lowpass_taps(0.12)
TAPS_BOOTH = (0x6666,) * 8
END = 0xFFFF

# blocks.hex flags: bit 0 writes ALIGN_DELAY and UPDATE_COUNT, bit 1 the
# block's own register list, each followed by an apply
FLAG_CONFIGURE = 0x1
FLAG_LIST = 0x2

# Phases that meta.hex has lines for
PHASES = 10

# Amplifier of the closed loop: gain with phase rotation, compression, AM/PM
# and a short memory, seen through a receiver with about one LSB of noise.
AMPLIFIER = pl.Plant(gain=0.92 * np.exp(0.35j), compression=0.10, am_pm=0.12,
                     memory=0.02 * np.exp(0.5j), noise=2.0e-5)


def lam_bits(value):
    return f24.encode(value)[0], f24.encode(1.0 / value)[0]


# ---------------------------------------------------------------------------
# Register writes
# ---------------------------------------------------------------------------

ADDRESS = {
    "chain": (0x01, 1), "align_delay": (0x02, 2), "update_count": (0x04, 1),
    "lambda_": (0x08, 3), "lambda_inv": (0x0C, 3), "delta_inv": (0x10, 3), "p_limit": (0x14, 3),
}


def register_writes(regs, names=None):
    """Byte writes {address, data}, little endian, for the named fields."""
    names = names or ["chain", "align_delay", "update_count", "lambda_", "lambda_inv", "delta_inv",
                      "p_limit", "taps"]
    writes = []
    for name in names:
        if name == "taps":
            for index, tap in enumerate(regs.taps):
                writes += [(0x20 + 2 * index, tap & 0xFF), (0x21 + 2 * index, (tap >> 8) & 0xFF)]
            continue
        address, width = ADDRESS[name]
        value = getattr(regs, name)
        writes += [(address + byte, (value >> (8 * byte)) & 0xFF) for byte in range(width)]
    return writes


# ---------------------------------------------------------------------------
# Case assembly
# ---------------------------------------------------------------------------

@dataclass
class Block:
    send_after: int
    align: int
    count: int
    flags: int
    x: tuple
    y: tuple


@dataclass
class Case:
    name: str
    sequence: str
    seed: int
    regs: dm.Registers
    plant: pl.Plant = field(default_factory=lambda: AMPLIFIER)
    later_writes: list = field(default_factory=list)
    lists: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    flags_phase1: int = None
    flags_end: int = None
    discards: int = 0
    phase2_publication: int = 0
    event_block: int = 0xFF
    phases: list = field(default_factory=list)
    extra_files: dict = field(default_factory=dict)

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.model = dm.Dpd(trace=True)
        self.model.init(self.regs.delta_inv)

    @property
    def publications(self):
        return self.model.publications

    def add_list(self, writes):
        """A register list of regs.hex after the first, in the order that
        the bench applies them."""
        if self.later_writes or self.lists:
            self.lists.append(writes)
        else:
            self.later_writes = writes

    def block(self, send_after, registers=None, taps=None, write=False, stop_after=None,
              rms=0.22, peak=0.95, align=None, count=None, names=None):
        """Observes a block under publication send_after and runs it. With
        names, those registers are written and applied before the block."""
        registers = registers or self.regs
        first = registers(1) if callable(registers) else registers
        taps = first.taps if taps is None else taps
        x_i, x_q = pl.reference(self.rng, rms=rms, peak=peak)
        words = self.model.wcap_words(send_after)
        y_i, y_q = self.plant.respond(x_i, x_q, taps, words, self.rng)
        if names:
            self.add_list(register_writes(first, names))
        self.blocks.append(Block(send_after, first.align_delay if align is None else align,
                                 first.update_count if count is None else count,
                                 (FLAG_CONFIGURE if write else 0) | (FLAG_LIST if names else 0),
                                 (x_i, x_q), (y_i, y_q)))
        start = len(self.model.records)
        self.model.run_block(x_i, x_q, y_i, y_q, words, taps, registers, stop_after)
        return self.model.records[start:]

    def given_block(self, send_after, x, y, registers=None, write=False, names=None):
        """Runs a block of given samples, observed under publication
        send_after, with the list of names first as in block."""
        registers = registers or self.regs
        words = self.model.wcap_words(send_after)
        if names:
            self.add_list(register_writes(registers, names))
        self.blocks.append(Block(send_after, registers.align_delay, registers.update_count,
                                 (FLAG_CONFIGURE if write else 0) | (FLAG_LIST if names else 0), x, y))
        start = len(self.model.records)
        self.model.run_block(*x, *y, words, registers.taps, registers)
        return self.model.records[start:]

    def next_phase(self, registers, names):
        """CLEAR, STOP, the register list of names and INIT. The flags of
        the phase that ends are kept for meta.hex."""
        if self.phase2_publication:
            self.phases.append(dict(flags=self.model.flags, publication=len(self.publications)))
        else:
            self.flags_phase1 = self.model.flags
            self.phase2_publication = len(self.publications)
        self.add_list(register_writes(registers, names))
        self.model.flags = 0
        self.model.init(registers.delta_inv)

    def unpublished_block(self, send_after, registers=None, write=False):
        """A block that is sent but lost (core reset during its processing)."""
        registers = registers or self.regs
        x_i, x_q = pl.reference(self.rng)
        y_i, y_q = self.plant.respond(x_i, x_q, registers.taps, self.model.wcap_words(send_after), self.rng)
        self.blocks.append(Block(send_after, registers.align_delay, registers.update_count,
                                 FLAG_CONFIGURE if write else 0, (x_i, x_q), (y_i, y_q)))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def header(name, case):
    return f"// {name}  {case.name}, written by {GENERATOR}"


def samples(pairs):
    lines = []
    for i, q in pairs:
        lines += [f"{(int(b) & 0xFFFF) << 16 | (int(a) & 0xFFFF):08X}" for a, b in zip(i, q)]
    return lines


def render_case(case):
    """Text of every case file, by file name."""
    files = {}

    def put(name, lines):
        files[name] = "\n".join([header(name, case)] + lines) + "\n"

    regs = [f"{a:02X}{d:02X}" for a, d in register_writes(case.regs)] + [f"{END:04X}"]
    for writes in ([case.later_writes] if case.later_writes else []) + case.lists:
        regs += [f"{a:02X}{d:02X}" for a, d in writes] + [f"{END:04X}"]
    put("regs.hex", regs)

    put("blocks.hex", [f"{b.send_after:02X}{b.align:04X}{b.count:02X}{b.flags:02X}" for b in case.blocks])
    put("x.hex", samples(b.x for b in case.blocks))
    put("y.hex", samples(b.y for b in case.blocks))

    coef = []
    for words in case.publications:
        coef += [f"{(int(q) & 0x3FFFF) << 18 | (int(i) & 0x3FFFF):09X}" for i, q in words]
    put("coef.hex", coef)

    lines = "// lines: blocks, publications, FLAGS at the end of phase 1, FLAGS at the end, " \
            "WINDOW_DISCARDS at the end, first publication of phase 2 (0: one phase), special block (FF: none)"
    values = [len(case.blocks), len(case.publications), case.flags_phase1, case.flags_end, case.discards,
              case.phase2_publication, case.event_block]
    if case.phases:
        lines += f", then for phases 3 to {PHASES}: FLAGS at the end of the phase before, first publication (0: none)"
        for phase in case.phases + [dict(flags=0, publication=0)] * (PHASES - 2 - len(case.phases)):
            values += [phase["flags"], phase["publication"]]
    put("meta.hex", [f"// sequence: {case.sequence}", lines] + [f"{value:02X}" for value in values])
    for name, extra in case.extra_files.items():
        put(name, extra)
    return files


def build(make):
    case = make()
    if case.flags_end is None:
        case.flags_end = case.model.flags
    if case.flags_phase1 is None:
        case.flags_phase1 = case.flags_end
    return case


# ===========================================================================
# Cases
# ===========================================================================

def base_registers(**values):
    settings = dict(chain=CHAIN, align_delay=ALIGN, taps=TAPS)
    settings.update(values)
    return dm.Registers(**settings)


def workload():
    case = Case("workload", "3 blocks of 238 updates, pipelined; measure update_cycles and turnaround",
                seed=101, regs=base_registers(update_count=238))
    for send_after in (0, 0, 1):
        case.block(send_after)
    return case


def converge():
    lam, lam_inv = lam_bits(0.98)
    case = Case("converge", "6 blocks of 24 updates at lambda 0.98, pipelined, closed loop",
                seed=102, regs=base_registers(update_count=24, lambda_=lam, lambda_inv=lam_inv))
    for send_after in (0, 0, 1, 2, 3, 4):
        case.block(send_after)
    return case


def midwrite():
    regs = base_registers(update_count=3)
    lam, lam_inv = lam_bits(0.97)
    changed = regs.with_values(lambda_=lam, lambda_inv=lam_inv, taps=TAPS_NARROW)
    case = Case("midwrite", "4 blocks of 3 updates, pipelined; the second register list is written and "
                "applied (CONTROL = 0) 4650 cycles after publication 1 ends, in update 1 of block 1: "
                "lambda from update 2 of block 1, taps from block 2",
                seed=103, regs=regs, event_block=1)
    case.later_writes = register_writes(changed, ["lambda_", "lambda_inv", "taps"])
    case.block(0)
    case.block(0, registers=lambda k: regs if k == 1 else changed, taps=regs.taps)
    case.block(1, registers=changed)
    case.block(2, registers=changed)
    return case


RELOAD_ALIGN = 100


def core_reset():
    regs = base_registers(update_count=4)
    case = Case("core_reset", "phase 1: blocks 0 and 1 pipelined, block 1 written with flags bit 0 (third "
                "CONTROL write); core reset during block 1, which is never published; phase 2: a second "
                "core reset, INIT (publication 2), ALIGN_DELAY 100 and UPDATE_COUNT 1 written after it "
                "and brought to the core by the reload alone, block 2 sent before RUN, then block 3 "
                "written with ALIGN_DELAY 37 and UPDATE_COUNT 4 once publication 3 has ended",
                seed=104, regs=regs, event_block=1, phase2_publication=2)
    case.block(0)
    case.unpublished_block(0, write=True)
    case.flags_phase1 = case.model.flags

    case.model.reset()
    case.model.init(regs.delta_inv)
    case.block(2, registers=regs.with_values(update_count=1, align_delay=RELOAD_ALIGN))
    case.block(3, write=True)
    case.flags_end = case.model.flags
    return case


def ring_reset():
    case = Case("ring_reset", "3 blocks of 4 updates, pipelined; ring reset in mid-frame during block 1; "
                "no CONTROL write after the ring reset, so the core keeps its shadow copy",
                seed=105, regs=base_registers(update_count=4), event_block=1)
    for send_after in (0, 0, 1):
        case.block(send_after)
    return case


def tagswitch():
    case = Case("tagswitch", "3 blocks of 4 updates, sequential; block 1 first offered with the tag "
                "switched 100 samples into its observation part, block 2 first offered with one "
                "obs_in_valid low cycle; both discarded and sent again",
                seed=106, regs=base_registers(update_count=4), discards=2, event_block=1)
    for send_after in (0, 1, 2):
        case.block(send_after)
    return case


def commands():
    regs = base_registers(update_count=6)
    case = Case("commands", "RUN refused, INIT, RUN, INIT refused; block 0 with STOP in update 2; "
                "block 1 sent while stopped, then RUN; block 2 with STOP in update 3 and INIT within "
                "that update (refused); block 3 sent while stopped, then RUN; blocks 4 to 12 of one "
                "update, each sent while stopped, then RUN and a STOP searched towards the start of "
                "the update, blocks left over sent while running",
                seed=107, regs=regs, event_block=0)
    assert len(case.block(0, stop_after=2)) == 2
    assert len(case.block(1)) == 6
    assert len(case.block(2, stop_after=3)) == 3
    assert len(case.block(3)) == 6
    single = regs.with_values(update_count=1)
    for block in range(4, 13):
        assert len(case.block(block, registers=single, write=block == 4)) == 1
    case.flags_phase1 = case.flags_end = case.model.flags | dm.FLAG_CMD_REFUSED
    return case


def alpha_ovf():
    minus_one = f24.encode(-1.0)[0]
    regs = base_registers(update_count=4, lambda_=minus_one, lambda_inv=minus_one, delta_inv=f24.ONE)
    case = Case("alpha_ovf", "phase 1: lambda -1, blocks 0 and 1 pipelined, every update of block 0 "
                "skipped, block 1 with updates 1 and 3 run and updates 2 and 4 skipped, so that update 3 runs "
                "on the restarted P; "
                "phase 2: CLEAR, STOP, second register list, INIT (publication 3), RUN, blocks 2 and 3 "
                "pipelined with DELTA_INV 2^120; phase 3: the same with the third list, block 4 of one "
                "update whose t_0 is rounded up by its sticky bit alone; phase 4: the same with the fourth "
                "list, block 5 of one update whose alpha lies between LAMBDA and the lambda of 1.0 that the "
                "P_LIMIT decision sets, so that it is skipped; phase 5: the same with the fifth list, "
                "block 6 of one update "
                "whose alpha is 2^-63 (1 + 2^-15); phase 6: the same with the sixth list, block 7 of one "
                "update whose alpha is t_24 + t_28, with t_28 60 units of 2^-30 below a rounding step; "
                "phase 7: the same with the seventh list, block 8, the samples of block 5 with two updates, "
                "whose second update finds P's diagonal above P_LIMIT in lane 0 only; phase 8: the same with "
                "the eighth list (DELTA_INV -1.0), then DELTA_INV 4.0 written and applied before block 9 of "
                "three updates, whose update 1 is skipped and restarts P from 4.0; phase 9: the same with the "
                "tenth list, block 10 of one update leaving P indefinite, LAMBDA_INV 2^119 written and applied "
                "before block 11 of one update, whose pass-2 sum in row 28 carries past the largest finite "
                "value; phase 10: the same with the twelfth list, block 12 of one update whose pass-2 sum in "
                "row 28 rounds up past the largest finite value",
                seed=108, regs=regs)
    records = case.block(0, rms=0.1, peak=0.3)
    assert all(record.skipped for record in records)
    assert (case.publications[1] == case.publications[0]).all()
    records = case.given_block(0, *restart_block(regs.taps), registers=regs)
    assert [record.skipped for record in records] == [False, True, False, True]
    assert not (case.publications[2] == case.publications[1]).all()
    assert case.model.flags == dm.FLAG_ALPHA_SKIP

    lam, lam_inv = lam_bits(0.99)
    changed = regs.with_values(lambda_=lam, lambda_inv=lam_inv, delta_inv=f24.encode(2.0 ** 120)[0],
                               p_limit=f24.MAX_FINITE)
    case.next_phase(changed, ["lambda_", "lambda_inv", "delta_inv", "p_limit"])
    case.block(3, registers=changed)
    case.block(3, registers=changed)
    assert case.model.flags & dm.FLAG_OVERFLOW

    sticky = changed.with_values(update_count=1, **STICKY_REGISTERS)
    case.next_phase(sticky, ["update_count", "lambda_", "lambda_inv", "delta_inv", "taps"])
    case.given_block(len(case.publications) - 1, *sticky_block(), registers=sticky)
    assert case.model.flags == 0

    limited = sticky.with_values(**LIMITED_SKIP_REGISTERS)
    case.next_phase(limited, ["lambda_", "lambda_inv", "delta_inv", "p_limit", "taps"])
    records = case.given_block(len(case.publications) - 1, *carry_block(), registers=limited)
    assert records[0].limited and records[0].skipped
    assert f24.decode(limited.lambda_) < records[0].alpha < 1.0
    assert case.model.flags == dm.FLAG_ALPHA_SKIP | dm.FLAG_P_LIMIT

    recip = limited.with_values(**RECIP_REGISTERS)
    case.next_phase(recip, ["lambda_", "lambda_inv", "delta_inv", "p_limit", "taps"])
    records = case.given_block(len(case.publications) - 1, *recip_block(), registers=recip)
    assert f24.encode(records[0].alpha)[0] == RECIP_ALPHA
    assert case.publications[-1][0][0] == 3 * 2 ** 15
    assert case.model.flags == 0

    cancel = recip.with_values(**CANCEL_REGISTERS)
    case.next_phase(cancel, ["lambda_", "lambda_inv", "delta_inv", "taps"])
    records = case.given_block(len(case.publications) - 1, *cancel_block(), registers=cancel)
    assert f24.encode(records[0].alpha)[0] == CANCEL_ALPHA
    assert case.model.flags == 0

    lane = cancel.with_values(**LANE_LIMIT_REGISTERS)
    case.next_phase(lane, ["update_count", "lambda_", "lambda_inv", "delta_inv", "p_limit", "taps"])
    records = case.given_block(len(case.publications) - 1, *carry_block(), registers=lane)
    assert [record.limited for record in records] == [False, True]
    assert case.model.flags == dm.FLAG_P_LIMIT

    negative = lane.with_values(**NEGATIVE_INIT_REGISTERS)
    case.next_phase(negative, ["update_count", "lambda_", "lambda_inv", "delta_inv", "p_limit", "taps"])
    records = case.block(len(case.publications) - 1, registers=negative.with_values(delta_inv=RESTART_DELTA_INV),
                         names=["delta_inv"])
    assert [record.skipped for record in records] == [True, False, False]
    assert case.model.flags == dm.FLAG_ALPHA_SKIP

    indefinite = negative.with_values(**INDEFINITE_REGISTERS)
    case.next_phase(indefinite, ["update_count", "lambda_", "lambda_inv", "delta_inv", "taps"])
    first, second = sum_carry_blocks()
    records = case.given_block(len(case.publications) - 1, *first, registers=indefinite)
    assert case.model.flags == 0
    scaled = indefinite.with_values(lambda_inv=SUM_CARRY_LAMBDA_INV)
    records += case.given_block(len(case.publications) - 1, *second, registers=scaled, names=["lambda_inv"])
    assert not any(record.skipped for record in records)
    assert case.model.flags == dm.FLAG_OVERFLOW

    rounding = scaled.with_values(**FAR_CARRY_REGISTERS)
    case.next_phase(rounding, ["update_count", "lambda_", "lambda_inv", "delta_inv", "taps"])
    records = case.given_block(len(case.publications) - 1, *far_carry_block(), registers=rounding)
    assert records[0].alpha == f24.decode(rounding.lambda_) and not records[0].skipped
    case.flags_end = case.model.flags
    assert case.flags_end == dm.FLAG_OVERFLOW
    return case


# Block of one update from INIT whose coefficients fall exactly half a Q3.15
# unit from a word. With every tap at 0x6666, phi_1(n) = round(0.8 S(n)), S(n)
# being the sum of x(n - 15) to x(n), and orders 2 to 8 are zero for small
# samples. The regressor of n = 18 then holds -5, 3, 1 and -1, and
# e(18) = (1024, -1024) / 2^15. DELTA_INV / LAMBDA = 16 and every t_i flushes
# to zero, so alpha = LAMBDA, g cancels the scale, and w_i = 16 u_i conj(e) =
# (k, k) / 2^16 for the integer basis value k of u_i. The pass-1 products P_ii u_i lie between 2^-125 and
# 2^-122, with zero imaginary parts.
def half_unit_block(taps):
    assert taps == TAPS_BOOTH
    x_i = np.zeros(dm.BLOCK, dtype=np.int64)
    x_q = np.zeros(dm.BLOCK, dtype=np.int64)
    x_i[15:19] = (-1, 2, 3, -10)
    phi_i, phi_q = dm.basis(x_i, x_q, taps)
    assert list(phi_i[0][15:19]) == [-1, 1, 3, -5] and not phi_i[1:].any() and not phi_q.any()
    y_i = np.zeros(dm.BLOCK, dtype=np.int64)
    y_q = np.zeros(dm.BLOCK, dtype=np.int64)
    y_i[18] = phi_i[0][18] - 1024
    y_q[18] = 1024
    return (x_i, x_q), (y_i, y_q)


# Block of one update from INIT with P = I whose t_0 is rounded up by its
# sticky bit alone. TAP0 = 0x7FFF and x(18) = (725, 3) give u_0 = (725, 3) /
# 2^15 and u_4 = (16, 0) / 2^15, and every other u_i is zero. The Q product
# 9 * 2^-30 lies 16 binades below the I product, so its leading bit is the
# round bit of t_0 and its other set bit reaches the sum only as the sticky
# bit. t_0 dominates alpha, because LAMBDA is 2^-40, and e(18) makes w_0 about
# 3.5, where every unit in the last place of w_0 is a Q3.15 unit.
STICKY_REGISTERS = dict(lambda_=f24.encode(2.0 ** -40)[0], lambda_inv=f24.ONE, delta_inv=f24.ONE,
                        taps=(0x7FFF, 0, 0, 0, 0, 0, 0, 0))


def single_sample(n, x, y):
    block = [np.zeros(dm.BLOCK, dtype=np.int64) for _ in range(4)]
    block[0][n], block[1][n] = x
    block[2][n], block[3][n] = y
    return (block[0], block[1]), (block[2], block[3])


def sticky_block():
    return single_sample(18, (725, 3), (-1074, 1423))


# Block of four updates from INIT with P = I, LAMBDA = LAMBDA_INV = -1. Two
# samples near full scale make alpha 0.84 in update 1, which runs. With
# lambda_inv = -1 the rows that it touches turn negative, so update 2 finds
# alpha = -0.80, is skipped and restarts P from DELTA_INV = 1.0. Update 3
# then finds alpha = 0.67 and runs. On the P that update 1 left it would be
# skipped too, and its step would be missing from publication 2. y is
# phi_1 offset by (-1200, 900) units, so that every update that runs moves w.
def restart_block(taps):
    x_i = np.zeros(dm.BLOCK, dtype=np.int64)
    x_q = np.zeros(dm.BLOCK, dtype=np.int64)
    x_i[[6, 10]] = (-30288, 29440)
    x_q[[6, 10]] = (-4384, -8992)
    phi_i, phi_q = dm.basis(x_i, x_q, taps)
    return (x_i, x_q), (phi_i[0] - 1200, phi_q[0] + 900)


# Samples -3a, 2a, 2a, 2a, -a, -a, -a (a = 3277) with every tap at 0x7FFF
# make each basis value of n = 15 to 18 the sum of v_k over these samples,
# which is a^k (-3^k + 3 * 2^k - 3): zero for orders 1 and 2, and for orders
# 3 to 8 -198, -119, -50, -18, -7 and -2 units. Lane 1 holds orders 3, 4, 6
# and 8, lane 0 orders 1, 2, 5 and 7. y is zero, so w stays at INIT's set.
#
# In phase 4 the block has one update from P = -(2 - 2^-15) I. P_LIMIT is
# the negative largest finite value, so the diagonal lies above it, the
# update runs with lambda = 1 and alpha = 1 - (2 - 2^-15) |u|^2 is about
# 0.9996. That is above LAMBDA = 0.5 and below the lambda in use, so the
# update is skipped with ALPHA_SKIP and P_LIMIT.
LIMITED_SKIP_REGISTERS = dict(lambda_=f24.encode(0.5)[0], lambda_inv=f24.encode(2.0)[0],
                              delta_inv=f24.neg(f24.encode(2.0 - 2.0 ** -15)[0]),
                              p_limit=f24.neg(f24.MAX_FINITE), taps=(0x7FFF,) * 8)


def carry_block():
    a = 3277
    x_i = np.zeros(dm.BLOCK, dtype=np.int64)
    x_i[3:10] = (-3 * a, 2 * a, 2 * a, 2 * a, -a, -a, -a)
    zero = np.zeros(dm.BLOCK, dtype=np.int64)
    return (x_i, zero), (zero, zero)


# Block of one update from INIT whose alpha, 2^-63 (1 + 2^-15), has exponent
# field 64, one bit from zero, and fraction 1, one bit from a power of two.
# TAP0 = 0x7FFF and x(18) = (1, 0) make u_0 = 2^-15 the only nonzero
# regressor value, so t_0 = DELTA_INV 2^-30 exactly and LAMBDA = 2^-114 is
# lost in alpha's rounding. g = 1/alpha rounds to 2^63 (1 - 2^-15), and
# y(18) = (-1, 0) gives e = (2, 0) / 2^15, so the step pi_0 c =
# 2 (1 + 2^-15) g 2^-63 rounds to exactly 2 and w_0 = 3. A reciprocal that
# took alpha for a power of two would give 2^63 and w_0 = 3 + 2^-14, two
# Q3.15 units more. One that took it for zero would give the largest finite
# value, and w_0 would saturate.
RECIP_ALPHA = 0x200001
RECIP_REGISTERS = dict(lambda_=f24.encode(2.0 ** -114)[0], lambda_inv=f24.ONE, p_limit=f24.MAX_FINITE,
                       delta_inv=f24.encode(2.0 ** -33 * (1 + 2.0 ** -15))[0], taps=(0x7FFF, 0, 0, 0, 0, 0, 0, 0))


def recip_block():
    return single_sample(18, (1, 0), (-1, 0))


# Block of one update from INIT with P = I whose alpha comes from rows 24 and
# 28 alone. x(18) = (32048, 0) and TAP0 = 0x7FFF make u real and nonzero in
# tap 0 of every order, from 32047 units in order 1 to 27431 in order 8
# (row 28), and LAMBDA is the negated sum r of rows 0 to 23, so r + lambda is
# zero and alpha = t_24 + t_28. The significand product of t_28 = u_28^2 lies
# 60 units of 2^-30 below its rounding step, and its first radix-4 Booth row
# (digit -2) holds 2^10 there, so a multiplier that lost that bit would round
# t_28 up and move alpha by one unit in the last place. y(18) = (-32768,
# -32768) gives e close to (2, 1), so the step of each of the eight published
# words is above one, where a unit in the last place of g reaches the word.
CANCEL_ALPHA = 0x3FB779
CANCEL_REGISTERS = dict(lambda_=0xC0A4CE, lambda_inv=f24.ONE, delta_inv=f24.ONE,
                        taps=(0x7FFF, 0, 0, 0, 0, 0, 0, 0))


def cancel_block():
    return single_sample(18, (32048, 0), (-32768, -32768))


# Samples of the carry block, two updates from INIT with P = I, and P_LIMIT
# 1.0. The first update runs with the case's lambda, because the diagonal is
# not above the limit. Orders 1 and 2 are zero in it, so rows 0 to 7 keep
# LAMBDA_INV P_ii = 1 + 2^-15, while every other row loses h |pi_i|^2. With
# LAMBDA at 2^-40, alpha is about the sum of |u_i|^2, and even order 8, the
# smallest, loses more than half a unit in the last place and ends at 1.0 or
# below. The second update therefore finds the diagonal above P_LIMIT in
# rows 0 to 7 of lane 0 and in no row of lane 1, and sets the P_LIMIT flag.
LANE_LIMIT_REGISTERS = dict(update_count=2, lambda_=f24.encode(2.0 ** -40)[0], lambda_inv=0x3F8001,
                            delta_inv=f24.ONE, p_limit=f24.ONE, taps=(0x7FFF,) * 8)


# Phase 8: INIT with DELTA_INV -1.0, then DELTA_INV 4.0 written and applied
# with no command before the block. Update 1 finds alpha = 0.99 - |u|^2,
# below lambda, and restarts P from the new value, so update 2 runs on 4 I.
# A restart from INIT's value would skip update 2 as well and publish INIT's
# set again.
NEGATIVE_INIT_REGISTERS = dict(update_count=3, lambda_=lam_bits(0.99)[0], lambda_inv=lam_bits(0.99)[1],
                               delta_inv=f24.encode(-1.0)[0], p_limit=f24.MAX_FINITE, taps=TAPS)
RESTART_DELTA_INV = f24.encode(4.0)[0]


# Phase 9: two blocks of one update, TAP0 = 0x7FFF, LAMBDA -1 and DELTA_INV
# 10.5. The first block, x(18) = 32767 and x(3) = -32000, puts u1 in tap 0 of
# every order, 767 units in order 1 up to 5655 in order 8, and alpha = 0.036
# with LAMBDA_INV 1.0. P then has the eigenvalue -10.5 / 0.036 along u1 and
# 10.5 elsewhere. Its diagonal entry in row 28 (order 8, lane 1) is the most
# negative. LAMBDA_INV 2^119 is written and applied before the second block,
# x(18) = 11000 and x(3) = 10000, whose alpha is positive. There
# lambda_inv P_28,28 and -h pi_28^2 are both negative, each below the
# largest finite value in magnitude, and their sum is 1.03 times 2^128, so
# the significand sum carries out of the adder before any rounding. Every
# other sum of pass 2 stays below 0.94 times 2^128.
INDEFINITE_REGISTERS = dict(update_count=1, lambda_=f24.encode(-1.0)[0], lambda_inv=f24.ONE,
                            delta_inv=f24.encode(10.5)[0], taps=(0x7FFF, 0, 0, 0, 0, 0, 0, 0))
SUM_CARRY_LAMBDA_INV = f24.encode(2.0 ** 119)[0]


def sum_carry_blocks():
    first = single_sample(18, (32767, 0), (0, 0))
    first[0][0][3] = -32000
    second = single_sample(18, (11000, 0), (0, 0))
    second[0][0][3] = 10000
    return first, second


# Phase 10: one update from INIT with P = -(2 - 2^-15) I and LAMBDA_INV 2^127,
# so lambda_inv P_ii is the negative largest finite value M. TAP0 = 0x7FFF,
# x(18) = 32767 and x(3) = -32700 make u real and nonzero in tap 0 of every
# order, 67 k units in order k up to order 7 and 532 in order 8 (row 28, lane
# 1). t_i = P_ii u_i^2 is negative, but r and s each lie within half a unit in
# the last place of LAMBDA = 64 (1 + 2^-14), so alpha rounds to LAMBDA and the
# update runs. P'_ii adds -h pi_i^2 to -M, which is 0.54 units in the last
# place of M in row 28, so that sum rounds up past the largest finite value
# through the rounding carry, and below 0.43 units in every other row.
FAR_CARRY_REGISTERS = dict(update_count=1, lambda_=f24.encode(64.0 * (1 + 2.0 ** -14))[0],
                           lambda_inv=f24.encode(2.0 ** 127)[0], delta_inv=f24.neg(f24.encode(2.0 - 2.0 ** -15)[0]),
                           taps=(0x7FFF, 0, 0, 0, 0, 0, 0, 0))


def far_carry_block():
    (x_i, x_q), (y_i, y_q) = single_sample(18, (32767, 0), (-32768, 32767))
    x_i[3] = -32700
    return (x_i, x_q), (y_i, y_q)


def limits():
    regs = base_registers(update_count=1, align_delay=1023, lambda_=f24.encode(2.0 ** -114)[0],
                          lambda_inv=f24.ONE, delta_inv=f24.encode(2.0 ** -110)[0], taps=TAPS_BOOTH)
    case = Case("limits", "blocks sent one at a time: blocks 0 and 1 at ALIGN_DELAY 1023 and "
                "UPDATE_COUNT 1, block 2 written with ALIGN_DELAY 0 and UPDATE_COUNT 255 (238 updates); "
                "LAMBDA 2^-114, LAMBDA_INV 1, DELTA_INV 2^-110, every tap 0x6666 (a Booth digit of 2 or -2 "
                "in every row); block 0 leaves coefficients half a Q3.15 unit from a word, "
                "blocks 1 and 2 are weak (RMS 0.05)",
                seed=109, regs=regs, event_block=2)
    case.given_block(0, *half_unit_block(regs.taps))
    assert list(case.model.w_re[1:4] * 2 ** 16) == [3, 1, -1]
    assert list(case.model.w_im[1:4] * 2 ** 16) == [3, 1, -1]
    case.block(1, rms=0.05, peak=0.15)
    records = case.block(2, registers=regs.with_values(update_count=255, align_delay=0), write=True,
                         rms=0.05, peak=0.15)
    assert len(records) == dm.MAX_UPDATES
    return case


def recapture():
    case = Case("recapture", "3 blocks of 4 updates at ALIGN_DELAY 800; block 2 first offered so that "
                "publication 2 starts after its x(255) and before its y(255), discarded, then sent "
                "again after publication 2",
                seed=110, regs=base_registers(update_count=4, align_delay=800), discards=1, event_block=2)
    case.block(0)
    case.block(0)
    case.block(2)
    return case


def plimit():
    case = Case("plimit", "4 blocks of 8 updates, pipelined, weak traffic, lambda 0.99, DELTA_INV 4000, "
                "P_LIMIT 2^12: P's diagonal passes the limit in block 0",
                seed=111, regs=base_registers(update_count=8, delta_inv=f24.encode(4000.0)[0],
                                              p_limit=f24.encode(2.0 ** 12)[0]))
    for send_after in (0, 0, 1, 2):
        case.block(send_after, rms=0.05)
    limited = [record.limited for record in case.model.records]
    first = limited.index(True)
    assert first < 8 and all(limited[first:])
    return case


def window():
    regs = base_registers(update_count=1, align_delay=0)
    case = Case("window", "UPDATE_COUNT 1, ALIGN_DELAY 0; blocks 0 and 1 sent from the cycle after INIT's "
                "coef_last and 270 cycles after it, RUN about 600 cycles after INIT's publication, then "
                "blocks 2 to 4 each sent from the cycle after the coef_last of publications 1 to 3; block 5 "
                "written with UPDATE_COUNT 4 and block 6 sent behind it, block 5 stopped in its update 2, "
                "block 7 sent from the cycle after the coef_last of that publication while stopped, then RUN",
                seed=112, regs=regs, event_block=5)
    for send_after in (0, 0, 1, 2, 3):
        case.block(send_after)
    longer = regs.with_values(update_count=4)
    assert len(case.block(5, registers=longer, write=True, stop_after=2)) == 2
    assert len(case.block(5, registers=longer)) == 4
    assert len(case.block(6, registers=longer)) == 4
    return case


def skip_flags():
    zero = np.zeros(dm.BLOCK, dtype=np.int64)
    regs = base_registers(update_count=1, lambda_=0x000000)
    case = Case("skip_flags", "phase 1: LAMBDA +0, one block of zero samples, one update skipped with "
                "alpha = +0; phase 2: CLEAR, STOP, LAMBDA 0xBF7D71 and LAMBDA_INV 0x7F7FFF, INIT "
                "(publication 2), RUN, one block of zero samples, one update skipped with alpha = -0.99; "
                "FLAGS ALPHA_SKIP alone after each",
                seed=113, regs=regs)
    records = case.given_block(0, (zero, zero), (zero, zero))
    assert records[0].skipped and records[0].alpha == 0.0
    assert case.model.flags == dm.FLAG_ALPHA_SKIP
    negative = regs.with_values(lambda_=0xBF7D71, lambda_inv=0x7F7FFF)
    case.next_phase(negative, ["lambda_", "lambda_inv"])
    records = case.given_block(len(case.publications) - 1, (zero, zero), (zero, zero), registers=negative)
    assert records[0].skipped and records[0].alpha == f24.decode(0xBF7D71)
    assert case.model.flags == dm.FLAG_ALPHA_SKIP
    return case


# Sustained adaptation at the register defaults towards a fixed target set,
# block i observed under publication i - 1 as the bench sends it. The drive
# changes from block to block over the range that adaptation is specified
# for.
SUSTAIN_DRIVES = [("rms", 0.22), ("rms", 0.16), ("rms", 0.1), ("rms", 0.28), ("rms", 0.35),
                  ("uniform", 12000), ("uniform", 20000), ("rms", 0.22), ("rms", 0.1), ("rms", 0.35)]
SUSTAIN_BOUND = 0.05
SUSTAIN_SETTLED_BOUND = 0.01
SUSTAIN_SETTLED_FROM = 3


# A sum that is exactly zero takes the sign that the order of its terms gives,
# and numpy's matrix product takes that order from a BLAS kernel that follows
# the CPU. Adding +0.0 writes every zero as +0.0, so the file does not depend
# on the machine that writes it.
def double_words(values):
    return [f"{struct.unpack('<Q', struct.pack('<d', float(value) + 0.0))[0]:016X}" for value in values]


def sustain():
    regs = dm.Registers()
    case = Case("sustain", "10 blocks of 238 updates at the register defaults, pipelined, towards a fixed "
                "target set, I and Q independent at 0.1 to 0.35 of full scale rms or uniform within "
                "+-12,000 and +-20,000",
                seed=114, regs=regs)
    case.plant = pl.TargetPlant(pl.target_set(case.rng))
    residual = []
    lines = double_words(np.stack([np.conj(case.plant.target).real, np.conj(case.plant.target).imag], 1).ravel())
    upper = np.triu_indices(dm.SIZE)
    for index, drive in enumerate(SUSTAIN_DRIVES):
        x = pl.white_reference(case.rng, **{"rms" if drive[0] == "rms" else "limit": drive[1]})
        send_after = max(index - 1, 0)
        words = case.model.wcap_words(send_after)
        y = case.plant.respond(*x, regs.taps, words)
        case.blocks.append(Block(send_after, regs.align_delay, regs.update_count, 0, x, y))
        case.model.run_block(*x, *y, words, regs.taps, regs)
        residual.append(case.plant.residual(*x, regs.taps, case.publications[-1]))

        phi_i, phi_q = dm.basis(*x, regs.taps)
        u = pl.regressors(phi_i, phi_q, dm.FIRST_SAMPLE)
        gram = (u.conj().T @ u)[upper]
        lines += double_words(np.stack([gram.real, gram.imag], 1).ravel())
    assert max(residual) < SUSTAIN_BOUND, residual
    assert max(residual[SUSTAIN_SETTLED_FROM:]) < SUSTAIN_SETTLED_BOUND, residual
    assert any(record.skipped for record in case.model.records)
    case.extra_files["resid.hex"] = lines
    case.residual = residual
    return case


CASES = [workload, converge, midwrite, core_reset, ring_reset, tagswitch, commands, alpha_ovf,
         limits, recapture, plimit, window, skip_flags, sustain]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parents[1] / "cases"))
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.out)
    for make in CASES:
        if arguments.cases and make.__name__ not in arguments.cases:
            continue
        case = build(make)
        directory = root / case.name
        directory.mkdir(parents=True, exist_ok=True)
        for name, text in render_case(case).items():
            (directory / name).write_text(text)
        print(f"{case.name:11s} blocks {len(case.blocks)}  publications {len(case.publications)}  "
              f"updates {len(case.model.records)}  flags {case.flags_end:X}")

if __name__ == "__main__":
    main()
