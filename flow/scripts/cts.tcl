# ===========================================================================
# cts.tcl  Clock trees, SRAM clock taps, post-tree repair
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_libs.tcl
source $::env(FLOW_DIR)/scripts/repair_hold.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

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
set options {}
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend options -dont_use_dummy_load
}
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none {*}$options

# Wide leaves split by location, each part's buffer at its sinks' centre
source $::env(FLOW_DIR)/scripts/clock_leaf_split.tcl
split_clock_leaves $::env(CTS_LEAF_MAX_SPAN) $::env(CTS_LEAF_MIN_SINKS) $out/clock_leaf_split.rpt

# Last branch buffers that stand far from their leaf buffers go to them,
# the leaves' copies counted
source $::env(FLOW_DIR)/scripts/clock_branch_move.tcl
move_clock_branches $::env(CTS_BRANCH_MAX_OFFSET) $out/clock_branch_move.rpt

# Leaf buffers sized to their sinks, the lighter gated leaves above all
source $::env(FLOW_DIR)/scripts/clock_leaf_size.tcl
size_clock_leaves $::env(CTS_LEAF_SIZES) $out/clock_leaf_size.rpt
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------
# Each SRAM's flat 50 ps hold on its inputs is met by clocking the SRAM ahead
# of the registers that drive it. The lead must hold at FF, where the tree is
# about 40% faster while the hold is not, so a tap is judged by the timed
# hold on the SRAM's inputs at both corners, not by its lead at SS. A buffer
# placed at the SRAM's clock pin is hung on a net of the SRAM's own
# (ungated) tree. Candidates are ranked by an estimate against the input
# registers' mean arrival less CTS_SRAM_LEAD_PS at SS; the best few are then
# timed, and the latest one whose inputs and read data meet the hold margin
# is kept, so that write setup keeps what it can.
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

# Signal pins of an SRAM by direction
proc sram_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getMTerm] eq [[$inst getMaster] findMTerm $::env(CTS_SRAM_CLOCK_PIN)]} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins [get_pins [pin_name $iterm]]
    }
  }
  return $pins
}

# Worst slack through a set of pins
proc pins_slack {pins property} {
  set worst Inf
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set lead   [expr {double($::env(CTS_SRAM_LEAD_PS))}]
set margin [expr {double($::env(CTS_SRAM_HOLD_MARGIN))}]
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
  set inputs  [sram_pins $inst in]
  set outputs [sram_pins $inst out]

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
    lappend ranked [list $estimate $net]
  }

  # The best few timed on the SRAM's pins, each chosen by the estimate
  # corrected with the mean error of those timed before it. The estimate of
  # a changed net is not updated in place, so the parasitics are estimated
  # again for each.
  set timed {}
  set errors {}
  for {set try 0} {$try < $::env(CTS_SRAM_TRIES) && [llength $ranked]} {incr try} {
    set correction [expr {[llength $errors] ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
    set best_index 0
    set best_error Inf
    set index 0
    foreach candidate $ranked {
      set error [expr {abs([lindex $candidate 0] + $correction - $target)}]
      if {$error < $best_error} {
        set best_index $index
        set best_error $error
      }
      incr index
    }
    lassign [lindex $ranked $best_index] estimate net
    set ranked [lreplace $ranked $best_index $best_index]
    $input connect $net
    estimate_parasitics -placement
    set arrival [arrival_ps $clock_pin]
    lappend errors [expr {$arrival - $estimate}]
    set hold [expr {min([pins_slack $inputs slack_min], [pins_slack $outputs slack_min])}]
    set setup [pins_slack $inputs slack_max]
    puts [format "sram tap: %s on %s arrives %.1f ps, target %.1f, hold %.1f, write setup %.1f" \
            $clock_pin [$net getName] $arrival $target $hold $setup]
    $input disconnect
    lappend timed [list $hold $setup $net]
  }
  if {![llength $timed]} {
    error "cts: no tree net within $::env(CTS_SRAM_TAP_RADIUS) um of $clock_pin"
  }
  set best ""
  foreach item $timed {
    lassign $item hold setup
    if {$hold >= $margin && ($best eq "" || $setup > [lindex $best 1])} {
      set best $item
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -decreasing -index 0 $timed] 0]
  }
  $input connect [lindex $best 2]
  lappend sram_rows [list [$inst getName] [llength $registers] $registers [[lindex $best 2] getName] $inputs $outputs]
}
estimate_parasitics -placement

# Record of the taps: the SRAM clock's lead over its input registers' mean
# arrival, late at SS and early at FF, hold on the inputs and the read data
# (worst of both corners, derated), and write setup at SS
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set fh [open $out/sram_clock.rpt w]
puts $fh [format "%-36s %9s %8s %8s %9s %9s %9s  %s" sram registers lead_ss lead_ff hold_in hold_read \
            setup_in net]
foreach row $sram_rows {
  lassign $row name count registers net inputs outputs
  set clock_pin $name/$::env(CTS_SRAM_CLOCK_PIN)
  puts $fh [format "%-36s %9d %8.1f %8.1f %9.1f %9.1f %9.1f  %s" $name $count \
              [expr {[mean_arrival $registers arrival_max_rise] - [arrival_ps $clock_pin]}] \
              [expr {[mean_arrival $registers arrival_min_rise] - [get_property [get_pins $clock_pin] arrival_min_rise]}] \
              [pins_slack $inputs slack_min] [pins_slack $outputs slack_min] [pins_slack $inputs slack_max] $net]
}
close $fh
write_db $out/$::env(DESIGN_NAME)_cts_tree.odb

# ---------------------------------------------------------------------------
# Scan chains along the trees
# ---------------------------------------------------------------------------
# Chains stitched by placement join registers on different leaves, whose
# arrivals differ by up to 120 ps, and each such link needed hold cells in
# release 1.0. They are stitched again leaf by leaf in tree order before
# any hold repair.
set ::restitch_old_file   $::env(BUILD_DIR)/place/scan_chains.txt
set ::restitch_chain_file $out/scan_chains.txt
set ::restitch_margin     $::env(CTS_SCAN_LINK_MARGIN)
set ::restitch_report     $out/scan_links.rpt
set chains [restitch::run]
estimate_parasitics -placement
restitch::report $chains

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
repair_hold $::env(CTS_HOLD_MARGIN)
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
report_hold_cells $out/metrics
report_clock_network $out/metrics
