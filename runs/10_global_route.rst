.. ===========================================================================
.. 10_global_route.rst  Global route, repair and the SLVT swap trial
.. ===========================================================================

=========================================
Run 10: global route and repair
=========================================

The grt stage ran on run 09's database on 8 threads in 48 minutes (40 of
them in repair). Global routing on M2 to M7 at a layer adjustment of 0.25
left no overflow, with M2 and M3 at 37% and 35% of their resources and
808,220 um of wire:

.. code-block:: text

   Layer    Resource    Demand   Usage   Overflow
   M2         881008    322980  36.66%   0
   M3        1215808    428535  35.25%   0
   M4         939087    156611  16.68%   0
   M5        1002319     62995   6.28%   0
   M6         734522     81201  11.05%   0
   M7         739270      1141   0.15%   0

On global-route parasitics the design read WNS -48.3 ps and TNS -3,318 ps
before repair. Repair removed 31 buffers, inserted 418, sized 288 cells up
and added 777 hold buffers; it swapped no cell to SLVT although the sequence
asked for it (``Resized 288 instances: 288 up, 0 up match, 0 down, 0 VT``).
The worst endpoints after repair:

.. code-block:: text

   u_engine.u_gain.u_sum_b.s1_sum[17]_reg/D        -41.5
   scan_out[6] (output)                            -40.3
   u_engine.u_lane1.u_add_im.s1_sum[17]_reg/D      -39.8
   u_engine.u_gain.u_mul_h.s1_product[15]_reg/D    -35.4
   scan_out[5] (output)                            -30.1

The scan_out paths start at the lockup latch, which opens on the falling
edge, so in the functional mode they have 15% of the period for the latch,
its skew to the mean arrival (31 ps late) and the wire to the pin (62 ps at
a 200 ps slew). The stitching ends each chain wherever its last flop lies,
far from the pin. Ending each chain at the flop nearest its scan_out pin and
placing the latch beside the pin would remove them; that needs a new
placement and was not done in this pass.

A trial of the ECO stage on this database (``flow/scripts/eco.tcl`` with
global-route parasitics) swapped 879 cells on the failing paths from LVT to
SLVT by hand, which changes no pin shape and so no wire. TNS went from
-874 to -70 ps and hold at FF from 7.7 to 2.1 ps. WNS moved only from -41.5
to -40.3 ps, because scan_out[6]'s path holds a latch and a wire and no logic
cell. The first attempt crashed OpenROAD (signal 11 in
``sta::equivCellsArcs``) on a buffer whose SLVT view the flow does not read;
the stage now swaps only cells with a view.

.. code-block:: text

   stage           WNS ps   TNS ps   hold ps   cells     util
   cts              -38.0   -180.0       6.2   128,127   60.3%
   grt (before)     -48.3  -3318.4      -3.7   128,127   60.3%
   grt              -41.5   -874.3       7.7   129,293   60.5%
   grt + SLVT trial -40.3    -70.4       2.1   129,293   60.5%
