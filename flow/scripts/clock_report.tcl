# ===========================================================================
# clock_report.tcl  Clock network size and capacitance
# ===========================================================================

# Every net from the clock ports down through buffers and clock gates, with
# the cells that drive them. A tree change is judged by this capacitance as
# well as by the hold cells that it saves, since one clock buffer switches
# as much as dozens of hold buffers.
proc report_clock_network {file} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {core_clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set nets 0
  set cells 0
  set area 0.0
  set sinks 0
  set capacitance 0.0
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    incr nets
    set capacitance [expr {$capacitance + [[get_nets [$net getName]] capacitance ss max]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output ""
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [$inst findITerm Y]
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        incr sinks
        continue
      }
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      lappend queue [$output getNet]
    }
  }
  set fh [open $file a]
  puts $fh [format "clock_nets     %d" $nets]
  puts $fh [format "clock_cells    %d" $cells]
  puts $fh [format "clock_area_um2 %.1f" $area]
  puts $fh [format "clock_sinks    %d" $sinks]
  puts $fh [format "clock_cap_ff   %.1f" [expr {$capacitance * 1e15}]]
  close $fh
}
