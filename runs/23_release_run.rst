.. ===========================================================================
.. 23_release_run.rst  Run 23, release 1.1 flow from an empty build
.. ===========================================================================

==================================================
Run 23, release 1.1 flow from an empty build
==================================================

1 Run
=====

Run 23 is ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit
55b903c with an empty build folder, from 07:34 UTC. It is the first build of
release 1.1's flow: the scan chains stitched again along the clock trees,
the SRAM taps chosen by timed hold at both corners, hold repair with the
kit's hold buffers and the wider branch-buffer move (release notes, section
2.1). A first start at commit daa78f8 stopped in the tree stage at 07:33,
when the resizer refused to remove the buffers that the restitch had left
without a load (EST-0104, inconsistent parasitics state); commit 55b903c
estimates the parasitics again before the removal, and the run was started
anew. The synthesized netlist is byte-identical to release 1.0's (SHA-256
193a1387...).

The run ended at about 11:35 UTC with make's exit status 1. Its build
folder lay under ``/var/cache`` on a machine that was replaced after the
run, and is gone: the figures below were read from the stage metrics, the
tree stage's reports, the sign-off reports and the console log at the end
of the run, and no report excerpt was kept. Run 24 repeats the flow with
the changes that this run called for.

2 Stages
========

The placement stage gave release 1.0's figures (WNS -16.7 ps, hold
-12.9 ps), as the synthesized netlist and the placement flow are the same.
From the tree stage on, the figures are release 1.1's.

=====  ========  =========  =======  ==========  ==========  =========
Stage  WNS (ps)  Hold (ps)  Cells    Hold cells  Hold cells  Clock cap
                                     (count)     (um2)       (fF)
=====  ========  =========  =======  ==========  ==========  =========
place  -16.7     -12.9      n/a      0           0           n/a
cts    +3.3      +8.0       118,365  1,347       137.5       21,533
grt    -0.6      +8.0       n/a      1,409       143.8       22,818
route  +2.8      -8.0       n/a      1,409       143.8       n/a
eco    +13.4     +10.0      n/a      1,499       153.0       n/a
final  +8.4      +2.4       n/a      1,499       153.0       n/a
=====  ========  =========  =======  ==========  ==========  =========

``n/a`` marks a figure that was not read before the build folder was lost.
Release 1.0's tree stage had 1,908 clock cells and 21,471 fF (run 22); this
run's had 1,914 and 21,533 fF. The ECO swapped 37 cells to SLVT in its
first round, which reached its aim of +10 ps on the route stage's SPEF
(+13.4 ps), and then added 90 hold cells (HB4xp67) and routed every net
again without a marker. The final stage's extraction of the new wires read
+8.4 ps, 5.0 ps below the ECO's figure. The cell area at the ECO was
16,600.4 um2 in the flow's count.

3 Tree stage
============

* SRAM taps: the input and read-data hold reached the 10 ps margin on seven
  of the eight SRAMs; bank 0 reached 7.1 ps. The SRAM clock led its input
  registers' mean arrival by 48.9 to 138.4 ps at SS and 24.9 to 89.8 ps at
  FF.
* Scan links after the restitch, at the 10 ps margin: none short within a
  leaf or between sibling leaves, 16 short between leaves further apart
  (worst -50.1 ps, into ``u_lane1.wdata[15]``). The report's input links
  from scan_in ports read short only because the report is written before
  the constraints are read again with the tree, which moves the port
  budgets to the registers' arrival: those figures are an artifact of the
  report's place in the script.

4 Sign-off and checks
=====================

* Macro: SIGNOFF FAIL on one check, ``record``: the cell area (16,439 um2)
  and the wire length (670,470 um) lie beyond 2% of the recorded 17,218 um2
  and 616,300 um of release 1.0. The other 28 checks passed and the goals
  were met (3 of 3). Setup +8.446 ps at SS, hold +2.0 ps at FF, power
  65.249 mW at the release workload.
* Own checks: all six passed (floorplan, scan shift, scan trace, four-state
  reset, insertion 314.8 ps on core_clk and 204.4 ps on ring_clk from the
  clock pin, SLVT share).
* Views check: ran; its figures were not kept.
* Row: SIGNOFF FAIL on ``levels`` only, which fails because the macro's
  sign-off failed.
* Flat timing of the row: func FAIL with -1.8 ps of setup at SS on the
  worst of all paths; shift and capture passed (capture +8.4 ps); hold
  +7.8 ps at FF. The failing path was not read before the build folder
  was lost.
* Hand-off SDC check: passed (0.000 and 0.001 ps at worst).
* ``make handoff``: 19 files.

5 Against the targets of release 1.1
====================================

==========================  ==================  ==================  ========
Figure                      Release 1.0 (r21)   Run 23              Target
==========================  ==================  ==================  ========
Hold cells, area            956.4 um2 (13,119)  153.0 um2 (1,499)   met
Cell area                   17,217.8 um2        16,439 um2          met
Power, release workload     65.438 mW           65.249 mW           missed
Setup at SS, both levels    +11.7 ps            +8.4 ps (macro),    missed
                                                -1.8 ps (row flat)
Hold at FF, both levels     +3.2 ps             +2.0 ps (macro),    met
                                                +7.8 ps (row flat)
Insertion from clock pin    308.5 ps            314.8 ps            met
Outline, pins, netlist      as released         unchanged           met
==========================  ==================  ==================  ========

The hold cells fell by 88.6% in count and 84.0% in area. Power fell by only
0.189 mW: run 22 had bounded the hold cells' share at 0.45 mW, and the
clock buffers, 1,582 BUFx24 drawing 10.5 mW in release 1.0, are unchanged.

6 What follows
==============

* Setup: the ECO's aim of +10 ps on the route stage's SPEF left +8.4 ps
  once the wires were drawn again; the aim rises to +20 ps over up to six
  rounds (run 24).
* Power: the clock leaf buffers are the lever; most gated leaves hold about
  ten sinks on a BUFx24. Sizing each leaf buffer to its sinks is tried in a
  run of its own beside run 24 (run 25).
* The flat timing's failing path in func is to be read on run 24.
* The sign-off figures moved from the record; the release run writes them
  with ``--record``.
