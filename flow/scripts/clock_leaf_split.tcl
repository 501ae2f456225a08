# ===========================================================================
# clock_leaf_split.tcl  Wide clock leaves split by location
# ===========================================================================
# The tree builder's sink clusters can spread wider than its diameter, and it
# leaves the leaf buffer where the tree reaches the cluster, not at its
# centre. On run 15 the slowest leaf had 40 sinks over 43 x 22 um with its
# buffer 35 um from the far end (87 ps at SS on the route's parasitics, 85
# ps at TT in sign-off, limit 60), and another spread 103 um.
#
# split_clock_leaves takes every leaf buffer (clkbuf_leaf_*) of at least
# min_sinks sinks whose box has a half-perimeter over max_span um, and
# bisects the sinks at the median of the box's longer side while a group
# still has both; a few far sinks on a light leaf are left as they are,
# since their edge stays fast. It gives each group
# after the first a copy of the buffer (same cell, same input net) named
# <buffer>_part<N> on net <net>_part<N>. Every buffer that it touches goes to
# its group's centre. It runs before routing, so that the router lays the
# branch nets with the copies on them; the caller legalises.
#
# With report_only set, it writes the report and changes nothing.

proc leaf_groups {points max_span min_sinks} {
  set xs [lsort -real [lmap p $points {lindex $p 1}]]
  set ys [lsort -real [lmap p $points {lindex $p 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] < max(2, $min_sinks) || $width + $height <= $max_span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $max_span $min_sinks] \
                 [leaf_groups [lrange $sorted $half end] $max_span $min_sinks]]
}

proc split_clock_leaves {max_span min_sinks report {report_only 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set fh    [open $report w]
  puts $fh "# Clock leaves split by location (clock_leaf_split.tcl), half-perimeter limit $max_span um from $min_sinks sinks"
  puts $fh [format "# %-38s %5s %8s %6s  %s" buffer sinks span_um groups "sinks per group"]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set split 0
  set copies 0
  foreach inst $leaves {
    set name [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $points] < 2} {
      continue
    }
    set groups [leaf_groups $points $max_span $min_sinks]
    if {[llength $groups] == 1} {
      continue
    }
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    puts $fh [format "%-40s %5d %8.1f %6d  %s" $name [llength $points] $span [llength $groups] \
      [join [lmap g $groups {llength $g}] " "]]
    incr split
    if {$report_only} {
      continue
    }
    set master [$inst getMaster]
    set input  [[$inst findITerm A] getNet]
    set index  0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "${name}_part$index"]
        [$gate findITerm A] connect $input
        set part [odb::dbNet_create $block "[$net getName]_part$index"]
        $part setSigType CLOCK
        [$gate findITerm Y] connect $part
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $part
        }
        incr copies
      }
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
      $gate setLocation [expr {round($cx * $dbu) - [$master getWidth] / 2}] \
                        [expr {round($cy * $dbu) - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts $fh "# $split leaves over the limit, $copies copies"
  close $fh
  puts "clock_leaf_split: $split leaves of $min_sinks sinks or more over $max_span um, $copies copies"
  return $split
}
