.. ===========================================================================
.. 29_release_signoff.rst  Runs 28 and 29, sign-off steps of release 1.2
.. ===========================================================================

===============================================
Runs 28 and 29, sign-off steps of release 1.2
===============================================

1 Runs
======

* Run 28, ``make gds THREADS=8`` on commit ccbb55f (run record "Runs 27 and
  28, repairs of release 1.2"), went on after the landing that its first
  record took for its end. It ended its ECO stage at 09:55 UTC and its
  final stage and GDS at 10:03 UTC. Its layout inputs equal those of every
  commit up to the one that records this run: a fresh clone of that commit
  with run 28's build folder linked as ``build`` remade no stage from
  synthesis to GDS (``make gds`` printed nothing).
* Run 29 is the rest of ``make signoff RELEASE=1`` on run 28's build, made
  as separate commands, several side by side, on one machine of 15 cores,
  from 15:29 to 19:47 UTC. Each command is the one that the ``signoff``
  target runs, or a part of it:

  - the macro's sign-off with ``--record`` (commit ec0ddd8), whose figures
    commit 72eed1d holds, then with ``--release`` (commit 7759cd6);
  - ``make views`` three times: on ec0ddd8, on 7759cd6 after the views
    script was mended, and on bf7c633 after the rules were mended (section
    3), then once more to see that it remade nothing;
  - ``make own-checks``, the views check of every mode and corner (the
    commands of ``make check-views``), ``make row-final``;
  - the row's sign-off with ``--record --only timing,layout,size``, whose
    figures commit 7ad6503 holds, then with ``--release``;
  - ``make row-flat``, ``make check-handoff-sdc``, ``make handoff-sdc-bad``
    and ``make handoff``.

2 Run 28's last stages
======================

=====  ========  ========  =========  =======  ==============
Stage  WNS (ps)  TNS (ps)  Hold (ps)  Cells    Hold cells
=====  ========  ========  =========  =======  ==============
place  -27.8     -79.3     -11.1      114,574  0
cts    +4.2      0.0       +7.9       118,122  832 (84.9 um2)
grt    -0.8      -3.1      +7.4       118,529  1,001 (102.2)
route  +9.3      0.0       -4.8       118,529  1,001
eco    +20.7     0.0       +10.0      118,597  1,069 (109.1)
final  +20.9     0.0       +5.4       118,597  1,069
=====  ========  ========  =========  =======  ==============

The ECO stage swapped 54 cells to SLVT in one round, repaired hold with 68
more hold cells and routed them with no violation left. The final stage's
cell count above is the ECO stage's; its own metrics count the fill too.

3 Views
=======

The first views of run 28's database failed the views check in func mode:
coef_* came out 16.6 ps late at SS (172 misses) and 11.1 ps at TT, while
FF and the shift and capture views passed. The func SDC now bounds the
reset pins by the period plus the pin's arrival, and the query that finds
that arrival updates the timing while the SDC's port loads are set. The
reduced parasitics kept those loads, and write_timing_model put them into
the clock-to-output tables, where the chip adds its load again. Commit
7759cd6 reads the parasitics again after the SDC; the func view at SS then
agreed within 0.72 ps. The shift and capture SDCs make no such query.

The views check ran through nine view sessions again before its checks,
although no stamp had changed: the stamps of the views and of the hand-off
SDCs were reached only through implicit rules, which makes them
intermediate files. Commit bf7c633 makes them explicit with static pattern
rules. On that commit ``make views`` remade the nine views once (the rules'
file is one of their inputs), each byte-identical to the one before, and a
second ``make views`` remade nothing.

Views check on run 28's final database, worst difference of the view
against the block in ps (limit 10):

=======  ======  ======  ======
Mode     SS      TT      FF
=======  ======  ======  ======
func     0.72    0.66    0.65
shift    0.72    0.66    0.65
capture  0.72    0.66    0.65
=======  ======  ======  ======

4 Sign-off
==========

The macro's sign-off with ``--record`` gave SIGNOFF PASS (28 passed; the
record check not applicable in such a run). The reset pins' bound moved
max_delays_ns from 16.18 to 20.04 ns, beyond the 2% band of run 25's
record, so the record was renewed. With ``--release`` it gave SIGNOFF PASS,
29 passed, the record check 17 of 17:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  ir           2 of 2 items passed, 3066 s
   PASS  routing      6 of 6 items passed, 3696 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Macro figures of that run: setup +20.935 ps at SS and hold +5.436 ps at
