# ===========================================================================
# clock_sinks.tcl  Clock sink arrivals by branch kind and corner
# ===========================================================================
# openroad -no_init -exit scripts/clock_sinks.tcl with SINKS_ODB, SINKS_SPEF
# (or SINKS_SPEF_SS and SINKS_SPEF_FF), SINKS_OUT and the flow's kit
# variables set. Writes sinks_CORNER.tsv, one row a sink, and sinks.rpt.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "SINKS: FAIL, $reason"
  exit 1
}

set out     [setting SINKS_OUT build/dpd/sinks]
set corners [setting SINKS_CORNERS {ss ff}]
set kinds   {ungated gated split sram lockup}
set clocks  {core_clk ring_clk}
file mkdir $out

# ---------------------------------------------------------------------------
# One session a corner
# ---------------------------------------------------------------------------
# Every corner runs in its own session, because with several corners loaded
# the timer mixes their delays. This session starts one for each and then
# puts their summaries side by side.
if {![info exists ::env(SINKS_CORNER)]} {
  foreach corner $corners {
    set ::env(SINKS_CORNER) $corner
    file delete $out/summary_$corner.txt
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr}]} {
      fail "the session at $corner failed"
    }
  }
  unset ::env(SINKS_CORNER)

  set rows {}
  foreach corner $corners {
    if {![file readable $out/summary_$corner.txt]} {
      fail "no summary from the session at $corner"
    }
    set fh [open $out/summary_$corner.txt]
    foreach line [split [string trim [read $fh]] \n] {
      lassign $line clock kind count leaves late early
      dict set rows $clock $kind $corner [list $count $leaves $late $early]
    }
    close $fh
  }
  set rpt [open $out/sinks.rpt w]
  puts $rpt "Clock sink arrivals from the clock pin, ps, rising edge with the constraints' derates"
  puts $rpt "Kinds: ungated leaf, gated branch (a clock gate on the way), split leaf,"
  puts $rpt "SRAM tap, lockup latch clock buffer"
  foreach {edge index} {late 2 early 3} {
    puts $rpt "\n=== $edge arrival"
    set header [format "%-9s %-8s %6s %6s" clock kind sinks leaves]
    foreach corner $corners {
      append header [format "  %-3s %6s %6s %6s %6s" [string toupper $corner] min mean max spread]
    }
    puts $rpt $header
    foreach clock $clocks {
      foreach kind [concat $kinds all] {
        if {![dict exists $rows $clock $kind]} {
          continue
        }
        lassign [dict get $rows $clock $kind [lindex $corners 0]] sinks leaves
        set line [format "%-9s %-8s %6d %6d" $clock $kind $sinks $leaves]
        foreach corner $corners {
          set row [dict get $rows $clock $kind $corner]
          if {[lindex $row 0] != $sinks} {
            fail "$clock $kind: [lindex $row 0] sinks at $corner against $sinks"
          }
          lassign [lindex $row $index] low mean high
          append line [format "  %-3s %6.1f %6.1f %6.1f %6.1f" "" $low $mean $high [expr {$high - $low}]]
        }
        puts $rpt $line
      }
    }
  }
  close $rpt
  set fh [open $out/sinks.rpt]
  puts [read $fh]
  close $fh
  puts "SINKS: done at [join $corners {, }]"
  exit 0
}

