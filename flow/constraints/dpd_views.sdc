# ===========================================================================
# dpd_views.sdc  Functional constraints for the hand-off timing views
# ===========================================================================

# The functional constraints without their driving cell. write_timing_model
# would count the driver on core_clk and ring_clk into every arc, where the
# chip's own tree drives those pins.
set ::dpd_views 1
source flow/constraints/dpd_func.sdc
