# ===========================================================================
# clock_branch_move.tcl  Last branch buffers moved to their leaf buffers
# ===========================================================================
# The tree builder puts the buffers of its last H-tree level at points of
# the sinks' box, not at the leaves that it then hangs on them. Where the
# leaves lie to one side, the branch net is long: on a trial of run 14's
# placement, the branch buffer over the basis filter's history stood 58 to
# 107 um east of its 17 leaf buffers, and that stage took 104 ps against
# about 45 ps elsewhere. Such a buffer is moved to the centre of its leaf
# buffers, which lengthens only its own single-load input net. Its loads
# may be clock gates and the builder's dummy loads as well, which do not
# count for the centre: on run 21's tree a branch buffer with a dummy load
# among its 14 leaves stayed 72 um from their centre, and its far leaves
# arrived 57 ps after its near ones at SS. Cells are legalised by the
# caller.

proc move_clock_branches {max_offset report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set fh    [open $report w]
  puts $fh "# Branch buffers moved to their leaf buffers (clock_branch_move.tcl): buffer, leaves, offset um, from, to"
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set leaves 1
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      if {![string match clkbuf_leaf_* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
        set leaves 0
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaves || [llength $xs] == 0} {
      continue
    }
    set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$inst getLocation] x y
    set offset [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$offset <= $max_offset} {
      continue
    }
    puts $fh [format "%-40s %3d %6.1f (%.1f %.1f) (%.1f %.1f)" [$inst getName] [llength $xs] $offset \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    $inst setLocation $cx $cy
    incr moved
  }
  puts $fh "# $moved buffers moved"
  close $fh
  puts "clock_branch_move: $moved buffers moved"
}
