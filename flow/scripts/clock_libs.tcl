# ===========================================================================
# clock_libs.tcl  SLVT buffer views for the clock trees
# ===========================================================================

read_liberty -corner ss $::env(CLOCK_SLVT_LIB_SS)
read_liberty -corner ff $::env(CLOCK_SLVT_LIB_FF)
