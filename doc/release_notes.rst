.. ===========================================================================
.. release_notes.rst  Releases of the macro and their limits
.. ===========================================================================

===============
Release notes
===============

:Revision: 1.2

Release 1.0 of the macro ``boninite_dpd`` was built by one release run
from one commit, with an empty build folder. Release 1.2 is not signed
off, since no such run of it has been made (section 3.2). The sections
below give what each release contains, how it was signed off or checked
and what it leaves unchecked.

1 Release 1.0
=============

1.1 Signed off
--------------

Release 1.0 is the macro ``boninite_dpd`` (level dpd) and the two-instance
row (level row) built by run 21: ``make signoff RELEASE=1 THREADS=8`` on a
fresh clone of commit 518851b with an empty build folder (run record "Run
21, release run"). The sign-off command ran with ``--release`` at both
levels and gave SIGNOFF PASS at both, with the macro's two goals met: at
most 1,150 cycles between update starts (1,067) and the die area of the
fixed outline, 45,201 to 45,202 um2 (45,201.8). In the same run the project's own
checks (floorplan, scan shift through every chain, four-state reset,
insertion, SLVT share), the views check, the row's flat timing in func,
shift and capture, and the hand-off SDC check passed, and ``make handoff``
wrote the hand-off folder.

1.2 Items at release
--------------------

The state of each item at release 1.0 is listed below.

=======================================  ==================================
Item                                     State
=======================================  ==================================
Specification, interface, review table   Closed, revision 1.0
Reference model and bench case files     Closed (60 model tests pass)
RTL of every unit, one top at full size  Closed and frozen at LANES = 2;
                                         any other LANES stops elaboration
                                         (commit d182a27, synthesized
                                         netlist unchanged)
Lane count                               Closed at LANES = 2: the
                                         specification (section 2.5) fixes
                                         it with its reason, and the
                                         planned size is the synthesized
                                         count (section 5.1; record "Lane
                                         count after trial synthesis",
                                         section 5)
Top-level testbench, twelve runs         Closed, all pass
Mutants                                  Closed: run 21's default draw
                                         catches 29 of 30 (control 19 of
                                         20); on the same RTL --seed 1
                                         caught 26 of 30 (19 of 20) and
                                         --seed 2 28 of 30 (16 of 20); bars
                                         26 and 14.
                                         Every survivor is argued in the
                                         verification plan to be unseen at
                                         any output or equivalent, by
                                         reasoning that the sign-off's
                                         proof left undecided. --seed 1
                                         meets its bar with no margin
Coverage                                 Passes, in CI since the freeze
Row RTL and its own bench                Closed: seven runs pass; on run
                                         17's netlist the default draw
                                         catches 28 of 30 (control 20 of
                                         20), --seed 1 29 of 30 (19 of 20)
                                         and --seed 2 29 of 30 (17 of 20);
                                         every survivor is argued unseen
                                         in the verification plan
Synthesis, floorplan, grid, placement    Closed; the rtl check proves the
                                         synthesized netlist in full
Outline                                  Closed: 300.672 x 150.336 um, a
                                         goal of the macro's limits, met
                                         on run 21
Scan chains and lockup latches           Stitched at placement, latches
                                         moved to their pins at global
                                         route on a buffer of their own
Four-state reset simulation              Passes on run 21's final netlist
Clock trees                              Closed: SLVT trees in 40-sink
                                         clusters, clock gates copied by
                                         location, wide leaves split;
                                         insertion 308.5 ps from the clock
                                         pin on run 21 (limit 350); no
                                         clock pin over the slew limit
Routing, ECO, fill, GDS                  Closed: runs 16, 17 and 19 to 21
                                         route without a marker (0.192 um
                                         gap between the capture banks);
                                         the ECO routes every net again
Full sign-off of the macro               Closed: run 21, SIGNOFF PASS with
                                         the release bars; run 17's
                                         figures recorded in
                                         ``runs/signoff.csv``
Hand-off views (LEF, Liberty)            Closed: on run 21 all three
                                         corners agree within 0.88 ps
Hand-off SDCs and hand-off folder        Closed: run 21's SDCs give the
                                         sign-off slacks of every mode
                                         within 1 ps; ``make handoff``
                                         gathers 18 files with checksums
Row flow and row sign-off                Closed: run 21's row, SIGNOFF PASS
                                         with the release bars; figures
                                         recorded in ``runs/signoff.csv``
Flat timing of the row                   Passes in every mode on run 21
                                         (setup +11.7 ps at SS, hold
                                         +5.6 ps at FF)
=======================================  ==================================


1.3 Hand-off files
------------------

``make handoff`` writes ``build/dpd/handoff/``: the GDS, the LEF abstract,
the Liberty models at SS, TT and FF with their register arrival files, the
netlist with and without supply pins, the SPEF of each corner, the SDCs of
the modes func, shift and capture, ``BUILD`` (commit and tools) and
``SHA256SUMS``. The interface document lists each file and the target that
builds it (interface, sections 8 and 9). Clock insertion counts from the
clock pin: the constraints' driving cell on the clock pins stands for the
chip's last tree buffer.

1.4 Known limits
----------------

* DRC ran on sampled windows of 10 um, as the sign-off command draws them.
  On the macro, the default draw (runs 20 and 21) and ``--seed 2`` to 8 on
  run 20's GDS, whose layout equals run 21's, each covered 100 of the 496
  windows, and together 322 distinct windows, 65% of the die. On the row,
  the default draw (runs 20 and 21) and run 20's ``--seed 2`` each covered
  227 of the 1,134 windows, and together 382 distinct windows, 34%
  (``scripts/drc_windows.py``, which names each window by the centre of its
  shapes; it merges two windows into one in each row draw, so the row's
  count may be low by one or two). The ``--seed 1`` draws of run 17 passed
  too, but their window files are gone and are not counted. The rest of
  each die was not checked by the deck (run record "Run 21, release run",
  section 4).
* The SRAMs have typical timing views only. Every path that touches an SRAM
  is an estimate, taken with a 10% derate instead of slow and fast views;
  their power is only what their Liberty states, so the power figure and
  the IR drop are estimates too.
* Mutant survivors: run 21's default draws leave survivors 30 and 99 on the
  macro and 2 and 22 on the row. Each is argued unseen at any output or
  equivalent in the verification plan, by reasoning only: the sign-off's
  proof left them undecided. The macro's ``--seed 1`` draw meets its bar
  with no margin.
* Hold buffers: the tree stage inserts 10,608 hold buffers, global route
  1,021 and the ECO 591 (run 21's logs). The final database holds 13,119
  instances named as hold buffers, all BUFx2, 956.4 um2 or 5.6% of the
  17,217.8 um2 of cell area. Run 22 later counted them by cause (10,092 on
  scan links alone) and traced the 899 beyond the logs' count to the ECO,
  whose repair restarts its count each time it takes an insertion back (run
  record "Run 22, hold cells of release 1.0 by stage and cause").
* The macro's bench check takes about 40 s when the flow loads the machine,
  near its time budget.
* The sign-off's notes list what its checks leave out: LVS traces the GDS's
  metal to the cells' pins without device extraction (the kit has no LVS
  deck), the kit has no antenna rules, power leaves out glitches, IR drop is
  static with ideal supplies, one set of RC rules serves the slow and the
  fast corner, and equivalence is proved with scan_en = 0 only.


2 Release 1.1
=============

2.1 Changes
-----------

Release 1.1 removes release 1.0's hold buffers at their cause. The RTL, the
synthesized netlist, the outline, the pins and the port budgets are those of
release 1.0, and the testbenches are locked as they were. The flow changes
are listed below (specification, section 5.2).

* The scan chains are stitched again once the clock trees stand, before any
  hold repair, leaf by leaf in depth-first tree order. On run 21's tree the
  links whose hold slack falls short of the margin before repair drop from
  6,385 to about 20 (the tree stage's scan link report).
* Each SRAM's clock tap is chosen by the timed hold on the SRAM's inputs and
  read data at both corners, no longer by a lead at SS alone.
* Hold repair at every stage uses the kit's hold buffers, HB1xp67 to
  HB4xp67, which give up to twice the delay per area of BUFx2 at FF.
* A last-level branch buffer moves to the centre of its leaves when its
  loads include clock gates and the tree builder's dummy loads as well.
* The chain definition is traced from the final database, handed off and
  read by the project's checks, and the scan trace holds every link of the
  final netlist to it.
* The GDS is written with zero dates, so that one layout gives the same
  hand-off checksums in every build.
* Every clock tree buffer that drives only sinks is sized to them after
  the tree is built: at most 16 sinks on BUFx12f, at most 24 on BUFx16f,
  the rest on BUFx24. On run 25 this moved 978 of 1,571 tree buffers,
  took the clock cells from 783.7 to 613.7 um2 and the power from
  65.254 mW (run 24) to 63.981 mW.
* The ECO's SLVT swaps aim at +20 ps on the route stage's SPEF, since the
  wires drawn again after the ECO's hold repair took up to 5 ps (run 23).

The synthesized netlist is byte-identical to release 1.0's (SHA-256
193a1387...), and the floorplan and grid scripts, the constraints, the
design settings and the RTL are those of commit 518851b.

2.2 State
---------

Release 1.1 is not released yet. Run 25 (commit 766eed1) met every target
of release 1.1 on its build, and the sign-off runs made on that build with
``--record`` gave SIGNOFF PASS at both levels (run record "Runs 24 and 25,
setup aim and clock leaf sizing"). Commit a75c571 holds that record. Run
26, the release run of that commit from a fresh clone and an empty build
folder, gave run 25's figures at every stage through global route and was
stopped during the ECO stage, before any sign-off; the release run is
still to be made. Release 1.0's known limits (section
1.4) hold for release 1.1's flow as well, except the hold-buffer item,
which the run records replace. Two more are release 1.1's own:

* The row's reset input to each instance's reset synchronizer in func mode
  keeps a margin that depends on the hold padding that the macro's repair
  puts on that input: run 24 missed the row's one-period bound by 1.8 ps
  with two HB4xp67 there, run 25 kept +87.1 ps with one. The flow allows
  170 ps for the row on this pin, less than the row's buffers and its later
  register arrival add today.
* The tree stage's scan link report is written before the constraints are
  read again with the tree, so its input links from the scan_in ports read
  short; the links between registers are timed with the tree in place.

3 Release 1.2
=============

3.1 Changes
-----------

Release 1.2 repairs three faults of the RTL that the ports show, the bound
on the reset pins, the timing views and the hand-off constraints. It keeps
release 1.1's flow, the outline, the pins and the port budgets. Release 1.1
was not released, since its RTL changed before its release run.

* A capture window can open in the cycle after coef_last after every
  publication. Before, a block's publication freed its bank two register
  stages after coef_last, so x(0) came a cycle late and a source that sends
  256 samples from the earliest cycle lost every window after the first
  block (bench run window).
* A skipped update flags only the overflows of pass 1 and alpha. Before,
  h = g lambda_inv was formed in every update, and its overflow set
  OVERFLOW for an alpha of +0 or -0.99 (bench run skip_flags).
* An update whose alpha is below lambda is skipped, and P restarts from
  delta_inv * I with w kept (specification, section 2.4, and design review
  finding DR-26). With the conventional update alone, P turned indefinite
  in 16 significant bits and the adaptation diverged within a few blocks at
  the register defaults. DELTA_INV is now taken at the start of every
  update, a skipped update takes 792 cycles, and adaptation is specified
  for LAMBDA 0.97 to 1.0 and DELTA_INV 1.0 to 10,000 (model tests of ten
  blocks and more, bench runs sustain and alpha_ovf).
* The reset pins' bound in func mode gives the wiring one period of the
  pin's clock after its input delay, at both levels. Before, the input
  delay and the register arrival were taken out of that period.
* The timing views model each mode (func, shift and capture) at SS, TT and
  FF, the views check compares every mode, and the row's sign-off reads the
  view of the mode that it times. The views are written with the
  parasitics read again after the constraints, so that no port load of the
  SDC stays in the clock-to-output tables.
* The hand-off SDCs are one file per mode and corner, each counting its
  port budgets from its own corner's register arrival, and their check
  times every file at SS, TT and FF against the flow SDC at that corner
  and against the sign-off's worst slacks at SS and FF. Before, one file
  per mode held the SS arrival at every corner.
* CI runs the row's early sign-off, on the row placed against views of the
  placed macro.
* The layout stages' content stamps count only the functional SDC, which
  is the only one that they read.

The synthesized netlist has 100,803 logic cells, 15,766 flip-flops and 712
buffers (run 28), against 100,493, 15,742 and 712 in release 1.1.

3.2 Sign-off
------------

Release 1.2 is not signed off: no ``make signoff RELEASE=1`` run from a
clean checkout of its commit, c9c1253, has been made. Its layout is run
28's (commit ccbb55f, whose layout inputs equal c9c1253's), with views and
hand-off SDCs of commit bf7c633, the hand-off folder of commit 683176a and
the row's flat timing of commit c9c1253; later commits change documents
only. Run 29 made the steps of ``make signoff RELEASE=1`` on run 28's
build as separate commands (run record "Runs 28 and 29, sign-off steps of
release 1.2"):

* the macro's sign-off with ``--release``: SIGNOFF PASS, after a run with
  ``--record`` whose figures commit 72eed1d holds; setup +20.935 ps at SS
  and hold +5.436 ps at FF in every mode, 64.274 mW, 16,079.9 um2 of
  cells with 1,069 hold cells (109.1 um2), both goals met (1,067 cycles
  between update starts, die area 45,201.8 um2);
* the own checks: 6 of 6 pass (scan shift through 8 chains of 15,766
  flops, four-state reset, insertion 319.7 ps, SLVT 2.5%);
* the views check: every mode at SS, TT and FF within 0.72 ps;
* the row's sign-off with ``--release``: SIGNOFF PASS, after a run with ``--record
  --only timing,layout,size`` whose figures commit 7ad6503 holds; setup
  +66.7 ps, hold +20.3 ps, 128.712 mW, IR drop 0.32% on VDD and 0.42% on
  VSS;
* the row's flat timing: passes in func, shift and capture (setup +20.9 ps at SS,
  hold +5.8 ps at FF);
* the hand-off SDC check: every mode at SS, TT and FF within 0.001 ps of
  the flow SDC, and the sign-off's worst slacks at SS and FF;
* ``make handoff``: 37 files with their checksums.

3.3 Hand-off files
------------------

As in section 1.3, with the SDCs one file per mode and corner
(``boninite_dpd_MODE_CORNER.sdc``, each holding its corner's register
arrival) and timing models and arrival files of the shift and capture modes
beside those of func (interface, section 9).

3.4 Known limits
----------------

Release 1.0's known limits (section 1.4), the hold buffer item aside, and
the scan link report item of section 2.2 hold for release 1.2 too. Its own:

* The func SDC's comment on scan_out's setup false path still says that
  the row's shift mode times the func view's arc; the row's shift mode
  reads the shift view. The comment is left so that the functional SDC of
  run 28's layout stands.
* The row flow's own final report understates the row's port slack (-44.1
  ps on chain*_coef_i[4] where sign-off reads +66.7 ps), because the row
  stages read the constraints before the clocks are propagated.
* The clock pin slew at TT is 55.9 ps, 4.1 ps within its limit.
* The three hand-off SPEF files are the same file, since one set of RC
  rules serves every corner.
