.. ===========================================================================
.. 21_release_run.rst  Run 21, release run
.. ===========================================================================

=====================
Run 21, release run
=====================

1 Run
=====

Commit 518851b copies the macro's limits file with its new goal on the die
area (45,201 to 45,202 um2), adds the hand-off SDCs, their check and
``make handoff``, and lets ``make signoff RELEASE=1`` pass ``--release`` to
both levels' sign-off runs. Run 21 is ``make signoff RELEASE=1 THREADS=8``
on a fresh clone of that commit with an empty build folder. It ran from
synthesis to the macro's sign-off run, the project's own checks, the views
check, the row to GDS and its sign-off run, the row's flat timing, the
hand-off SDC check and ``make handoff``, from 21:29 to 01:05 UTC (3 hours 36
minutes), and make ended with exit status 0. Another sign-off of run 20's
database, further DRC draws and a run of ``.ci/run`` shared the machine
during parts of the run.

2 Results
=========

Every stage gave run 20's figures, as the table below shows. The final DEF
and netlist are byte-identical to run 20's, and KLayout's layout comparison
finds the two GDS files identical (their bytes differ in 912 places, in the
structures' date records).

=====  ========  ========  =========  =======
Stage  WNS (ps)  TNS (ps)  Hold (ps)  Cells
=====  ========  ========  =========  =======
place  -16.7     -42.6     -12.9      114,283
cts    +2.4      0.0       +6.5       127,413
grt    -4.1      -13.5     +7.9       128,735
route  +10.6     0.0       -2.3       128,735
eco    +10.6     0.0       +10.0      130,225
final  +11.7     0.0       +3.2       130,225
=====  ========  ========  =========  =======

Both sign-off runs were made with ``--release`` (``"release": true`` in each
report). Lines of the log:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed
         note: survivor 30 (all): rtl/dpd_ring_node.sv:349: bit 2 of a constant inverted in 'reg_cmd <= 4'd0;' ...
         note: survivor 99 (control): rtl/dpd_lane.sv:167: u_engine.u_lane1.mem_b_ce stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan
   PASS  scan_shift
   PASS  reset
   PASS  insertion
   PASS  slvt_share
   5 passed, 0 failed
   PASS  mutants      2 of 2 items passed, 987 s
         note: survivor 2 (all): rtl/dpd_frecip.sv:45: u_east.u_engine.u_gain.u_recip.operand_zero stuck at 0 ...
         note: survivor 22 (all): rtl/dpd_sram_256x128.sv:14: u_west.u_engine.u_lane0.mem_a_ce stuck at 1 ...
   PASS  drc          3 of 3 items passed, 1844 s
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   FLAT func: PASS
   FLAT shift: PASS
   FLAT capture: PASS
   PASS
   handoff: 18 files in build/dpd/handoff

The macro's goals are met: 1,067 cycles between update starts (at most
1,150) and a die area of 45,201.8 um2 (45,201 to 45,202). Its figures are
setup +11.674 ps at SS, hold +3.235 ps at FF, 65.438 mW, IR drop 1.17% on
VDD and 0.84% on VSS, 100,487 logic cells and 15,742 registers in the
sign-off's count, 124,679 placed cells and 61.6% utilization. The row's are
setup +44.1 ps, hold +21.8 ps, 131.04 mW and IR drop 0.33% on VDD and 0.42%
on VSS at its top level. The own checks gave scan shift through 8 chains of
15,742 flops in 2,327 shift cycles, insertion 308.5 ps on core_clk and
206.1 ps on ring_clk from the clock pin (limit 350 ps), and SLVT at 2.1% of
124,679 cells. The views agree with the block within 0.88 ps at SS, 0.81 ps
at TT and 0.79 ps at FF. The row's flat timing gave +11.7 ps of setup at SS
and +5.6 ps of hold at FF in func and capture, and +995.5 ps and +5.6 ps in
shift.

The hand-off SDC check read each mode's hand-off SDC with the final netlist
and the SS parasitics:

.. code-block:: text

   mode     check    hand-off   sign-off     diff
   func     setup      11.674     11.674    0.000
   func     hold       21.735     21.735    0.000
   func     ports  186 compared, 186 timed, largest difference 0.001
   shift    setup    1132.668   1132.668   -0.000
   shift    hold       21.735     21.735    0.000
   shift    ports  186 compared, 186 timed, largest difference 0.001
   capture  setup      11.674     11.674    0.000
   capture  hold       21.735     21.735    0.000
   capture  ports  186 compared, 186 timed, largest difference 0.001
   PASS

