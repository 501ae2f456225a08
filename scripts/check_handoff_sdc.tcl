# ===========================================================================
# check_handoff_sdc.tcl  Slacks of one hand-off SDC on the final netlist
# ===========================================================================

# Reads the final netlist (Verilog, as handed off) with one corner's views
# and that corner's hand-off parasitics, then the hand-off SDC alone, and
# writes the worst slack through each port and of the mode
# (handoff_slacks.tcl). Timing settings as the sign-off timing takes them:
# on-chip variation, recovery and removal, gated-clock checks; the SDC itself
# propagates the clocks.

set sdc    $::env(CHECK_SDC)
set ports  $::env(CHECK_PORTS)
set corner $::env(CHECK_CORNER)
set top    $::env(DESIGN_TOP)
file delete $ports
if {$corner ni {ss tt ff}} {
  error "check_handoff_sdc: corner $corner is none of ss, tt, ff"
}
foreach file [list $sdc $::env(CHECK_NETLIST) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    error "check_handoff_sdc: $file is missing"
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SC_SLVT_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
set kit [string toupper $corner]
set libs {}
foreach variable [list ${kit}_LIB ${kit}_SLVT_LIB CLOCK_SLVT_LIB_$kit MACRO_LIB] {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "check_handoff_sdc: $variable is not set"
  }
  lappend libs {*}$::env($variable)
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top
read_spef $::env(CHECK_SPEF)

# Any warning while reading the SDC, such as a name that matches nothing,
# stops the check, and so does a source line: the SDC must stand alone
set fh [open $sdc]
set text [read $fh]
close $fh
if {[regexp -line {^\s*source\s} $text]} {
  error "check_handoff_sdc: $sdc sources another file"
}
tee -quiet -variable log [list read_sdc $sdc]
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "check_handoff_sdc: $sdc: [join $warnings {; }]"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "check_handoff_sdc: $sdc leaves [get_name $clock] ideal"
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source flow/scripts/handoff_slacks.tcl
write_port_slacks $ports $kit "hand-off [file tail $sdc]"
