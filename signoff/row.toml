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
[[macro]]
name = "boninite_dpd"
lef  = "$views/boninite_dpd.lef"
gds  = "$macro_gds"
lib  = { slow = "$views/boninite_dpd_ss.lib", typical = "$views/boninite_dpd_tt.lib", fast = "$views/boninite_dpd_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["flow/constraints/row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/row_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/row_capture.sdc"]