# ---------------------------------------------------------------------------
# Views of the corner
# ---------------------------------------------------------------------------
set corner $::env(SINKS_CORNER)
set name [string toupper $corner]
foreach variable [list ${name}_LIB ${name}_SLVT_LIB CLOCK_SLVT_LIB_${name} MACRO_LIB SDC_FUNC] {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set; run with the flow's kit variables"
  }
}
foreach lib [concat $::env(${name}_LIB) $::env(${name}_SLVT_LIB) $::env(CLOCK_SLVT_LIB_${name}) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set odb [setting SINKS_ODB build/dpd/final/dpd_final.odb]
set spef [setting SINKS_SPEF_$name [setting SINKS_SPEF build/dpd/final/dpd_final.spef]]
foreach file [list $odb $spef $::env(SDC_FUNC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
puts "SINKS $name: $odb, SPEF $spef"

# ---------------------------------------------------------------------------
# Branch kinds
# ---------------------------------------------------------------------------
# The walk goes from a sink's net to the clock port. The leaf is the net's
# driver, and a clock gate on the way makes the branch gated. The leaf
# splitter names its copies <buffer>_part<N> and keeps the first part under
# the original buffer's name.
set block [ord::get_db_block]
set split_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_part\d+$} [$inst getName] -> original]} {
    dict set split_leaves $original 1
    dict set split_leaves [$inst getName] 1
  }
}

proc branch {net} {
  set leaf ""
  set gated 0
  set lockup 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $leaf $gated $lockup]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "clock net [$net getName] has no driver"
    }
    if {$leaf eq ""} {
      set leaf $driver
    }
    if {[string match scan_lockup_clock_buffer_* [$driver getName]]} {
      set lockup 1
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm GCLK] ne "NULL"} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  fail "no clock port within 100 cells of [$net getName]"
}

proc kind {leaf gated lockup} {
  global split_leaves
  if {[string match sram_clock_buffer_* [$leaf getName]]} {
    return sram
  }
  if {$lockup} {
    return lockup
  }
  if {$gated} {
    return gated
  }
  if {[dict exists $split_leaves [$leaf getName]]} {
    return split
  }
  return ungated
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Counted from the clock pin, as the insertion check counts them: the
# arrival at the pin net's loads is taken off, which leaves out the driving
# cell that the constraints put at the pin.
proc origin {clock property} {
  set origin 1e9
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
    if {[string is double -strict $arrival]} {
      set origin [expr {min($origin, $arrival)}]
    }
  }
  if {$origin >= 1e9} {
    fail "$clock: no $property at the clock pin's loads"
  }
  return $origin
}

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [get_pins [$inst getName]/clk]
  }
}

set tsv [open $out/sinks_$corner.tsv w]
puts $tsv "clock\tsink\tkind\tleaf_net\tleaf_driver\tlate_ps\tearly_ps"
set summary [open $out/summary_$corner.txt w]
set taken {}
set leaves {}
foreach clock $clocks {
  set origin [origin $clock arrival_max_rise]
  set early_origin [origin $clock arrival_min_rise]
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $sram_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
      lappend pins $pin
    }
  }
  set stats {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[dict exists $taken $pin_name]} {
      continue
    }
    dict set taken $pin_name 1
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$clock: no arrival at $pin_name"
    }
    set late [expr {$late - $origin}]
    set early [expr {$early - $early_origin}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    lassign [branch $net] leaf gated lockup
    set kind [kind $leaf $gated $lockup]
    puts $tsv [join [list $clock $pin_name $kind [$net getName] [$leaf getName] \
      [format %.2f $late] [format %.2f $early]] \t]
    foreach group [list $kind all] {
      dict lappend stats "$group late" $late
      dict lappend stats "$group early" $early
      dict set leaves $clock $group [$net getName] 1
    }
  }
  foreach group [concat $kinds all] {
    if {![dict exists $stats "$group late"]} {
      continue
    }
    set line [list $clock $group [llength [dict get $stats "$group late"]] [dict size [dict get $leaves $clock $group]]]
    foreach edge {late early} {
      set values [dict get $stats "$group $edge"]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend line [list [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f $mean] \
        [format %.2f [tcl::mathfunc::max {*}$values]]]
    }
    puts $summary $line
  }
  puts [format "SINKS %s %-9s %6d sinks, pin's loads at %.1f ps from the source" $name $clock \
    [llength [dict get $stats "all late"]] $origin]
}
close $tsv
close $summary
