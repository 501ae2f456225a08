.. ===========================================================================
.. 27_repairs_layout.rst  Runs 27 and 28
.. ===========================================================================

==============================================
Runs 27 and 28, repairs of release 1.2
==============================================

1 Runs
======

Both runs are make on a fresh clone with an empty build folder, side by side
on one machine of 15 cores, with OpenROAD on 8 threads.

* Run 27, commit 4a42dff (release 1.1's flow and RTL): ``make gds views
  row-final`` from 04:13 UTC, as the baseline on this machine and the
  database on which the scripts for the views of every mode and the
  hand-off constraints were tried. It was run at a lower priority from
  07:10 UTC, beside run 28.
* Run 28, commit ccbb55f: the RTL repairs of the capture window, the skip
  flags and the P restart, the reset pins' bound in func mode at both
  levels, and content stamps that count only the functional SDC. ``make
  gds`` from 05:17 UTC. A first start at 04:58 UTC was stopped in placement
  so that the stamp change went in before the layout; its synthesized
  netlist was kept, since the stamps showed the same inputs. Every layout
  input of run 28 is unchanged up to the commit that records this run, so its database
  serves that commit (the views script, the other modes' SDCs, the tests
  and the documents changed after it).

2 Stages
========

Run 27 gave run 25's figures at every stage that it reached, so the flow
repeats on this machine. Run 28 starts from a netlist with 310 more logic
cells and 24 more flip-flops (the alpha-versus-lambda compare and the
working copy of DELTA_INV), and its placement came out 11 ps worse on the
same path as run 25's worst (lane 0's float adder from select_update);
the tree stage recovers it.

=====  ==================  ==================  ============  ============
Stage  WNS / hold (ps),    WNS / hold (ps),    Hold cells,   Hold cells,
       run 27              run 28              run 27        run 28
=====  ==================  ==================  ============  ============
place  -16.7 / -12.9       -27.8 / -11.1       0             0
cts    +3.3 / +8.0         +4.2 / +7.9         1,090         832
grt    -0.7 / +8.0         -0.8 / +7.4         1,168         1,001
route  +1.1 / -2.9         +9.3 / -4.8         1,168         1,001
=====  ==================  ==================  ============  ============

=====================================  ============  ============
Figure (flow metrics)                  Run 27        Run 28
=====================================  ============  ============
Cell area at the tree stage, um2       16,333.9      16,186.4
Hold cell area at the tree stage, um2  111.2         84.9
Clock cells at the tree stage, um2     613.7         621.0
Clock capacitance, tree stage, fF      21,463.5      21,606.0
Clock capacitance, global route, fF    22,650.6      22,761.0
=====================================  ============  ============

Run 28's ECO stage swapped 54 cells to SLVT in its first round and read
+20.7 ps on the route stage's SPEF, its aim being +20 ps. The landing at
09:50 UTC, which the first version of this record took for the run's end,
left run 28 going: it ended its ECO stage at 09:55 UTC and its final stage
and GDS at 10:03 UTC (run record "Runs 28 and 29, sign-off of release
1.2"). Run 27's ECO stage ended before 09:39 UTC with exit code
137, killed before it wrote its database, after the same first round as
run 25 (144 cells to SLVT, +20.4 ps).

3 Checks made on the way
========================

On run 27's databases and on copies of them, the scripts for the views of
every mode, their check, and the hand-off SDCs of every mode and corner
were tried (commit messages of those scripts). CI's script on a fresh clone
of commit 1296ac5 with an empty HOME passed all 9 steps in about 50
minutes: the model's 75 tests, the flow through placement of run 28's
layout inputs (2,134 s), the macro subset (16 bench runs, coverage,
mutants), the row's bench, the early sign-off of the placed macro and of
the placed row, and the floorplan check with its bad input.

4 Not run
=========

At this record's first landing, run 28's final stage, GDS, views, own
checks, row, flat timing, sign-off and hand-off had not been seen. Its
final stage and GDS had in fact ended; they and the rest are in the run
record "Runs 28 and 29, sign-off steps of release 1.2".
