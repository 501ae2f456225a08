# ===========================================================================
# row_arrival.sdc  Chip clock arrival at the instances' registers
# ===========================================================================

# The instances are read as timing views, whose arcs include their own clock
# insertion but whose registers at_mean_arrival cannot see. A virtual clock
# stands for the clock at those registers instead. Its latency is the row's
# arrival at the instances' clock pins plus the arrival behind each pin that
# the view flow writes beside the view (boninite_dpd_CORNER.arrival), both
# midway between early and late, as sign-off takes the mean. With several
# corners in one session it spans the views. Flat timing sees the registers
# and keeps at_mean_arrival.
proc at_register_arrival {clock hold setup} {
  set words [at_mean_arrival $clock]
  set views [get_lib_cells -quiet */boninite_dpd]
  if {[llength $words] > 2 || ![llength $views]} {
    return $words
  }
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set instances [get_cells -quiet -filter "ref_name == boninite_dpd" *]
  if {![llength $instances]} {
    error "at_register_arrival: no instance of boninite_dpd"
  }

  # Row arrival at the instances' clock pins, none while the clock is ideal.
  # Pin arrivals need the timing graph, which at_mean_arrival may not have
  # built.
  set at_pins 0.0
  if {[get_property [get_clocks $clock] is_propagated]} {
    worst_slack -max
    foreach instance $instances {
      set pin [get_pins [get_full_name $instance]/$port]
      set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      set at_pins [expr {$at_pins + $middle / [llength $instances]}]
    }
  }

  # Register arrival behind the pins, from the views
  set behind {}
  foreach view $views {
    set file [file rootname [get_property [get_property $view library] filename]].arrival
    if {![file readable $file]} {
      error "at_register_arrival: $file is missing"
    }
    set fh [open $file]
    set lines [split [read $fh] "\n"]
    close $fh
    set found 0
    foreach line $lines {
      if {[lindex $line 0] eq $port && [llength $line] == 3} {
        lappend behind [expr {([lindex $line 1] + [lindex $line 2]) / 2.0}]
        set found 1
      }
    }
    if {!$found} {
      error "at_register_arrival: $file gives no arrival for $port"
    }
  }

  set name ${clock}_at_registers
  create_clock -name $name -period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -hold $hold [get_clocks $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_latency -min [expr {$at_pins + [tcl::mathfunc::min {*}$behind]}] [get_clocks $name]
  set_clock_latency -max [expr {$at_pins + [tcl::mathfunc::max {*}$behind]}] [get_clocks $name]
  set ::register_latency($name) [expr {$at_pins + [tcl::mathfunc::max {*}$behind]}]
  return [list -clock $name]
}

# Latest arrival at an input pin after its clock's edge, as a bound with
# -ignore_clock_latency starts it: the input delay on top of the arrival at
# a reference pin, but without the latency of a virtual clock above, which
# such a bound takes off again
proc pin_arrival {port} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
        if {[info exists ::register_latency($clock)]} {
          set arrival [expr {$arrival - $::register_latency($clock)}]
        }
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "pin_arrival: no clocked arrival at $port"
  }
  return $latest
}
