# ===========================================================================
# scan_restitch.tcl  Scan chains rebuilt along the clock trees
# ===========================================================================
# Sourced in the tree stage once the trees and SRAM taps stand, before any
# hold repair, with propagated clocks and placement parasitics. Settings:
#   ::restitch_chain_file  chain definition written here
#   ::restitch_old_file    the placement stage's chain definition
#   ::restitch_margin      hold slack that a link between leaves must reach
#                          at FF and at SS, in ps
#   ::restitch_report      link report written here

if {![info exists ::scan_clocks]} {
  set ::scan_clocks {core_clk 7 ring_clk 1}
}
if {![info exists ::scan_sync_meta]} {
  set ::scan_sync_meta {(^|[./])u_\w*sync\w*[./]meta}
}

namespace eval restitch {
  variable block
  variable dbu
  variable parent
  variable children
  variable sinks
  variable arrival
}

# ---------------------------------------------------------------------------
# Clock tree as nets
# ---------------------------------------------------------------------------
proc restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net above a clock net, through one buffer or clock gate; empty at the port
proc restitch::parent_net {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set driver [driver $net]
  if {$driver eq ""} {
    error "restitch: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "restitch: clock net [$net getName] is driven by [$inst getName]"
  }
  return [$input getNet]
}

proc restitch::center {inst} {
  variable dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Flops of one leaf in placement order. The chain enters the leaf at its
# earliest clock pin and leaves it at its latest, which gives the links
# between leaves the few ps that the leaf wire spreads; between the two the
# order is nearest neighbour.
proc restitch::leaf_order {flops} {
  variable arrival
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [dict get $arrival [$inst getName]] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set first [lindex $keyed 0 1]
  if {[llength $flops] == 1} {
    return [list $first]
  }
  set last [lindex $keyed end 1]
  set left {}
  foreach item [lrange $keyed 1 end-1] {
    lappend left [lindex $item 1]
  }
  set order [list $first]
  lassign [center $first] x y
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $left {
      lassign [center $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $inst
    lassign [center $inst] x y
  }
  lappend order $last
  return $order
}

# Mean arrival of the sinks below a net
proc restitch::subtree_arrival {net} {
  variable children
  variable sinks
  variable arrival
  set sum 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $sinks $name]} {
      foreach inst [dict get $sinks $name] {
        set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
        incr count
      }
    }
    if {[dict exists $children $name]} {
      lappend queue {*}[dict get $children $name]
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Depth first from a net: its own sinks as one leaf, then each child net,
# latest first, so that consecutive leaves share the lowest common buffer
# and the chain runs from later arrivals to earlier ones where it can
proc restitch::walk {net} {
  variable children
  variable sinks
  variable arrival
  set order {}
  set groups {}
  if {[dict exists $sinks $net]} {
    set flops [dict get $sinks $net]
    set sum 0.0
    foreach inst $flops {
      set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
    }
    lappend groups [list [expr {$sum / [llength $flops]}] sinks $net]
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend groups [list [subtree_arrival $child] net $child]
    }
  }
  foreach group [lsort -real -decreasing -index 0 $groups] {
    lassign $group -> kind name
    if {$kind eq "sinks"} {
      lappend order {*}[leaf_order [dict get $sinks $name]]
    } else {
      lappend order {*}[walk $name]
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Restitch
# ---------------------------------------------------------------------------
proc restitch::run {} {
  variable block
  variable dbu
  variable parent
  variable children
  variable sinks
  variable arrival
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Old chains: clock, first flop's scan input net, gate and latch
  set old {}
  set fh [open $::restitch_old_file]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\d+) (\S+)} $line -> k clock count inversion latch]} {
      set chain $k
      dict set old $k [list $clock {} $latch]
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [lindex [dict get $old $chain] 1] eq ""} {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        error "restitch: no flop $name of chain $chain"
      }
      dict set old $chain [list $clock [[$inst findITerm SI] getNet] $latch]
    }
  }
  close $fh

  # Scan flops, their leaf nets and arrivals at SS
  set parent {}
  set children {}
  set sinks {}
  set arrival {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    lappend flops $inst
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend sinks [$leaf getName] $inst
    dict set arrival [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set roots {}
  foreach leaf [dict keys $sinks] {
    set net [$block findNet $leaf]
    while {![dict exists $parent [$net getName]]} {
      set above [parent_net $net]
      if {$above eq ""} {
        dict set parent [$net getName] ""
        dict set roots [[lindex [$net getBTerms] 0] getName] [$net getName]
        break
      }
      dict set parent [$net getName] [$above getName]
      dict lappend children [$above getName] [$net getName]
      set net $above
    }
  }

  # One sequence a clock, cut into its chains by length
  set chains {}
  set chain 0
  dict for {clock count} $::scan_clocks {
    if {![dict exists $roots $clock]} {
      error "restitch: no scan flop on $clock"
    }
    set sequence [walk [dict get $roots $clock]]
    set total [llength $sequence]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last  [expr {($part + 1) * $total / $count - 1}]
      set order [lrange $sequence $first $last]

      # No synchronizer first stage at a chain's end: the nearest other flop
      # before it takes the end
      set position [expr {[llength $order] - 1}]
      while {$position >= 0 && [regexp $::scan_sync_meta [[lindex $order $position] getName]]} {
        incr position -1
      }
      if {$position < 0} {
        error "restitch: a chain of $clock holds only synchronizer first stages"
      }
      set item  [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $item

      set sum 0.0
      foreach inst $order {
        set sum [expr {$sum + [lindex [center $inst] 1]}]
      }
      lappend parts [list [expr {$sum / [llength $order]}] $order]
    }

    # Parts go to the scan inputs in the pins' order from south to north
    set pins {}
    for {set k $chain} {$k < $chain + $count} {incr k} {
      set bterm [$block findBTerm scan_in\[$k\]]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2.0}] $k]
    }
    foreach pin [lsort -real -index 0 $pins] part [lsort -real -index 0 $parts] {
      lassign [dict get $old [lindex $pin 1]] old_clock
      if {$old_clock ne $clock} {
        error "restitch: chain [lindex $pin 1] was on $old_clock, not $clock"
      }
      dict set chains [lindex $pin 1] [list $clock [lindex $part 1]]
    }
    incr chain $count
  }

  # Links: scan input net, each QN to the next SI, last QN to the scan_out gate
  foreach k [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $k] clock order
    lassign [dict get $old $k] -> net latch
    foreach inst $order {
      set si [$inst findITerm SI]
      set previous [$si getNet]
      if {$previous ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getName]_out]
        [$inst findITerm QN] connect $net
      }
    }
    set gate [$block findInst scan_out_gate_$k]
    if {$gate eq "NULL"} {
      error "restitch: no scan_out_gate_$k"
    }
    set input [$gate findITerm A]
    $input disconnect
    $input connect $net
  }

  # Buffers left with no load after the move go through the resizer, which
  # keeps the timer's view of the netlist in step. It stops on parasitics
  # left stale by the moves (EST-0104), so they are estimated again first.
  # Each round frees the buffers ahead of those it removed. A name list is never empty here:
  # remove_buffers without names strips every buffer in the block.
  set dropped 0
  set tried {}
  while {1} {
    set names {}
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set loaded 1
          break
        }
      }
      if {!$loaded && ![dict exists $tried [$inst getName]]} {
        lappend names [$inst getName]
        dict set tried [$inst getName] 1
      }
    }
    if {![llength $names]} {
      break
    }
    estimate_parasitics -placement
    remove_buffers {*}$names
    incr dropped [llength $names]
  }
  puts "restitch: $dropped buffers without a load removed"

  # Chain definition
  set fh [open $::restitch_chain_file w]
  puts $fh "# Scan chains of [$block getName], written by scan_restitch.tcl"
  puts $fh "# chain <index> <clock> <flops> <inversion> <lockup latch>, then its flops from scan_in"
  foreach k [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $k] clock order
    lassign [dict get $old $k] -> -> latch
    puts $fh "chain $k $clock [llength $order] [expr {[llength $order] % 2}] $latch"
    foreach inst $order {
      puts $fh "  [$inst getName]"
    }
  }
  close $fh
  return $chains
}