The sign-off figures compared are those at SS; the 186 ports include the
test controls that a mode holds constant, which read 0.000 in both
timings. ``make handoff``
wrote 18 files; its ``BUILD`` names commit 518851b with no uncommitted
change. The SHA-256 of the GDS is 0918936027ef... and of the SS Liberty
9284bc54a08a...; the folder's ``SHA256SUMS`` lists every file.

The hand-off SDC check's bad-input test (``make handoff-sdc-bad``) ran on
run 21's database after the run, from commit 117fcfb, whose check script
keeps each timing session's console output; it passed: a dropped output
delay for hold on obs_out_*, a 2 ps shift of the late core_clk arrival and
a source line each fail the check. It had passed on run 20's database too.

3 Hold buffers
==============

The tree stage inserted 10,608 hold buffers, global route 1,021 and the ECO
591, 12,220 in all (the three stages' logs). The final database holds
13,119 instances named as hold buffers, all BUFx2, with 956.4 um2 of area,
5.6% of the 17,217.8 um2 cell area. The 899 beyond the logs' count were not
traced. Run 9's record traced most hold misses to scan connections between
registers on tree branches whose arrivals differ by up to 120 ps; the spread
was not measured again on this tree.

4 DRC windows
=============

The sign-off's DRC runs the deck on a sample of 10 um windows. The draws on
this layout are listed below; run 20's GDS holds the same layout.
``scripts/drc_windows.py`` counted the distinct windows that they cover
together.

=====  ========  ===============  ==============  ========================  ======
Level  Draw      GDS              Windows         Markers not judged        Result
=====  ========  ===============  ==============  ========================  ======
dpd    default   runs 20 and 21   100 of 496      42,024 in 16 rules        PASS
dpd    seed 2    run 20           100 of 496      40,438 in 16 rules        PASS
dpd    seed 3    run 20           100 of 496      41,617 in 15 rules        PASS
dpd    seed 4    run 20           100 of 496      40,656 in 16 rules        PASS
dpd    seed 5    run 20           100 of 496      40,709 in 16 rules        PASS
dpd    seed 6    run 20           100 of 496      40,305 in 16 rules        PASS
dpd    seed 7    run 20           100 of 496      40,523 in 16 rules        PASS
dpd    seed 8    run 20           100 of 496      41,144 in 16 rules        PASS
row    default   runs 20 and 21   227 of 1,134    180,055 in 19 rules       PASS
row    seed 2    run 20           227 of 1,134    179,062 in 19 rules       PASS
=====  ========  ===============  ==============  ========================  ======

Together the macro's draws cover 322 distinct windows of 496 (65%) and the
row's 382 of 1,134 (34%). The script names a window by the centre of its
shapes and merges two windows into one in each row draw, so the row's count
may be low by one or two. The ``--seed 1`` draws of run 17 passed too; their
window files are gone and are not counted. The rest of each die was not
checked by the deck.

5 What the run did not check
============================

* DRC on the windows outside the draws above.
* Device-level LVS: the kit has no LVS deck, and the sign-off traced the
  GDS's metal and vias to the cells' pins; the SRAMs are black boxes taken
  as their LEF pins, and the row traces the macros to their pins only.
* Antenna rules, which the kit does not have.
* Slow and fast SRAM timing: the SRAMs have typical views only, so paths
  through them, the power and the IR drop are estimates.
* Glitch power (activity from a run without cell delays) and dynamic IR
  drop (the IR check is static, with ideal supplies).
* Separate RC rules for the slow and fast corners (one set serves both).
* Equivalence with scan_en = 1 (proved with scan_en = 0 only) and the
  scan_out outputs, which the own scan shift check covers instead.
* Mutant survivors 30 and 99 (macro) and 2 and 22 (row), argued unseen or
  equivalent by reasoning only.
* The hand-off SDCs at TT and FF: their arrival numbers are SS figures, and
  the check compares at SS only.
* The run was not recorded with ``--record``; the record check compared
  its figures with run 17's recorded ones (macro) and commit 18f7978's
  (row), and all lie within its bounds.
