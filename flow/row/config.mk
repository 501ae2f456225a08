# ===========================================================================
# config.mk  Flow settings of the two-instance row, by stage
# ===========================================================================
# The kit settings (LEF, Liberty, cell bars, fill, GDS) are the macro's,
# from flow/config.mk. Every row setting carries the ROW_ prefix, so that one make
# session can build both levels.

# ---------------------------------------------------------------------------
# Design and macro views
# ---------------------------------------------------------------------------
export ROW_DESIGN_NAME       = row
export ROW_DESIGN_TOP        = boninite_row
export ROW_DESIGN_JSON       = designs/row.json
export ROW_MACRO             = boninite_dpd
export ROW_THREADS           = 2

ROW_VIEWS                   ?= build/dpd/views
export ROW_MACRO_LEF        ?= $(ROW_VIEWS)/boninite_dpd.lef
export ROW_MACRO_LIB_SS     ?= $(ROW_VIEWS)/boninite_dpd_ss.lib
export ROW_MACRO_LIB_FF     ?= $(ROW_VIEWS)/boninite_dpd_ff.lib
export ROW_MACRO_GDS        ?= build/dpd/final/dpd_final.gds

export ROW_SDC_FUNC          = flow/constraints/row_func.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The margin snaps up to 1.728 um, a multiple of the site and of every
# M1 to M7 pitch, so the macros' tracks and pins stay on the row's grid
export ROW_MARGIN            = 10.0
export ROW_GRID              = 1.728
export ROW_CORE_INSET        = 1.08
export ROW_MACRO_HALO        = 1.0
export ROW_PIN_DEPTH         = 0.192
export ROW_PIN_WIDTH         = 0.024

# ---------------------------------------------------------------------------
# Port buffers and the branches of the shared north ports
# ---------------------------------------------------------------------------
export ROW_PORT_BUFFER       = BUFx4_ASAP7_75t_L
export ROW_SHARED_ROOT       = BUFx12f_ASAP7_75t_L
export ROW_SHARED_BRANCH     = BUFx12f_ASAP7_75t_L
export ROW_CLOCKS            = core_clk ring_clk

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M5 to M7 repeat the macro's own straps in the margins, at the same phase
# from each macro's origin. M8 and M9 are the chip's grid over the whole row.
export ROW_PDN_M8_WIDTH      = 1.6
export ROW_PDN_M8_SPACING    = 0.8
export ROW_PDN_M8_PITCH      = 5.4
export ROW_PDN_M8_OFFSET     = 2.0
export ROW_PDN_M9_WIDTH      = 1.6
export ROW_PDN_M9_SPACING    = 0.8
export ROW_PDN_M9_PITCH      = 10.8
export ROW_PDN_M9_OFFSET     = 4.0
# The deck wants wider V8 spacing than pdngen's default array gives
export ROW_PDN_V8_CUT_PITCH  = 0.114
# M8 and M9 have no resistance in the platform's RC file (PSM-0021)
export ROW_M8_RESISTANCE     = 8.4e-3
export ROW_M9_RESISTANCE     = 8.9e-3

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export ROW_SLEW_MARGIN       = 20
export ROW_CAP_MARGIN        = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export ROW_ROUTE_MIN_LAYER   = M2
export ROW_ROUTE_MAX_LAYER   = M7
# The clock trunks run 150 um to each branch, on the widest signal layers
export ROW_ROUTE_MIN_CLOCK_LAYER = M6
export ROW_ROUTE_ADJUST      = 0.25
