# ===========================================================================
# handoff_sdc.tcl  Register clock arrival and port slacks, one mode and corner
# ===========================================================================

# The arrival file gives handoff_sdc.py the register that at_mean_arrival
# picks at this corner and its early and late clock arrival, with the
# derates in force. The ports file holds the flow constraints' slack through
# each port, which the hand-off SDC check compares. One corner is loaded, as
# in the sign-off timing: with several, the helper picks the register nearest
# the mean over all of them.

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_SDC_DIR)
set top    $::env(DESIGN_TOP)
if {$mode ni {func shift capture}} {
  error "handoff_sdc: mode $mode is none of func, shift, capture"
}
if {$corner ni {ss tt ff}} {
  error "handoff_sdc: corner $corner is none of ss, tt, ff"
}
file mkdir $out

set kit [string toupper $corner]
set libs {}
foreach variable [list ${kit}_LIB ${kit}_SLVT_LIB CLOCK_SLVT_LIB_$kit MACRO_LIB] {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "handoff_sdc: $variable is not set"
  }
  lappend libs {*}$::env($variable)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
if {[[ord::get_db_block] getName] ne $top} {
  error "handoff_sdc: $::env(HANDOFF_ODB) holds [[ord::get_db_block] getName], not $top"
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
tee -quiet -variable log [list read_sdc flow/constraints/dpd_$mode.sdc]
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "handoff_sdc: $mode constraints: [join $warnings {; }]"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file dirname [info script]]/handoff_slacks.tcl

# ---------------------------------------------------------------------------
# Register clock arrival
# ---------------------------------------------------------------------------
set fh [open $out/${mode}_$corner.arrival w]
puts $fh "# ${mode}_$corner.arrival  Clock arrival at the register nearest the mean, $kit, ps; written by handoff_sdc.tcl"
puts $fh "corner $corner"
puts $fh [format "# %-8s %10s %10s  %s" clock "early" "late" register]
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
foreach clock [lsort $names] {
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "handoff_sdc: at_mean_arrival finds no register on $clock"
  }
  set early [get_property $reference arrival_min_rise]
  set late  [get_property $reference arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "handoff_sdc: no clock arrival at [get_full_name $reference]"
  }
  puts $fh [format "%-10s %10.3f %10.3f  %s" $clock $early $late [get_full_name $reference]]
}
close $fh

write_port_slacks $out/${mode}_$corner.ports $kit "flow constraints dpd_$mode.sdc"
