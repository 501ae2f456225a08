.. ===========================================================================
.. specification.rst  Boninite-DPD macro specification
.. ===========================================================================

==================================
Boninite-DPD macro specification
==================================

:Revision: 1.2

1 Overview
==========

Boninite-DPD is the band-limited predistortion adapter of one transmit chain.
The chip places eight instances, abutted west to east in one row. Each
instance captures blocks of the chain's reference samples and of the shared
observation receiver's output, builds a band-limited regressor of 8 nonlinear
orders by 4 memory taps, and adapts 32 complex coefficients by exponentially
weighted recursive least squares (RLS). The coefficients leave on the south
edge to the chain's actuator.

The block runs on two clocks. The core clock (850 MHz) carries the datapath,
the observation pass-through and the actuator interface. The ring clock
(200 MHz, asynchronous) carries the 8-bit register ring that software uses to
configure and read every instance.

The table below lists the units.

============================  =============================================================
Unit                          Function
============================  =============================================================
Capture unit                  Two ping-pong banks of 256 reference and 256 observation
                              samples, alignment delay, chain tag filter, lost-sample discard
Basis generator               Magnitude, 8 nonlinear orders, 16-tap symmetric filter,
                              writes the filtered columns into two basis banks
Update engine                 Streams the inverse correlation matrix P through the lanes
                              (LANES = 2), two passes per update
Gain unit                     alpha dot product, the one reciprocal, h, the a priori error
                              and the coefficient step c
Coefficient store             Working set w in float24, two published sets as 18-bit words,
                              the actuator interface
Sequencer                     Commands, block order, status flags and counters
Ring node and registers       Frame decode, hop count, register file, status snapshot
Clock-domain crossings        Configuration load, status handshake, ready levels
============================  =============================================================

2 Function
==========

2.1 Block flow
--------------

A block is 256 consecutive reference samples x(n) and the 256 observation
samples y(n) aligned to them (n = 0 to 255). The capture unit fills one
capture bank while the block in the other bank is processed. Processing a
block has three phases:

1. The basis generator reads the block's reference samples and writes the
   filtered basis columns phi_k(n) for orders k = 1 to 8 into the basis banks.
2. The update engine runs one RLS update per sample n, for n = 18, 19, ...,
   17 + U, where U is the update count (section 2.6). From n = 18 on, the
   filter history and the four memory taps are both full.
3. The coefficient store publishes the working set to the actuator once, when
   the block's last update ends, and the bank is released.

Every completed capture bank carries a mark that names the published set in
force while it was captured (section 2.7). The update engine uses that set as
w_cap for the whole block.

2.2 Number formats
------------------

The formats below are used throughout.

==============  ==========================================================================
Format          Definition
==============  ==========================================================================
Q1.15           16-bit two's complement, value = integer / 2^15, range -1 to 1 - 2^-15
Q3.15           18-bit two's complement, value = integer / 2^15, range -4 to 4 - 2^-15
float24         bit 23 sign, bits 22:15 exponent E (bias 127), bits 14:0 fraction F.
                Value (-1)^s * 2^(E-127) * (1 + F/2^15) for E = 1 to 254. E = 0 is zero.
Complex word    32 bits, bits 15:0 the I (real) part, bits 31:16 the Q (imaginary) part
Complex float   48 bits, bits 23:0 the real part, bits 47:24 the imaginary part
==============  ==========================================================================

The float24 rules are binding for bit-exact agreement with the reference
model.

* Inputs with E = 0 are zero, whatever their sign and fraction (flush to
  zero). An input with E = 255 is taken as a finite value with exponent 255.
* Every operation rounds the exact result to 16 significant bits, round to
  nearest, ties to even, as if the exponent range were unbounded. The range
  is checked after rounding, so a result just below 2^-126 that rounds up to
  it is kept with E = 1.
* A rounded result with exponent above 254 saturates to the largest finite
  magnitude (E = 254, F = 0x7FFF) with the result's sign, and sets the sticky
  flag OVERFLOW.
* A rounded result with exponent below 1, and every exact zero, is +0
  (all 24 bits zero).
* Negation flips the sign bit, except that any input with E = 0 gives +0. It
  is exact and is not an operation in the sense above.
* Conversion from an integer k with scale 2^-15 (Q1.15, a 17-bit difference,
  or Q3.15) is the value k / 2^15 rounded as above. Q1.15 converts exactly.
