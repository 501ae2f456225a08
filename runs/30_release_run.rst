.. ===========================================================================
.. 30_release_run.rst  Run 30, release run of release 1.2, stopped
.. ===========================================================================

=================================================
Run 30, release run of release 1.2, stopped
=================================================

1 Run
=====

Run 30 is ``make signoff RELEASE=1`` on a fresh clone of commit c9c1253
(release 1.2) with an empty build folder, THREADS = 8 as the commit sets
it, alone on one machine of 15 cores. It started at 21:56 UTC and was
stopped by SIGTERM to its process group at 03:31 UTC, 32 minutes into the
macro's sign-off run. It is not a release run and signs nothing off: the
row, the sign-off runs of both levels and the steps after them did not
run to their end.

2 Results
=========

Every stage that ended gave run 28's figures (run record "Runs 28 and 29,
sign-off steps of release 1.2", section 2). The metrics file of every
stage from floorplan to final equals run 28's, the synthesized netlist and
the routed database are byte-identical to run 28's, and so are the final
DEF, the final netlist and the GDS, which is written with zero dates.
The views of every mode and corner, written from 02:11 to 02:59 UTC, are
byte-identical to the views that run 29 wrote on run 28's build: the LEF,
9 Liberty files and 9 arrival files.

When it was stopped, the macro's sign-off run with the release bars had
passed 11 checks (size, structure, design, bench, coverage, equiv, grid,
rtl, placement, mutants and lvs; antenna is not applicable) and was
running the rest. That run did not end, so it gave no verdict; the own
checks, the views check, the row and the steps after them did not run.

=====  =========  ========  ========  =========  =======  ==============
Stage  Ended      WNS (ps)  TNS (ps)  Hold (ps)  Cells    Hold cells
=====  =========  ========  ========  =========  =======  ==============
synth  22:00:04
place  22:25:24   -27.8     -79.3     -11.1      114,574  0
cts    23:13:29   +4.2      0.0       +7.9       118,122  832 (84.9 um2)
grt    23:39:59   -0.8      -3.1      +7.4       118,529  1,001 (102.2)
route  00:52:20   +9.3      0.0       -4.8       118,529  1,001
eco    02:03:21   +20.7     0.0       +10.0      118,597  1,069 (109.1)
final  02:10:12   +20.9     0.0       +5.4       118,597  1,069
gds    02:11:00
=====  =========  ========  ========  =========  =======  ==============

3 Time
======

From synthesis to GDS the macro took 4 hours 15 minutes: synthesis 4
minutes, floorplan and power grid 5, placement 21, the clock tree stage 48,
global route 27, detailed route 72, the ECO stage 71 and the final stage 7.
The views took 48 minutes, one session after another. The target then runs
the macro's sign-off run, the own checks, the views check, the row to GDS,
the row's sign-off run, the row's flat timing, the hand-off SDC check and
``make handoff`` one after another. In run 29 the macro's sign-off run took
3,696 s and the row's DRC check alone 4,266 s, so one release run of
release 1.2 takes more than 7 hours 15 minutes on this machine.
