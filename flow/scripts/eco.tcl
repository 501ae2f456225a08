# ===========================================================================
# eco.tcl  Threshold-voltage swaps on the routed macro
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_libs.tcl
source $::env(FLOW_DIR)/scripts/repair_hold.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

read_db $::env(BUILD_DIR)/route/$::env(DESIGN_NAME)_route.odb
prepare_design
set ::clock_tree_built 1

# The route stage's SPEF, because an extraction in this session would drop
# the router's patches from the database written below
set out $::env(STAGE_DIR)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/route/$::env(DESIGN_NAME)_route.spef
}
# Port budgets from the routed clock arrivals
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_before $out

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
# The repair's own threshold-voltage move swaps nothing in this kit, so the
# logic cells on each failing setup path are swapped from LVT to the SLVT
# cell of the same footprint by hand. The two flavours share every pin
# shape, so the routing stays as it is and only the GDS changes. Flops,
# latches, clock gates and clock buffers stay LVT.
proc swap_candidates {paths} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count $paths \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_TARGET)] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DLL|ICG|TAP|FILLER|DECAP)} $master] ||
          [string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]] ||
          [string match sram_clock_buffer* [$inst getName]]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        dict set found [$inst getName] $base
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set db    [ord::get_db]
set total 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  if {[sta::worst_slack -scene ss -max] >= $::env(ECO_SETUP_TARGET)} {
    break
  }
  set swaps [swap_candidates $::env(ECO_PATHS)]
  set count 0
  dict for {name base} $swaps {
    # Only cells whose SLVT view is read: inverters and buffers stay LVT
    set master [$db findMaster ${base}_ASAP7_75t_SL]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] == 0} {
      continue
    }
    [$block findInst $name] swapMaster $master
    incr count
  }
  incr total $count
  puts [format "eco round %d: %d cells to SLVT, WNS %.1f ps" $round $count [sta::worst_slack -scene ss -max]]
  if {$count == 0} {
    break
  }
}
puts "eco: $total cells swapped to SLVT"

# ---------------------------------------------------------------------------
# Hold on the routed macro
# ---------------------------------------------------------------------------
# Routing left a few hold misses at FF (run 13: -14.9 ps at an SRAM address
# pin, -4.2 ps behind a west ring input). Delay buffers go in on the route
# SPEF, and the macro's signal nets are then routed again from the guides.
set hold_before [sta::worst_slack -scene ff -min]
puts [format "eco: hold at FF %.1f ps before repair" $hold_before]

# Nets at the router's own markers are drawn again with the repair. Run 11
# to 14 kept one M4 spacing marker at a capture SRAM's read-data pin. The
# report gives each name as the database holds it, brackets escaped.
set marked {}
set fh [open $::env(BUILD_DIR)/route/route_drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $fh]] {
  lappend marked $name
}
close $fh
set marked [lsort -unique $marked]
puts "eco: [llength $marked] nets at route markers: [join $marked {, }]"

if {$hold_before < $::env(ECO_HOLD_MARGIN) || [llength $marked]} {
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_MIN_CLOCK_LAYER)-$::env(ROUTE_MAX_LAYER)
  set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_ADJUST)
  global_route -start_incremental
  repair_hold $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental

  # Every signal wire is drawn again from the guides. An incremental route
  # on run 14 stopped three times on scan pins that the repair had not
  # touched (DRT-1231, no access point), and a route run again in the same
  # session after that error left 588 markers, shorts among them.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -or_seed $::env(DRT_SEED) -verbose 1
  if {![design_is_routed]} {
    error "eco: unrouted nets remain"
  }
  global_connect
  check_supplies
}

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
write_db $out/$::env(DESIGN_NAME)_eco.odb
report_stage eco $out
report_hold_cells $out/metrics
