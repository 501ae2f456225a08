.. ===========================================================================
.. design.rst  Boninite-DPD internal structure and unit interfaces
.. ===========================================================================

=====================================
Boninite-DPD internal structure
=====================================

:Revision: 1.0 (release 1.0)

1 Module hierarchy
==================

The top module boninite_dpd has the parameter LANES (default 2) and
instantiates the units below, one module per file under rtl/. Only LANES = 2
is built, and any other value stops elaboration with an error, because the
update engine's stream, schedule and matrix layout are written for two lanes.
Internal resets are active high and synchronous (rst for the core domain,
ring_rst for the ring domain).

The instances are listed in the table below.

========================  ======================  ===========================================
Instance                  Module                  Contents
========================  ======================  ===========================================
u_core_rst, u_ring_rst    dpd_reset_sync          Two-flop reset synchronizers, test bypass
u_obs                     dpd_obs_retime          West and east observation registers
u_ring                    dpd_ring_node           Ring registers, frame decode, register file,
                                                  status snapshot, ring half of the crossings
u_cfg                     dpd_core_cdc            Core half of the crossings, shadow registers
u_seq                     dpd_sequencer           Commands, block order, flags, counters
u_capture                 dpd_capture             Capture unit and capture banks 0 and 1
u_basis                   dpd_basis               Basis generator and basis banks 0 and 1
u_engine                  dpd_update_engine       Matrix stream, lanes, gain unit, coefficient
                                                  store, matrix banks A0, A1, B0, B1
========================  ======================  ===========================================

Leaf modules: dpd_fmul, dpd_fadd, dpd_frecip, dpd_fix2float, dpd_float2q315
(float24 arithmetic), dpd_lane, dpd_gain, dpd_coef_store (update engine),
dpd_isqrt, dpd_mul16, dpd_mul16_half, dpd_csa_tree, dpd_fir16 (basis
generator),
dpd_sram_256x64, dpd_sram_256x128, dpd_clock_gate, dpd_sync_2ff.

2 Float24 units
===============

The units below are shared by the update engine and the gain unit. They have
no reset and no enable, and accept new operands every cycle.

================  =====================================  ==========  ===============================
Module            Ports                                  Latency     Function
================  =====================================  ==========  ===============================
dpd_fmul          clk, a[23:0], b[23:0] -> y[23:0], ovf  2 cycles    fmul
dpd_fadd          clk, a[23:0], b[23:0] -> y[23:0], ovf  2 cycles    fadd; subtract by flipping b[23]
dpd_frecip        clk, start, a[23:0] -> done,           8 cycles    frecip, start to done; a new
                  y[23:0]                                            start at most every 8 cycles
dpd_fix2float     k[17:0] signed -> y[23:0]              none        k / 2^15, rounded
dpd_float2q315    f[23:0] -> q[17:0]                     none        q315
================  =====================================  ==========  ===============================

Latency N means that y in cycle t + N is the result of the operands in cycle t.
ovf is high with a saturated result.

3 Unit interfaces
=================

3.1 Configuration and status (dpd_core_cdc to dpd_sequencer and the units)
--------------------------------------------------------------------------

The shadow registers hold their values between loads.

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
cfg_chain               3      CHAIN
cfg_align_delay         10     ALIGN_DELAY
cfg_update_count        8      UPDATE_COUNT as written
cfg_lambda              24     LAMBDA
cfg_lambda_inv          24     LAMBDA_INV
cfg_delta_inv           24     DELTA_INV
cfg_p_limit             24     P_LIMIT
cfg_taps                128    TAPt in bits 16t + 15 to 16t
cfg_load                1      Pulse in the cycle in which the shadow registers change
cfg_cmd                 4      CONTROL bits 3:0, valid with cfg_load (zero on a reload)
stat_status             8      STATUS register value
stat_flags              8      FLAGS register value
stat_discards           8      WINDOW_DISCARDS
stat_blocks             8      BLOCKS
stat_turnaround_max     8      TURNAROUND_MAX
stat_update_cycles      16     UPDATE_CYCLES
======================  =====  =========================================================

