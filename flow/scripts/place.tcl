# ===========================================================================
# place.tcl  Scan flops, timing-driven placement, repair, legalization
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

read_db $::env(BUILD_DIR)/pdn/$::env(DESIGN_NAME)_pdn.odb
prepare_design

set db    [ord::get_db]
set block [ord::get_db_block]

# Synthesis ties, one for each load
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIELO_CELL)/L
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIEHI_CELL)/H

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# Every flop becomes the kit's scan flop of the same drive, SE on scan_en.
# SI stays open through global placement, after which the chains are
# stitched by placement.
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_} [[$inst getMaster] getName] -> drive
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
}
puts "Scan: [llength $flops] flops replaced by SDFH"

# Constraints read after the swap, so that they bind to the new cells
read_constraints

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_MIN_CLOCK_LAYER)-$::env(ROUTE_MAX_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Scan chains by placement: seven on core_clk, one on ring_clk, each ending
# on a lockup latch before its scan_out
set ::scan_chain_file $::env(STAGE_DIR)/scan_chains.txt
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
# A fanout bound makes repair build trees for scan_en, the resets and the
# other wide nets
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

# A buffer at every signal port (clocks excepted), after the chains are
# stitched so that scan_out gets one too: run 12's sign-off found 20 ports
# that reached logic directly. buffer_ports puts each at its pin, and
# legalization below moves it onto a row.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
detailed_placement

# Setup repair by sizing and buffering in LVT, with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
check_macros

# New cells join the supply nets
global_connect
check_supplies

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db $out/$::env(DESIGN_NAME)_place.odb
write_verilog $out/$::env(DESIGN_NAME)_place.v
# Cells without the grid. save_image takes one display option a call and
# keeps it, so the second call hides both supply nets.
save_image -width 400 -display_option {Nets/Power false} $out/$::env(DESIGN_NAME)_place.png
save_image -width 1600 -display_option {Nets/Ground false} $out/$::env(DESIGN_NAME)_place.png

estimate_parasitics -placement
report_stage place $out

# Congestion estimate: global route on the placed cells. Its final report
# stays in the log.
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_ADJUST)
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
