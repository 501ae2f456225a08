# ===========================================================================
# row.toml  Sign-off configuration of the two-instance row
# ===========================================================================

include = "signoff/row.limits.toml"
design = "designs/row.json"

# The row's build, the macro's views and its GDS; -D points them elsewhere
[vars]
build = "build/row"
views = "build/dpd/views"
macro_gds = "build/dpd/final/dpd_final.gds"

[files]
synth = "$build/synth/row_synth.v"
odb   = "$build/final/row_final.odb"
gds   = "$build/final/row_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each mode reads the macro's view of that mode, through corners of its own
[[macro]]
name = "boninite_dpd"
lef  = "$views/boninite_dpd.lef"
gds  = "$macro_gds"
lib.SS         = "$views/boninite_dpd_ss.lib"
lib.TT         = "$views/boninite_dpd_tt.lib"
lib.FF         = "$views/boninite_dpd_ff.lib"
lib.SS_shift   = "$views/boninite_dpd_shift_ss.lib"
lib.FF_shift   = "$views/boninite_dpd_shift_ff.lib"
lib.SS_capture = "$views/boninite_dpd_capture_ss.lib"
lib.FF_capture = "$views/boninite_dpd_capture_ff.lib"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Clocks at the instances' registers
# ---------------------------------------------------------------------------
# The instances' registers stand behind their timing views, so the row's
# port budgets count from two virtual clocks whose latency is the arrival at
# those registers (row_arrival.sdc). They take core_clk's and ring_clk's
# period and uncertainty.
[[timing.clock]]
name = "core_clk_at_registers"
modes = ["func", "capture"]
period_ns = 1.17647
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk_at_registers"
modes = ["func", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# ---------------------------------------------------------------------------
# Corners and modes
# ---------------------------------------------------------------------------
# The kit's corners time the func mode. The test modes are timed at the
# kit's slow and fast Liberty under corners of their own, which differ only
# in the macro's view.
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_shift"
role = "slow"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[0-2]*.lib*"]

[[corner]]
name = "FF_shift"
role = "fast"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2[0-2]*.lib*"]

[[corner]]
name = "SS_capture"
role = "slow"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[0-2]*.lib*"]

[[corner]]
name = "FF_capture"
role = "fast"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2[0-2]*.lib*"]

[[mode]]
name = "func"
sdc = ["flow/constraints/row_func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/row_shift.sdc"]
corners = ["SS_shift", "FF_shift"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/row_capture.sdc"]
corners = ["SS_capture", "FF_capture"]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_west.core_rst_n", "u_east.core_rst_n", "u_west.ring_rst_n", "u_east.ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches both instances through one port buffer and nothing else, and each instance enters it into its own two-flop synchronizer, which the instance's sign-off checks as a reset crossing"
