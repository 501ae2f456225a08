.. ===========================================================================
.. 16_fifth_pass.rst  Fifth pass from the floorplan to GDS
.. ===========================================================================

==================================================
Runs 16 and 17: fifth pass from floorplan to GDS
==================================================

Run 15's full sign-off ended SIGNOFF OPEN with two checks failed, both
under pending rows: clocks (18 of 15,750 clock pins over the 60 ps slew at
TT, worst 84.766 ps) and routing (one M4 spacing marker at capture bank 0's
lowest read-data pin). This run rebuilt the macro from the floorplan with
the two fixes below, on the same netlist (run 14's synthesis, 100,493 cells,
taken over unchanged). All stages ran on 8 threads with the flow of commit
243daa1. The machine that held run 16's build was replaced before its
sign-off runs ended, and its build went with it; run 17 rebuilt the macro
from synthesis on the new machine with the same commit and the same thread
count (see "Rebuild from synthesis" below), and the sign-off figures of this
record come from run 17.

Causes and fixes
================

Routing marker at the capture SRAM
----------------------------------

The floorplan abutted capture bank 1 right under bank 0. Bank 0's lowest
read-data pin (``rd_out[0]`` of ``u_capture.u_cap_bank0``, net
``u_capture.mem_rdata[0]``) stands 48 nm above its lower edge, and bank 1's
obstruction covers its whole outline on M1 to M4, so the pin's M4 wire stood
48 nm from it; the router left that one marker in runs 11 to 15, also when
an ECO routed every net again. Bank 1 now stands 0.192 um (four M4
pitches) lower (``FP_CAPTURE_GAP``), which keeps both banks on the M4 track
grid. The floorplan check holds the gap; a copy of the placed design with
bank 1 moved back against bank 0 fails it ("capture bank 1 under bank 0 at
the set gap", gap 0.000 um).

Clock slew on wide leaves
-------------------------

The tree builder's clusters of at most 40 sinks within 60 um came out wider
than that: on run 15's tree, 15 leaves of 12 sinks or more had sinks' boxes
with a half-perimeter over 60 um, one of 31 sinks over 118 um, and the
builder leaves the leaf buffer where its branch reaches the cluster, not at
the cluster's centre. The slowest leaf of run 15 had 40 sinks over 43 x 22 um
with the buffer 35 um from the far end; it gave 87.3 ps at SS on the route's
parasitics and 84.766 ps at TT in sign-off.

After the tree is built, and before its branch buffers are moved, each leaf
of 12 sinks or more whose sinks' box has a half-perimeter over 45 um is now
split at the median of its longer side until each part fits, each part
getting a copy of the leaf buffer at its sinks' centre, on the same branch
net (``clock_leaf_split.tcl``). Because this happens before routing and
before the hold repair, the branch nets are laid once with the copies on
them, unlike run 15's ECO split (record 15_fourth_pass), which changed
routed branch nets and broke hold. On run 15's tree the rule would have
split 21 of 249 leaves; on run 16's it split 20 into 55 parts (35 copies).

Flow results
============

.. code-block:: text

   stage   WNS ps   TNS ps   hold ps   cells     util    parasitics
   place    -16.7    -42.6     -12.9   114,283   57.5%   placement
   cts        2.4      0.0       6.5   127,413   61.1%   placement
   grt       -4.1    -13.5       7.9   128,735   61.4%   global route
   route     10.6      0.0      -2.3   128,735   61.4%   OpenRCX with cut resistance
   eco       10.6      0.0      10.0   130,225   61.6%   route SPEF, new nets estimated
   final     11.7      0.0       3.2   697,967   97.7%   OpenRCX with cut resistance, fill included

Placement read a little better than run 15's (-20.3 ps), the tree stage
copied the 163 clock gates as before (155 copies), split 20 leaves into 55
parts and moved three branch buffers. Global route ended without overflow.
Detailed routing ended with no marker: the capture SRAM pin routed clean.

On the route SPEF the slowest register clock pin read 55.3 ps at SS
(``u_basis.u_mul_x.carry_q[0]_reg/CLK``), against 87.3 ps on run 15's; run
15 showed that this flow figure at SS stands close to sign-off's at TT. The
project's insertion check read 309.7 ps from the clock pin there (run 15:
328.3 ps).

The ECO found no failing setup path to swap to SLVT (route WNS +10.6 ps, at
the stage's 10 ps target), repaired hold with 591 buffers (1,497 endpoints
under its 10 ps margin, from -3.1 ps; run 15 needed 203) and routed every
signal net again from the guides, without a marker. The smaller split
leaves drive their registers a few picoseconds earlier than the full ones
beside them, which is the likely source of the extra hold buffers; that was
not measured.

