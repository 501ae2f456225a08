.. ===========================================================================
.. 11_route_eco_final.rst  Detailed route, SLVT ECO and final stage
.. ===========================================================================

=============================================
Run 11: detailed route, SLVT ECO, final stage
=============================================

The route stage ran on run 10's database on 8 threads in 88 minutes (574
minutes of processor time). The router took 11 minutes for pin access and
about 20 for its first pass, and ended its 64 passes with one marker left, a
metal spacing fault on M4 at the pin edge of one capture SRAM:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_capture.u_cap_bank1.u_mem net:u_capture.mem_rdata\[0\]
       bbox = (17.7760, 107.0400) - (17.8000, 107.0880) on Layer M4

Timing with OpenRCX parasitics of the routed design, at SS for setup and FF
for hold, was far better than the global-route estimate: four endpoints
failed setup, the worst the first stage of lane 1's float adder
(``u_engine.u_lane1.u_add_im.s1_sum[17]``, -21.0 ps), and scan_out[6]
passed with 0.5 ps. Two endpoints failed hold at FF by 1.3 and 0.2 ps (a
scan input and an SRAM address pin).

The eco stage (``flow/scripts/eco.tcl``) then swapped the 66 LVT logic cells
on the failing paths to their SLVT twins, which leaves every pin shape and
wire in place, and met setup on the same parasitics:

.. code-block:: text

   stage   WNS ps   TNS ps   hold ps   cells     util
   grt      -41.5   -874.3       7.7   129,293   60.5%
   route    -21.0    -27.2      -1.3   129,293   60.5%
   eco        0.5      0.0      -1.3   129,293   60.5%

The first final stage stopped at the filler placer, which wants fillers of
every threshold flavour in use (``DPL-0050 No fillers found for SLVTN``);
the SLVT fillers were added to the list. The hold misses of 1.3 and 0.2 ps
were not repaired.
