.. ===========================================================================
.. 13_second_pass.rst  Second pass from synthesis to GDS
.. ===========================================================================

===========================================
Run 13: second pass from synthesis to GDS
===========================================

The flow was rebuilt from synthesis with the fixes that run 12's sign-off
called for: synthesis without state-machine re-encoding (rtl check), a
buffer at every signal port (electrical), the reset pins' hold left checked
in func mode so that the flow pads the wire that the test modes time
(slack), a slew margin of 25% at global route (electrical), and ECO swaps up
to +10 ps (slack). All stages ran on 8 threads.

Synthesis and placement
=======================

Synthesis without re-encoding gave 100,260 cells (15,647 flops) against
100,974 before. Placement met every path but the eight lockup latches'
paths to scan_out, which the new port buffers lengthened:

.. code-block:: text

   Startpoint: scan_lockup_6 (negative level-sensitive latch clocked by core_clk)
   Endpoint: scan_out[6] (output port clocked by core_clk)
        75.4  663.6 v scan_lockup_6/Q (DLLx3_ASAP7_75t_L)
        49.7  713.4 v wire18696/Y (BUFx12f_ASAP7_75t_L)
        50.5  763.8 v output16718/Y (BUFx6f_ASAP7_75t_L)
                             -34.3   slack (VIOLATED)

The stitcher had put each latch beside the last flop of its band, up to
232 um from the pin. After the first clock tree these paths missed by 33 to
95 ps, because the latch also sat on a late gated leaf. The global-route
stage now moves the seven core-clock latches beside their pins and hangs
each on the earliest ungated leaf of its clock within 120 um
(``lockup_to_pins.tcl``); on the tree's estimate every path then passed by
30 ps.

Clock trees
===========

The first tree, built as in run 09, again missed the insertion limit, and
its first global-route stage stopped with overflow after repair
(``GRT-0116``, before any report was written). Trials on the placed database
(tree only, placement parasitics, arrival at SS of every rising-edge
register) compared buffer sets and cluster sizes:

.. code-block:: text

   trial   buffers                  clusters      min   p10  median   p90   max  buffers
   base    LVT BUFx4, x8, x12       30, 60 um     352   384     421   458   493     1992
   big     LVT BUFx12f, x16f, x24   30, 60 um     351   374     399   449   509     1990
   wide    LVT BUFx12f, x16f, x24   60, 90 um     326   350     380   436   446     1845
   slvt    SLVT BUFx12f, x16f, x24  60, 90 um     308   315     339   386   393     1845

Adding ``-balance_levels`` to the wide trial changed nothing. The flow now
builds its trees from SLVT buffers in clusters of 60 sinks within 90 um;
flops stay LVT. With this tree the cts stage ended at hold +3.1 ps, 12,526
hold buffers, and SRAM clock leads of 39 to 57 ps.

Global route, route, ECO and final
==================================

Global route had no overflow, before or after repair. The repair's new
threshold-voltage move now swaps (377 cells), since the SLVT buffer views
are read; it took setup from -51.9 to -10.7 ps, the worst path then being
scan_out[3]. Hold repair there added 2,091 buffers, most behind the moved
latches (-52.3 ps at ``scan_lockup_0/D`` before repair). Detailed routing
took 41 minutes (pin access 6, first pass 11) and again left the one M4
spacing marker at the capture SRAM pin of run 11.

The routed macro met setup by 19.4 ps and missed hold at FF by 14.9 ps at
an SRAM address pin (``u_basis.mem_addr[5]`` into ``u_basis_bank0``) and by
4.2 ps behind ``ring_in_data[7]``. The ECO stage now repairs hold on the
routed database: 27 delay buffers for 167 endpoints under 5 ps, an
incremental global route and a detailed route of the touched nets (13
minutes, the same single marker). No SLVT swap was needed.

.. code-block:: text

   stage   WNS ps   TNS ps   hold ps   cells     util    parasitics
   place    -34.3    -93.2     -14.4   113,779   57.4%   placement
   cts      -52.6   -130.8       3.1   128,437   60.9%   placement
   grt      -10.7    -73.8       7.6   130,802   61.3%   global route
   route     19.4      0.0     -14.9   130,802   61.3%   OpenRCX
   eco       14.3      0.0       5.1   130,988   61.3%   route SPEF
   final     14.3      0.0       0.7   130,988   61.3%   OpenRCX

Setup is at SS and hold at FF, func mode. The eco and final stages read the
port budgets after the parasitics, so their scan_out budget is 5 ps tighter
than the route stage's.

Own checks and views
====================

On the final macro the floorplan check (423 items), the scan shift through
all eight chains, the four-state reset simulation and the SLVT share (1.8%
of cells) pass. Clock insertion still fails:

.. code-block:: text

   core_clk  sinks  15300  min  229.2  mean  320.4  max  369.4 ps  (u_engine.u_coef.g_w[8].value[20]_reg/CLK)
   FAIL core_clk: insertion 369.4 ps, limit 350 ps
   ring_clk  sinks    363  min  183.0  mean  198.6  max  209.3 ps  (u_ring.reg_taps[56]_reg/CLK)

