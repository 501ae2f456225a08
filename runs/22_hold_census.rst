.. ===========================================================================
.. 22_hold_census.rst  Hold cells of release 1.0 by stage and cause
.. ===========================================================================

=====================================================
Run 22, hold cells of release 1.0 by stage and cause
=====================================================

1 Run
=====

Run 22 builds nothing. It reads the build of release run 21 (commit
518851b), which was left as that run wrote it: the macro's stage databases
and repair logs, the final database and SPEF, and the sign-off run's
activity and report. Three new scripts measure it. ``scripts/hold_census.tcl``
counts and classifies the hold cells of every stage database,
``scripts/clock_sinks.tcl`` lists the clock sinks' arrivals by branch kind
with one corner loaded in each session, and ``scripts/hold_power.tcl``
reproduces the sign-off power figure and takes the hold cells' share of it.
Each ran with 4 threads. The commands are below, with ``RUN21`` the folder
that holds run 21's build. The two scripts that need the kit's views ran
under ``make --eval``, so that they get the variables that
``flow/config.mk`` exports, as the own checks do.

.. code-block:: text

   RUN21=/var/cache/boninite/build21
   OUT=/var/cache/boninite/census
   CENSUS_BUILD=$RUN21/dpd CENSUS_OUT=$OUT/hold \
     openroad -no_init -exit scripts/hold_census.tcl
   SINKS_ODB=$RUN21/dpd/final/dpd_final.odb SINKS_SPEF=$RUN21/dpd/final/dpd_final.spef \
     SINKS_OUT=$OUT/sinks make -s --no-print-directory \
     --eval 'census-sinks: ; openroad -no_init -exit scripts/clock_sinks.tcl' census-sinks
   POWER_ODB=$RUN21/dpd/final/dpd_final.odb POWER_SPEF=$RUN21/dpd/final/dpd_final.spef \
     POWER_ACTIVITY=$RUN21/signoff/dpd/activity/activity.tcl \
     POWER_REPORT=$RUN21/signoff/dpd/report.json \
     POWER_CAUSES=$OUT/hold/hold_cells_final.tsv POWER_OUT=$OUT/power make -s --no-print-directory \
     --eval 'census-power: ; openroad -no_init -exit scripts/hold_power.tcl' census-power

The census took 44 s, the sink list 3 minutes for both corners and the
power 2 minutes. Each script was also seen to fail on a bad input, as
section 8 lists.

2 Hold cells by stage and cause
===============================

The census takes every instance named ``hold*`` as a hold cell and follows
its output through further buffers to the real loads, and its input back
through buffers to the first driver that is not one. A cell is a scan link
when a register drives its chain and every load is a scan input, an SRAM
input when a load is an SRAM pin, and a port cell when its chain starts at
an input port or ends at an output port. Any other load is functional. A
cell with loads of two causes is listed under the pair. Every hold cell
of release 1.0 is a BUFx2_ASAP7_75t_L of 0.0729 um2. The table below gives
each stage database's cells by cause (``hold_census.rpt``).

======  ======  ==========  ==========  ====  ====  ======  =====
Stage   Scan    Scan and    Functional  Port  SRAM  Cells   um2
                functional
======  ======  ==========  ==========  ====  ====  ======  =====
cts     8,124   941         1,028       388   127   10,608  773.3
grt     8,822   1,074       1,207       396   130   11,629  847.8
route   8,822   1,074       1,207       396   130   11,629  847.8
eco     10,092  1,140       1,343       414   130   13,119  956.4
final   10,092  1,140       1,343       414   130   13,119  956.4
======  ======  ==========  ==========  ====  ====  ======  =====

One cell of the SRAM column (from the tree stage) also loads a register.
Every port cell hangs behind an input port, and none loads an output port.
By the census's list of cells, the inputs are obs_in_q (92), ref_i (86),
obs_in_i (85), ref_q (77), scan_in (35), obs_in_tag (16), ring_in_data (7),
ref_valid (4), core_rst_n (4) and ring_rst_n (3).

