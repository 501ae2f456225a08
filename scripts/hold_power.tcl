# ===========================================================================
# hold_power.tcl  Power of the hold cells at the release workload
# ===========================================================================
# openroad -no_init -exit scripts/hold_power.tcl with POWER_ACTIVITY (the
# sign-off run's activity/activity.tcl), POWER_OUT and the flow's kit
# variables set. Writes hold_power.rpt and hold_power.tsv.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "POWER: FAIL, $reason"
  exit 1
}

set odb       [setting POWER_ODB build/dpd/final/dpd_final.odb]
set spef      [setting POWER_SPEF build/dpd/final/dpd_final.spef]
set activity  [setting POWER_ACTIVITY build/signoff/dpd/activity/activity.tcl]
set report    [setting POWER_REPORT build/signoff/dpd/report.json]
set limits    [setting POWER_LIMITS signoff/dpd.limits.toml]
set causes    [setting POWER_CAUSES ""]
set out       [setting POWER_OUT build/dpd/hold_power]
set hold      [setting POWER_HOLD hold*]
set tolerance 1.0
foreach variable {PLATFORM_DIR MACRO_LIB SDC_FUNC} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set; run with the flow's kit variables"
  }
}
foreach file [concat $odb $spef $activity $report $limits $::env(SDC_FUNC) $::env(MACRO_LIB)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------------------
# Power is signed off at TT. The flow reads only SS and FF, so the TT views
# of both threshold flavours in use are taken from the kit.
set libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT SLVT} {
    set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "[llength $found] TT views of $group $flavour in the kit"
    }
    lappend libs [lindex $found 0]
  }
}
foreach lib [concat $libs $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Workload activity
# ---------------------------------------------------------------------------
# The sign-off run writes the workload's toggle density (per second) and
# duty for each pin and port, keyed by the name with '.' for '/'. The file
# is read as data here, never sourced.
set fh [open $activity]
set entries 0
while {[gets $fh line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set toggles([string map {\\ {}} $key]) [list $density $duty]
    incr entries
  }
}
close $fh
if {!$entries} {
  fail "$activity holds no activity"
}

set applied 0
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[info exists toggles($key)]} {
    sta::set_power_input_port_activity $port {*}$toggles($key)
    incr applied
  }
}
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists toggles($key)]} {
    sta::set_power_pin_activity $pin {*}$toggles($key)
    incr applied
  } elseif {[$pin net] ne "NULL" && ![$pin is_pwr_gnd]} {
    incr unannotated
  }
}
puts "POWER: $entries activity entries, $applied applied, $unannotated connected pins without one"
if {$unannotated} {
  fail "$unannotated connected pins have no workload activity"
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Clock cells are those whose output carries a clock: clock gates, tree
# buffers and inverters, and the tree builder's dummy loads, whose output
# drives nothing
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set inst [$pin instance]
  set net [get_nets -quiet -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} {
    set group "clock gate"
  } elseif {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter {direction == input}]]} {
    set group "clock dummy load"
  } else {
    set group "clock buffer"
  }
  dict set clock_cells [get_full_name $inst] $group
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set cause_of {}
if {$causes ne ""} {
  set fh [open $causes]
  gets $fh
  while {[gets $fh line] >= 0} {
    set fields [split $line \t]
    dict set cause_of [lindex $fields 0] [lindex $fields 4]
  }
  close $fh
}

proc add {group values} {
  global sums counts
  if {![info exists sums($group)]} {
    set sums($group) {0.0 0.0 0.0 0.0}
    set counts($group) 0
  }
  set sums($group) [lmap sum $sums($group) value $values {expr {$sum + $value}}]
  incr counts($group)
}

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------
set scene [sta::cmd_scene]
set rows [open $out/hold_power.tsv w]
puts $rows "cell\tcause\tinternal_uw\tswitching_uw\tleakage_uw\ttotal_uw\tinput_density\tinput_uw"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set values [lrange [sta::instance_power $inst $scene] 0 3]
  add all $values
  if {[string match $hold $name]} {
    add hold $values
    set cause [expr {[dict exists $cause_of $name] ? [dict get $cause_of $name] : "unknown"}]
    add "hold $cause" $values

    # The timer books the input pin's charge to the driver of its net, so it
    # is worked out here as half C V squared for each toggle
    set volts [sta::OperatingConditions_voltage [[[$inst liberty_cell] liberty_library] default_operating_conditions]]
    set input [lindex [get_pins -of_objects $inst -filter {direction == input}] 0]
    set density [lindex [get_property $input activity] 0]
    set farads [expr {[get_property [$input liberty_port] capacitance] * 1e-15}]
    set input_watts [expr {0.5 * $farads * $volts * $volts * $density}]
    add "hold input" [list 0.0 $input_watts 0.0 $input_watts]
    puts $rows [join [concat $name $cause [lmap value $values {format %.4f [expr {$value * 1e6}]}] \
      [format %.4g $density] [format %.4f [expr {$input_watts * 1e6}]]] \t]
  } elseif {[dict exists $clock_cells $name]} {
    set group [dict get $clock_cells $name]
    add $group $values
    if {$group eq "clock buffer"} {
      add "clock $cell" $values
    }
  } elseif {[dict exists $registers $name]} {
    add [expr {[string match fakeram* $cell] ? "sram" : "register"}] $values
  } else {
    add logic $values
  }
}
close $rows

