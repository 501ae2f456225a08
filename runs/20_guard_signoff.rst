.. ===========================================================================
.. 20_guard_signoff.rst  Run 20, sign-off with the lane-count guard
.. ===========================================================================

==========================================
Run 20, sign-off with the lane-count guard
==========================================

1 Run
=====

Commit d182a27 adds an elaboration error to the top level for any LANES
other than 2 (record "Lane count after trial synthesis", section 4). Run 20
is ``make signoff THREADS=8`` on a fresh clone of that commit with an empty
build folder, on a machine new to the project. It first ran on commit
3f08f7c and was stopped in placement. Its synthesized netlist was kept for
the comparison with the guarded RTL, and the run was started again on
commit d182a27. It ran from synthesis to both levels' sign-off and the row's
flat timing in 3 hours 23 minutes.

2 Results
=========

``make synth`` gave a byte-identical netlist (same dpd_synth.v and same cell
statistics) on both commits, and every stage gave run 19's figures, as the
table below shows.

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

The last lines of each level's run are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1379 s
         note: survivor 30 (all): rtl/dpd_ring_node.sv:349: bit 2 of a constant inverted in 'reg_cmd <= 4'd0;' ...
         note: survivor 99 (control): rtl/dpd_lane.sv:167: u_engine.u_lane1.mem_b_ce stuck at 1
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   FLAT func: PASS
   FLAT shift: PASS
   FLAT capture: PASS

The macro's figures are setup +11.674 ps at SS, hold +3.235 ps at FF and
65.438 mW, and the row's setup +44.1 ps, hold +21.8 ps and 131.04 mW, the
same as run 19. The mutant draws left the same survivors as run 19 (30 and
99 for the macro, 2 and 22 for the row). The own checks gave scan shift
through 8 chains of 15,742 flops, insertion 308.5 ps on core_clk and 206.1 ps
on ring_clk from the clock pin, and SLVT at 2.1% of 124,679 cells. The views
agree with the block within 0.88 ps at SS, 0.81 ps at TT and 0.79 ps at FF,
and the row's flat timing gave +11.7 ps of setup at SS and +5.6 ps of hold
at FF.

3 Further DRC draws
===================

The sign-off's DRC runs the deck on a sample of 10 um windows. Further draws
of run 20's GDS were run with ``signoff run --only drc --seed N``, each in a
folder of its own, and are listed in the table below.

=====  =======  ==================  ======================  =======
Level  Seed     Windows             Markers not judged      Result
=====  =======  ==================  ======================  =======
dpd    default  100 of 496          42,024 in 16 rules      PASS
dpd    2        100 of 496          40,438 in 16 rules      PASS
dpd    3        100 of 496          41,617 in 15 rules      PASS
dpd    4        100 of 496          40,656 in 16 rules      PASS
row    default  227 of 1,134        180,055 in 19 rules     PASS
row    2        227 of 1,134        179,062 in 19 rules     PASS
=====  =======  ==================  ======================  =======

The markers not judged lie in rules that the kit's stock blocks break too.
The draws overlap. Counted afterwards with ``scripts/drc_windows.py`` on
these runs' window files, they cover 257 distinct windows of the macro's 496
and 382 of the row's 1,134 (the script merges two windows into one in each
row draw, so the row's count may be low by one or two). The rest of each GDS
was not checked.

4 What was not checked
======================

The figures that rest on the SRAMs' typical-only views (paths through the
SRAMs, power and IR drop) are estimates. Run 20 was not recorded with
``--record``, and the record check compared it with run 17's recorded
figures.