Against run 11 (314.5 to 431.1 ps) the SLVT tree took 62 ps off the latest
sink. The hand-off views, written one corner a session from the final
database, agree with the block within 0.95 ps at SS, TT and FF.

Sign-off of the macro
=====================

``signoff run signoff/dpd.toml -j 10 --record`` ran on the final database
and GDS in 42 minutes and ended ``SIGNOFF FAIL dpd (not signed off): 21
passed; failed: routing, drc, lvs, clocks, electrical; open: rtl, slack``.
The DRC and LVS decks and the electrical checks passed; those three failed
only on their pending rows from run 12, under which nothing failed any more,
and the rows were removed. The other misses:

.. code-block:: text

   fail output_setup/func/SS: -0.002217 ns, scan_lockup_5/Q to scan_out[5]; 5 of 96 endpoints miss
   fail hold/func/FF: -0.005085 ns, u_basis.magnitude_m[2]_reg/QN to u_basis.magnitude_m[7]_reg/SI; 9 of 32284 endpoints miss
   fail hold/shift/FF: -0.005128 ns, u_engine.u_lane1.rdata_b[92]_reg/QN to scan_lockup_5/D; 10 of 48102 endpoints miss
   fail slew/func/TT: 154.54 ps (at most 60), scan_lockup_6/CLK; 429 of 15655 pins over
   fail rules/Metal_Spacing/M4: 1, inst:u_capture.u_cap_bank1.u_mem and u_capture.mem_rdata[0] at 17.788 107.064 um
   fail registers: 7671 of 15651 registers' next states differ from the RTL

The worst path of each mode and corner, read from the run's timing
reports:

.. code-block:: text

   mode     corner  setup ps  endpoint         hold ps  endpoint
   func     SS          -2.2  scan_out[5]         12.6  u_cfg.cfg_taps[60]_reg
   func     TT          27.3  scan_out[5]          3.4  u_basis.magnitude_m[7]_reg
   func     FF          44.2  scan_out[5]         -5.1  u_basis.magnitude_m[7]_reg
   shift    SS        1101.7  scan_lockup_0       12.6  u_cfg.cfg_taps[60]_reg
   shift    TT        1198.6  scan_lockup_0        3.4  u_basis.magnitude_m[7]_reg
   shift    FF        1253.3  scan_lockup_0       -5.1  scan_lockup_5
   capture  SS          -2.2  scan_out[5]         12.6  u_cfg.cfg_taps[60]_reg
   capture  TT          27.3  scan_out[5]          3.4  u_basis.magnitude_m[7]_reg
   capture  FF          44.2  scan_out[5]         -5.1  u_basis.magnitude_m[7]_reg

Run 12's hold misses at the reset synchronizers (up to -76.4 ps) and at the
west ring input register (-12.3 ps), its 6.1 ps of setup, its 23 slew
misses and its 20 unbuffered ports are gone. The rtl check still fails its
register matching although synthesis no longer re-encodes state machines;
669 RTL registers have no partner in the netlist, which points at registers
that synthesis proves constant from reset (not yet confirmed). The wider
clock clusters brought clock-pin slew at TT above the 60 ps limit on 429
pins, and the moved lockup latches hang on one long leaf.

Row
===

The row's flow ran to GDS on the final macro's views and GDS (picture
``row_final.png``). Its sign-off run (``-j 4``) passed 25 checks, among them
LVS, electrical, clocks, routing, IR, power, gatesim and coverage. Mutants
failed with 21 of 30 caught (bar 85%): the survivors lie deep in the
macros' datapath and control, out of reach of the row's three short runs as
far as can be told. DRC passed on 227 of 1,134 windows (67 minutes). The run ended
``SIGNOFF FAIL row (not signed off): 25 passed; failed: mutants, slack,
levels, record``: levels because the macro's own run failed, record because
the row's figures were never recorded. Slack failed because the row's
port budgets count from its own clock pins, because the macros' registers stand behind their views and
``at_mean_arrival`` finds none, so every port path through a macro carries
its 300 to 450 ps of insertion against a budget that leaves none.

Flat timing of the row (``make row-flat``, both sign-off runs' netlists and
SPEF) passes every abutted west-to-east path and fails elsewhere:

.. code-block:: text

   Paths, mode func                Setup SS ps   Hold FF ps
   all paths                             -38.6         -5.1
   abutted obs_out (36 pins)             470.4        168.7
   abutted ring_out (9 pins)            4493.0        131.9
   abutted scan_out (8 pins)              53.1        694.0

The func setup miss is u_east's scan_out[6] behind the row's port buffer;
capture mode misses 135.1 ps from core_rst_n through the row's root and
branch buffers to u_east's clock-gate enables; the 5.1 ps hold misses are
the macro's own.
