# ===========================================================================
# cts.tcl  Clock trees, SRAM clock taps, post-tree repair
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_libs.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

read_db $::env(BUILD_DIR)/place/$::env(DESIGN_NAME)_place.odb
prepare_design
read_constraints

set block [ord::get_db_block]
set out   $::env(STAGE_DIR)

# Clock wires on M5, which has 19 ohm/um against the platform's 51
foreach corner {ss ff} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER) -corner $corner
}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, far from
# their registers' arrival. They are taken off and tapped from the register
# tree once it stands.
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  dict set sram_nets $inst [$iterm getNet]
  $iterm disconnect
}

# ---------------------------------------------------------------------------
# Clock gates by location
# ---------------------------------------------------------------------------
# Each gate whose registers spread over more than a cluster is copied once
# for each group of them (icg_clone.tcl), so that the builder hangs short
# gated branches on the tree instead of a whole tree below one gate.
source $::env(FLOW_DIR)/scripts/icg_clone.tcl
clone_clock_gates ICG* $::env(CTS_ICG_MAX_SINKS) $::env(CTS_ICG_MAX_SPAN) $out/icg_clone.rpt
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# core_clk enters at the middle of the north edge. The builder's H-tree
# starts over the centre of the sinks' box, so the trunk runs from the pin to
# the middle of the register cloud and branches from there. ring_clk gets its
# own small tree the same way.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_MIN_CLOCK_LAYER)-$::env(ROUTE_MAX_LAYER)
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none

# Wide leaves split by location, each part's buffer at its sinks' centre
source $::env(FLOW_DIR)/scripts/clock_leaf_split.tcl
split_clock_leaves $::env(CTS_LEAF_MAX_SPAN) $::env(CTS_LEAF_MIN_SINKS) $out/clock_leaf_split.rpt

# Last branch buffers that stand far from their leaf buffers go to them,
# the leaves' copies counted
source $::env(FLOW_DIR)/scripts/clock_branch_move.tcl
move_clock_branches $::env(CTS_BRANCH_MAX_OFFSET) $out/clock_branch_move.rpt
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------
# Each SRAM's flat 50 ps hold on its inputs is met mostly by clocking the
# SRAM ahead of the registers that drive it. A buffer placed at the SRAM's
# clock pin is hung on the net of the SRAM's own (ungated) tree that brings
# the pin nearest the mean arrival of those registers less CTS_SRAM_LEAD_PS.
# Leaf nets arrive too late once the SRAM's pin load and wire are on them, so
# the taps come from the levels above.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_ps {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Registers behind each signal input, through repair buffers
proc input_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if {$clock ne "NULL" && [[$source getMaster] getName] ne [[$inst getMaster] getName]} {
        dict set found [$source getName] [pin_name $clock]
        break
      }
      set input [$source findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [dict values $found]
}

# Nets below a root through tree buffers only, never through a clock gate
# or an earlier tap
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [string match sram_clock_buffer* [$inst getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

set lead   [expr {double($::env(CTS_SRAM_LEAD_PS))}]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CTS_SRAM_TAP_BUFFER)]
set index  0
set sram_rows {}
dict for {inst root} $sram_nets {
  set registers [input_registers $inst]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [arrival_ps $pin]}]
  }
  set target [expr {$sum / [llength $registers] - $lead}]
  set clock_iterm [$inst findITerm $::env(CTS_SRAM_CLOCK_PIN)]
  set clock_pin [pin_name $clock_iterm]
  lassign [$clock_iterm getAvgXY] -> px py

  # Tap buffer just outside the pin edge, legalized later
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set tap [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $tap
  $clock_iterm connect $tap
  set offset [expr {round($::env(CTS_SRAM_TAP_OFFSET) * $dbu)}]
  set box [$inst getBBox]
  if {$px > ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {$px + $offset}]
  } else {
    set bx [expr {$px - $offset - [$master getWidth]}]
  }
  $buffer setLocation $bx [expr {$py - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  incr index

  # Candidates ranked by driver arrival, wire and buffer estimates
  set ranked {}
  foreach net [tree_nets $root] {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] -> dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {$distance > $::env(CTS_SRAM_TAP_RADIUS)} {
      continue
    }
    set estimate [expr {[arrival_ps [pin_name $driver]] + $::env(CTS_SRAM_WIRE_PS_UM) * $distance +
                        $::env(CTS_SRAM_BUFFER_PS)}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }

  # The best few timed on the pin. The estimate of a changed net is not
  # updated in place, so the parasitics are estimated again for each.
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CTS_SRAM_TRIES) - 1}]] {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set arrival [arrival_ps $clock_pin]
    set error [expr {abs($arrival - $target)}]
    puts [format "sram tap: %s on %s arrives %.1f ps, target %.1f" $clock_pin [$net getName] $arrival $target]
    $input disconnect
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $::env(CTS_SRAM_TAP_RADIUS) um of $clock_pin"
  }
  $input connect [lindex $best 1]
  lappend sram_rows [list [$inst getName] [llength $registers] $target [[lindex $best 1] getName]]
}
estimate_parasitics -placement

# Record of the taps: arrivals at SS against the input registers' mean
set fh [open $out/sram_clock.rpt w]
puts $fh [format "%-36s %9s %10s %10s %9s  %s" sram registers reg_mean sram_clk lead_ps net]
foreach row $sram_rows {
  lassign $row name count target net
  set arrival [arrival_ps $name/$::env(CTS_SRAM_CLOCK_PIN)]
  set mean [expr {$target + $lead}]
  puts $fh [format "%-36s %9d %10.1f %10.1f %9.1f  %s" $name $count $mean $arrival [expr {$mean - $arrival}] $net]
}
close $fh

# ---------------------------------------------------------------------------
# Repair with the tree in place
# ---------------------------------------------------------------------------
# Port budgets follow the mean register arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints
repair_clock_nets
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_macros

global_connect
check_supplies

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
write_db $out/$::env(DESIGN_NAME)_cts.odb
write_verilog $out/$::env(DESIGN_NAME)_cts.v

estimate_parasitics -placement
section $out/clock.rpt "cts: clock skew at SS" {report_clock_skew -scenes ss -digits 1}
section $out/clock.rpt "cts: clock skew at FF" {report_clock_skew -scenes ff -digits 1}
report_stage cts $out
