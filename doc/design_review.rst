.. ===========================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ===========================================================================

=========================
Design review findings
=========================

:Revision: 1.2

1 First review
==============

The plan was reviewed before any design work against the requirements alone.
Each finding below gives the failing case that was shown, its severity, the
fix now in the specification, and the test or run that covers it. Test names
are bench runs of the verification plan, model tests of the reference model,
or flow runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-01
     - The error e(n) was applied after w had moved. A constant regressor,
       target 1, delta_inv 100 and lambda 1 ended at w = 6.04 after 238
       updates, and lambda below about 0.9916 diverged.
     - high
     - A priori error xi = e - (w - w_cap)^H u, with w_cap the set in force
       during capture, kept as 18-bit words. One publication per block, and
       a window open at a publication is discarded.
     - Model convergence tests at lambda 0.98 and 0.999; bench run converge.
   * - DR-02
     - A configuration load in pass 2 scaled some entries by the old
       lambda_inv and their mirrors by the new one, breaking symmetry.
     - high
     - Each unit takes its working copy at its own boundary, and commands act
       after the load.
     - Bench run midwrite.
   * - DR-03
     - With three-stage adders the turnaround left about 5 cycles for the
       reciprocal.
     - high
     - Two-stage adders, the smallest last row group, h entering after the pi
       product, reciprocal within 8 cycles, schedule stated in the
       specification.
     - TURNAROUND_MAX asserted at most 32 in every bench run; FIGURE
       turnaround_cycles.
   * - DR-04
     - (g pi_i) conj(e) and pi_i (g conj(e)) differ by one unit in the last
       place for g = fl(1/3), pi_i = 3, e = 0.875.
     - medium
     - c = g conj(xi) is formed once; w_i + pi_i c is the only order.
     - Model unit test of that case; bit-exact bench comparison.
   * - DR-05
     - With the usual actuator sum of w times phi, a pure phase error grew
       each block.
     - medium
     - The store publishes conj(w) (coef_q = -Im w).
     - Model phase test; bench run converge checks coef_q's sign.
   * - DR-06
     - A reset of one domain cleared its toggle and the other side replayed
       a load or a command.
     - high
     - Ready levels across both ways; the receiving side copies its
       synchronizer output without acting while either side is not ready.
       The reload after a core reset carries no command.
     - Bench runs core_reset and ring_reset.
   * - DR-07
     - Another chain's tag inside an open window misaligned the block by 200
       samples without a flag.
     - high
     - A foreign tag or a low valid inside the window discards it.
     - Bench run tagswitch.
   * - DR-08
     - A node leaving ring reset read a frame body as a header.
     - medium
     - The node ignores its input until ring_in_frame is low, and every node
       drops a frame that is not exactly three bytes.
     - Bench runs ring_reset and ring; the row bench across two instances.
   * - DR-09
     - INIT during an update wrote the copy that pass 2 was reading.
     - medium
     - INIT only while stopped, else refused and flagged; STOP acts after
       the current update and publishes.
     - Bench run commands.
   * - DR-10
     - The east zone between the two basis banks left 1.56 um for the basis
       generator.
     - high
     - Superseded by the column floorplan of upright memories (finding R2-2):
       the basis generator has its own region between the capture column
       and basis bank 0.
     - Trial placement picture and the floorplan check.
   * - DR-11
     - SRAM inputs failed the macro's flat 50 ps hold at FF behind a nearby
       register.
     - medium
     - SRAM clock pins about 50 ps ahead of their input registers, hold
       buffers for the rest.
     - Sign-off hold at FF in every mode; clock-tree run record (run 09:
       each SRAM 20 to 49 ps ahead of its input registers).
   * - DR-12
     - Abutted east-to-west paths needed about 35 ps of hold against about
       27 ps of data delay.
     - medium
     - Minimum input delay 0 on west inputs, minimum output delay -30 ps on
       east outputs (in the specification's limits); flat timing of the row.
     - Sign-off of both levels; flat timing of the row at FF.
   * - DR-13
     - Turned matrix SRAMs had their M4 supply bars parallel to M5.
     - medium
     - Superseded: every memory is upright (finding R2-2), so vertical M5
       straps cross the horizontal M4 supply bars.
     - Sign-off grid and ir; CI's unconnected-supply check at placement.
   * - DR-14
     - Charging the whole 350 ps insertion against the 65% output delay left
       the coef outputs 70 ps short.
     - none
     - No change: port budgets count from the mean clock arrival at the
       registers, because the chip balances its tree to that arrival.
     - Sign-off sdc and slack of the south ports at SS in func and capture.

2 Second review
===============

A second reading of the plan raised the cases below. Each was checked against
the specification and the design as they stood.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R2-1
     - Below a magnitude of 0.2, order 8 rounds to zero, its P diagonal grows by
       1/lambda every update, and strong traffic later saturates
       pi conj(pi) at 2^128, so P stays wrong.
     - high
     - Pass 1 finds the largest real diagonal entry. Above P_LIMIT the update
       runs with lambda = lambda_inv = 1 and sets the P_LIMIT flag.
     - Model P-growth test; bench run plimit.
   * - R2-2
     - Four SRAMs turned by 90 degrees cannot be made in a FinFET process,
       and DRC of an abstract does not show it.
     - high
     - Every memory is upright (R0, MY, MX or R180), in seven columns.
     - Floorplan check of macro orientations in CI.
   * - R2-3
     - A window discarded at a publication and captured again was processed
       with the older set as w_cap, and d(b+1) = d(b-1) - d(b) diverges.
     - high
     - Each bank carries the slot in force when its window opened, and that
       slot is the block's w_cap.
     - Model w_cap test; bench run recapture.
   * - R2-4
     - A ring reset during the status handshake absorbed the request, and
       the core waited for an acknowledge for ever.
     - medium
     - A ring ready level: the core requests only while it is high and
       reissues when it rises.
     - Bench run ring_reset (STATUS follows the core after the reset).
   * - R2-5
     - INIT changed w but not the actuator, so the first blocks used a false
       w_cap and could publish a 6 dB overdrive.
     - high
     - INIT publishes its set, loads both slots with it, and no window opens
       until its coef_last.
     - Publication 0 of every bench run; model INIT test.
   * - R2-6
     - A second CONTROL write during an update erased a pending STOP, and a
       core reset reissued the last command.
     - medium
     - A command is held until it acts; one arriving meanwhile is refused and
       flagged; the reload carries no command.
     - Bench runs commands and core_reset.

3 Release 1.1 review
====================

The plan for release 1.1, which removes release 1.0's hold buffers at their
cause, was reviewed before the flow changed. The findings and their cover
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-21
     - A restitch rule of "capture no later than launch plus clock-to-Q and
       wire" accepts a link between leaves 110 and 130 ps below a common
       point 40 ps from the root, yet at FF with the derate beyond the
       common point, the scan input's hold and 10 ps of uncertainty its hold
       slack is -16 ps. Equal arrivals on distant leaves leave only about
       +5 ps against the 10 ps repair margin.
     - high
     - Chains are stitched again after the trees, leaf by leaf in depth-first
       tree order. Every link's hold slack is timed at SS and FF with the
       derates, the scan input's hold and the uncertainty before any
       repair, and links short of the margin are listed with their padding.
     - The tree stage's scan link report; hold cells by cause in the run
       records "Run 22, hold cells of release 1.0 by stage and cause" and
       "Run 23, release 1.1 flow to global route".
   * - DR-22
     - A tap lead of 19.6 ps at SS is about 12 ps at FF, while the SRAM's
       flat 50 ps hold does not shrink, so each input misses by about 16 ps.
       Even a 57 ps lead at SS misses at FF.
     - high
     - Each tap is chosen by the timed hold on its SRAM's inputs and read
       data at both corners, with the repair margin. The tap report gives the
       lead at SS and FF, the input and read hold, and the write setup.
     - The tree stage's SRAM tap report; hold cells on SRAM inputs in the
       run records.
   * - DR-23
     - With every hold cell of release 1.0 removed the cell area would be
       16,261.4 um2, so a count target alone could be met by larger hold
       buffers with no cause fixed, and an area bound of 16,500 um2 left no
       room for tree changes.
     - high
     - Release 1.1 bounds the hold cells' area (320 um2) as well as their
       count, and the cell area at 16,650 um2. Release 1.0's hold cells are
       counted by stage and cause first, the 899 that its logs do not
       explain included.
     - Run record "Run 22, hold cells of release 1.0 by stage and cause";
       the release run's figures.
   * - DR-24
     - New chains change order, lengths and inversion, so patterns made for
       release 1.0 fail on 1.1. The hand-off had no chain definition, the
       shift simulation passes two swapped flops, and the checks read the
       placement stage's chain file.
     - high
     - The chain definition is written from the final database and handed
       off. The project's checks read it, and the scan trace follows every
       scan input link of the final netlist against it.
     - Own check scan_trace; make chain-trace-bad (a swapped pair fails the
       trace, and the shift simulation alone passes it); the hand-off file
       list.
   * - DR-25
     - One clock buffer switches about as much as 35 to 70 hold buffers, so
       a tree change could spend the whole saving, and a power bound 0.04 mW
       under release 1.0 asked for nothing.
     - medium
     - Each tree change is judged by the clock capacitance that it adds or
       removes. The power bound is 64.9 mW, and the power that release 1.0's
       hold cells draw at the release workload is measured beside it.
     - Run record "Run 22, hold cells of release 1.0 by stage and cause";
       the release run's power figure.

4 Review of the P restart
=========================

The repair of sustained adaptation changes the arithmetic of the update, so
it was reviewed against the requirements before the RTL changed. The finding
and its cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-26
     - With every register at its default, Gaussian reference I and Q at
       0.16 to 0.22 of full scale rms and a fixed target set, the published
       sets first approach the target and then diverge. After six blocks 97
       to 332 of the 1,428 updates are skipped and the residual is 1.5 to 104
       times the initial error, against 0.0003 to 0.0008 in double
       precision. The eight orders are so correlated that rounding in 16
       significant bits makes P indefinite once DELTA_INV's regularization
       has faded, and P_LIMIT cannot restore definiteness.
     - high
     - An update whose alpha is below lambda is skipped and restarts P from
       delta_inv * I, keeping w, with DELTA_INV taken at the start of each
       update. In exact arithmetic alpha is at least lambda, so the test
       fires only on a P that rounding has spoiled. The skipped update takes
       792 cycles, within the 1,150 between update starts, and the
       turnaround is unchanged. Adaptation is specified for LAMBDA 0.97 to
       1.0 and DELTA_INV 1.0 to 10,000.
     - Model closed-loop tests of at least ten blocks at the defaults, at
       drive levels 0.1 to 0.35 rms and uniform samples up to +-20,000, and
       at the corners of the settings; bench run sustain.