The next table puts each stage's additions, found by instance name against
the stage before, beside the count that its repair log gives (RSZ-0032).
Route and final add no hold cell. A cell keeps its cause from the stage that
added it to the final database.

=====  ======  ======  ======  ==========  ==========  ====  ====
Stage  Logged  Added   Scan    Scan and    Functional  Port  SRAM
                               functional
=====  ======  ======  ======  ==========  ==========  ====  ====
cts    10,608  10,608  8,124   941         1,028       388   127
grt    1,021   1,021   698     133         179         8     3
eco    591     1,490   1,270   66          136         18    0
All    12,220  13,119  10,092  1,140       1,343       414   130
=====  ======  ======  ======  ==========  ==========  ====  ====

Scan links are 76.9% of the hold cells on their own and 85.6% with the
cells that also feed functional loads. SRAM inputs take 130 cells and ports
414.

3 The 899 cells that the logs leave out
=======================================

All 899 belong to the ECO. Its hold repair logged 591 buffers, while the
database gained 1,490 cells (128,735 to 130,225) and 108.6 um2 of cell
area (17,270.9 to 17,379.5 um2), the area of 1,490 BUFx2. The repair names
its cells with a running number, and the ECO's run from hold31227 to
hold32720 with four numbers unused. Exactly 591 cells carry a number after
the last unused one, as the census reports.

.. code-block:: text

   eco     1490 cells numbered 31227 to 32720, 4 unused numbers (31238 31243 31255 32129), 591 after the last, equal to the log's count

OpenROAD's hold repair takes back an insertion that raises the driver's
slew by more than 20% or lowers the worst setup slack below the setup
margin, and on taking one back it sets its count of inserted buffers to
zero instead of reducing it by one. The RSZ-0032 line and the table's Buffers column then count only the
insertions since the last one taken back. This was read in the hold repair of
OpenROAD's resizer source, where the reset was later replaced by a
decrement; the installed build was not read. The
repair's own area column agrees with the database rather than with its
count, since +0.4% of the 27,102 um2 of cells and macros is 108 um2, where
591 cells would take 43 um2.

.. code-block:: text

   [INFO RSZ-0046] Found 1497 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
   --------------------------------------------------------------------------------------
           0 |       0 |       0 |            0 |    +0.0% |  -3.133 |  -6.915 | u_ring.west_data[5]_reg/D
       final |       0 |     591 |            0 |    +0.4% |  10.002 |   0.000 | u_engine.g_pi[21].value[38]_reg/SI
   --------------------------------------------------------------------------------------
   [INFO RSZ-0032] Inserted 591 hold buffers.

The tree stage and global route left no number unused, and their logs equal
their databases. Series of hold cells do not explain the gap: 574 of the
ECO's 1,490 cells drive another hold cell, not 899. In the final database
the 13,119 cells form 8,852 series of up to 8 cells.

4 Scan links and their clock leaves
===================================

The census traces every scan link, from a register's QN through buffers to
the next flop's SI, and compares the two flops' clock leaf nets. The 8
chains' first flops take scan_in and are not links, which leaves 15,734.
The table below gives the final database.

=================  ======  ======  =================
Flops' leaf nets   Links   Padded  Scan hold cells
=================  ======  ======  =================
One leaf net       6,206   20      20
Two leaf nets      9,528   7,480   10,072
=================  ======  ======  =================

Almost every padded scan link joins flops on two leaf nets. Of the links
that stay on one leaf net, 20 carry a hold cell, all added by the ECO or
global route.

5 Clock sink arrivals by branch kind
====================================

The table below lists the arrival of the rising edge at every core_clk and
ring_clk sink (flop, latch and SRAM clock pins), counted from the clock pin
in the way the insertion check counts it, at SS and at FF with the
constraints' 5% late derate (``sinks.rpt``). The pin net's loads sit 41.5 ps
after the source at SS and 28.8 ps at FF. A gated branch has a clock gate
between the pin and the sink, a split leaf is a leaf buffer that the leaf
splitter divided (its ``_partN`` copies and the original), an SRAM tap is an
``sram_clock_buffer_*``, and the lockup kind is the seven core_clk lockup
latches on ``scan_lockup_clock_buffer_0``. The ring_clk lockup latch hangs
on an ungated leaf. Leaves counts the distinct nets at the sinks' pins.
One SPEF serves both corners, because the flow extracts with one rule set
(the sign-off run's SS, TT and FF SPEFs differ from the final SPEF only in
their date line).