# ---------------------------------------------------------------------------
# Link report
# ---------------------------------------------------------------------------
# Each link's hold slack at SI, worst of both corners, by kind: inside one
# leaf, between leaves that share their leaf's parent, or further apart
proc restitch::report {chains} {
  variable block
  variable parent
  set counts {}
  set short {}
  foreach k [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $k] clock order
    set previous ""
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous eq ""} {
        set kind input
      } elseif {$leaf eq $previous} {
        set kind leaf
      } elseif {[dict get $parent $leaf] eq [dict get $parent $previous]} {
        set kind sibling
      } else {
        set kind apart
      }
      set previous $leaf
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      dict incr counts "$kind links"
      if {$slack < $::restitch_margin} {
        dict incr counts "$kind short"
        lappend short [list $slack $k $kind [$inst getName]]
      }
    }
  }
  set fh [open $::restitch_report w]
  puts $fh "Scan links by kind, hold slack at SI against $::restitch_margin ps (worst of SS and FF)"
  foreach kind {input leaf sibling apart} {
    set links [expr {[dict exists $counts "$kind links"] ? [dict get $counts "$kind links"] : 0}]
    set count [expr {[dict exists $counts "$kind short"] ? [dict get $counts "$kind short"] : 0}]
    puts $fh [format "%-8s %6d links %6d short" $kind $links $count]
  }
  puts $fh "\nShort links, worst first: slack_ps chain kind capturing flop"
  foreach item [lsort -real -index 0 $short] {
    puts $fh [format "%8.1f %d %-8s %s" {*}$item]
  }
  close $fh
}