FF in every mode; 64.274 mW; 16,079.9 um2 of cells, 113,051 placed cells,
59.0% utilization; IR drop 1.07% on VDD and 0.92% on VSS; clock pin slew
at TT 55.9 ps at worst (limit 60); 1,067 cycles between update starts and
a turnaround of 27; 101,515 synthesized cells (100,797 logic cells and
15,766 registers in the sign-off's count); mutants 96.7% of all and 95.0%
of control.

The row, built again from its synthesis against the mended views, gave
SIGNOFF PARTIAL in its run with ``--record --only timing,layout,size``,
which renewed those checks' figures: the reset pins' bound moved
max_delays_ns from 6.18 to 8.34 ns. With ``--release`` it gave SIGNOFF
PASS, 29 passed, the record check 15 of 15:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2140 s
   PASS  drc          3 of 3 items passed, 4266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS row: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Row figures of that run: setup +66.7 ps, hold +20.3 ps, 128.712 mW, IR
drop 0.32% on VDD and 0.42% on VSS at its top level; mutants 28 of 30 (the
survivors 2 and 22 of release 1.0) and 20 of 20 in control logic. The
macro's survivors are 30 and 99, as in release 1.0. The deck ran on 227 of
the row's 1,134 windows and 100 of the macro's windows.

5 Own checks, flat timing and hand-off
======================================

* Own checks on the final macro: 6 passed, 0 failed. Scan shift through 8
  chains of 15,766 flops in 2,331 shift cycles; scan trace of 15,774
  links; reset 432 core and 100 ring cycles, every control output known
  and idle; insertion 319.7 ps on core_clk and 197.1 ps on ring_clk from
  the clock pin (limit 350); SLVT 2.5% of 113,051 cells; floorplan 423
  items.
* Hand-off SDC check on the final database: every mode at SS, TT and FF,
  186 ports each, largest difference 0.001 ps; the worst slacks equal the
  release sign-off's (func SS setup +20.935 ps, FF hold +5.436 ps).
  ``make handoff-sdc-bad`` with a fourth case, the SS file read at FF as
  when one file served every corner: the check failed it with 359 misses,
  ports differing from the flow SDC by up to 94.6 ps and a worst FF hold
  of -30.890 ps where the flow SDC and the sign-off read +5.436 ps; the
  three earlier cases failed as before.
* Flat timing of the row (``make row-flat``) from both sign-off runs: PASS
  in func, shift and capture; setup +20.9 ps at SS and hold +5.8 ps at FF
  in func and capture, +1,063.2 ps and +5.8 ps in shift. The reset pins'
  new bound is part of these paths; the row flow's report gives the
  row's core_rst_n paths +1,012.7 ps under a bound of 1,588.2 ps. The
  first attempt failed in every mode before timing: the row's sign-off
  now writes a SPEF for each test mode's corners as well, and the script
  took any SS*.spef. Commit c9c1253 takes SS.spef and FF.spef only; a run
  folder holding only the test modes' SS files then failed as it must.
* ``make handoff`` first stopped: it still asked for one SDC per mode.
  Commit 683176a copies the nine files of every mode and corner and
  corrects the interface's table; the folder then held 37 files. The
  three SPEF files have the same checksum, since one set of RC rules
  serves every corner.

6 Seen on the way
=================

* The row flow's own final report reads -44.1 ps on the chain*_coef_i[4]
  outputs, where the row's sign-off reads +66.7 ps. The row stages read
  the constraints before the clocks are propagated, so the virtual clock
  at the instances' registers gets no share of the row's own tree (200.7
  ps of latency in the flow, 396.4 ps in sign-off). The row's flow report
  therefore understates its port slack; the row's sign-off and the flat
  timing are the measures.
* The clock pin slew at TT, 55.9 ps, is 9 ps above run 25's and within 4.1
  ps of its limit.

7 CI
====

CI's script on a fresh clone of commit 683176a with an empty HOME, beside
the row's release run and flat timing: 9 passed, 0 failed, in about 53
minutes (the flow through placement 1,914 s, the row's early sign-off
934 s). The later commits change the row's flat timing script, which CI
does not run, and documents.