3.2 Sequencer to capture unit
-----------------------------

======================  =====  ======  ==================================================
Signal                  Width  From    Meaning
======================  =====  ======  ==================================================
cap_enable              1      seq     Arming allowed (initialized, INIT publication done)
cap_flush               1      seq     Pulse: discard both banks and any window, bank 0
                                       is next (INIT start and core reset)
bank_release            1      seq     Pulse: the bank under processing is free again
bank_full               2      cap     Bank b holds a completed block
bank_mark               2      cap     Slot in force when bank b's window opened
next_bank               1      cap     Bank that the sequencer processes next
discard                 1      cap     Pulse: a window was discarded
======================  =====  ======  ==================================================

The capture unit also takes publish_active (coef_valid) and slot_cur from the
coefficient store.

3.3 Capture bank read ports
---------------------------

The capture unit has two read ports into the full banks, one for the basis
generator (reference half) and one for the update engine (observation half).
Data are valid two cycles after the request (address register, memory, output
register). The two never address one bank in one cycle.

======================  =====  ==========================================================
Signal                  Width  Meaning
======================  =====  ==========================================================
xr_en, xr_bank          1, 1   Basis generator read request and bank
xr_addr                 7      Word 0 to 127 of the reference half
xr_data                 64     x(2a) in bits 31:0, x(2a + 1) in bits 63:32
yr_en, yr_bank          1, 1   Update engine read request and bank
yr_addr                 7      Word 0 to 127 of the observation half
yr_data                 64     y(2a) in bits 31:0, y(2a + 1) in bits 63:32
======================  =====  ==========================================================

3.4 Sequencer to basis generator, and basis read port
-----------------------------------------------------

======================  =====  ======  ==================================================
Signal                  Width  From    Meaning
======================  =====  ======  ==================================================
basis_start             1      seq     Pulse: take the taps, generate from basis_bank
basis_bank              1      seq     Capture bank to read
basis_abort             1      seq     Pulse: stop generating (STOP before any update)
basis_done              1      basis   Pulse: all 8 orders written
br_en                   1      engine  Read both basis banks at br_addr
br_addr                 8      engine  Word address (section 2.8 of the specification)
br_data0, br_data1      128    basis   Bank 0 and bank 1 words, two cycles after br_en
======================  =====  ======  ==================================================

3.5 Sequencer to update engine
------------------------------

======================  =====  ======  ==================================================
Signal                  Width  From    Meaning
======================  =====  ======  ==================================================
init_start              1      seq     Pulse: write P and w, publish
init_done               1      engine  Pulse in the cycle of that publication's coef_last
blk_start               1      seq     Pulse: run the updates of a block
blk_bank                1      seq     Capture bank of the block (for y)
blk_wcap_slot           1      seq     The bank's mark
stop_req                1      seq     STOP pending: end the block after this update
blk_done                1      engine  Pulse: the block is over (published, if any update
                                       ran; coef_last seen)
update_active           1      engine  An update is running
flag_overflow           1      engine  Pulse: a float24 result saturated
flag_alpha_skip         1      engine  Pulse: an update was skipped
flag_p_limit            1      engine  Pulse: an update ran with lambda = 1
turnaround              8      engine  Turnaround of the last update, valid with
                                       turnaround_valid
update_cycles           16     engine  Cycles between the last two update starts of one
                                       block, valid with update_cycles_valid
======================  =====  ======  ==================================================

The engine also takes cfg_lambda, cfg_lambda_inv, cfg_update_count,
cfg_p_limit and cfg_delta_inv directly, at its own boundaries, and drives the
coef_* ports, publish_active and slot_cur. It takes scan_en for the test
enable of its clock gates.
