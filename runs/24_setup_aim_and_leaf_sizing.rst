.. ===========================================================================
.. 24_setup_aim_and_leaf_sizing.rst  Runs 24 and 25
.. ===========================================================================

=====================================================
Runs 24 and 25, setup aim and clock leaf sizing
=====================================================

1 Runs
======

Both runs are ``make signoff RELEASE=1 RECORD=1 THREADS=8`` on a fresh clone
with an empty build folder, side by side on the same machine (15 cores), so
that two changes after run 23 could be judged in one pass.

* Run 24, commit baa4ef9: the ECO's SLVT swaps aim at +20 ps on the route
  stage's SPEF over up to six rounds (was +10 ps over four), because run 23's
  wires drawn again after the ECO's hold repair took its +13.4 ps to +8.4 ps.
  A first start at 12:17 UTC was stopped during global route, when a
  command meant to end a trial of run 25 ended run 24's make instead; its
  build folder was emptied and the run started again at 12:47 UTC.
* Run 25, commit 766eed1 (run 24's commit and the leaf sizing): every tree
  buffer that drives only sinks is sized to them after the tree is built,
  at most 16 sinks on BUFx12f and at most 24 on BUFx16f, the rest staying
  on BUFx24 (``clock_leaf_size.tcl``). Run 22 had found the 1,582 BUFx24
  of release 1.0 drawing 10.5 mW, two thirds inside the buffers. A first
  start at commit 7c7a96a took only the buffers named ``clkbuf_leaf_*`` and
  sized 56 of them; the tree stage's database showed 1,126 buffers that
  drive only sinks, most below clock gates under the builder's branch-level
  names, so commit 766eed1 takes them by their loads, and the run started
  again at 12:47 UTC.

The sign-off command refused ``--record`` beside ``--release`` in both runs
("CI and releases compare figures with the record; write it in a run of
your own"), so neither run has a sign-off of either level from make. The
rest of ``make signoff`` ran: own checks, views check, the row to GDS, the
row's flat timing (from the flows' own netlists and SPEF, since no sign-off
folder was there), the hand-off SDCs and ``make handoff``; the hand-off SDC
check failed for want of the sign-off report. The record was then written
in runs of their own on run 25's build (section 4), and only power was
judged on run 24's build.

2 Stages
========

Both runs gave run 23's figures through placement. Run 24 gave run 23's
figures through global route as well (the same tree, 1,347 hold cells at
the tree stage), so the flow repeated on this machine the figures of run
23's machine.

=====  ==================  ==================  ============  ============
Stage  WNS / hold (ps),    WNS / hold (ps),    Hold cells,   Hold cells,
       run 24              run 25              run 24        run 25
=====  ==================  ==================  ============  ============
place  -16.7 / -12.9       -16.7 / -12.9       0             0
cts    +3.3 / +8.0         +3.3 / +8.0         1,347         1,090
grt    -0.6 / +8.0         -0.7 / +8.0         1,409         1,168
route  +2.8 / -8.0         +1.1 / -2.9         1,409         1,168
eco    +20.1 / +10.0       +20.4 / +10.0       1,499         1,288
final  +18.9 / +2.4        +19.5 / +6.5        1,499         1,288
=====  ==================  ==================  ============  ============

=====================================  ============  ============
Figure (flow metrics)                  Run 24        Run 25
=====================================  ============  ============
Cell area at the tree stage, um2       16,536.6      16,333.9
Clock cells at the tree stage, um2     783.7         613.7
Clock capacitance, tree stage, fF      21,533.3      21,463.5
Clock capacitance, global route, fF    22,817.9      22,650.6
Hold cell area at the ECO, um2         153.0         131.5
Cell area at the ECO, um2              16,600.4      16,405.0
Cells swapped to SLVT by the ECO       131           144
=====================================  ============  ============

The ECO reached its aim in its first round in both runs. After the wires
were drawn again the final stage's extraction read 1.2 ps (run 24) and
0.9 ps (run 25) less, against 5.0 ps on run 23.

Run 25's leaf sizing (``cts/clock_leaf_size.rpt``) moved 953 buffers to
BUFx12f and 25 to BUFx16f and kept 593 (branch buffers and leaves of more
than 24 sinks). The sized leaves hold 4 to 21 sinks, 10 at the median. The
clock cell area fell by 170 um2 and the clock capacitance by 70 fF at the
tree stage, the smaller buffers' input pins; the hold cells fell by 257.
The cause of that fall was not traced: the sizing changes the arrivals of
the gated leaves, whose spread against the ungated ones run 22 measured.

3 Checks of the flow's own
==========================

In both runs the own checks passed (floorplan, scan shift, scan trace,
four-state reset, insertion, SLVT share) and so did the views check. Run
25's figures:

* Insertion from the clock pin: 318.3 ps on core_clk (15,395 sinks, 202.5
  to 359.2 ps from the source) and 205.5 ps on ring_clk (limit 350).
* SLVT share 2.5% of 113,003 cells (limit 32%).
* Scan shift through all 8 chains, 15,742 flops in 2,327 shift cycles; the
  scan trace followed 15,750 links against the final chain definition.
* Views check: every port group within 0.89 ps at SS, TT and FF.
* Scan links after the restitch at the 10 ps margin (``cts/scan_links.rpt``):
  none short within a leaf (14,612 links) or between sibling leaves (788);
  21 of 334 links between leaves further apart short, the worst -42.7 ps.
  The eight input links read short (down to -332.2 ps) only because the
  report is written before the constraints are read again with the tree.
* SRAM taps: the input hold reached the 10 ps margin on seven SRAMs; the
  basis bank 0 reached 1.1 ps and is padded by the repair. Leads 48.9 to
  99.4 ps at SS and 24.9 to 59.2 ps at FF.

Flat timing of the row:

=======  =====================  =====================
Mode     Run 24, setup / hold   Run 25, setup / hold
=======  =====================  =====================
func     -1.8 / +7.8 (FAIL)     +21.7 / +6.5
shift    +950.6 / +7.8          +952.1 / +6.5
capture  +21.2 / +7.8           +21.7 / +6.5
=======  =====================  =====================

Run 24's miss in func, as run 23's, is the path from the row's core_rst_n
to the east instance's reset synchronizer, bounded by one core period
without clock latency::

   411.8  830.6 v input external delay
     4.1  834.7 v core_rst_n (in)
    24.1  858.8 v core_rst_n_root/Y (BUFx12f_ASAP7_75t_L)
    60.8  919.6 v core_rst_n_branch_east/Y (BUFx12f_ASAP7_75t_L)
    81.8 1001.3 v u_east/input16715/Y (BUFx4_ASAP7_75t_L)
    79.1 1080.4 v u_east/hold21325/Y (HB4xp67_ASAP7_75t_L)
    81.3 1161.7 v u_east/hold20226/Y (HB4xp67_ASAP7_75t_L)
         -1.8   slack (VIOLATED)

The macro's flow pads this input for hold at FF (the pin is a tester input
in the test modes), and the two HB4xp67 take 160 ps at SS. In the row the
input delay counts from the row's register arrival (418.8 ps of the 830.6
in the report above) and the path passes the row's root and branch
buffers (85 ps) before it reaches the macro's pin; the flow allows 170 ps
for the row on this pin (``core_rst_row_ps``, set on run 13's row). Run
25's repair put one HB4xp67 there and left +87.1 ps on the same path. The
margin of this path in the row therefore depends on the hold padding that
the repair chooses; release 1.1 keeps the allowance, and the release notes
list the weakness.

4 Sign-off record
=================

``signoff run signoff/dpd.toml -j 6 --record`` on run 25's build (15:00 to
15:31 UTC) gave SIGNOFF PASS: 28 checks passed, goals 3 of 3, the record
written and not compared. Its figures: setup +19.465 ps at SS, hold
+6.502 ps at FF, 63.981 mW at the release workload (clock 9.696 mW,
leakage 1.323 mW), 16,243.3 um2 of cells, 113,003 placed cells, 59.4%
utilization, 669,196 um of wire, clock pin slew at TT 46.86 ps at worst
(limit 60), IR drop 1.09% on VDD and 0.85% on VSS, mutants 29 of 30 (19 of
20 control). ``signoff run signoff/row.toml -j 12 --record`` on the same
build, with the macro's report in place, gave SIGNOFF PASS: setup
+82.7 ps, hold +27.2 ps, 128.13 mW, IR drop 0.32% and 0.41%. Both records
are in ``runs/signoff.csv``.

``signoff run signoff/dpd.toml -j 4 --only power`` on run 24's build gave
65.254 mW, 1.273 mW above run 25.

5 Layout repeat
===============

Run 25's GDS was written a second time from the same final DEF, in a
folder of its own and about an hour later, with the flow's stream-out and
date rewrite. Both files have SHA-256 5cf8225c...a7b8e9, as has the GDS in
run 25's hand-off folder.

6 Meaning
=========

Run 25 meets every target of release 1.1 on its own build: hold cells
131.5 um2 (1,288 cells), cell area 16,243.3 um2, power 63.981 mW, setup
+19.5 ps on the macro and +21.7 ps in the row's flat timing, hold met,
insertion 318.3 ps. Its flow is the release's; the release run repeats it
from the commit that holds its record.

7 Run 26
========

Run 26 is ``make signoff RELEASE=1 THREADS=8`` on a fresh clone of commit
a75c571, which holds run 25's record, with an empty build folder, from
15:55 UTC. Its tree and global-route stages gave run 25's figures exactly
(1,090 and 1,168 hold cells, 21,463.5 and 22,650.6 fF of clock, WNS +3.3
and -0.7 ps). It was stopped during the ECO stage at 17:30 UTC, before any
sign-off, and gave no release result.