* Conversion to Q3.15 is floor(v * 2^15 + 1/2), saturated to -2^17 and
  2^17 - 1.

The Q1.15 product q15mul(a, b) is floor((a * b + 2^14) / 2^15) (round half up),
saturated to -2^15 and 2^15 - 1.

2.3 Basis generation
--------------------

For each sample the basis generator forms the magnitude and the unfiltered
orders.

* s(n) = I^2 + Q^2 (32-bit unsigned; 2^31 when I = Q = -32768). r(n) is the integer nearest to
  sqrt(s(n)): with f = floor(sqrt(s)), r = f + 1 if s > f^2 + f, else r = f.
  The magnitude m(n) = min(r(n), 32767).
* p_1 = m, and p_j = q15mul(p_(j-1), m) for j = 2 to 7 (Q1.15 product).
* v_1(n) = x(n), and v_k(n) = (q15mul(I, p_(k-1)), q15mul(Q, p_(k-1))) for
  k = 2 to 8.

The filter has 16 taps h[0] to h[15], with h[t] = h[15 - t]; the registers
TAP0 to TAP7 hold h[0] to h[7] in Q1.15. For each order and each component:

    phi_k(n) = sat16(floor((sum over t = 0..15 of h[t] * v_k(n - t) + 2^14) / 2^15))

where the sum is exact and v_k(n) = 0 for n < 0. Samples from the previous
block are never used. The generator takes its working copy of the taps when
it starts a block.

The basis generator produces one filtered component per cycle, I and Q in
turn through one filter, order by order, and reads each reference sample once
per order. A block takes 4,096 cycles plus the pipeline depth: 4,118 cycles
from basis_start to the end of its last write, under 4,200 in all.

2.4 Arithmetic of one update
----------------------------

The regressor of sample n is u_i = float(phi_k(n - m)) for i = 4(k - 1) + m,
k = 1 to 8, m = 0 to 3. The coefficient index is the same i. The measured
error is e = (float(phi_1.I(n) - y.I(n)), float(phi_1.Q(n) - y.Q(n))), each a
17-bit difference converted with rounding.

Complex operations on float24 pairs are defined as follows, with fmul and fadd
single rounded operations and fsub(a, b) = fadd(a, neg(b)).

==========================  ==================================================================
Operation                   Definition
==========================  ==================================================================
cadd(a, b)                  (fadd(a.re, b.re), fadd(a.im, b.im))
cmul(a, b)                  (fsub(fmul(a.re, b.re), fmul(a.im, b.im)),
                            fadd(fmul(a.re, b.im), fmul(a.im, b.re)))
cmulc(a, b) = conj(a) b     (fadd(fmul(a.re, b.re), fmul(a.im, b.im)),
                            fsub(fmul(a.re, b.im), fmul(a.im, b.re)))
==========================  ==================================================================

One update runs the steps below in this order of rounding. lambda,
lambda_inv and delta_inv are the working copies taken at the start of the
update.

1. **Pass 1.** For each row i, acc = +0 and then, for j = 0 to 31 in order,
   acc = cadd(acc, cmul(P_ij, u_j)). pi_i is the final acc. During the same
   pass the largest real part of the diagonal entries P_ii is found. If it is
   greater than P_LIMIT (an exact comparison of values), this update runs with
   lambda = lambda_inv = 1.0 and sets the sticky flag P_LIMIT.
2. **alpha.** t_i = fadd(fmul(u_i.re, pi_i.re), fmul(u_i.im, pi_i.im)). Then
   r = +0, and r = fadd(r, t_i) for i = 0 to 23 in order. The last eight
   rows are summed as a tree:
   s = fadd(fadd(fadd(t_24, t_25), fadd(t_26, t_27)),
   fadd(fadd(t_28, t_29), fadd(t_30, t_31))), and
   alpha = fadd(fadd(r, lambda), s). lambda enters last because the P_LIMIT
   test decides its value only at the end of pass 1.
