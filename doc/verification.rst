.. ===========================================================================
.. verification.rst  Boninite-DPD verification plan
.. ===========================================================================

==============================
Boninite-DPD verification plan
==============================

:Revision: 1.2

1 Approach
==========

The reference model (tests/model/dpd_model.py) is written from the
specification. It is bit exact at block level: given the register settings,
the reference and observation samples of each block and the publication under
which each block was captured, it gives every published coefficient set. Its
own unit tests run under pytest.

The self-checking top-level testbench (tb/tb_boninite_dpd.sv) is written from
the specification by another author than the RTL. It drives the ports only,
reads the model's expected outputs from tests/cases/, and compares every
published word. Each run ends with BENCH PASS or BENCH FAIL and has a watchdog.

2 Case files
============

tests/cases/CASE/ holds the files below, written by tests/model/make_cases.py.
Every file is read with $readmemh, and its first line is a comment naming the
generator.

===========  ===============================================================================
File         Contents
===========  ===============================================================================
regs.hex     Register writes before INIT, one per line, {address[7:0], data[7:0]};
             ends at the first FFFF
blocks.hex   One line per block, 40 bits: {send_after[7:0], align[15:0], count[7:0],
             flags[7:0]}. The bench sends block i once publication number send_after has
             ended (publication 0 is INIT's). With flags bit 1 set it first writes the
             next register list of regs.hex and CONTROL = 0 (apply). With flags bit 0
             set it then writes ALIGN_DELAY = align and UPDATE_COUNT = count and
             CONTROL = 0.
x.hex        256 lines per block, {Q[15:0], I[15:0]}, in block order
y.hex        256 lines per block, the observation samples, same layout
coef.hex     32 lines per publication, {coef_q[17:0], coef_i[17:0]} as 36 bits,
             publication 0 first
meta.hex     Line 0 the number of blocks, line 1 the number of publications
===========  ===============================================================================

The second register list of regs.hex, the fields of blocks.hex that hold
without flags bit 0, and the value lines of meta.hex (expected FLAGS and
WINDOW_DISCARDS, phase boundaries) are described in tests/cases/README.rst.

The bench drives x(k) on ref_* and, ALIGN_DELAY cycles after x(0), y(k) on
obs_in_* with obs_in_tag = CHAIN, both with valid high for 256 cycles.

3 Bench runs
============

The runs are listed in the table below. Every run starts from both resets,
applies regs.hex, writes INIT and RUN, and compares publication 0 (INIT's set,
which the specification makes a publication) before any block. No window may
open before INIT's coef_last, so in every run but commands the bench offers
reference samples in every cycle from INIT's load to its first published word,
and WINDOW_DISCARDS must then read as it did before INIT.

=============  ==========================================================================
Run            Purpose and expected outcome
=============  ==========================================================================
workload       Three blocks at UPDATE_COUNT = 238, pipelined (block i sent after
               publication i - 1). Prints FIGURE update_cycles (steady-state cycles
               between update starts) and FIGURE turnaround_cycles, reads
               TURNAROUND_MAX and asserts at most 32, and asserts UPDATE_CYCLES at
               most 1,150. Gives the activity for power.
converge       Closed loop over six blocks at lambda 0.98 and UPDATE_COUNT 24 with a
               plant that rotates phase and compresses (DR-01, DR-05). Every set
               compared.
midwrite       UPDATE_COUNT 3. LAMBDA, LAMBDA_INV and TAP0 to TAP7 are rewritten in
               the ring domain, and their apply (CONTROL = 0) lands in update 1 of
               block 1, that is 4,650 core cycles after publication 1 ends. The model
               applies lambda from update 2 of block 1 and the taps from block 2
               (DR-02).
core_reset     After three CONTROL writes (odd apply count), core_rst_n is pulsed
               during block 1. Then: no publication for 5,000 cycles, STATUS shows
               neither INITIALIZED nor RUNNING (no command replayed, DR-06), the ring
               still answers, obs_out forwards a sample offered in the first cycle
               after the reset. INIT and RUN are written again and a second phase of
               blocks is compared (its first publication is INIT's). A second core
               reset comes while back-to-back frames hold the reload off. INIT is
               written at once, followed by ALIGN_DELAY 100 and UPDATE_COUNT 1 with
               no CONTROL write, so that only the reload can bring them to the core.
               FLAGS must stay zero because the reload carries no command. The first
               block after it is captured before RUN at ALIGN_DELAY 100, and
               WINDOW_DISCARDS must read zero after it. It has one update, and
               UPDATE_CYCLES must then read zero, since the reset cleared it and one
               update gives no two update starts.
ring_reset     ring_rst_n is pulsed in mid-frame while blocks run. Publications go on
               unchanged and are all compared, registers read back their defaults,
               a frame in the first cycle after the reset is accepted, and a short
               frame is dropped (DR-06, DR-08).
tagswitch      In block 1 the tag changes to another chain at y(230), and in block 2
               obs_in_valid drops for one cycle at y(240). Both faults lie after
               x(255), where the reference stream has ended, so the window is not
               reopened at once. Each window is discarded, WINDOW_DISCARDS counts 2,
               the bench sends the block again and the sets match the model (DR-07).
commands       RUN before INIT and INIT while running are refused with CMD_REFUSED.
               STOP lands in update 2 of a block of UPDATE_COUNT 6: the block is
               published after 2 updates. STOP followed within one update by INIT:
               INIT is refused and STOP acts. RUN resumes with the bank that stayed
               full (DR-09, and a second command while one is pending). Each
               CLEAR of a refused command is followed, one idle cycle later, by a
               FLAGS read that must still show CMD_REFUSED, with the CLEARs started
               on each ring-edge phase. Then the STOP search below runs on blocks of
               one update.
alpha_ovf      Phase 1: LAMBDA = -1.0 makes alpha negative, every update of block 0
               is skipped, ALPHA_SKIP is set and its set stays at INIT's. In block 1
               a skipped update restarts P from DELTA_INV, and the next update runs
               on the restarted P, where it would be skipped on the P that the first
               update left. Phase 2 (CLEAR, STOP, INIT): DELTA_INV = 2^120 saturates
               products and sets OVERFLOW. Phase 3: one update whose t_0 rounds up
               only through its sticky bit, with w_0 near 3.5 so that alpha's last
               bit reaches the words. Phase 4: one update whose alpha lies above
               LAMBDA and below the lambda of 1.0 that the P_LIMIT decision sets, so
               it is skipped, and FLAGS must read ALPHA_SKIP and P_LIMIT. Phase 5:
               one update whose alpha
               is 2^-63 (1 + 2^-15), exponent field 64 and fraction 1, and w_0 = 3
               exactly. Phase 6: one update in which LAMBDA cancels rows 0 to 23, so
               that alpha = t_24 + t_28, with t_28 60 units of 2^-30 below its
               rounding step. Phase 7: two updates, of which the second finds P's
               diagonal above P_LIMIT in lane 0 alone, and FLAGS must read P_LIMIT.
               Phase 8: INIT writes P = -I, and DELTA_INV 4.0 is then written and
               applied with no command. The first update of the next block is
               skipped and restarts P from 4.0, the value taken at its start, so the
               two updates after it run and move the words. A restart from INIT's
               DELTA_INV would skip them too and publish INIT's set again. Phase 9:
               LAMBDA -1 lets a first block leave P indefinite with alpha above
               LAMBDA, and LAMBDA_INV 2^119 is applied before a second block, in
               which the pass-2 sum of row 28 (lane 1) carries out of the adder's
               significand past 2^128 with nothing else out of range. FLAGS must read
               OVERFLOW. Phase 10: one update from INIT with P = -(2 - 2^-15) I and
               lambda_inv P_ii the negative largest value, whose negative alpha
               contribution is lost in rounding, so alpha equals LAMBDA. The pass-2
               sum of row 28 (lane 1) lies 0.54 units in the last place beyond the
               largest value and rounds up past it. FLAGS must read OVERFLOW.
limits         Blocks 0 and 1 at ALIGN_DELAY 1023 and UPDATE_COUNT 1, block 2 at
               ALIGN_DELAY 0 and UPDATE_COUNT 255 (taken as 238), sent one at a time.
               LAMBDA is 2^-114, LAMBDA_INV 1.0, DELTA_INV 2^-110 and every tap
               0x6666, so that every Booth row of the filter is used and flushed
               operands meet small ones in the adders. Block 0 is made by hand and
               leaves coefficients exactly half a Q3.15 unit from a word.
recapture      Block 2 is first offered so that its window spans publication 2 and is
               discarded, then sent again after it. The model takes publication 2 as
               its w_cap, the set in force at its capture.
plimit         Weak traffic at lambda 0.99 with P_LIMIT = 2^12, so P's diagonal
               passes the limit and later updates run with lambda = 1. P_LIMIT is set
               in FLAGS and every set is compared.
ring           Every register written and read back, defaults, unmapped addresses
               read zero, frames with HOP other than zero pass with HOP decremented
               and act nowhere, short and long frames are dropped, ID reads 0xD7.
=============  ==========================================================================

The sign-off bench takes at most twelve runs, so the four runs below are
further runs of the same bench, listed as an extra bench in the macro's
sign-off configuration. The sign-off's coverage and mutant checks run them,
its bench check does not, and they do not count at a release. The runs
above start with every variable that no reset or initializer sets at 0, in
the design, its memory models and the bench. The fourth run below starts
with all of them at 1.

=============  ==========================================================================
Run            Purpose and expected outcome
=============  ==========================================================================
window         UPDATE_COUNT 1, ALIGN_DELAY 0, and the observation stream valid with
               CHAIN's tag in every cycle. Block 0 is sent from the cycle after INIT's
               coef_last and block 1 from 270 cycles after it, so both banks are full
               when RUN comes about 600 cycles after INIT's publication. Blocks 2 to
               4 are each sent for exactly 256 cycles from the cycle after the
               coef_last of publications 1 to 3, the earliest x(0) of the
               specification, section 2.7. Then block 5 runs at UPDATE_COUNT 4 with
               block 6 behind it, a STOP in update 2 of block 5 publishes it and
               frees its bank, and block 7 is sent from the cycle after that
               coef_last while stopped. WINDOW_DISCARDS must read 0 after each of
               these windows and at the end, and every set is compared.
skip_flags     Two phases of one block of zero samples at UPDATE_COUNT 1: LAMBDA +0,
               so alpha = +0, and LAMBDA 0xBF7D71 (-0.99) with LAMBDA_INV 0x7F7FFF, so
               alpha = -0.99. Each update is skipped without an overflow in pass 1 or
               alpha, and FLAGS must read ALPHA_SKIP alone (0x02) after each block.
               TURNAROUND_MAX is not read, because a skipped update has no pass 2.
sustain        Ten blocks of 238 updates at the register defaults, pipelined, from a
               closed loop of the model towards a fixed target set (tests/cases
               README, section 3). Every set is compared. The bench also forms the
               residual of each published set over its block's own regressors,
               relative to INIT's set, from the words on the ports. It must stay
               below 0.05 in every block and below 0.01 from the fourth block on.
midwrite       The midwrite case as above, from a power-up state of all ones: the run
               adds ``+verilator+rand+reset+1``, and the sign-off names it
               test=midwrite,verilator+rand+reset+1. The resets must bring the design
               to the same outputs as from zeros, and every set is compared. A
               register whose load were missing would hold 1 here and 0 in the
               other runs (section 6.1).
=============  ==========================================================================

The specification gives no delay from RUN to the first update of a block
that waits in its bank, so the commands run finds it at the ports. With a
one-update block in its bank it writes RUN and, a chosen number of ring
cycles later, STOP. A STOP that acts before the update leaves the bank full
and publishes nothing, and a later one lets the block publish, as the
specification, section 2.6, states. The offset is bisected between one that
must act first, because the basis phase alone takes 4,118 cycles, and one
that the limits of 4,200 cycles for the basis phase and 1,150 for an update
place after the publication. It ends with a STOP one ring cycle ahead of one
that let the update run, which lands in the last cycles before the first
update. After every probe STATUS must read INITIALIZED alone. The two bounds
lie 310 ring cycles apart, so the search takes at most nine probes, and the
case holds nine blocks of one update for them. On the RTL the update starts
between 976 and 977 ring cycles after RUN, and the search takes eight probes
on seven blocks.

4 Reset tests
=============

Each reset is applied alone, in mid-traffic, and an access is made in the
first cycle after it ends (core_reset and ring_reset above). After the second
core reset of core_reset, the register values that the next block needs are
written behind INIT with no CONTROL write, so they reach the core only through
the reload that the specification, section 3.3, requires. The four-state
reset simulation and the scan shift simulation are separate scripts, run on
the netlist. The scan trace holds every scan link of the final netlist to the
chain definition written from the final database, since a shift simulation
alone passes two flops swapped within a chain.

5 Row bench
===========

The row bench (tb/tb_boninite_row.sv) runs both instances abutted, with
CHAIN 0 in u_west and CHAIN 1 in u_east, each on its own closed loop from the
case files row_chain0 and row_chain1. It has seven runs, listed below.

==========  ============================================================================
Run         Purpose and expected outcome
==========  ============================================================================
workload    Both chains adapt on the shared observation stream, each window under its
            own tag; every word of both coefficient streams is compared, and obs_out
            equals obs_in four core cycles earlier.
ring        HOP 0 reaches u_west and HOP 1 u_east, HOP 2 to 15 pass both, frames of
            other lengths act nowhere, every register of both instances is read back.
ring_reset  Three ring resets in mid-frame while both chains adapt: frames are lost,
            no register of either instance changes, and the ring works afterwards.
dense       In test mode, seven blocks on each chain (row_dense0, row_dense1) with large
            first steps through amplifiers far from unity, so that errors in the float
            datapath reach the published Q3.15 words. One block of u_west holds every
            updated order-1 filter sum one unit below a rounding step. The taps of u_west
            are rewritten and applied in the basis phase of that block, and the model
            takes them from the next block on (DR-02). Blocks 5 and 6 of each chain are
            full scale, with the samples up to the last updated one near the rounding
            steps of the magnitude and of a power product, except four whose magnitude
            saturates.
stop        Twelve one-update blocks on u_west (row_stop0), each stopped near the end of
            its basis phase and run again, with STOP swept across that end, so that
            one lands in its last cycle. u_east publishes nothing before its own INIT.
            Then four one-update blocks on u_east (row_stop1), each stopped in the 32
            cycles between the end of its basis phase and the start of its update, so
            that the bank stays full and the block runs again after RUN. The published
            sets are unchanged by the stops. Both cases start with the diagonal of P
            one unit in the last place below P_LIMIT.
core_reset  Both cores are reset (the row shares core_rst_n) while both chains process
            block 1, and from before the reset the ring carries frames at most two idle
            cycles apart. STATUS, FLAGS and BLOCKS then read zero. INIT and RUN are
            written with UPDATE_COUNT at 1, each case's own count is written without a
            CONTROL write, and the ring is left quiet. Only the reload at the first
            quiet frame boundary can bring that count to the cores. Every set of both
            cases, INIT's included, is compared at that count, and FLAGS stays zero
            because the reload carries no command.
limits      Each INIT is followed at once by a RUN, which arrives while INIT is pending
            and must be refused. The instance ends INIT stopped, with CMD_REFUSED set,
            and CLEAR removes the flag. Then one block of one update from INIT on each
            chain (row_limits0, row_limits1) publishes in coef_i and in coef_q of each
            instance an exact tie of each sign and a saturated word of each sign. u_west
            takes ALIGN_DELAY 36, so that its reference and observation words complete
            in the same cycles. u_east then runs a block of four updates under a second
            register list, which brings a rounding carry into the exponent on P's
            diagonal in lane 1 and an exact difference of half a binade into the a
            priori error.
==========  ============================================================================

At the end of every run but ring, TURNAROUND_MAX of each instance must read
27, the turnaround of the specification's schedule. Where a block has more
than one update, UPDATE_CYCLES must read 1,067, the sum of pass 1, the
turnaround, pass 2 and the coefficient step in the specification's cycle
budget (512 + 27 + 512 + 16), which the specification, section 2.5, gives as
the steady-state value.

The limits block of each instance sets LAMBDA_INV to 1.0 and DELTA_INV to
2^14 times LAMBDA, and its samples stay below 64, so only order 1 is nonzero
and every t_i flushes to zero. alpha then equals LAMBDA, and
w_i = 2^14 u_i conj(e) exactly. With u_i = a + jb and e = p + jq in units,
coef_i is (ap + bq) / 2 units and coef_q is (aq - bp) / 2 units, and the
values are chosen so that each instance gets the words below (Testbench case
files, section 5).

========================  ==============================  ==============================
Word                      u_west                          u_east
========================  ==============================  ==============================
Ties (units)              coef_i -31.5, 28.5;             coef_i 32825.5, -62.5;
                          coef_q 25.5, -13.5              coef_q 42.5, -47.5
Beyond the range (value)  coef_i 9.5, -4.5;               coef_i -8.5, 9.5;
                          coef_q 10.5, -9.5               coef_q 11.5, -12.5
========================  ==============================  ==============================

A tie has no bit below its half bit, so a conversion that finds a sticky bit
there rounds a negative tie down. A value from 8 to 16 has exponent 130, and
a saturation test that loses an exponent bit converts it as a small value.
The values beyond the range all have exponent 130 but -4.5, which has 129.

The second block of u_east is sent after publication 1, with x(7) to x(14)
as its only nonzero samples and y zero. Its register list is written and
applied in the block's basis phase and sets LAMBDA to 2^-4, LAMBDA_INV to
2^52, P_LIMIT to the largest finite value and UPDATE_COUNT to 4. P enters
the block as 2^-111 I, so in update 1 every product of two pi values flushes
to zero and P leaves as 2^-59 I. In update 2, lambda_inv P_ii is 2^-7 and
h pi_i conj(pi_i) is less than 2^-65, far below half a unit in the last
place. The exact P'_ii therefore lies just below 2^-7 and rounds up to it through a
carry into the exponent. This happens in nine rows of lane 1 (8 to 10, 12,
13, 20, 21, 28 and 29), whose t_i make up about 7% of alpha in update 3.
P reaches about 2^45 in update 3, which is why P_LIMIT is raised.

In update 4 the a priori error meets the saturated coef_q of word 0 in
publication 1, so d_0 is (0.104248046875, -7.23779296875). x(14) puts u_0 at
(-45, 5580) units. The imaginary part of cmulc(d_0, u_0) then subtracts two
positive products, about 0.01775 and 0.00994, whose difference is exactly
2^-7, half the base of the larger one's binade. The model tests of the row
cases (tests/model/test_row_cases.py) check each of these values.

The full-scale blocks of the dense run aim at the rounding and the
saturation in the basis generator. Samples 3, 10, 17 and 24 of these blocks
are (-32768, 0), (32767, -32768), (-32768, 32767) and (-32768, -32768), whose
power lies above 32767^2 + 32767, so their magnitude saturates at 32767.
Every other sample up to the last updated one has a power I^2 + Q^2 less
than 64 below f^2 + f, where the rounded magnitude moves from f to f + 1,
and a magnitude m for which one power product p_j = q15mul(p_(j-1), m),
j = 2 to 7, lies less than 64 above its rounding step. An error in the last
steps of the root or in the low bits of the product then moves m or p_j by
one, and every higher order of that sample with it. At full scale order 8 is
about as large as order 1, so rows 28 to 31 carry a large share of alpha, and
an error in their conversion to float moves g and every step of the update.

The stop cases set DELTA_INV to 0x42C9FF, whose fraction bits 8 to 0 are set
and bit 9 is clear, and P_LIMIT to 0x42CA00, one unit in the last place
above it. The first update after INIT therefore runs with the case's lambda,
and the later ones, whose diagonal has grown past the limit under
LAMBDA_INV, with lambda = 1 and the P_LIMIT flag set.

The row shares one ring_rst_n, so its bench cannot release u_east alone in
mid-frame. That case is covered for one node by the macro's ring_reset run.

The specification gives no delay from the end of a capture window to the
start of the basis phase or of the update, so the STOPs of the stop run
were placed from the sequencer's internal timing. In an RTL simulation with
an internal probe, which the bench does not carry, the STOPs of u_east land
21, 17, 13 and 9 cycles into the 32 cycles before the update. If that timing
moves, the run still passes but may no longer stop in the last basis cycle
of u_west (a shift of more than about five cycles) or before the update of
u_east (more than about nine).

5.1 Mutant survivors
--------------------

Run 17's row was drawn by the sign-off mutant check with the default seed
and with ``--seed 1``, and with ``--seed 2`` as a probe. Each survivor of
those draws is listed below with the run that now catches it, or with the
reason why no run can. Each catching run was seen to fail on the draw's own
mutated build with the mutant on and to pass with none.

The survivors of the default draw are listed in the table below.

======  =========================================  ==============================================
Number  Mutant                                     Outcome
======  =========================================  ==============================================
2       Reciprocal zero flag of u_east stuck at 0  None. The flag's result is never used, because
                                                   a zero alpha always skips the update.
15      u_west.u_basis.u_mul_p.low_sum[6] stuck    dense. A power product just above its rounding
        at 0                                       step loses 64 when that bit of its partial sum
                                                   is set, and rounds one lower. Blocks 5 and 6 of
                                                   u_west hold such products. Publication 6
                                                   differs in all 32 words and publication 7 in
                                                   30.
22      Lane 0 memory A enable of u_west stuck at  None. The stuck enable repeats A's last
        1 at the SRAM pin                          access, the same case as the macro's lane 1
                                                   memory B enable in section 6.
101     idle_count != 2'd3 in the ring node of     core_reset. The ring node never sees a quiet
        u_east stuck at 0                          frame boundary, so the reload after a core
                                                   reset never comes and the core keeps the count
                                                   of 1.
======  =========================================  ==============================================

The survivors of the ``--seed 1`` draw are listed in the table below.

======  ===========================================  ============================================
Number  Mutant                                       Outcome
======  ===========================================  ============================================
5       u_east: prefill_end inverted in the state's  stop. A STOP that lands in the prefill
        STOP term                                    sends the engine to idle at once, without
                                                     the block's end, and u_east never reports
                                                     stopped.
8       u_west: a trailing-bit condition of the      limits. The coef_q tie of -13.5 units reads
        coef_q conversion inverted                   -14.
12      u_east lane 1 memory B enable stuck at 1 at  None. The case of the macro's lane 1 memory
        the SRAM pin                                 B enable argued in section 6.
16      u_west: bit 5 of a tail fix-to-float result  dense. A fraction bit of the order-8 real
        stuck at 1                                   parts in alpha's last group is forced to 1.
                                                     Publication 6 of u_west differs in all 32
                                                     words and publication 7 in 30.
19      u_east: bit 6 of a square-root trial value   dense. The root's last steps accept a trial
        stuck at 0                                   64 too small, so a sample just below the
                                                     rounding step gets the magnitude f + 1, as
                                                     some updated samples of blocks 5 and 6 of
                                                     u_east do. Publication 6 differs in all 32
                                                     words and publication 7 in 31.
31      u_west: bit 16 of the coef_i conversion's    limits. The coef_i value 9.5 reads 0 instead
        saturation test stuck at 0                   of the saturated word.
96      u_east: the gain unit's last_pipe reset      None, as argued below.
        term stuck at 0
104     u_east: the turnaround count's start term    Every run but ring. TURNAROUND_MAX reads 1
        stuck at 1                                   instead of 27.
105     u_west: init_done stuck at 1                 limits. INITIALIZING ends at once, so the RUN
                                                     is accepted, and STATUS reads INITIALIZED and
                                                     RUNNING with FLAGS zero.
======  ===========================================  ============================================

Survivor 96 lets the gain unit's pipeline of events after the last entry of
xi run on through a core reset. After the reset those events can load the
operand registers of the xi datapath, which the next xi computation loads
again before it uses them, and the step c, which every update writes before
its coefficient step reads it. The sums and products that they start cannot
overflow, so FLAGS stays clear. The summing adders' operand selects are
cleared in the reset, so the sum that these events take as acc is zero and
xi equals e, below 2 in magnitude. g is the last reciprocal of a normal
positive alpha, at most 2^126. This was reasoned from the RTL and not proved
by the sign-off's own proof, which left it undecided. As argued, no output
can show survivors 2, 12, 22 and 96, so the row keeps four survivors that
no run catches.

A third draw (``--seed 2``) was run as a probe on the same RTL. It caught 24
of 30 over all modules, under the bar, and 16 of 20 in control logic. Its
survivors are listed in the table below.

======  ===========================================  ============================================
Number  Mutant                                       Outcome
======  ===========================================  ============================================
9       u_west: bit 1 of a trailing-bit index of     limits. Where bit 11 is the lowest set bit
        the coef_q conversion stuck at 0             of the fraction, the index reads 9 instead
                                                     of 11, so the tie of -13.5 units, whose half
                                                     bit is bit 11, reads -14.
13      u_east: the root's saturation flag stuck at  dense. The four saturating samples of blocks
        0                                            5 and 6 take their unsaturated root, cut to
                                                     15 bits. Publication 6 differs in all 32
                                                     words.
15      u_east: the remainder term of the            None. The sticky bit decides only a quotient
        reciprocal's sticky bit stuck at 1           exactly halfway between two float24 values,
                                                     and 1/a is a dyadic fraction only when a is
                                                     a power of two, which the reciprocal takes
                                                     as exact.
25      u_east: the below-range test of lane 1's     limits. Only a result that rounds up to the
        u_add_re stuck at 1 where rounding carries   next power of two is flushed to zero. In
        into the exponent                            update 2 of u_east's second block, nine
                                                     diagonal entries of lane 1 round up to 2^-7
                                                     that way and become zero. All 32 words of
                                                     publication 2 differ.
30      u_east: bit 17 left out of the zero test of  limits. Only a difference that is exactly the
        the gain unit's u_add1                       power of two below the larger operand's
                                                     binade (1.25 less 0.75, for example) reads as
                                                     zero. In update 4 of u_east's second block,
                                                     entry 0 of the a priori error is such a
                                                     difference, and all 32 words of publication 2
                                                     differ.
31      u_west: bit 9 of lane 1's P_LIMIT order key  stop. At the first update after INIT the
        stuck at 0                                   diagonal, 0x42C9FF, lies one unit below
                                                     P_LIMIT, and a key without bit 9 puts the
                                                     limit below it. The update then runs with
                                                     lambda = 1, and publication 1 differs.
91      u_west: the r sum's issue allowed in the     None. The sum of rows 0 to 15 starts in
        cycle of its start                           cycle 259 of the update and ends 48 cycles
                                                     later, before the sum of rows 16 to 23
                                                     starts in cycle 391, so no sum is active
                                                     when one starts.
94      u_west: the capture's pending observation    limits. At ALIGN_DELAY 36 the observation
        word never set                               words of u_west meet reference words, and
                                                     all four nonzero words of publication 1
                                                     differ.
98      u_west: the basis generator taking its tap   dense. The taps written in the basis phase
        copy in every cycle                          of block 0 reach that block, and
                                                     publication 1 differs in all 32 words.
106     u_east: the e load of the gain unit's w_cap  None. The register then takes e_diff in the
        register inverted                            cycles before, and e_diff holds through the
                                                     update, so e is converted from the same
                                                     value. Each entry of xi loads its own word
                                                     first.
107     u_east: lane 0 writing after even pass-2     None. The extra write puts a half-finished
        entries too                                  word at the address that the odd entry
                                                     writes one cycle later, and the copy being
                                                     written is not read before pass 2 ends.
======  ===========================================  ============================================

The outcomes of survivors 15, 91, 106 and 107, like those of 2, 12, 22 and
96, were reasoned from the RTL and not proved.

The three draws were run again by the sign-off mutant check on the seven
runs, with the same RTL and the same mutants. The table below gives their
figures before the runs and checks of this section, after them, and after
the second limits block of u_east. With that block the bench check ran the
seven runs in 24.0 s together.

====================================  ==========  ==========  ============
Draw                                  Before      After       Second block
====================================  ==========  ==========  ============
Default seed, all modules (bar 26)    27 of 30    28 of 30    28 of 30
Default seed, control logic (bar 14)  20 of 20    20 of 20    20 of 20
Seed 1, all modules (bar 26)          24 of 30    29 of 30    29 of 30
Seed 1, control logic (bar 14)        17 of 20    19 of 20    19 of 20
Seed 2, all modules (bar 26)          24 of 30    27 of 30    29 of 30
Seed 2, control logic (bar 14)        16 of 20    17 of 20    17 of 20
====================================  ==========  ==========  ============

With the second block the draws leave survivors 2 and 22 (default seed), 12
and 96 (seed 1), and 15, 91, 106 and 107 (seed 2). The tables above give the
reason why no run can catch each of them.

6 Mutants
=========

The sign-off mutant draw must catch 26 of 30 mutants over all modules and 14
of 20 in control logic. Before the checks below were added, the draw left six
survivors. Each is listed in the table below with the run that now catches
it, or with the reason why no run can, which holds for two of them. Every new
check was seen to fail on a scratch copy of the RTL that carries its mutant,
and every run passes on the RTL itself.

=====================================  ===========================================================
Survivor                               Caught by
=====================================  ===========================================================
dpd_fir16: the two-times select of     limits. Every tap is 0x6666, whose Booth digits are 2 or -2
one Booth row stuck at 0               in all eight rows, and the weak blocks 1 and 2 keep the
                                       filter out of saturation. A model test checks that losing
                                       any one of the 64 rows changes basis values that the
                                       updates read. On the copy, row 0 of taps 0 and 5, row 1
                                       of tap 5 and row 7 of tap 3 were removed one at a time,
                                       and limits failed each time.
dpd_fadd (lane 0, q_re): bit 20 of     limits. The bit is exponent bit 5 and enters only the zero
the smaller operand stuck at 1         test of the smaller operand, so the mutant acts only when a
                                       flushed operand meets one with E from 1 to 17. In pass 1,
                                       P_ii.im u_i.im is +0, and DELTA_INV = 2^-110 puts P_ii u_i.re
                                       in that range. Sixteen words of publication 1 differ.
dpd_float2q315 (coef_q): trailing-     limits. Publication 1 holds the exact ties -1.5 and -0.5
bit condition inverted                 units of Q3.15 in coef_q and -0.5 in coef_i. A tie has no
                                       bit below its half bit, so the mutant sets the sticky bit
                                       and rounds it down. Two words of publication 1 differ.
dpd_ring_node: the ring reset value    None, because the value never reaches the core. The core
of the command field has bit 2 set     loads the field only when the apply toggle changes while
(STOP)                                 both sides are ready. A CONTROL write and a reload each
                                       write the field in the edge in which they toggle apply,
                                       and the toggle's return to zero in a ring reset comes
                                       after ring ready has fallen. Every run passes on the copy.
                                       core_reset covers the field's other constant, the reload's
                                       clearing. A second core reset is applied while frames pass
                                       one idle cycle apart, which holds the reload back, and INIT
                                       follows at once, so the reload lands while INIT is pending.
                                       With STOP there, FLAGS reads CMD_REFUSED on the copy.
dpd_lane (lane 1): memory B enable     None, because no output can change. Address and write
stuck at 1                             enable move only with a started access, so the stuck
                                       enable repeats B's last access. A repeated read refills
                                       the read register with the word that it already holds. A
                                       repeated write stores the write data register at the last
                                       address written, and that register changes only in pass 2
                                       and in INIT. In pass 2, B is either the memory written or
                                       has been read in pass 1 of the same update, which ends the
                                       held write. After INIT, the first completed update rewrites
                                       all 256 words of B before B is read. Every run passes on
                                       the copy.
dpd_core_cdc: status capture           commands. The held words then follow the status in every
condition inverted                     cycle but the request's, so the snapshot is younger than
                                       the crossings allow. Each CLEAR of a refused command is
                                       followed after one idle cycle by a read of FLAGS, which
                                       must still show CMD_REFUSED. The CLEARs start on ring edges
                                       of each residue modulo 3, so that they meet the status
                                       handshake in different phases. Two of the five fail on the
                                       copy.
=====================================  ===========================================================

The status check rests on the crossings of the specification, section 3.3.
The CLEAR's load follows the apply toggle through two core flip-flops, and
status words captured after it reach the snapshot through two ring
flip-flops, so the snapshot can change three ring cycles after the toggle at
the earliest. Byte 2 of the read takes the register's value in that same
edge. The bound has no spare cycle, so a design that crossed at the minimum
latency everywhere would still pass, but one cycle less would fail. The check
catches the mutant only in the start phase that puts a snapshot copy two ring
cycles after the toggle. The three phases provide one for any handshake that
repeats every three ring cycles, as the present one does.

A second draw of the sign-off mutant check (``--seed 1``) on the same RTL
first caught 24 of 30 over all modules, under the bar, and 17 of 20 in
control logic. Its nine survivors are listed in the table below with the run
that now catches each, or with the reason why no run can. Each new check was
seen to fail in the draw's own mutated build with only its mutant on, and
every run passes with none.

======  =====================================  ===========================================================
Number  Mutant                                 Caught by
======  =====================================  ===========================================================
0       dpd_fir16 line 36: '~first' stuck at   None. The mask then clears a single place that moves with
        1 (u_basis.u_fir.filled)               the first sample, so samples of the previous order stay in
                                               the taps of phi_k(0) to phi_k(14). Those values are written
                                               but never read: the first update reads phi_k(15) to
                                               phi_k(18), whose 16 taps all lie inside the order.
14      Lane 0 memory B enable stuck at 1 at   None. Lane 0 runs the same module as lane 1, and the
        the SRAM pin                           argument for lane 1's memory B enable above holds word for
                                               word.
21      Coefficient store, slot 1 entry 14:    None. The entry loads at the falling edge of the cycle in
        clock gate clocked from an inverted    which coef_index is 14, when slot_word already holds word
        clock                                  14, so it takes the same value half a cycle early. The
                                               slots are read only as w_cap by the a priori error in pass
                                               2, and no update runs during a publication.
27      dpd_fadd line 157: far-path overflow   alpha_ovf, phase 9. The pass-2 sum of row 28 carries out of
        test stuck at 0 (u_lane1.u_add_re)     the significand past 2^128 with no rounding carry, and no
                                               other operation overflows, so FLAGS reads 0 instead of
                                               OVERFLOW at the end of the phase. A sum that passes the
                                               largest value only through its rounding carry, as in phase
                                               10, does not reach this test.
29      dpd_fmul line 144: bit 1 of step       None, and the mutant is equivalent. step is 2 only when a
        stuck at 0 (u_lane1.u_mul_l_im)        significand product of at least 2 rounds up to 4, which
                                               needs at least 4 - 2^-15. The largest product,
                                               (2 - 2^-15)^2, is 4 - 2^-13 + 2^-30.
31      dpd_fadd line 49: bit 4 of trailing    alpha_ovf, phase 3. The bit drops the sticky bit of a
        stuck at 1 (u_gain.u_add0)             smaller operand whose significand ends in six or more
                                               zeros. t_0 then rounds to even instead of up, and words 0
                                               and 4 of publication 7 differ.
94      prefill_end stuck at 0 in the          commands. The engine leaves its prefill on a STOP without
        blk_done term of STOP in the prefill   ending the block, and STATUS reads 0x0F (RUNNING,
                                               CMD_PENDING, BLOCK_ACTIVE) after the STOP 975 ring cycles
                                               after RUN.
98      update_cycles_valid's start term       core_reset. UPDATE_CYCLES reads 1067, the count left from
        stuck at 1                             before the core reset, instead of zero.
102     load_active stuck at 1                 None. The engine then reads the basis banks in every cycle
                                               that the basis generator leaves free, and the registers
                                               that hold the next sample's basis words reload the words
                                               of the sample last loaded, which stay the same until the
                                               next load. During a basis phase the reads are held off,
                                               and whatever those registers take then is replaced in the
                                               prefill before the first regressor shift.
======  =====================================  ===========================================================

The arguments for 0, 14, 21, 29 and 102 are reasoning only. The sign-off's
own proof leaves all five undecided, and they survive the draw.

A third draw (``--seed 2``) was run as a probe after the second table's
checks. It caught 23 of 30 over all modules, under the bar, and 15 of 20 in
control logic. Its twelve survivors are listed in the table below with the
run that now catches each, or with the reason why no run can. Each new check
was seen to fail in the draw's own mutated build, rebuilt with this bench,
with only its mutant on, and every run passes with none.

======  =====================================  ===========================================================
Number  Mutant                                 Caught by
======  =====================================  ===========================================================
5       dpd_fmul line 138: bit 0 of the        None, and the mutant is equivalent. The constant belongs to
        constant of the step-2 exponent        the exponent of step 2, which is selected only for a
        inverted (u_gain.u_mul0_im)            significand product that rounds up to 4, as for survivor 29
                                               of the second table.
8       dpd_frecip line 30: a[21] inverted in  alpha_ovf, phase 5. alpha has exponent field 64, which the
        the zero test of the reciprocal        mutant takes for zero, so g is the largest finite value and
                                               word 0 of publication 11 saturates (0x1FFFF for 0x18000).
11      dpd_capture line 302: xr_bank stuck    None. Bank 1 then also takes a read whenever the basis
        at 1 in bank 1's read select           generator reads bank 0. A capture write to bank 1 in the
                                               same cycle keeps its priority, and a read changes no word.
                                               While the generator reads bank 0, nothing takes bank 1's
                                               read data. The generator reads one bank for its whole
                                               basis phase, and the engine's y loads come only in the
                                               engine phase, which never overlaps a basis phase.
19      dpd_sync_2ff line 13: the ring side's  core_reset. The ring side never sees core ready low, so it
        core ready level stuck at 1            keeps its reload marked as taken and no reload follows the
                                               second core reset. Block 2 is captured at ALIGN_DELAY 37
                                               instead of 100 and discarded, and WINDOW_DISCARDS reads 3.
26      dpd_lane line 436: lane 0's P_LIMIT    alpha_ovf, phase 7. The inverted value also feeds the
        decision inverted where it is read     register, so lane 0's decision alternates in every cycle of
                                               an update. Where it is sampled it reads 0, as the correct
                                               one does, unless lane 0's diagonal passes P_LIMIT, and in
                                               plimit lane 1's diagonal passes it too. In phase 7 only rows
                                               0 to 7 pass it, the second update runs with the case's
                                               lambda instead of 1, and publication 15 differs.
29      dpd_frecip line 31: a[0] left out of   alpha_ovf, phase 5. alpha's fraction is 1, which the mutant
        the power-of-two test                  takes for a power of two, so g = 2^63 and word 0 of
                                               publication 11 reads 0x18002 instead of 0x18000.
32      dpd_fmul line 47: bit 10 of the first  alpha_ovf, phase 6. This multiplier forms t_28 = u_28^2,
        Booth row's magnitude stuck at 0       whose first Booth row holds 2^10 and whose product lies 60
        (u_gain.u_mul1_re)                     units of 2^-30 below its rounding step. t_28 rounds up,
                                               alpha moves by one unit in the last place, and all eight
                                               nonzero words of publication 13 differ.
90      cap_enable stuck at 1                  Every run but commands. A window opens on the reference
                                               samples offered during INIT, the observation noise or
                                               INIT's publication discards it, and WINDOW_DISCARDS reads 1
                                               to 244 after INIT instead of 0.
92      wcap_slot loaded in every cycle        None. The slot number comes from a sequencer register that
                                               changes only in a core reset and in the edge in which
                                               blk_start rises, and the engine loads it at the next edge
                                               either way. The engine reads wcap_slot only in updates,
                                               which follow that load.
95      br_addr loaded in every cycle, not     None. The basis banks take br_addr only with br_en, which is
        only while load_active                 registered in the same edge from load_go or load_active, so
                                               the extra addresses reach no memory and no load.
103     done of the reciprocal inverted        None. g then loads the reciprocal's held result in every
                                               cycle but one and takes the new value one cycle later, in
                                               cycle 32 of the turnaround instead of 31. h is formed from
                                               the held result directly, and the step c, the first use of
                                               g, comes after the a priori error, more than 60 cycles
                                               later.
112     'phase == PHASE_ENGINE' stuck at 1 in  None. blk_done pulses only at a block's coef_last or at a
        block_end                              STOP at the end of the prefill, both in the engine phase,
                                               and block_end ends that phase in the same edge.
======  =====================================  ===========================================================

The arguments for 5, 11, 92, 95, 103 and 112 are reasoning only.

The draws are compared in the table below, all run with the sign-off mutant
check on the same RTL. The columns give the figures before any of the checks
above and after those of each table. The second draw was not run before the
first table's checks, and the third not before the second table's.

=========================================  ==========  ==========  ==========  ==========
Draw                                       Before      After       After       After
                                                       first       second      third
=========================================  ==========  ==========  ==========  ==========
Default seed, all modules (bar 26)         26 of 30    29 of 30    29 of 30    29 of 30
Default seed, control logic (bar 14)       18 of 20    19 of 20    19 of 20    19 of 20
``--seed 1``, all modules (bar 26)         not run     24 of 30    26 of 30    26 of 30
``--seed 1``, control logic (bar 14)       not run     17 of 20    19 of 20    19 of 20
``--seed 2``, all modules (bar 26)         not run     not run     23 of 30    28 of 30
``--seed 2``, control logic (bar 14)       not run     not run     15 of 20    16 of 20
Twelve runs on the RTL                     29.4 s      29.6 s      30.4 s      30.6 s
=========================================  ==========  ==========  ==========  ==========

After the third table's checks the default draw caught 29 of 30 (27 by a
failing run, 2 by a run that hung), with 1 proved equivalent, and 19 of 20 in
control logic. Its two survivors are the two of the first table that no
output can show, and the sign-off's own proof leaves them undecided. The
second draw caught 26 of 30 (24 by a failing run, 2 by a run that hung), with
3 proved equivalent and 1 set aside, and 19 of 20 in control logic. Its
survivors are the five without a run in the second table. The third draw
caught 28 of 30 (26 by a failing run, 2 by a run that hung), with 1 proved
equivalent and 2 set aside, and 16 of 20 in control logic, with 3 proved
equivalent and 1 set aside. Its survivors are the six without a run in the
third table: 5 and 11 over all modules, and 92, 95, 103 and 112 in control
logic. The run time is the sum of the twelve runs' wall times in the
sign-off bench check, and it moves with the load of the machine. After the
third table's checks it read 30.6 s in a bench check run alone, and 39.7 s
in the bench check of a lock, design, bench and coverage run, in which the
workload run alone took 20.4 s instead of 14.1 s.

The figures above were taken before the skip test of the specification,
section 2.4, compared alpha with lambda and restarted P. On the RTL with
that test, phase 4 of alpha_ovf no longer carries a sum past the largest
finite value, and the second draw caught 25 of 30 over all modules (23 by a
failing run, 2 by a run that hung), under the bar, with 3 proved equivalent
and 1 set aside, and 19 of 20 in control logic. Its survivors were 0, 14,
21, 27 and 29 over all modules and 102 in control logic. Phases 8 to 10 of
alpha_ovf were then added, and the draws were run again. The second draw
caught 26 of 30 over all modules (25 by a failing run, 1 by a run that
hung), with 3 proved equivalent and 1 set aside, and 19 of 20 in control
logic, which meets both bars. Its survivors are those of the second table
without a run. The default draw still caught 29 of 30 over all modules (27
by a failing run, 2 by a run that hung), with 1 proved equivalent, and 19 of
20 in control logic, with the same two survivors as before. With four
parallel jobs on a shared machine, the mutant check took 1,043 s for the
second draw and 732 s for the default draw. In the bench check of a
design, bench and coverage run with phases 8 to 10, the twelve runs took
29.6 s together, 2.3 s of it in alpha_ovf.

6.1 Registers that keep their power-up value
--------------------------------------------

A fault that removes the load of a register that no reset sets leaves that
register at its power-up value for good. The runs that start from zeros
show such a fault only where a register stuck at 0 changes an output.

The reciprocal's exact flag (dpd_frecip, the operand register) is one such
register. It is set for an operand whose fraction field is zero, and it
selects a zero fraction for the result. With its load removed and a start
of zeros, it reads 0 for every operand, and no output can show the fault.
For such an operand the division gives the same word: the divisor is
2^15, the remainder starts equal to it, every step takes the largest
digit, the 18 quotient bits are all ones, and rounding up carries out of
the 15-bit fraction, which wraps to zero, while the exponent already holds
254 - E. The argument is reasoning. A simulation of the unit alone beside a
copy without the load, from a flag of 0, over 2,048 operands (each sign and
exponent field with fraction fields 0, 1, 0x4000 and 0x7FFF) gave no
differing result, and gave 1,512 differing results with the copy's flag at
1. That simulation is not part of the repository.

With the flag at 1 from power-up, every reciprocal of another operand loses
its fraction. The run midwrite from all ones (section 3) shows it. On a
scratch copy of the RTL without the load, every run of the bench and the
three further runs above passed, and the sign-off coverage check failed on
this run at publication 1, word 0 (coef_i 0x08569 and coef_q 0x3f375 for
0x08801 and 0x3ed70). By hand, on the same copy's bench build, the runs
converge, midwrite, tagswitch, recapture and core_reset all failed from all
ones and all passed from zeros. On the RTL itself, each of the bench's
twelve runs also passed by hand from all ones and from a random start
(``+verilator+rand+reset+2`` with seed 1); the runs window, skip_flags and
sustain were not run from those starts.

Only midwrite starts from all ones, so a register left at 1 is seen only
where that case uses it. A random power-up state is not a run of the bench.