========  ========  ======  ======  =====  =====  =====  ======  =====  =====  =====  ======
Clock     Kind      Sinks   Leaves  SS     SS     SS     SS      FF     FF     FF     FF
                                    min    mean   max    spread  min    mean   max    spread
========  ========  ======  ======  =====  =====  =====  ======  =====  =====  =====  ======
core_clk  ungated   5,637   141     241.7  265.9  308.5  66.8    167.6  190.9  235.4  67.8
core_clk  gated     8,987   916     240.4  264.9  286.3  45.9    167.5  186.8  201.4  33.9
core_clk  split     755     52      238.6  259.7  279.4  40.8    163.4  185.5  205.3  41.9
core_clk  SRAM tap  8       8       190.1  223.1  231.9  41.8    134.6  156.6  164.5  29.9
core_clk  lockup    7       1       253.4  253.4  253.4  0.0     183.7  183.7  183.8  0.0
core_clk  all       15,394  1,118   190.1  265.0  308.5  118.4   134.6  188.2  235.4  100.8
ring_clk  ungated   268     8       170.3  194.7  206.1  35.8    121.1  143.3  154.5  33.5
ring_clk  gated     57      6       168.9  170.4  171.8  3.0     115.4  116.9  118.5  3.1
ring_clk  split     39      3       188.6  191.6  196.6  8.0     137.7  140.4  145.2  7.5
ring_clk  all       364     17      168.9  190.6  206.1  37.2    115.4  138.8  154.5  39.1
========  ========  ======  ======  =====  =====  =====  ======  =====  =====  =====  ======

The latest sinks set run 21's insertion figures (308.5 ps on core_clk and
206.1 ps on ring_clk). Between the earliest and latest core_clk register
the spread is 118.4 ps at SS and 100.8 ps at FF. The widest kind is the
ungated leaf. The latest ungated leaves (clknet_leaf_35 to _46, 40 sinks
each, with mean arrivals of 288 to 305 ps at SS in ``sinks_ss.tsv``) clock
mostly the basis generator's filter, and most core_clk sinks arrive between
250 and 280 ps. The early arrivals, which launch data at FF in a hold check,
run from 118.5 to 200.5 ps for core_clk (mean 162.7 ps). ``sinks_ss.tsv`` and ``sinks_ff.tsv``
hold every sink's late and early arrival with its kind and leaf net.

6 Power of the hold cells
=========================

The sign-off figure of 65.438 mW is the timer's power at TT (54.438 mW, its
internal, switching and leakage sum over every instance) plus the SRAM
figures of the macro's limits file (6 x 1.5 and 2 x 1.0 mW). It comes from
the final netlist, the TT SPEF and the activity of the workload run
without cell delays. ``hold_power.tcl`` loads the final database and SPEF
with the kit's TT views of both threshold flavours, the functional-mode
constraints, and that activity file read as data. It gives 65.332 mW, which
is 0.106 mW (0.16%) below sign-off. The difference lies in the registers
behind the SRAMs and in the SRAMs, because sign-off reads its own copies of
the SRAM views, in which the read-data arc is combinational. A trial with
those copies in place of the kit's, and with sign-off's port drivers and
loads in place of the constraints, gave 65.428 mW and left the hold cells'
figures as they were. Every connected pin took an activity from the file.

The groups below are from ``hold_power.rpt``. Share is of the sign-off
total.

======================  =======  ========  =========  =======  ======  =====  ========
Group                   Cells    Internal  Switching  Leakage  Total   Share  Per cell
                                 mW        mW         mW       mW      %      uW
