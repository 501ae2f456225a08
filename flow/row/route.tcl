# ===========================================================================
# route.tcl  Global and detailed routing on M2 to M7
# ===========================================================================

source flow/row/setup.tcl
source flow/scripts/report.tcl

read_db $::env(BUILD_DIR_ROW)/place/$::env(ROW_DESIGN_NAME)_place.odb
prepare_design
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Nets joined by abutment
# ---------------------------------------------------------------------------
# A net between the two macros alone is made by their touching pins, and
# both routers leave it without a wire
set block [ord::get_db_block]
set abutted {}
foreach net [$block getNets] {
  if {[$net isConnectedByAbutment]} {
    lappend abutted $net
  }
}
puts "Routing: [llength $abutted] nets joined by abutment"
if {[llength $abutted] != [check_abutment]} {
  error "route: [llength $abutted] nets joined by abutment, but a different count of pins meet at the seam"
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set layers $::env(ROW_ROUTE_MIN_LAYER)-$::env(ROW_ROUTE_MAX_LAYER)
set_routing_layers -signal $layers -clock $::env(ROW_ROUTE_MIN_CLOCK_LAYER)-$::env(ROW_ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROW_ROUTE_ADJUST)
global_route -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations violations left by the detailed router"
}

# No wire on an abutted net, and none of the row's own over a macro, whose
# abstract claims M1 to M7
foreach net $abutted {
  if {[$net getWire] ne "NULL"} {
    error "route: [$net getName] got a wire, though its pins abut"
  }
}
set shrink [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set over 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      foreach inst [row_macros] {
        set box [$inst getBBox]
        if {[$shape xMin] < [$box xMax] - $shrink && [$shape xMax] > [$box xMin] + $shrink &&
            [$shape yMin] < [$box yMax] - $shrink && [$shape yMax] > [$box yMin] + $shrink} {
          puts "route: [$net getName] runs over [$inst getName]"
          incr over
        }
      }
    }
  }
}
if {$over} {
  error "route: $over wire shapes over the macros"
}

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db $out/$::env(ROW_DESIGN_NAME)_route.odb

estimate_parasitics -global_routing
report_stage route $out
