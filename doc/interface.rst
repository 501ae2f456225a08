.. ===========================================================================
.. interface.rst  Boninite-DPD ports, registers and ordering rules
.. ===========================================================================

==============================
Boninite-DPD interface
==============================

:Revision: 1.2

This document gives what is seen at the ports and in the registers of one
Boninite-DPD instance, fully enough to verify from. The function behind it is
in the Boninite-DPD macro specification.


1 Ports
=======

The ports are listed in the table below. The port names and edges are fixed,
and every west pin sits exactly opposite its east partner.

=========  ==========================================================  =====  =============================
Edge       Ports                                                       Dir.   Clock and budget
=========  ==========================================================  =====  =============================
West       obs_in_i[15:0], obs_in_q[15:0], obs_in_valid,               in     core_clk, 35%
           obs_in_tag[2:0]
West       ring_in_data[7:0], ring_in_frame                            in     ring_clk, 40%
West       scan_in[7:0]                                                in     shift only
East       obs_out_i[15:0], obs_out_q[15:0], obs_out_valid,            out    core_clk, 35%
           obs_out_tag[2:0]
East       ring_out_data[7:0], ring_out_frame                          out    ring_clk, 40%
East       scan_out[7:0]                                               out    shift only
South      ref_i[15:0], ref_q[15:0], ref_valid                         in     core_clk, 65%
South      coef_valid, coef_last, coef_index[4:0], coef_i[17:0],       out    core_clk, 65%
           coef_q[17:0]
North      core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en,        in
           test_mode
=========  ==========================================================  =====  =============================

2 Streams and the ring
======================

The observation stream passes through two core_clk registers, one at each
edge: obs_out_* in cycle t + 2 equals obs_in_* in cycle t. obs_out_valid is
low in a core reset. The capture unit takes its samples from the west register.

The ring passes through two ring_clk registers, one at each edge. A frame is
three bytes with ring_in_frame high, followed by at least one cycle with it
low.

======  ==================================================================
Byte    Contents
======  ==================================================================
0       Header: bit 7 R (1 read, 0 write), bits 6:4 zero, bits 3:0 HOP
1       Register address
2       Data: the write value, or for a read the byte that the addressed
        node replaces with the register's value
======  ==================================================================

Each node forwards the header with HOP decremented modulo 16, and is
addressed when the HOP it receives is zero. An addressed node replaces byte 2
of a read as it passes. It performs a write when the frame ends after exactly
three bytes, in the cycle in which it sees ring_in_frame low. A frame of any
other length is forwarded unchanged apart from the header, and no node acts
on it. Byte 2 of an addressed read leaves the node before the frame's length
is known, so it is replaced in a longer frame too. A read of an unmapped address returns zero, and a write to it or to a
read-only register is ignored.

3 Registers
===========

The registers are listed in the table below. Multi-byte fields are little
endian. Bits outside a register's fields, CONTROL bits 7:4 included, are
ignored on write and read zero.

=========  ===============  =====  ==========  ==============================================
Address    Name             Type   Default     Contents
=========  ===============  =====  ==========  ==============================================
0x00       CONTROL          W      0x00        bit 0 INIT, bit 1 RUN, bit 2 STOP, bit 3 CLEAR.
                                               Reads 0. A write toggles apply.
0x01       CHAIN            RW     0x00        bits 2:0, the tag of this chain
0x02-0x03  ALIGN_DELAY      RW     0x0000      bits 9:0, cycles from x(0) to y(0)
0x04       UPDATE_COUNT     RW     238         updates per block
0x08-0x0A  LAMBDA           RW     0x3F7D71    float24, 0.99
0x0C-0x0E  LAMBDA_INV       RW     0x3F814B    float24, 1/0.99
0x10-0x12  DELTA_INV        RW     0x42C800    float24, 100.0
0x14-0x16  P_LIMIT          RW     0x538000    float24, 2^40
0x20-0x2F  TAP0 to TAP7     RW     see note    Q1.15, TAPt at 0x20 + 2t
0x40       STATUS           R                  bit 0 INITIALIZED, bit 1 RUNNING,
                                               bit 2 CMD_PENDING, bit 3 BLOCK_ACTIVE
0x41       FLAGS            R                  sticky: bit 0 OVERFLOW, bit 1 ALPHA_SKIP,
                                               bit 2 CMD_REFUSED, bit 3 P_LIMIT
0x42       WINDOW_DISCARDS  R                  discarded windows, saturating
0x43       BLOCKS           R                  publications, INIT's included, modulo 256
0x44       TURNAROUND_MAX   R                  largest turnaround since CLEAR, in cycles.
                                               A skipped update has no turnaround and
                                               leaves it unchanged.