The project's own checks on the final macro all pass (floorplan 423 items,
scan shift through every chain, four-state reset, insertion, SLVT share
2.1% of 124,679 cells):

.. code-block:: text

   core_clk  sinks  15395  min  231.7  mean  306.5  max  350.1 ps from the source  (u_basis.u_fir.history[297]_reg/CLK)
   core_clk  driving cell and stub 41.5 ps
   PASS core_clk: insertion 308.5 ps from the clock pin, limit 350 ps
   PASS ring_clk: insertion 206.1 ps from the clock pin, limit 350 ps

Rebuild from synthesis (run 17)
===============================

Run 17 rebuilt the macro on a new machine from a clean build folder with
commit 243daa1, from synthesis to GDS, on 8 threads (``make final
THREADS=8``, then ``make gds``). Synthesis gave the same 100,493 cells as
run 14's netlist, and every stage's figures in the table above came out the
same to the last digit (WNS, TNS, hold, cell count and area at place, cts,
grt, route, eco and final); detailed routing again ended with no marker,
and the ECO again swapped no cell, added 591 hold buffers and left no
marker after routing every signal net again. The whole pipeline took about
4 hours (synthesis 3 minutes; the route and ECO stages a little over an hour
each).

One slip cost half an hour and is listed as a weakness of the flow: the
stamps hash the command-line overrides as written, so ``make gds`` without
``THREADS=8`` (the setting's default) counted as a change for the stages
whose scripts read the thread count, and began to rebuild cts and grt. It
was stopped during grt; the cts database it rewrote matched the first one's
figures, the grt folder was left without its database, and the GDS, views
and checks were made from the untouched final database with make's ``-o``
option. The sign-off run reads only the synthesized netlist and the final
database and GDS.

The stamps were changed after run 17 to hash the values that a stage's
scripts read and no longer the overrides as written. On a copy of run 17's
synthesized netlist the floorplan stamp came out the same with no override
and with ``THREADS=8``, and changed with ``THREADS=4`` and with
``FP_DIE_HEIGHT=150``.

Sign-off
========

Run 16's first full sign-off run (with ``--record``) passed 26 checks and
failed clocks and routing only because their pending rows still stood with
nothing failing under them; the rows were removed. That run's second full
run was cut off with its machine.

Run 17's full sign-off run of the macro, with ``--record``, ended as below
(excerpt of its log; the figures went to ``runs/signoff.csv``):

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +11.674 ps at SS (``u_engine.u_gain.a_by_add_reg`` to
``u_engine.u_gain.u_sum_a.s1_sum[17]_reg``), hold +3.235 ps, worst clock
pin slew at TT 52.563 ps (``u_engine.lambda_inv[15]_reg/CLK``, 0 of 15,750
pins over 60 ps), IR drop 1.17% on VDD and 0.84% on VSS (estimates: the
SRAMs' power is what their views state), power 65.441 mW at the bench
workload, no routing rule violation, open or short.

The hand-off views were written from run 17's final database, one session
for each corner, and the views check passed at all three corners (worst
0.88 ps at SS, 0.81 ps at TT, 0.79 ps at FF, on ``coef_*`` outputs). The
project's own checks passed on run 17 with the figures given above for run
16 (floorplan 423 items, scan shift through 8 chains of 15,742 flops,
four-state reset, insertion 308.5 ps from the clock pin, SLVT 2.1%).

Row
===

The row was built to GDS on run 17's views (``make row-final``). Its full
sign-off run must follow the macro's, since its levels check reads the
macro's run, and takes about 75 minutes, most of it in DRC. The first full
run (commit 474e7e6, with --record) passed 27 checks and failed levels and
record only because their pending rows, ``row:levels`` and ``row:record``,
had nothing failing under them. The rows were removed and the run was made
again (commit 18f7978, with --record and the row bench's new core_reset
run). It ended SIGNOFF PASS with the lines below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  lvs          7 of 7 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 4446 s
         note: the deck ran on 227 of the die's 1134 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS row: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The row's figures are setup +44.1 ps and hold +21.8 ps at the row's own
registers and ports over the macro's views, and 131.0 mW for both
instances. The DRC deck ran on a sample of 227 of 1,134 windows, as the
sign-off command draws them, so the rest of the row's GDS was not checked by
these two runs. The LVS check traced the GDS's metal and vias to the cells'
and the macros' pins, and did not look inside the macro. In the second run
the mutant draw caught 27 of 30 mutants over all modules and 20 of 20 in
control logic. The control survivor of the first run (the ring node's
quiet-cycle count stuck, which stops the reload after a core reset) is now
caught by core_reset.

The flat timing of the row (``make row-flat``: the macro's sign-off netlist
and SS parasitics of run 17, the row flow's final netlist and parasitics)
passed in every mode:

.. code-block:: text

   Paths, mode func                Setup SS ps   Hold FF ps
   all paths                              11.7          5.6
   abutted obs_out (36 pins)             618.6        144.9
   abutted ring_out (9 pins)            4494.6        137.4
   abutted scan_out (8 pins)             107.8        648.8
   FLAT func: PASS
   FLAT shift: PASS
   FLAT capture: PASS

Further DRC windows
===================

The DRC check runs the deck on a sample of windows, so each level's GDS was
also run through the check alone with another draw (``--only drc --seed
1``). The results are below.

=====  ======================  ====================  =======
Level  Windows, sign-off run   Windows, seed 1       Result
=====  ======================  ====================  =======
dpd    100 of 496              100 of 496            PASS
row    227 of 1,134            227 of 1,134          PASS
=====  ======================  ====================  =======

The two draws of a level may overlap, so together they cover at most 200 of
the macro's 496 windows and 454 of the row's 1,134. The rest of each GDS
was not run through the deck.

Second mutant draw
==================

The macro's mutant check was run alone with another draw (``--only mutants
--seed 1``) on the frozen RTL. It failed the bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 700 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)

The control draw passed (17 of 20). The nine survivors are listed in the
verification plan, section 6, and no run has been written for them yet. The
row's check, run the same way on run 17's row netlist, failed alike (24 of
30 over all modules, 17 of 20 in control logic; verification plan, section
5). The sign-off runs' own draws pass, so the benches' strength rested on
those draws alone.

Both benches then gained checks for these survivors, and a third draw
(``--seed 2``) was run as a probe and answered the same way. The RTL and the
netlists stayed as they were. Every new check was seen to fail on its draw's
mutated build with its mutant on. The draws on the final benches are below
(verification plan, sections 5 and 6, which give each survivor's catching
run or the reason why no output can show it).

=====  ======================  ======================  ======================
Level  Default seed            ``--seed 1``            ``--seed 2``
=====  ======================  ======================  ======================
dpd    29 of 30, 19 of 20      26 of 30, 19 of 20      28 of 30, 16 of 20
row    28 of 30, 20 of 20      29 of 30, 19 of 20      29 of 30, 17 of 20
=====  ======================  ======================  ======================

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
macro's seed-1 draw meets its bar with no margin. The survivors left are
argued to be unseen at any output, or equivalent, by reasoning that the
sign-off's own proof left undecided. On run 17's netlists the changed
benches pass the sign-off's bench, coverage and netlist simulation checks at
both levels.

Rebuild from a clean clone
==========================

Run 18 is ``make signoff`` on a clean clone of commit 474e7e6, whose flow
differs from run 17's only in the stamps, on 8 threads. Its synthesis, placement, tree,
global-route, route and ECO figures equal run 17's exactly (ECO: setup
+10.6 ps, hold +10.0 ps, 130,225 cells, 61.6%) and its final stage matched
too (setup +11.7 ps, hold +3.2 ps). Its sign-off runs were then started
again from the same clone and build, and ``make signoff`` ran to its end.
The results are below.

.. code-block:: text

   SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed
   SIGNOFF FAIL row (not signed off): 26 passed; failed: levels; open: record; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   FLAT func: PASS
   FLAT shift: PASS
   FLAT capture: PASS

The macro's figures equal run 17's: setup +11.7 ps at SS, hold +3.2 ps at
FF, 65.4 mW, 1.17% drop on VDD, 29 of 30 mutants and 19 of 20 in control
logic, and no DRC marker on 100 of 496 windows. The project's own checks
passed, and every hand-off view passed the agreement check. The row's
figures equal those of its recorded run (setup +44.1 ps, hold +21.8 ps,
131.04 mW, DRC on 227 of 1,134 windows, LVS), and its flat timing equals
run 17's in every mode. The row's two misses belong to the commit and not
to the build. Commit 474e7e6 still held the pending row for the levels
check, which now passes, so the check fails on a stale pending row, and it
held no recorded row figures, which came with commit dd554f4. The clone lay
outside the project's folder, so the lock check found nothing to compare
and reads as not applicable.

