# ===========================================================================
# handoff_slacks.tcl  Worst setup and hold slack of a mode and of each port
# ===========================================================================

# write_port_slacks FILE CORNER SOURCE: one line per port that is no supply
# and no clock source, 'port NAME SETUP HOLD' in ps ('none' where no path is
# timed), then 'worst setup S' and 'worst hold H' over the whole mode.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

proc write_port_slacks {file corner source} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  sta::worst_slack_cmd max
  set fh [open $file w]
  puts $fh "# [file tail $file]  Worst slack through each port, $corner, ps, under $source; written by handoff_slacks.tcl"
  set names {}
  foreach object [concat [all_inputs] [all_outputs]] {
    lappend names [get_full_name $object]
  }
  foreach port [lsort -dictionary -unique $names] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    if {[get_property $object direction] ni {input output}} {
      continue
    }
    set pin [sta::get_port_pin $object]
    puts $fh [format "port %-20s %12s %12s" $port \
      [slack_text [get_property $pin slack_max]] \
      [slack_text [get_property $pin slack_min]]]
  }
  puts $fh "worst setup [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $fh "worst hold [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  close $fh
}