# ---------------------------------------------------------------------------
# Total as sign-off states it
# ---------------------------------------------------------------------------
# Sign-off adds each SRAM's stated power from the limits file to the
# timer's figure, because the kit's SRAM views carry almost none
set fh [open $limits]
set text [read $fh]
close $fh
set macros 0.0
foreach {- macro milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([\d.]+)} $text] {
  set instances [llength [get_cells -quiet -filter "ref_name == $macro" *]]
  if {!$instances} {
    fail "$limits names $macro, which the design does not hold"
  }
  set macros [expr {$macros + $instances * $milliwatts}]
}
set fh [open $report]
set text [read $fh]
close $fh
if {![regexp {"power_mw":\s*([\d.eE+-]+)} $text -> reference]} {
  fail "$report gives no power_mw"
}
set timer [expr {[lindex $sums(all) 3] * 1e3}]
set total [expr {$timer + $macros}]
set difference [expr {$total - $reference}]
set percent [expr {100.0 * $difference / $reference}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set rpt [open $out/hold_power.rpt w]
puts $rpt "Power at TT, [file tail $odb] with [file tail $spef] and the workload activity of $activity"
puts $rpt [format "Timer %.3f mW plus SRAM figures %.3f mW = %.3f mW; sign-off %.3f mW, difference %+.3f mW (%+.3f%%)" \
  $timer $macros $total $reference $difference $percent]
puts $rpt ""
puts $rpt [format "%-26s %7s %10s %10s %10s %10s %8s %10s" group cells internal switching leakage total share "per cell"]
puts $rpt [format "%-26s %7s %10s %10s %10s %10s %8s %10s" "" "" mW mW mW mW % uW]
set groups [list all hold "hold input" "clock buffer" "clock gate" "clock dummy load" register sram logic]
foreach name [lsort [array names sums "hold *"]] {
  if {$name ne "hold input"} {
    lappend groups $name
  }
}
foreach group $groups {
  if {![info exists sums($group)]} {
    continue
  }
  lassign $sums($group) internal switching leakage watts
  puts $rpt [format "%-26s %7d %10.3f %10.3f %10.3f %10.3f %8.2f %10.3f" $group $counts($group) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$watts * 1e3}] \
    [expr {100.0 * $watts * 1e3 / $reference}] [expr {$watts * 1e6 / $counts($group)}]]
}
if {[info exists sums(hold)] && [info exists sums(clock\ buffer)]} {
  set per_hold [expr {[lindex $sums(hold) 3] / $counts(hold)}]
  set per_clock [expr {[lindex $sums(clock\ buffer) 3] / $counts(clock\ buffer)}]
  puts $rpt [format "\nOne clock buffer draws %.1f times the power of one hold cell on average" \
    [expr {$per_clock / $per_hold}]]
}
puts $rpt "\nClock buffers by master"
foreach name [lsort [array names sums "clock *_ASAP7_*"]] {
  puts $rpt [format "  %-24s %6d cells %8.3f mW %8.3f uW each" [string range $name 6 end] $counts($name) \
    [expr {[lindex $sums($name) 3] * 1e3}] [expr {[lindex $sums($name) 3] * 1e6 / $counts($name)}]]
}
puts $rpt "\nShare is of the sign-off total. The hold input row is the charge of the"
puts $rpt "hold cells' input pins, which the timer books to their drivers."
close $rpt

set fh [open $out/hold_power.rpt]
puts [read $fh]
close $fh
if {abs($percent) > $tolerance} {
  fail [format "the total misses sign-off's by %.2f%%, more than %.0f%%" $percent $tolerance]
}
puts "POWER: done"