0x45-0x46  UPDATE_CYCLES    R                  cycles between the last two update starts
                                               within one block
0x7F       ID               R      0xD7        identification
=========  ===============  =====  ==========  ==============================================

Adaptation is specified to track its target with LAMBDA from 0.97 to 1.0,
LAMBDA_INV the float24 reciprocal of LAMBDA, and DELTA_INV from 1.0 to 10,000
(specification, section 2.4). TAP7 defaults to 0x4000 (0.5) and TAP0 to TAP6
to zero. The configuration
registers are written in the ring domain and reach the core only at the next
apply. The status registers are the ring-side snapshot, refreshed about every
four ring cycles. A byte read from them is at most eight ring cycles older
than the edge at which it leaves on ring_out_data. They are zero after a ring
reset until the next snapshot, which is taken five ring cycles after the ring
logic's first edge out of reset while the core is ready.

4 Actuator interface
====================

coef_valid is high for the 32 cycles of a publication. coef_index counts 0 to
31, coef_i and coef_q carry the word for that index, and coef_last is high
with index 31. There is no back-pressure. The actuator takes a set into force
after coef_last.

5 Port timing
=============

Every port is registered at its edge, with no logic between the pin and the
flip-flop. The budgets below count from the mean clock arrival at the block's
registers, because the chip balances its tree to that arrival.

===========================  ============  ==============  ===============
Ports                        Clock         Max delay       Min delay
===========================  ============  ==============  ===============
obs_in_*                     core_clk      35% of period   0
obs_out_*                    core_clk      35% of period   -30 ps
ring_in_*                    ring_clk      40% of period   0
ring_out_*                   ring_clk      40% of period   -30 ps
ref_*, coef_*                core_clk      65% of period   0
scan_in, scan_out            shift clock   35% of 10 ns    0
===========================  ============  ==============  ===============

The -30 ps minimum output delay on the east ports leaves 30 ps of the
abutted hold margin for the skew between two instances' trees.

Each mode has its own timing views, written from that mode's constraints at
SS, TT and FF. The func views hold scan_en and test_mode at 0. The capture
views hold scan_en at 0 and test_mode at 1, so they carry the arcs from
core_rst_n and ring_rst_n straight to every register and to the clock gates'
enables. The shift views time scan_en as an input of both clocks, so they
carry its arcs to the scan flops and the clock gates. Each view's port timing
is checked against the block's own in its mode (``make check-views``).

A level that reads the macro through its timing views sees none of its
registers. Beside each view, the view flow writes the early and late clock
arrival at the register nearest the mean (``boninite_dpd_CORNER.arrival``,
``boninite_dpd_MODE_CORNER.arrival`` for shift and capture). The
two-instance row counts its port budgets from virtual clocks
(core_clk_at_registers, ring_clk_at_registers) whose latency is that
arrival, midway between early and late, plus the row's own arrival at the
instances' clock pins. The row's sign-off reads the views of the mode that
it times: the func views at SS, TT and FF, and the shift and capture views at
SS and FF. Flat timing of the row sees the registers and counts from their
mean arrival directly.

core_rst_n and ring_rst_n have the edge budget of 35% in every mode. In func
mode they reach only the first stage of their synchronizer. The wiring from
the pin to that stage is bounded by one period of the pin's clock, counted
from the end of the input delay, so neither the budget nor the register
arrival that it counts from is taken from that period. Its hold check keeps
the budget's minimum of 0. In capture mode test_mode bypasses the
synchronizers, and core_rst_n reaches every core register's reset and the
clock gates' enables within the cycle. In the row the pin passes the row's
root and branch buffers first and arrives with a slower edge: the flat timing
of run 13's row read 152 ps more on that path than the macro alone. The
macro's implementation flow therefore times core_rst_n against 35% of the
period plus 170 ps, and leaves that share to the level above; sign-off times
the macro against the 35%.

scan_out carries chain data in shift mode only. In func and capture mode
scan_en is 0, so a neighbour's scan_in reaches only deselected scan inputs,
and the setup of scan_out is not checked in those modes. Its hold is.

6 Ordering where requests meet
==============================

The table below gives the outcome wherever two requests can meet on one
register, memory or port, or states that the order is free.

================================================  ==================================================
Case                                              Outcome
================================================  ==================================================
A frame writes a register while an apply loads    The load happens within four core cycles of the
the shadow copy                                   apply toggle, before any later frame can write.
                                                  Every write that ended before the toggle is
                                                  loaded, and none that ends after it.
A CONTROL write while a command is pending        The new command is refused, CMD_REFUSED is set and
                                                  the pending command acts as if alone. Register
                                                  values of the write are still loaded.
