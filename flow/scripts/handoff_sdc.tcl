# ===========================================================================
# handoff_sdc.tcl  Register clock arrival and port slacks of one mode, at SS
# ===========================================================================

# Reads the final database with the SS views and the hand-off SS parasitics,
# sources the mode's flow constraints, and writes beside the hand-off SDCs:
#   MODE.arrival  for each clock, the register that at_mean_arrival picks and
#                 its early and late clock arrival in ps, with the derates in
#                 force; handoff_sdc.py writes these into the hand-off SDC
#   MODE.ports    worst setup and hold slack through each port in ps, and the
#                 worst of the mode, which the hand-off SDC check compares
# Settings as the sign-off timing takes them: propagated clocks, on-chip
# variation, recovery and removal, gated-clock checks.

set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_SDC_DIR)
set top  $::env(DESIGN_TOP)
if {$mode ni {func shift capture}} {
  error "handoff_sdc: mode $mode is none of func, shift, capture"
}
file mkdir $out

foreach lib [concat $::env(SS_LIB) $::env(SS_SLVT_LIB) $::env(CLOCK_SLVT_LIB_SS) $::env(MACRO_LIB)] {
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
set fh [open $out/$mode.arrival w]
puts $fh "# $mode.arrival  Clock arrival at the register nearest the mean, SS, ps; written by handoff_sdc.tcl"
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

write_port_slacks $out/$mode.ports "flow constraints dpd_$mode.sdc"