3. **Skip test.** If alpha is not positive, is less than lambda (the value
   in use after the P_LIMIT decision, compared exactly), or is of the largest
   finite magnitude, the update is skipped and P restarts. w stays as it is,
   P = delta_inv * I is written into the copy that the next update reads, as
   INIT writes it, and the sticky flag ALPHA_SKIP is set. Only pass 1 and
   alpha have run, and only their overflows and the P_LIMIT decision are
   flagged. A skipped update still counts towards U.

   In exact arithmetic alpha = lambda + u^H P u is at least lambda, because
   P is positive definite. The eight orders formed from one reference are
   strongly correlated, so the regressor's correlation matrix is conditioned
   far beyond the 16 significant bits of P. Once the initial regularization
   has faded, rounding can make P indefinite, and an alpha below lambda is the
   first sign of it. Without the restart such an update runs with a wrong gain
   and drives w away, and later updates fail the test ever more often.
4. **Gain.** g = frecip(alpha), the correctly rounded reciprocal, and
   h = fmul(g, lambda_inv).
5. **Pass 2.** For every entry, q = cmulc(pi_j, pi_i) (that is,
   pi_i conj(pi_j)), and
   P'_ij = (fsub(fmul(lambda_inv, P_ij.re), fmul(h, q.re)),
   fsub(fmul(lambda_inv, P_ij.im), fmul(h, q.im))).
6. **A priori error**, beside pass 2. The published set w_cap of the block
   gives wc_i = (float(coef_i), neg(float(coef_q))). d_i = (fsub(w_i.re,
   wc_i.re), fsub(w_i.im, wc_i.im)), with w as left by the previous update.
   acc = +0 and acc = cadd(acc, cmulc(d_i, u_i)) for i = 0 to 31 in order.
   xi = (fsub(e.re, acc.re), fsub(e.im, acc.im)).
7. **Step.** c = (fmul(g, xi.re), fmul(g, neg(xi.im))), that is g conj(xi).
8. **Coefficients.** w_i = cadd(w_i, cmul(pi_i, c)) for every i.
9. The roles of the two matrix copies swap.

The actuator forms the sum of coefficient times basis value with no conjugate,
so the store publishes conj(w): coef_i = q315(w_i.re) and
coef_q = q315(neg(w_i.im)), in index order.

INIT writes P = delta_inv * I into the active copy (P_ii = (DELTA_INV, +0),
all other entries +0), sets w_0 = (1.0, +0) and every other w_i to +0, and
publishes that set (section 2.7).

2.5 Update engine and schedule
------------------------------

The update engine has LANES = 2 lanes. A lane is one complex float multiply-add
per cycle: 8 float multipliers and 4 float adders, of which pass 1 uses 4 and
4 and pass 2 uses all. fmul and fadd each take two pipeline stages. The
reciprocal takes at most 8 cycles.

The lane count is fixed at 2 for release 1.0, and the top level stops
elaboration for any other value. A lane synthesizes to about 19,700 cells
(17,662 logic cells, 1,762 flip-flops and 310 buffers in lane 0, run 20)
against the 9,500 first estimated, and the other units came out at about
twice their first estimates too. One lane (LANES = 1) would leave about
83,000 to 95,000 cells, still far from the first estimate of 50,000 for the
whole macro, while it doubles the time between update starts to about 2,100
cycles, beyond the 1,150 cycles that the table below allows for two lanes.
Three lanes are further from that estimate than two. The planned size is
therefore the synthesized one, given in section 5.1; the figures behind the
choice are in the lane record ("Lane count after trial synthesis", sections
1 and 2).

Each matrix entry is a complex float (48 bits). A matrix word of 128 bits holds
two entries in bits 47:0 and 95:48, and bits 127:96 are written as zero. Copy
A is the SRAM pair A0 and A1 and copy B the pair B0 and B1. Lane 0 uses only
A0 and B0 and lane 1 only A1 and B1, so each lane's data stays between two
facing memories.

The rows are streamed in three groups: rows 0 to 15, rows 16 to 23 and rows 24
to 31. In a group, lane 0 takes the lower half of the rows and lane 1 the upper
half. The stream visits the columns j = 0 to 31 in order, and for each column
every row of the group in turn, so each lane revisits a row after 8 cycles in
the first group and after 4 in the others. That is longer than the
accumulation adder's two stages, and no float accumulator closes a loop in one
cycle. Pass 2 uses the same order, reading one copy and writing the other.

The last group is the smallest that the adder latency allows, so only its
eight t_i values are left for the turnaround. The cycle budget of one update
is given below. The turnaround is counted from the cycle of the last pass-1
read to the cycle of the first pass-2 read.

