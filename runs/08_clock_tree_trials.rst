.. ===========================================================================
.. 08_clock_tree_trials.rst  Clock tree trials on the trial placement
.. ===========================================================================

==================================
Run 08: clock tree trials at SS
==================================

The tree builder ran on the placed database of run 02 (same floorplan, cells
and clock gates as the current netlist), with the SRAM clock pins taken off
and clock wires estimated on M5 (``set_wire_rc -clock -layer M5``). Each
trial stopped after the tree and measured the clock arrival at every
rising-edge register of core_clk at SS with placement parasitics. The four
trials ran side by side on 2 threads each.

.. code-block:: text

   trial  clustering         other                          min  p10  median  p90  max  buffers
   D      20 sinks, 40 um    none                           335  367     392  407  436     1516
   C      20 sinks, 40 um    -delay_buffer_derate 0         335  367     392  407  436     1516
   A      30 sinks, 60 um    none                           348  368     388  412  437     1357
   B      30 sinks, 60 um    -distance_between_buffers 50   335  357     376  404  425     1346

Every register of core_clk arrives after 335 ps. The path to the latest
register shows ten stages from the pin: a balancing buffer at the root
(60 ps), the register tree's root buffer, six levels of BUFx12 and the
BUFx8 leaf. The balancing buffers delay the register tree to meet the
163 clock gates, whose own subtrees (two levels below most gates, three
below the 240-flop accumulator gates) end up to 410 ps after the pin:

.. code-block:: text

   gate                                        gate CLK  GCLK   sinks  latest flop
   u_engine.g_pi[17].u_cg_pi.u_icg                315.1  335.9     48        409.4
   u_engine.u_coef.g_w[22].u_cg_w.u_icg           309.4  330.0     48        406.9
   u_engine.u_lane1.u_cg_accumulator.u_icg        217.7  238.6    240        347.8
   u_ring.u_snapshot_gate.u_icg (ring_clk)        140.3  158.7     57        222.6

Setting ``-delay_buffer_derate 0`` changed nothing here, and wider clusters
saved little. Trial B is taken for the flow (CTS_CLUSTER_SIZE 30,
CTS_CLUSTER_DIAMETER 60, CTS_BUFFER_DISTANCE 50). Its 425 ps misses the
specification's 350 ps insertion limit by 75 ps. The cause is the depth of the
gated branches, so the fix lies in the RTL: fewer flops behind each clock gate
(at most about 24, driven by the gate with no buffer below it) would take one
to two buffer levels off every gated branch, and the balancing would then pull
the register tree earlier too. That change was not made in this pass.

The first trial of the SRAM clock taps, which hung each SRAM's clock pin on
the tree net whose driver arrived nearest the target, put five of the eight
SRAMs after their input registers instead of 50 ps before. The estimate of a
changed net is not updated in place, so the trial read arrivals without the
tap wire, and the nearest drivers lay on trunk nets far from the SRAM. The
flow now takes only drivers within 40 um of the pin and times each of the
four best on the pin with the parasitics estimated again.
