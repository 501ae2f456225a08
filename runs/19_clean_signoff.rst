.. ===========================================================================
.. 19_clean_signoff.rst  Run 19, make signoff from an empty build
.. ===========================================================================

========================================
Run 19, make signoff from an empty build
========================================

1 Run
=====

Run 19 is ``make signoff THREADS=8`` on a fresh clone of commit c014335,
which holds the strengthened macro and row benches, with an empty build
folder on a new machine. It ran from synthesis to the macro's GDS and views,
the macro's full sign-off run, the project's own checks, the views check,
the row to GDS, the row's full sign-off run and the row's flat timing, in
about four hours. A run of ``.ci/run`` with an empty HOME, on another clone
of the same commit, shared the machine for the first two of them and passed
all eight of its steps. The clone lay beside the project's folder, so the
lock check compared the limits files this time.

2 Results
=========

Every stage of the macro gave run 17's figures to the last digit, as the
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

Both levels passed, and so did every one of the project's own checks. The
final lines of the log are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1403 s
         note: survivor 30 (all): rtl/dpd_ring_node.sv:349: bit 2 of a constant inverted in 'reg_cmd <= 4'd0;' ...
         note: survivor 99 (control): rtl/dpd_lane.sv:167: u_engine.u_lane1.mem_b_ce stuck at 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  floorplan
   PASS  scan_shift
   PASS  reset
   PASS  insertion
   PASS  slvt_share
   5 passed, 0 failed
   PASS  drc          3 of 3 items passed, 2313 s
         note: the deck ran on 227 of the die's 1134 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   FLAT func: PASS
   FLAT shift: PASS
   FLAT capture: PASS

The macro's figures are setup +11.674 ps at SS, hold +3.235 ps at FF,
65.438 mW at the workload (65.441 mW in run 17), 1.17% drop on VDD and
0.84% on VSS. The mutant draw caught 29 of 30 and 19 of 20 in control logic,
and the row's caught 28 of 30 (survivors 2 and 22). The row's figures equal
its recorded run (setup +44.1 ps, hold +21.8 ps, 131.04 mW). The views agree
with the block within 0.88 ps at SS, 0.81 ps at TT and 0.79 ps at FF. The
own checks gave scan shift through 8 chains of 15,742 flops, insertion
308.5 ps from the clock pin, and SLVT at 2.1% of 124,679 cells. The flat
timing of the row gave +11.7 ps of setup at SS and +5.6 ps of hold at FF in
the functional and capture modes.

3 What was not checked
======================

DRC ran on the sampled windows that the sign-off command drew (100 of 496
for the macro, 227 of 1,134 for the row), so the rest of each GDS was not
checked by this run. The figures that rest on the SRAMs' typical-only views
(paths through the SRAMs, power and IR drop) are estimates. Run 19 was not
recorded with ``--record``, and the record check compared it with run 17's
recorded figures.