========================================  ===================
Phase                                     Cycles
========================================  ===================
Pass 1 (1,024 entries, 2 per cycle)       512
Turnaround                                at most 32
Pass 2                                    512
Coefficient step (32 entries, 2 per       16
cycle), in the lanes after pass 2
Total, cycles between update starts       at most 1,150
========================================  ===================

The last pass-2 writes drain during the coefficient step, and the next pass 1
follows it after two idle cycles. The regressor and the error of the next
sample are loaded at the start of each update, during pass 1, so no update
waits for the basis memory. A skipped update takes 792 cycles, 536 up to the
skip decision and then 256 in which each lane writes delta_inv * I into its
memory of the copy that the next update reads.

The pipeline depths are these. A matrix word reaches the lane's operand
registers three and four cycles after its read (request register, memory,
read register). Pass 1 has pi ready six cycles after its operands, and a
row's running sum circulates through the two-stage adder, a delay line and a
register in 8 cycles (group 0) or 4 (groups 1 and 2). Pass 2 and the
coefficient step have their result eight cycles after the operands. The
coefficient step uses the pass-2 datapath with P replaced by w_i, lambda_inv
by 1.0, h by -1.0 and pi_j by conj(c), substitutions that are exact.

The turnaround runs as in the table below, with cycle 0 the last pass-1
read. It measures 27 cycles in every update, so consecutive update starts of
a block lie 1,067 cycles apart (512 + 27 + 512 + 16), the value that
UPDATE_CYCLES then holds.