A CONTROL write while the reload after a core     The write's command is loaded once. The reload
reset waits                                       clears the command field in the cycle of its own
                                                  toggle, so it carries no command.
STOP while the last update of a block runs        The block ends once and is published once.
INIT while RUNNING, or during INITIALIZING        Refused, CMD_REFUSED set. Register values of the
                                                  write are still loaded.
CLEAR together with a command                     Both act: CLEAR at the load, the command as above.
                                                  A flag raised, a window discarded or a turnaround
                                                  measured in the cycle of the load, CMD_REFUSED of
                                                  a refused command included, is kept.
A capture window and a publication                The window is discarded and WINDOW_DISCARDS counts.
An apply that changes CHAIN or ALIGN_DELAY as a   The window takes the values in force in the cycle
window opens                                      after its x(0), so it uses a load in the cycle of
                                                  x(0) or the next and not a later one.
INIT while a window is open or a bank is full     Both are discarded without counting; no window opens
                                                  before INIT's coef_last.
A core reset during a publication                 coef_valid falls when the reset takes effect. The
                                                  actuator must drop a set that ends without
                                                  coef_last.
A ring reset during a frame                       The frame is lost. Downstream nodes see a frame that
                                                  is not three bytes long and drop it.
A read of a multi-byte status field               Each byte comes from the snapshot at the time it
                                                  passes, so the bytes of UPDATE_CYCLES can come from
                                                  two snapshots. Read twice and compare.
A frame to another instance (HOP not zero)        Forwarded with HOP decremented. No register of this
                                                  instance changes.
Reads of the capture banks by the basis           Never in one cycle on one bank: the basis generator
generator and the update engine                   reads a bank only before the engine's first update
                                                  of that block.
================================================  ==================================================

7 Programming sequence
======================

After both resets software writes the configuration registers, then CONTROL
with INIT. INIT publishes the initial set (32 words with coef_last). RUN then
starts adaptation, and each processed block ends with one publication. New
values of LAMBDA, LAMBDA_INV, P_LIMIT, UPDATE_COUNT, the taps, CHAIN and
ALIGN_DELAY reach the core with the next CONTROL write, and each unit takes
them at its own boundary (specification, section 2.6). STOP ends adaptation
after the current update. A second INIT while stopped restarts from P =
delta_inv I.

8 Integration notes
===================

The points below concern the chip team.

* At power-up both reset pins must be low together for at least four ring_clk
  cycles with both clocks running (specification, section 3.2). After that,
  each domain can be reset alone.
* After a core reset, the shadow registers are reloaded at the first quiet
  frame boundary of the ring (four idle ring cycles). Software should leave
  such a gap before it relies on the reloaded values.
* The actuator takes a coefficient set into force after coef_last and drops a
  set that ends without it, which a core reset in mid-publication causes.
* Abutted instances connect every east port to the next instance's west port
  with no routing at the top. The pins sit on M4 at the same y on both edges.
* The block's supply pins are its M7 straps. The chip's M8 straps cross them.
* The chip's clock tree must allow for the macro's own insertion. The
  timing models' arrival files give the clock arrival at the register
  nearest the mean arrival, counted from the clock pins, the same in every
  mode (run 29): core_clk 253.2 ps early and 292.5 ps late at SS, 208.8
  and 241.1 ps at TT, 186.3 and 215.1 ps at FF; ring_clk 163.0 and
  187.7 ps at SS, 135.7 and 156.3 ps at TT, 121.2 and 139.9 ps at FF.
* Clock insertion counts from the clock pin. The constraints put a driving
  cell (BUFx4) on every input, the clock pins included, and that cell stands
  for the chip's last tree buffer, which belongs to the chip's tree and not
  to the macro's. The timing views are therefore written without a driving
  cell on the clock pins, and their register arrival files count from the
  pins. The hand-off SDCs keep the driving cell, as the block was signed off
  with it, so the register arrival that their port budgets count from
  includes that cell's delay. Each file holds its own corner's figures, the
  same in every mode (run 29): core_clk 278.7 ps early and 321.7 ps late
  at SS, 223.8 and 258.3 ps at TT, 195.7 and 227.1 ps at FF; ring_clk
  178.8 and 205.7 ps at SS, 145.2 and 167.1 ps at TT, 127.4 and 146.9 ps
  at FF.
* Scan patterns must be made from the chain definition handed off with the
  release in use (section 9.1), because the chains change between releases.

9 Hand-off files
================

``make handoff`` gathers the files handed to chip integration from the final
database of a build into ``build/dpd/handoff/``, with ``SHA256SUMS`` (a
checksum of every file) and ``BUILD`` (the commit and the tools that built
them). Each file comes from the make target that the table names. A release
builds them from a clean checkout with ``make signoff RELEASE=1``, which
ends with the hand-off SDC check and ``make handoff``.

