# ===========================================================================
# grt.tcl  Global route and repair on route parasitics
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_libs.tcl
source $::env(FLOW_DIR)/scripts/repair_hold.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

read_db $::env(BUILD_DIR)/cts/$::env(DESIGN_NAME)_cts.odb
prepare_design
set ::clock_tree_built 1

# Port budgets count from the tree's mean arrival with estimated wires
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

set out $::env(STAGE_DIR)

# ---------------------------------------------------------------------------
# Lockup latches at their pins
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/scripts/lockup_to_pins.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_MIN_CLOCK_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_ADJUST)
pin_access
global_route -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_stage grt_before_repair $out

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence "unbuffer,vt_swap,sizeup,swap,buffer"
repair_hold $::env(GRT_HOLD_MARGIN)
detailed_placement

# Overflow left by the repair's cells is written out and read before the
# detailed route starts, which clears a few crowded cells by itself
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt

check_placement -verbose
check_macros

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
write_db $out/$::env(DESIGN_NAME)_grt.odb
write_guides $out/$::env(DESIGN_NAME)_grt.guide

estimate_parasitics -global_routing
report_stage grt $out
report_hold_cells $out/metrics
report_clock_network $out/metrics
