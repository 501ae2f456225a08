# ===========================================================================
# config.mk  Flow settings of the macro, by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------
export DESIGN_NAME           = dpd
export DESIGN_TOP            = boninite_dpd
export DESIGN_JSON           = designs/dpd.json
export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
export THREADS               = 8

export TECH_LEF              = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export SC_SLVT_LEF           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF             = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                               $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIB             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner: SS, 0.63 V, 100 C. Fast corner: FF, 0.77 V, 25 C (hold)
LIB                          = $(PLATFORM_DIR)/lib/NLDM
export SS_LIB                = $(LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                               $(LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                               $(LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
export FF_LIB                = $(LIB)/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
                               $(LIB)/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
                               $(LIB)/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz

# SLVT logic for timing repair from placement on. Flops and clock buffers
# stay LVT, so the SLVT sequential and buffer views are not read.
export SS_SLVT_LIB           = $(LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
export FF_SLVT_LIB           = $(LIB)/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz \
                               $(LIB)/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz

# The platform bars the xp cells, and DFFHQx4 has no scan twin
export DONT_USE              = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*
# The kit's hold buffers give up to twice the FF delay per area of BUFx2.
# The platform bars them with every xp cell, so each hold repair frees them
# for its own run only.
export HOLD_CELLS            = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
                               HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TIELO_CELL            = TIELOx1_ASAP7_75t_L
export TIEHI_CELL            = TIEHIx1_ASAP7_75t_L
export TAP_CELL              = TAPCELL_ASAP7_75t_L
export SYNTH_BUFFER          = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_PERIOD_PS       = 1176
export SYNTH_KEEP            = dpd_capture dpd_basis dpd_update_engine dpd_lane \
                               dpd_gain dpd_coef_store dpd_ring_node dpd_core_cdc \
                               dpd_sequencer dpd_obs_retime

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export FP_UTILIZATION        = 0.53
export FP_ASPECT             = 2.0
# Die height snaps to 0.864 um so that the width is a whole multiple of the
# site, M5 and M7 pitches and abutted neighbours share one track grid
export FP_DIE_SNAP           = 0.864
export FP_DIE_HEIGHT         =
export FP_CORE_MARGIN        = 1.08
export FP_MACRO_HALO         = 1.0
export FP_PIN_CHANNEL        = 10.0
# Gap between the two capture banks, in M4 pitches of 48 nm. Abutted, bank
# 1's obstruction stood 48 nm from the wire on bank 0's lowest read-data pin
# and left an M4 spacing marker in runs 11 to 15 (run 15 record).
export FP_CAPTURE_GAP        = 0.192
# Shares of the free width between the macro columns, west to east
export FP_SHARE_BASIS        = 0.24
export FP_SHARE_REGFILE      = 0.10
export FP_SHARE_LANE         = 0.21
export FP_EDGE_PIN_Y         = 8.0
export FP_EDGE_PIN_STEP      = 0.384
export FP_SOUTH_PIN_STEP     = 0.576
export FP_SOUTH_PIN_INSET    = 10.0
export FP_NORTH_PIN_STEP     = 1.152

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
export PDN_M5_WIDTH          = 0.12
export PDN_M5_SPACING        = 0.072
export PDN_M5_PITCH          = 5.4
export PDN_M5_OFFSET         = 0.3
export PDN_M6_WIDTH          = 0.288
export PDN_M6_SPACING        = 0.096
export PDN_M6_PITCH          = 5.4
export PDN_M6_OFFSET         = 0.513
export PDN_M7_WIDTH          = 0.544
export PDN_M7_SPACING        = 0.32
export PDN_M7_PITCH          = 10.8
export PDN_M7_OFFSET         = 2.0
# The deck wants 45 nm between V6 cuts, where pdngen's default array leaves 34
export PDN_V6_CUT_PITCH      = 0.078

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export PLACE_SLEW_MARGIN     = 20
export PLACE_CAP_MARGIN      = 20
export PLACE_MAX_FANOUT      = 24
export PORT_BUFFER           = BUFx4_ASAP7_75t_L
export PLACE_SETUP_MARGIN    = 10
export TIE_SEPARATION        = 2.0

# Utilization after scan flops and repair, held by the floorplan check
export CHECK_MAX_UTILIZATION = 0.65

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# The trees are built of SLVT buffers, in clusters of up to 40 sinks within
# 60 um. On run 13's placement this took core_clk's register arrival at SS
# from 352 to 493 ps (LVT BUFx4 to BUFx12, 30 sinks) to 308 to 393 ps (run
# 13 and 14 trials). Clusters of 60 within 90 um gave the same latest sink
# but left leaves spanning up to 126 um and 134 ps of slew at TT.
# Flops stay LVT.
export CLOCK_SLVT_LIB_SS     = $(LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
export CLOCK_SLVT_LIB_FF     = $(LIB)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
export CTS_WIRE_LAYER        = M5
export CTS_ROOT_BUFFER       = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Leaf buffer and the builder's dummy loads. Run 21's leaves of 40 sinks
# read up to 52.6 ps of clock pin slew at TT on BUFx24, against 60.
export CTS_LEAF_BUFFER       = BUFx24_ASAP7_75t_SL
export CTS_DUMMY_LOADS       = 1
# Leaf buffers are then sized to their sinks: at most 16 on BUFx12f, at
# most 24 on BUFx16f, more on the leaf buffer (clock_leaf_size.tcl)
export CTS_LEAF_SIZES        = 16 BUFx12f_ASAP7_75t_SL 24 BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE      = 40
export CTS_CLUSTER_DIAMETER  = 60
export CTS_BUFFER_DISTANCE   = 60
# Clock gates copied for each group of at most 40 registers within 60 um,
# and last branch buffers moved to their leaves when more than 30 um away:
# on run 14's placement the estimated latest arrival fell from 414.4 ps to
# 389.8 and 375.4 ps, the spread from the 10th to the 90th percentile from
# 58 to 25 ps (run 15 record, causes and fixes)
export CTS_ICG_MAX_SINKS     = 40
export CTS_ICG_MAX_SPAN      = 60
export CTS_BRANCH_MAX_OFFSET = 30
# Leaves of 12 sinks or more whose sinks' box has a half-perimeter over 45 um
# are split at the median until each part fits. On run 15 the builder left
# such leaves up to 118 um wide despite its 60 um diameter, and those gave
# the 18 clock pins over the 60 ps slew at TT (run 16 record); on run 15's
# tree this rule splits 21 of 249 leaves.
export CTS_LEAF_MAX_SPAN     = 45
export CTS_LEAF_MIN_SINKS    = 12
export CTS_SRAM_CLOCK_PIN    = clk
# Tap candidates are ranked against the input registers' mean arrival less
# this lead at SS, then timed: the latest whose SRAM inputs and read data
# meet the hold margin at both corners is kept
export CTS_SRAM_LEAD_PS      = 90
export CTS_SRAM_HOLD_MARGIN  = 10
# Tap buffer at each SRAM clock pin, and the search for the net it hangs on:
# delay estimates, reach, and candidates timed on the pin
export CTS_SRAM_TAP_BUFFER   = BUFx12_ASAP7_75t_L
export CTS_SRAM_TAP_OFFSET   = 2.0
export CTS_SRAM_WIRE_PS_UM   = 0.4
export CTS_SRAM_BUFFER_PS    = 25
export CTS_SRAM_TAP_RADIUS   = 250
export CTS_SRAM_TRIES        = 4
export CTS_SETUP_MARGIN      = 5
export CTS_HOLD_MARGIN       = 8
# Scan links are stitched again along the trees before any hold repair; a
# link is reported short below the ECO's hold margin
export CTS_SCAN_LINK_MARGIN  = 10

# ---------------------------------------------------------------------------
# Global route estimate
# ---------------------------------------------------------------------------
export ROUTE_MIN_LAYER       = M2
export ROUTE_MAX_LAYER       = M7
export ROUTE_MIN_CLOCK_LAYER = M4
export ROUTE_ADJUST          = 0.25

# ---------------------------------------------------------------------------
# Global route and repair on its parasitics
# ---------------------------------------------------------------------------
# Run 12's sign-off found 23 pins up to 0.362 ns against the 0.32 ns limit
# after a margin of 10%
export GRT_SLEW_MARGIN       = 25
export GRT_CAP_MARGIN        = 10
export GRT_SETUP_MARGIN      = 0
export GRT_HOLD_MARGIN       = 8

# Lockup latches of these chains move beside their scan_out pins onto the
# earliest ungated leaf of their clock within the radius (um)
export GRT_LOCKUP_CHAINS     = 0 1 2 3 4 5 6
export GRT_LOCKUP_RADIUS     = 120
export GRT_LOCKUP_BUFFER     = BUFx6f_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
export DRT_END_ITERATION     = 64
export DRT_SEED              = 42

# ---------------------------------------------------------------------------
# ECO on the routed macro
# ---------------------------------------------------------------------------
# Rounds of LVT-to-SLVT swaps, each over the worst failing paths
export ECO_ROUNDS            = 6
# Slack at SS that the swaps aim for, in ps, on the route stage's SPEF.
# Sign-off read 6.1 ps less than the flow on run 12; on run 23 the swaps
# reached +13.4 ps, and the wires drawn again after the hold repair left
# +8.4 ps at the final stage and at sign-off, so the aim leaves room for a
# loss of 10 ps against the release's +10 ps.
export ECO_SETUP_TARGET      = 20
# Hold margin at FF of the hold repair on the routed macro, in ps. Flat
# timing of the row read hold inside a macro up to 6 ps worse than alone.
export ECO_HOLD_MARGIN       = 10
export ECO_PATHS             = 400

# ---------------------------------------------------------------------------
# Fill and stream-out
# ---------------------------------------------------------------------------
# Fill after routing is filler cells only: decap cells there can break the
# spacing to wires already drawn. The filler placer wants fillers of each
# threshold flavour in use.
export FILL_CELLS            = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                               FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export GDS_FILES             = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The kit's SRAMs are abstracts with no layout
export GDS_ALLOW_EMPTY       = fakeram.*

