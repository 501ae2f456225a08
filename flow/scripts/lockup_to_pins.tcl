# ===========================================================================
# lockup_to_pins.tcl  Lockup latches moved beside their scan_out pins
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]

# Flops of each clock, from the tree stage's chain file
set flops_of {}
set clock_of {}
set fh [open $::env(BUILD_DIR)/cts/scan_chains.txt]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    dict set clock_of $chain $clock
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend flops_of $clock $name
  }
}
close $fh

# A leaf net that reaches its clock port through buffers only, so that the
# latch keeps clocking, and holds the low that scan_en gates into it, while
# clock gates are off
set ungated {}
proc ungated_leaf {net} {
  global ungated
  set name [$net getName]
  if {[dict exists $ungated $name]} {
    return [dict get $ungated $name]
  }
  set result 0
  if {[llength [$net getBTerms]]} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && $input ne "NULL"} {
          set result [ungated_leaf [$input getNet]]
        }
      }
    }
  }
  dict set ungated $name $result
  return $result
}

foreach chain $::env(GRT_LOCKUP_CHAINS) {
  set latch [$block findInst scan_lockup_$chain]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$latch eq "NULL" || $bterm eq "NULL"} {
    error "lockup: no latch or port for chain $chain"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $inset)}]

  # Of the ungated flops of the latch's own clock near the pin, the one whose clock
  # arrives first lends its leaf net. The port budget counts from the mean
  # arrival, and a late gated leaf cost the latch 78 ps on run 13's tree.
  set clock [dict get $clock_of $chain]
  set radius [expr {$::env(GRT_LOCKUP_RADIUS) * $dbu}]
  set best ""
  set best_arrival 0
  foreach name [dict get $flops_of $clock] {
    set location [[$block findInst $name] getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance > $radius || ![ungated_leaf [[[$block findInst $name] findITerm CLK] getNet]]} {
      continue
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {$best eq "" || $arrival < $best_arrival} {
      set best $name
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "lockup: no flop on $clock within $::env(GRT_LOCKUP_RADIUS) um of scan_out\[$chain\]"
  }
  set leaf [[[$block findInst $best] findITerm CLK] getNet]
  set from [$latch getLocation]
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect $leaf
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts [format "lockup: scan_lockup_%d from (%.1f, %.1f) to (%.1f, %.1f) um, clock at %.1f ps from %s on %s" \
          $chain [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best_arrival $best [$leaf getName]]
}

# ---------------------------------------------------------------------------
# Clock buffers of their own
# ---------------------------------------------------------------------------
# Latches that chose leaves of one parent net share a buffer beside them on
# that parent, so they arrive with the leaf and add no load to it. Run 13
# hung all seven on one leaf of 61 flops, whose pins then read 154.5 ps of
# slew at TT.
set groups {}
foreach chain $::env(GRT_LOCKUP_CHAINS) {
  set latch [$block findInst scan_lockup_$chain]
  set leaf [[$latch findITerm CLK] getNet]
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "lockup: no buffered leaf above scan_lockup_$chain"
  }
  dict lappend groups [$parent getName] $latch
}

set master [[ord::get_db] findMaster $::env(GRT_LOCKUP_BUFFER)]
set index 0
dict for {parent latches} $groups {
  set buffer [odb::dbInst_create $block $master scan_lockup_clock_buffer_$index]
  set net [odb::dbNet_create $block scan_lockup_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach latch $latches {
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect $net
    lassign [$latch getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $latches]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "lockup: scan_lockup_clock_buffer_$index on $parent drives $count latches"
  incr index
}

# Buffers left between a latch and its port buffer, which repair put on the
# old long wire. A name list is never empty here: remove_buffers without
# names strips every buffer in the block.
set stale {}
foreach chain $::env(GRT_LOCKUP_CHAINS) {
  set net [[[$block findInst scan_lockup_$chain] findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] &&
        ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      lappend stale [$inst getName]
    }
  }
}
if {[llength $stale]} {
  puts "lockup: buffers removed behind the latches: [join $stale {, }]"
  estimate_parasitics -placement
  remove_buffers {*}$stale
}

detailed_placement
check_placement -verbose