==========================  ============  =========================================
File                        Target        Contents
==========================  ============  =========================================
boninite_dpd.gds            gds           Layout, the SRAMs as references to
                                          their cells
boninite_dpd.lef            views         Abstract: west and east pins on M4,
                                          south and north pins on M5, supply
                                          straps on M7, obstructions
boninite_dpd_ss.lib,        views         Timing model of the func mode at
_tt.lib, _ff.lib                          each corner, one session a corner,
                                          written without a driving cell on the
                                          clock pins
boninite_dpd_shift_ss.lib,  views         Timing models of the shift and
_capture_ss.lib, and                      capture modes, written in the same
their _tt and _ff                         way
boninite_dpd_ss.arrival,    views         Early and late clock arrival of both
_tt.arrival, _ff.arrival,                 clocks at the register nearest the
and one beside each                       mean, from the clock pins, for the
shift and capture model                   chip's SDC of the timing models
boninite_dpd.v              final         Netlist without supply pins
boninite_dpd_pg.v           final         Netlist with supply pins
boninite_dpd_ss.spef,       views         Parasitics of the routed macro, one
_tt.spef, _ff.spef                        file a corner
boninite_dpd_func_ss.sdc,   handoff-sdc   Constraints of the modes func, shift
_func_tt.sdc,                             and capture for the block, one file
_func_ff.sdc, and the                     a mode and corner, standing alone:
same for shift and                        no sourced file, no flow branches,
capture                                   the register clock arrival of that
                                          corner as numbers
boninite_dpd_chains.txt     chains        Scan chain definition, traced from the
                                          final database (section 9.1)
BUILD, SHA256SUMS           handoff       Commit and tools; checksums
==========================  ============  =========================================

The GDS is written with zero dates, and the hand-off copies of the SPEF files
carry the commit's time in their header, so that the files of one layout have
the same checksums in every build.

The hand-off SDCs are written by ``flow/scripts/handoff_sdc.py`` from the
flow's mode SDCs in ``flow/constraints/``, which count their port budgets
from a register that the sign-off command's helper picks at run time. Each
file holds that register's early and late clock arrival at its own corner,
so a file is read only with the Liberty and the SPEF of its corner.
``make check-handoff-sdc`` reads each hand-off SDC with the netlist and the
parasitics of its corner and must give the flow SDC's slack through every
port at that corner and, at SS and FF, the sign-off run's worst setup and
hold slack of its mode, each within 1 ps. Their arrival numbers hold for
this layout only: a new layout needs new SDCs.

9.1 Scan chain definition
-------------------------

``flow/scripts/chain_def.tcl`` (``make chains``) traces the scan chains in
the final database from each scan_in pin, link by link through buffers and
inverters, and writes them as ``boninite_dpd_chains.txt``. It stops with an
error on a link that reaches no scan input or more than one, on a flop that is
on no chain or on two, and on a chain whose flops or lockup latch are on
another clock. The project's own checks read this file, and the scan trace
check holds every link of the final netlist to it.

Lines that begin with ``#`` are comments. Each chain has one line with the
fields in the table below, followed by its flops in shift order, the one
nearest scan_in first, one instance name of the hand-off netlist a line,
indented by two spaces.

=====  ============  ==========================================================
Field  Name          Contents
=====  ============  ==========================================================
1      chain         The word ``chain``
2      index         0 to 7
3      clock         core_clk for chains 0 to 6, ring_clk for chain 7
4      flops         Length N of the chain in flops
5      inversion     1 when scan_out shows the complement of the bit at
                     scan_in. Each flop's inverting output (QN) and every
                     inverter on a link count.
6      lockup latch  Instance of the latch ahead of scan_out
7      scan_in       Input port of the chain
8      scan_out      Output port of the chain
=====  ============  ==========================================================

A bit at scan_in that rising edge 1 of the chain's clock captures reaches
scan_out at the falling edge after rising edge N, and is held there until the
falling edge after rising edge N + 1. The definition gives the inversion of
the whole chain only, and the polarity at each flop follows from the netlist.

In release 1.0 the chains are stitched at placement. The definition traced
from run 21's final database agrees with that stitching in flop order and
inversion: chains 0 to 6 hold 2,197 flops each and chain 7 holds 363, all
with inversion 1. Release 1.1 stitches the chains again after the clock trees
are built, leaf by leaf in tree order, so its chains hold other flops in
another order than release 1.0's, and test patterns made for release 1.0 do
not apply to it. Its chains keep release 1.0's lengths, and so the same
inversion, because the flops of each clock are still shared out equally.
