.. ===========================================================================
.. 12_signoff_first_pass.rst  First full sign-off run of the macro
.. ===========================================================================

=========================================
Run 12: first full sign-off of the macro
=========================================

``signoff run signoff/dpd.toml -j 12 --record`` started on the final
database and GDS of commit a41c4fe. The run had not ended when this record
was written, 35 minutes in. The checks that had reported are listed below.

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, placement, equiv,
         mutants (29 of 30, control 19 of 20), gatesim (24 of 24 on the
         final netlist), grid
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   FAIL  drc   2 of 7 items
   FAIL  lvs   6 of 7 items
   FAIL  rtl 4 of 6, electrical 15 of 19, slack 43 of 54
   PASS  parasitics, corners

Both decks fail on 21 wires and vias of the database that the GDS lacks
(``gds/wires``, first on M2 at 70.674, 23.877 um), and the DRC deck, on the
100 of 496 windows it ran, finds 29,927 V1 enclosure, 1,909 M3 and 326 M2
corner-spacing markers that stock blocks do not show. The eco stage extracts
parasitics in its own session and writes its database after that, and
extraction drops the router's patches. The fix is to time the ECO on the
route stage's SPEF and write its database before any extraction; the eco,
final and gds stages then rerun, which was not done in this pass.

The timing reports of the run, read while it ran, gave these worst slacks
(setup at SS and TT, hold at every corner written so far):

.. code-block:: text

   mode     corner  check  slack ps  endpoint
   func     SS      setup      -6.1  u_engine.u_gain.u_sum_b.s1_sum[17]_reg
   func     SS      hold      -12.3  u_ring.west_data[5]_reg
   func     TT      setup     +35.9  scan_out[6]
   func     FF      hold       -8.0  u_ring.west_data[5]_reg
   capture  SS      setup      -6.1  u_engine.u_gain.u_sum_b.s1_sum[17]_reg
   capture  SS      hold      -76.4  u_ring_rst.u_sync.meta_reg
   shift    FF      setup   +1290.5  scan_out[7]
   shift    FF      hold      -60.6  u_ring_rst.u_sync.meta_reg

The test-mode SDCs time the reset pins as synchronous inputs into the reset
synchronizers, where the functional SDC bounds them and drops their hold
check; the same exception with its reason is needed there. The west ring
input register misses hold behind ring_in's minimum input delay of 0, which
the block must pad. The run's other checks (routing, power, drop, clocks,
the remaining timing items, levels, goals, record) had not reported.