======  ==================================================================
Cycle   Event
======  ==================================================================
0       Last pass-1 read (word 255 of each lane's memory)
3, 4    Entries 510 and 511 at the operands; P_31,31 tested at 4
5       P_LIMIT decision known
7-10    pi of rows 24 to 27 and 28 to 31 ready; lambda selected at 7
8       fadd(r, lambda) starts
12-15   t_24 to t_31 ready
13, 15  First tree level starts
17      Second tree level starts
19      s starts
21      alpha starts
23      alpha ready, reciprocal starts
24      Skip decision known
27      First pass-2 read
30      First pass-2 entry at the operands
31      g ready, h starts
33      h ready
34      h at the lanes as the first pi_i conj(pi_j) leaves its adders
======  ==================================================================

The turnaround of each update and the cycles between the last two update
starts are kept in status registers (interface document, section 3).

2.6 Commands and working copies
-------------------------------

The sequencer is in one of the states UNINIT, IDLE (initialized and stopped),
RUNNING and INITIALIZING. Commands come from the CONTROL register
(interface document, section 3). A command is pending from the load that
brings it until it has acted. INIT stays pending through the cycle of its
coef_last. A STOP that ends a block with a publication, including one that
arrives after the block's last update has ended, stays pending through the
cycle after that block's coef_last, and the next full bank then waits for RUN.

===========  =====================================  ==========================================
Command      Accepted when                          Action
===========  =====================================  ==========================================
INIT         UNINIT or IDLE                         Writes P and w, publishes w, discards every
                                                    capture bank and open window, and blocks
                                                    capture until coef_last of that publication.
                                                    Then IDLE.
RUN          IDLE (RUNNING: accepted, no effect)    RUNNING. Blocks are processed as banks fill.
STOP         RUNNING (IDLE or UNINIT: accepted,     Acts at the end of the current update, or at
             no effect)                             once when no update is running. If an update
                                                    of the block has run, w is published and the
                                                    bank released. Otherwise the bank stays full
                                                    and is processed after the next RUN. Then
                                                    IDLE.
===========  =====================================  ==========================================

INIT while RUNNING, RUN while UNINIT, a CONTROL value with more than one of
INIT, RUN and STOP set, and any command that arrives while another is pending
are refused: the command has no effect and the sticky flag CMD_REFUSED is
set. The write's register values are loaded as for any CONTROL write, and the
pending command stays pending. CLEAR is not a command in this sense. It clears
the sticky flags, WINDOW_DISCARDS and TURNAROUND_MAX in the cycle of the load,
and may be combined with a command.

Each unit takes a working copy of the shadow registers at its own boundary.

==============================  ==============================================
Registers                       Taken by, when
==============================  ==============================================
CHAIN, ALIGN_DELAY              Capture unit, when a window opens
TAP0 to TAP7                    Basis generator, when it starts a block
LAMBDA, LAMBDA_INV, P_LIMIT     Update engine, at the start of each update
UPDATE_COUNT                    Update engine, at the start of each update
DELTA_INV                       Update engine, when INIT starts and at the
                                start of each update
==============================  ==============================================

UPDATE_COUNT values from 1 to 238 are taken as they are, and 0 and 239 to 255
are taken as 238. The block ends after its k-th update when k is at least the
count taken at the start of that update.

2.7 Capture and publication
---------------------------

The capture unit fills the banks in turn, bank 0 first after a core reset or
INIT, and the sequencer processes them in the same order. Once RUNNING, the
basis generator starts a block (basis_start) three cycles after the cycle of
RUN's load, four cycles after the cycle of the y(255) that fills its bank, or
four cycles after the previous block's coef_last, whichever is last.

The capture unit arms a window on the next bank when that bank is free, the
block is initialized (after INIT's coef_last) and no publication is in
progress. It takes its working copy of CHAIN and ALIGN_DELAY from the values
in force in the cycle after x(0), so a value applied while the unit waits for
ref_valid is used.

* The window opens in the first cycle in which ref_valid is high at the port
  while the unit is armed and coef_valid is low. That sample is x(0). x(1) to
  x(255) follow in the next 255 cycles. The earliest x(0) after a publication
  is in the cycle after coef_last.
* y(k) is the observation sample at the port in cycle t0 + ALIGN_DELAY + k,
  where t0 is the cycle of x(0).
* A cycle inside the reference part with ref_valid low, or inside the
  observation part with obs_in_valid low or obs_in_tag different from CHAIN,
  is a lost sample.
* A window is open from t0 to the cycle of y(255), both included. A window
  that is open in any cycle of a publication (coef_valid high) is discarded.
* A discarded window increments WINDOW_DISCARDS (saturating at 255), and the
  capture unit rearms on the same bank. After a window completes or is
  discarded, the next window can open in the next cycle.

A capture bank word holds two samples: address a from 0 to 127 holds x(2a) in
bits 31:0 and x(2a + 1) in bits 63:32, and address 128 + a holds y(2a) and
y(2a + 1) the same way.

The coefficient store keeps the working set w and two published slots, each
32 complex Q3.15 words. A pointer names the slot in force. A publication
writes conj(w) into the other slot, each word one cycle after it leaves on
the port, and moves the pointer to it in the cycle of coef_last. Every
completed bank carries the pointer's value at the time its window opened as
its mark, and the update engine takes the slot that the mark
names as w_cap. A window cannot span a publication, and a completed bank is
processed before a second publication, so the slot still holds the set under
which the block was captured. INIT writes its set into both slots.

A publication drives coef_valid high for 32 consecutive cycles, with
coef_index 0 to 31 and coef_last high with index 31. coef_valid rises 14
cycles after the last cycle of a block's last update, and 261 cycles after the
cycle of INIT's load.

2.8 Basis and matrix memory layout
----------------------------------

Basis bank 0 holds orders 1 to 4 and bank 1 orders 5 to 8. Order k of a bank
occupies 64 words from address 64 * ((k - 1) mod 4). The word at offset a holds
phi_k(4a + b) in bits 32b + 31 to 32b, for b = 0 to 3.

The matrix copies hold P in stream order (section 2.5). Only the update engine
reads them, so their word order is internal to it.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are shown in the table below for each mode.

===========  =====================  ==========  =====================  ===========================
Clock        func                   shift       capture                Notes
===========  =====================  ==========  =====================  ===========================
core_clk     1.17647 ns (850 MHz)   10 ns       1.17647 ns             uncertainty: setup 35 ps,
                                                                       hold 10 ps
ring_clk     5.0 ns (200 MHz)       10 ns       5.0 ns                 asynchronous to core_clk
===========  =====================  ==========  =====================  ===========================

In shift, scan_en is a timed input and test_mode is 1. In capture, scan_en is
0 and test_mode is 1, which bypasses the reset synchronizers. In func both are
0. Clock gates are the kit's integrated clock gate behind a wrapper, with
their test enable on scan_en.

3.2 Resets
----------

Each domain has its own active-low reset pin, synchronized inside by two
flip-flops. Every flip-flop takes a synchronous reset or none. A reset pin
must be held low for at least four cycles of its clock. At power-up both pins
must be low together for at least four ring_clk cycles (20 ns), with both
clocks running, so that each side is in reset before the other leaves it.
Otherwise the side that leaves reset first reads the other side's ready level
and toggles before they are defined. If the pin is sampled
high at a rising edge k, the logic's first edge out of reset is edge k + 2.
In test_mode the pins act directly.

A core reset alone:

* returns the capture unit, basis generator, update engine and sequencer to
  their idle states, marks P uninitialized (state UNINIT), discards both
  capture banks and any pending command, and clears the flags and counters
  that live in the core (FLAGS, WINDOW_DISCARDS, BLOCKS, TURNAROUND_MAX,
  UPDATE_CYCLES);
* holds coef_valid, coef_last and obs_out_valid low;
* keeps the ring running, and after the reset requests a reload of the shadow
  registers, which carries no command (section 3.3).

The command of a CONTROL write whose apply toggle comes in a core reset or
before the core's first edge out of reset is lost, and CMD_REFUSED is not set.
The write's register values arrive with the reload. Software therefore writes
CONTROL only in frames that start after core_rst_n has risen.

A ring reset alone:

* returns every register to its default and the status snapshot to zero;
* drives an idle ring (ring_out_frame low, ring_out_data zero);
* leaves the core running on its shadow copy. The shadow registers are not
  reloaded.

After its reset the ring node keeps ring_out idle and ignores ring_in until it
has seen ring_in_frame low in one cycle. It counts that cycle even when it is
the last cycle of the reset, so a frame whose first byte is in the first cycle
after the reset is accepted if ring_in_frame was low in the cycle before.

No port accepts a transfer while the logic behind it is in reset. ref_* and
obs_in_* samples are ignored in a core reset, and ring_in in a ring reset.

3.3 Clock-domain crossings
--------------------------

The crossings are listed in the table below.

====================  ===========  ==========================================================
Signal                Direction    Scheme
====================  ===========  ==========================================================
apply toggle          ring->core   Two-flop synchronizer. A change loads every shadow
                                   register and the command in one cycle from the ring-side
                                   registers, which are stable by then (qualified crossing).
status request        core->ring   Toggle, two-flop synchronizer. The core holds its status
                                   words until the acknowledge.
status acknowledge    ring->core   Toggle, two-flop synchronizer. The ring side has copied
                                   the status words into its snapshot.
ring ready            ring->core   Level, two-flop synchronizer.
core ready            core->ring   Level, two-flop synchronizer.
====================  ===========  ==========================================================

A side is ready from the fourth cycle after its own reset ends. Its ready
level is low in reset and for the three cycles after. While its own ready is
low, or the other side's ready (synchronized) is low, the receiving side of
every toggle crossing copies its synchronizer output into its reference
without acting. A reset of one domain therefore never replays a toggle on the
other side.

The status handshake runs continuously: the core captures its status words,
toggles the request, and captures again after the acknowledge. The core sends
a request only while ring ready is high. When ring ready rises, the core
abandons any outstanding request and sends a new one, so a ring reset in mid
handshake does not stop status updates.

After a core reset the core sets RELOAD in its status words. When the ring
side copies a snapshot with RELOAD set, it clears the command field in the
cycle in which it toggles apply, at a frame boundary: ring_in_frame has been
low for the four cycles up to the toggle. The ring side issues one reload for
each core reset. Frames last three cycles, and the load is done within four
core cycles of the toggle, so no load samples a register that a frame is
writing. The cycle of the load is the first in which the shadow registers hold
the new values, and the sequencer takes the command in that cycle. The core
clears RELOAD after any load. A reload waits while frames follow each other
with gaps shorter than four cycles, so software must leave such a gap after a
core reset before it relies on the reloaded registers.

A CONTROL write sets the ring-side command field from the written value and
toggles apply in the cycle after the frame's last byte. Software must leave at
least three ring cycles between frames that write CONTROL, which a three-byte
frame and a one-cycle gap always give.

4 Interfaces
============

The ports, their timing, the ring frames, the registers and the ordering
rules where requests meet are given in the Boninite-DPD interface document.

5 Floorplan and clocking
========================

5.1 Floorplan
-------------

The outline, the SRAM columns, the regions between them, the pins and the
power grid are derived in the Boninite-DPD floorplan document. In short, the
die is twice as wide as tall and holds the synthesized cells and the eight
SRAMs at 53% starting utilization. Every SRAM is upright, in seven columns
flush with the north edge, each lane between the two matrix banks that it
uses, and a logic band along the south edge holds the port registers and the
coefficient store. West and east pins share one band, each west pin exactly
opposite its east partner.

The RTL is frozen at commit dfa1834, and the outline with it. The outline is
given below.

==============================  ====================
Quantity                        Value
==============================  ====================
Die width                       300.672 um
Die height                      150.336 um
Die area                        45,201.8 um2
Core (1.08 um margin)           298.512 x 147.960 um
Synthesized cell area           13,571.9 um2
SRAM area, eight macros         9,831 um2
Starting utilization            53.0%
Planned size, synthesized       100,493 logic cells and
                                15,742 flip-flops (run 20)
Placed cells after the ECO      124,679 (run 20, sign-off)
==============================  ====================

The planned size replaces the first estimate of about 50,000 cells, which
the units exceeded by about a factor of two (section 2.5). The outline was
derived from the synthesized area, so it stands as given.

A later RTL change needs a reason from a report, a review or a failing test,
and keeps this outline unless its cell area moves the utilization at the
floorplan by more than one point.

5.2 Clocking
------------

core_clk enters at the middle of the north edge, over the gap between matrix
banks B0 and A1, and its tree is built from the middle of the register cloud
on M5 and above. It must reach every register and SRAM clock pin within
350 ps at SS, counted from the clock pin. The SRAM clock pins are taken off
the macro tree and hung on the register tree far enough ahead of their input
registers that the SRAMs' 50 ps hold is met at FF as well as at SS, which the
write paths' setup slack allows. ring_clk feeds a small tree in the ring
logic. Flip-flops are LVT and the clock buffers SLVT. SLVT is otherwise used
only where timing repair needs it, at most 32% of the cells.

Each SRAM's clock pin is driven by a BUFx12 beside the pin, hung on a net
of the ungated tree within 250 um. Of the nets tried, the one kept is the
latest whose timed hold on the SRAM's inputs and read data reaches 10 ps at
both corners. The tree is built of BUFx12f to BUFx24 in clusters of at most 40
sinks within 60 um, with clock wires on M5. The seven core-clock lockup
latches stand beside their scan_out pins on a BUFx6f of their own. The clock
figures of the current build at SS are given in the run records.

Synthesis gives core_clk 163 clock gates, one for each enable, of up to 249
flops. Before the tree is built, each gate whose flops spread over more than
a cluster is copied once for each group of at most 40 of them within 60 um,
with the same clock, enable and test enable, and placed at the group's
centre. Every gated branch is then one gate and one leaf level deep, and the
tree builder needs no delay buffers to bring the ungated registers level with
a whole tree below one gate. The clock gates' enable paths gain as much, since
a gate's clock pin now arrives close to its registers' clock. After the tree
is built, every leaf of 12 sinks or more whose sinks' box has a
half-perimeter over 45 um is split at the median of its longer side until
each part fits; each part gets a copy of the leaf buffer at its sinks'
centre, on the same branch net. Then a last-level branch buffer that stands
more than 30 um from the centre of its leaf buffers and clock gates is moved
there. Last, every tree buffer that drives only sinks is sized to them:
at most 16 sinks on a BUFx12f, at most 24 on a BUFx16f, more on the
BUFx24 that the builder puts at every leaf. Most leaves below a clock gate
hold about ten sinks; the clock pin slew at TT stays within its 60 ps.

The scan chains are stitched by placement for global placement and stitched
again once the trees stand, before any hold repair. Each clock's flops are
taken leaf by leaf in depth-first tree order, the latest branch first, so that
consecutive leaves share their lowest common buffer and a link runs from a
later clock arrival to an earlier one where it can. Within a leaf the chain
enters at the earliest clock pin, leaves at the latest and follows placement
between them. The sequence is cut into the clock's chains by length (2,197
flops for each core_clk chain, 363 for ring_clk), and a synchronizer's first
stage never ends a chain. Hold repair uses the kit's hold buffers
(HB1xp67 to HB4xp67), which give more delay per area than BUFx2.