======================  =======  ========  =========  =======  ======  =====  ========
All (timer)             124,687  41.619    11.328     1.385    54.332  83.03  0.436
Hold cells              13,119   0.348     0.141      0.012    0.500   0.76   0.038
Hold cells' input pins  13,119   0.000     0.088      0.000    0.088   0.14   0.007
Clock buffers           1,592    6.907     3.507      0.187    10.601  16.20  6.659
Clock gates             318      0.144     0.040      0.001    0.185   0.28   0.581
Clock dummy loads       579      0.104     0.000      0.004    0.108   0.17   0.187
======================  =======  ========  =========  =======  ======  =====  ========

The input pins' row is the charge of the hold cells' inputs, which the timer
books to their drivers. The clock groups together give 10.894 mW, against
sign-off's clock figure of 10.898 mW. The hold cells divide by cause as the
next table shows.

====================  ======  ========  =========
Cause                 Cells   Total mW  Per cell uW
====================  ======  ========  =========
Scan link             10,092  0.227     0.023
Scan and functional   1,140   0.067     0.059
Functional            1,343   0.095     0.071
Port                  414     0.109     0.263
SRAM input            130     0.002     0.016
====================  ======  ========  =========

One clock buffer draws 6.66 uW on average (1,582 of the 1,592 are
BUFx24_ASAP7_75t_SL at 6.62 uW), as much as 175 hold cells of release 1.0
on average at this workload. A scan-link cell toggles with
its launching flop's output in functional mode and drives one scan input,
so it draws about a third of a functional one.

7 Meaning for release 1.1
=========================

Scan links dominate. They hold 10,092 cells alone and 11,232 with the
mixed ones, and nearly all of them sit between two leaf nets, while links
inside one leaf need almost none. Ordering each chain by leaf and by tree
depth therefore goes at the main cause. Ports (414) and SRAM inputs (130)
are small, and the 1,343 functional cells are not touched by a restitch.
The area bound of 320 um2 allows 4,389 BUFx2. Without any scan-only cell the
other 3,027 would take 220.7 um2, so at most about 1,360 scan-only cells may
remain if the other causes stay as they are.

The arrivals spread most within the ungated leaves (66.8 ps at SS), whose
latest group, mostly the basis generator's filter, sets the insertion.
Gated branches and split leaves stay within 238 to 287 ps. The SRAM taps
arrive about 42 ps ahead of the mean core_clk sink at SS and 32 ps at FF.

Removing every hold cell would save about 0.45 mW at most, their internal
and leakage power and their input pins' charge, because the loads on their
outputs still switch. That is less than the 0.538 mW that the power bound
of 64.9 mW asks of release 1.0's 65.438 mW, so the bound cannot be met by
the hold cells alone. One clock buffer more costs about as much as 175 hold
cells, and the 579 dummy loads of the trees draw 0.108 mW.

8 What was not checked
======================

* The census classifies a cell by its connections, not by the hold check
  that the repair fixed with it. Which mode or corner called for each cell
  was not traced.
* The cause of the 899 rests on the cell numbering and on the resizer's
  source in OpenROAD's repository. The source of the installed 26Q2 build
  was not read, and the four roll-backs were not reproduced.
* The scripts ran on run 21's build only, since no release 1.1 build
  exists yet. The census also read a copy of the tree stage's database in
  which 100 hold cells had been swapped to HB1xp67_ASAP7_75t_L and one
  renamed. It counted the HB cells by master and listed the renamed cell
  among the other buffers next to a hold cell. The census lists 222 buffers
  not named hold* next to hold cells in run 21's final database (118
  ``place*``, 85 ``input*``), and none of them was judged to be a hold cell.
* The saving of 0.45 mW is an estimate. The wires of the hold cells' output
  nets would partly remain, and no netlist without hold cells was timed.
* Power is at TT with the typical-only SRAM views, without glitch power, and
  with the kit's SRAM views (0.106 mW below sign-off's figure).
* Arrivals are the constraints' derated values on one SPEF for both corners.
  Hold slack per scan link was not measured.
* The scripts were seen to fail on bad inputs. The census failed on a
  missing log, on a log without a hold repair result (the route log named
  for the ECO) and on a missing stage database. The sink list failed on a
  missing FF SPEF. The power failed on a missing activity file and on a
  sign-off reference of 70 mW, which the total missed by 6.67%.
