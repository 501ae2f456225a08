.. ===========================================================================
.. lanes_choice.rst  Lane count after the trial synthesis
.. ===========================================================================

================================
Lane count after trial synthesis
================================

1 Figures
=========

The plan sets LANES, within 1 to 3, to the count whose synthesized design is
nearest 50,000 cells. Only LANES = 2 is built. The counts for 1 and 3 below
are estimates: the LANES = 2 total with one lane (logic and flip-flops of
u_engine.u_lane1) taken away or added. They come from the synthesis of commit
9bb1f8c, after the basis generator shared one filter between I and Q.

=======  ================  ==============================  ==========================
LANES    Cells (estimate)  Cycles between update starts    Locked goal (at most 1,150)
=======  ================  ==============================  ==========================
1        about 95,000      about 2,100 (passes of 1,024)   missed
2        113,814 (built)   1,067 (bench, workload run)     met
3        about 132,000     about 760                       met
=======  ================  ==============================  ==========================

2 Decision
==========

LANES stays at 2. No count comes near 50,000: a lane alone holds 8 float
multipliers and 4 float adders of about 1,200 and 1,000 cells, so one lane is
about 18,500 cells where the plan estimated 9,500. The rule would pick
LANES = 1 for a saving of about 16% of the cells, but one lane takes about
2,100 cycles between update starts. The specification's limit of 1,150
cycles is measured by the bench's workload run whatever LANES is set to, and
the limits may not be relaxed, so LANES = 1 cannot be signed off. LANES = 3
is further from 50,000 than LANES = 2, so the rule never picks it. Moving to
one lane therefore needs a change to the limit or to the rule, which the
project cannot make, and it was listed as open until release 1.0 (section 5).
No run here tried LANES = 1 or 3.

3 Area taken out before the decision
====================================

The basis generator was 39,100 cells with two 16-tap filters, one per
component. One filter now serves I and Q in alternate cycles, and the square
root and power multiplier are shared the same way. The unit fell to about
23,000 cells and a block's basis generation from 2,077 to 4,118 cycles, which
is 1.6% of a block of 238 updates.

4 Guard on the parameter
========================

The update engine's stream, schedule and matrix layout are written for two
lanes, and until commit d182a27 a LANES of 1 or 3 still built two lanes with
no message. The top level now stops elaboration with an error for any value
other than 2. Yosys with read_slang and Icarus Verilog stop on LANES = 1 and
LANES = 3. Verilator prints the error as its USERERROR warning, which stops
it unless warnings are made non-fatal (-Wno-fatal). All three elaborate
LANES = 2 as before. ``make synth`` on commit d182a27 gives a netlist
byte-identical to the one that it gives on commit 3f08f7c, whose RTL is the
frozen RTL of commit dfa1834, so no stage after synthesis changes.

5 Closed at release 1.0
=======================

The item is closed. The specification now fixes LANES at 2 and gives the
reason above (specification, section 2.5): a lane is about 19,700 cells
against the 9,500 first estimated (lane 0 of run 20's synthesis: 17,662
logic cells, 1,762 flip-flops, 310 buffers), the other units are about twice
their first estimates too, and LANES = 1 would leave about 83,000 cells
(run 20's 100,493 logic cells less one lane) to 95,000 (section 1's
estimate on commit 9bb1f8c) while it doubles the time between update starts
beyond the 1,150 cycles specified for two lanes. The planned size is
corrected to the synthesized count, 100,493 logic cells and 15,742
flip-flops, with 124,679 placed cells after the ECO (run 20's synthesis
report and sign-off run; specification, section 5.1). The guard of section 4
stays. The macro's limits file says the same in its comments: the size
bound is twice the planned 50,000 cells, with synthesis at LANES = 2 near
101,000, and the throughput limit holds at LANES = 2, the lane count kept
after trial synthesis.
