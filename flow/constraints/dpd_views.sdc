# ===========================================================================
# dpd_views.sdc  Mode constraints for the hand-off timing views
# ===========================================================================

# The constraints of the mode in VIEW_MODE (func by default) without their
# driving cell. write_timing_model would count the driver on core_clk and
# ring_clk into every arc, where the chip's own tree drives those pins.
set ::dpd_views 1
set view_mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set view_mode $::env(VIEW_MODE)
}
if {$view_mode ni {func shift capture}} {
  error "dpd_views.sdc: mode $view_mode is none of func, shift, capture"
}
source flow/constraints/dpd_$view_mode.sdc
