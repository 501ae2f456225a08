.. ===========================================================================
.. 09_clock_tree.rst  Clock trees, SRAM taps and repair
.. ===========================================================================

=============================================
Run 09: clock trees, SRAM clock taps, repair
=============================================

The cts stage ran on the placed database that the flow rebuilt from the
frozen RTL, whose figures equal run 05's, with the
settings of trial B of run 08, on 8 threads in 32 minutes. Figures are at SS
for setup and FF for hold, with placement parasitics and clock wires on M5.

SRAM clock taps
===============

A first version tapped each SRAM's clock pin straight onto the nearest tree
net. With the pin's load and wire on a leaf net, the SRAMs came 20 to 100 ps
after their input registers, the opposite of what the plan asks. The stage
now puts a BUFx12 at each SRAM's clock pin and hangs it on the net of the
SRAM's ungated tree, within 150 um, that brings the pin nearest the mean
arrival of its input registers less 50 ps, timing the three best candidates
on the pin. The record (``sram_clock.rpt``) shows every SRAM ahead of its
registers, by 20 to 49 ps:

.. code-block:: text

   sram                           registers  reg_mean  sram_clk  lead_ps
   u_basis.u_basis_bank0.u_mem          138     388.4     350.4     38.1
   u_basis.u_basis_bank1.u_mem          138     388.5     361.5     27.0
   u_capture.u_cap_bank0.u_mem           74     406.0     356.9     49.1
   u_capture.u_cap_bank1.u_mem           74     411.0     378.7     32.3
   u_engine.u_mat_a0.u_mem              106     382.6     344.6     38.1
   u_engine.u_mat_a1.u_mem              106     404.7     385.1     19.6
   u_engine.u_mat_b0.u_mem              106     378.2     341.2     37.0
   u_engine.u_mat_b1.u_mem              106     404.8     369.5     35.4

Trees and repair
================

The trees hold 1,352 buffers. The insertion check
(``scripts/clock_insertion.tcl``) reads core_clk at 341 to 464 ps (mean
411) and ring_clk at 222 to 277 ps, so core_clk misses the 350 ps limit, as
run 08 foresaw. ``report_clock_skew`` gives 299 ps of setup skew at SS,
between a synchronizer flop and the shadow registers' clock gate.

After the tree, setup repair left WNS -38.0 ps and TNS -180 ps on 24
endpoints: scan_out[6] and scan_out[5] (the path from a chain's last flop
through its lockup latch to the port, which the functional mode times at
35% of the period) and the first stages of lane and gain-unit float adders
and multipliers (``u_engine.u_lane1.u_add_im.s1_sum[17]``, -29.1 ps). The
repair sequence had no threshold-voltage swap, so no SLVT cell was used; the
global-route stage adds it.

Hold repair found 6,971 endpoints failing at FF, worst -103.1 ps at a scan
input (``u_engine.u_lane0.write_low[17]_reg/SI``), and inserted 12,272 hold
buffers (+3.5% area), which met hold with 6.2 ps to spare. Most failures
were flop-to-flop scan connections between branches of the tree whose
arrivals differ by up to 120 ps. Utilization rose from 57.3% to 60.3%.

.. code-block:: text

   stage   WNS ps   TNS ps   hold ps   cells     area um2   util
   place     -2.1     -2.1     -11.8   113,516   15,494.5   57.3%
   cts      -38.0   -180.0       6.2   128,127   16,806.7   60.3%

Left open: the insertion limit, the skew that the gated branches cause, and
the 12,272 hold buffers that follow from it.
