# ===========================================================================
# clock_leaf_size.tcl  Leaf buffers sized to their sinks
# ===========================================================================
# The tree builder puts its one sink-clustering buffer (CTS_LEAF_BUFFER,
# BUFx24) at every leaf, though most leaves hold far fewer sinks than the
# cluster bound. In run 22 the 1,582 BUFx24 of release 1.0 drew 10.5 mW at
# the release workload, two thirds of it inside the buffers. On run 25's
# first tree 1,126 tree buffers drove only sinks, 14.5 on average, and most
# of them sit below clock gates, under names of the builder's branch levels
# (clkbuf_N_...), not as clkbuf_leaf_*. The 40-sink leaves on BUFx24 gave up
# to 52.6 ps of clock pin slew at TT (limit 60), so a buffer of half the
# drive on at most 16 sinks, or of two thirds on at most 24, stays below
# that slew.
#
# size_clock_leaves takes every tree buffer (clkbuf_*, with the splitter's
# _part copies) whose output net drives no further buffer or clock gate,
# counts its loads (dummy loads included), and swaps it to the first master
# of the rules whose sink bound holds; leaves above every bound keep their
# cell. rules is a flat list of sink bounds and masters in ascending order.
# The caller legalises.

proc size_clock_leaves {rules report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set fh    [open $report w]
  puts $fh "# Clock leaf buffers sized to their sinks (clock_leaf_size.tcl), rules: $rules"
  puts $fh [format "# %-44s %5s  %-24s %s" buffer sinks from to]
  set moved {}
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(BUF|ICG)} $load_master] && ![string match clkload* [$load getName]]} {
        set branch 1
      }
      incr sinks
    }
    if {$branch} {
      incr kept
      continue
    }
    set from [[$inst getMaster] getName]
    set to ""
    foreach {bound name} $rules {
      if {$sinks <= $bound} {
        set to $name
        break
      }
    }
    if {$to eq "" || $to eq $from} {
      incr kept
      continue
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
      close $fh
      error "size_clock_leaves: no master $to"
    }
    $inst swapMaster $master
    dict incr moved $to
    puts $fh [format "  %-44s %5d  %-24s %s" [$inst getName] $sinks $from $to]
  }
  set summary "clock leaves sized: [join [lmap {name count} $moved {format "%d to %s" $count $name}] {, }]; $kept kept"
  puts $fh "# $summary"
  close $fh
  puts $summary
}
