# ===========================================================================
# row_flat_timing.tcl  Flat timing of the row through both levels
# ===========================================================================
# Run from the project's root by make row-flat, which sets the kit's Liberty
# lists in the environment

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set modes {func shift capture}
set report_dir [setting ROW_FLAT_DIR build/row/flat]
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Every mode in its own session
# ---------------------------------------------------------------------------
# The mode's SDC holds for the whole session, so a session runs one mode,
# and this one starts a session for each
if {![info exists ::env(ROW_FLAT_MODE)]} {
  set failed {}
  foreach mode $modes {
    set ::env(ROW_FLAT_MODE) $mode
    set status [catch {
      exec sta -no_init -no_splash -exit -threads [setting ROW_THREADS 2] [info script] >@ stdout 2>@ stderr
    }]
    if {$status} {
      lappend failed $mode
    }
  }
  unset ::env(ROW_FLAT_MODE)
  puts ""
  puts "Flat timing of the row: [expr {[llength $failed] ? "FAIL in [join $failed {, }]" : "PASS in every mode"}]"
  exit [expr {[llength $failed] ? 1 : 0}]
}

set mode $::env(ROW_FLAT_MODE)
set rpt  $report_dir/$mode.rpt
close [open $rpt w]

# Stops the session with exit 1 and the reason
proc fail {reason} {
  puts "FLAT $::mode: FAIL, $reason"
  exit 1
}

# Runs a command, appends its output to the mode's report, and returns it
proc section {title command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set fh [open $::rpt a]
  puts $fh "\n=== $title\n$text"
  close $fh
  if {$status} {
    fail "$title: $message"
  }
  return $text
}

# ---------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ---------------------------------------------------------------------------
# Each level's sign-off run, where it has written its final netlist, else the
# flow's own final netlist and SPEF
proc level_views {level out netlist spef} {
  if {[file readable $out/layout/final.v]} {
    set views [dict create source "sign-off run $out" netlist $out/layout/final.v]
    # The corner's own file (SS.spef); a run that times the test modes at
    # corners of their own also writes SS_shift.spef and so on, which are
    # not taken in its place
    foreach corner {ss ff} {
      set found [glob -nocomplain -directory $out/parasitics -types f \
        "$corner.spef" "[string toupper $corner].spef"]
      if {[llength $found] != 1} {
        fail "$level: [llength $found] SPEF files named for corner $corner under $out/parasitics"
      }
      dict set views $corner [lindex $found 0]
    }
  } else {
    set views [dict create source "flow's final netlist" netlist $netlist ss $spef ff $spef]
  }
  foreach key {netlist ss ff} {
    if {![file readable [dict get $views $key]]} {
      fail "$level: [dict get $views $key] is missing"
    }
  }
  puts [format "%-5s %s: %s, SPEF %s" $level [dict get $views source] [dict get $views netlist] [dict get $views ss]]
  return $views
}

set macro [level_views macro [setting ROW_FLAT_DPD_OUT build/signoff/dpd] \
  [setting ROW_FLAT_DPD_NETLIST build/dpd/final/dpd_final.v] \
  [setting ROW_FLAT_DPD_SPEF build/dpd/final/dpd_final.spef]]
set row [level_views row [setting ROW_FLAT_ROW_OUT build/signoff/row] \
  [setting ROW_FLAT_ROW_NETLIST build/row/final/row_final.v] \
  [setting ROW_FLAT_ROW_SPEF build/row/final/row_final.spef]]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# OpenSTA honours the when condition on the kit clock gate's CLK to GCLK
# arc, so a gate whose enable case analysis holds passes no edge and leaves
# its registers untimed. The condition is dropped in a copy of each
# sequential library, as sign-off does.
proc liberty_view {lib} {
  if {[file extension $lib] ne ".lib"} {
    return $lib
  }
  set fh [open $lib]
  set text [read $fh]
  close $fh
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
  if {!$count} {
    return $lib
  }
  file mkdir $::report_dir/liberty
  set copy $::report_dir/liberty/[file tail $lib]
  set fh [open $copy w]
  puts -nonewline $fh $text
  close $fh
  return $copy
}

define_corners ss ff
foreach corner {ss ff} {
  set name [string toupper $corner]
  foreach variable [list ${name}_LIB ${name}_SLVT_LIB CLOCK_SLVT_LIB_${name} MACRO_LIB] {
    if {![info exists ::env($variable)]} {
      if {$variable in [list ${name}_SLVT_LIB CLOCK_SLVT_LIB_${name}]} {
        continue
      }
      fail "$variable is not set; run through make row-flat"
    }
    foreach lib $::env($variable) {
      read_liberty -corner $corner [liberty_view $lib]
    }
  }
}

# ---------------------------------------------------------------------------
# Link
# ---------------------------------------------------------------------------
# The row's netlist comes first, so that the macro's netlist defines the
# instances' module whatever the row's file holds for it. Only cells with no
# logic (taps, fill) may stay unlinked.
read_verilog [dict get $row netlist]
read_verilog [dict get $macro netlist]
set log [section link {link_design boninite_row}]
foreach {- cell} [regexp -all -inline {module (\S+) not found} $log] {
  if {![string match TAPCELL* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    fail "link: no Liberty or module for $cell"
  }
}
set instances [get_cells -filter "ref_name == boninite_dpd"]
if {[llength $instances] != 2} {
  fail "[llength $instances] instances of boninite_dpd in the row"
}
foreach inst $instances {
  if {![get_property $inst is_hierarchical]} {
    fail "[get_full_name $inst] is not linked to the macro's netlist"
  }
}

# ---------------------------------------------------------------------------
# Seam
# ---------------------------------------------------------------------------
# The seam pins are the outputs of one instance whose nets reach the other,
# which also tells west from east. Each is kept with its partner.
proc seam_pins {from to} {
  set found {}
  foreach pin [get_pins -of_objects $from -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[string match "[get_full_name $to]/*" [get_full_name $other]]} {
        regexp {/([a-z]+_out)} [get_full_name $pin] -> group
        dict lappend found $group [list $pin $other $net]
        break
      }
    }
  }
  return $found
}

lassign $instances west east
set seam [seam_pins $west $east]
if {![dict size $seam]} {
  lassign $instances east west
  set seam [seam_pins $west $east]
}
if {![dict size $seam] || [dict size [seam_pins $east $west]]} {
  fail "the instances do not meet at one seam, west to east"
}
puts "Seam: [get_full_name $west] to [get_full_name $east], [join [dict keys $seam] {, }]"

# A seam net joins two pins that touch, and its only wire is the row's strap
# across the seam (a few ohms). This SPEF joins each pair by a resistor of a
# milliohm in its place, so that the net is whole also on a row extracted
# without straps, and a macro's SPEF then adds its own side of the net on
# either end.
set seam_spef $report_dir/seam_$mode.spef
set fh [open $seam_spef w]
foreach line {
  {*SPEF "ieee 1481-1999"}
  {*DESIGN "boninite_row"}
  {*DATE ""}
  {*VENDOR ""}
  {*PROGRAM "row_flat_timing.tcl"}
  {*VERSION ""}
  {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"}
  {*DIVIDER /}
  {*DELIMITER :}
  {*BUS_DELIMITER []}
  {*T_UNIT 1 NS}
  {*C_UNIT 1 PF}
  {*R_UNIT 1 OHM}
  {*L_UNIT 1 HENRY}
} {
  puts $fh $line
}
dict for {group pairs} $seam {
  foreach pair $pairs {
    lassign $pair from to net
    set from_node [regsub {/} [get_full_name $from] :]
    set to_node [regsub {/} [get_full_name $to] :]
    set name [regsub -all {([^\\])([\[\]])} [get_full_name $net] {\1\\\2}]
    puts $fh "\n*D_NET $name 0\n*CONN\n*I $from_node O\n*I $to_node I\n*RES\n1 $from_node $to_node 0.001\n*END"
  }
}
close $fh

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The row's SPEF and the seam's come first. Each macro's SPEF then adds its
# side of every net that crosses the instance's boundary to the row's network
# of that net, where a later top-level read would replace it. The first read
# of a corner makes the corner's parasitics, named after it, and the others
# add to them by that name.
set log [section parasitics {
  foreach corner {ss ff} {
    read_spef -corner $corner [dict get $row $corner]
    read_spef -name $corner -corner $corner $seam_spef
    foreach inst $instances {
      read_spef -name $corner -corner $corner -path [get_full_name $inst] [dict get $macro $corner]
    }
  }
}]
if {[regexp -line {^Warning.*seam_.*$} $log warning]} {
  fail "seam parasitics: $warning"
}

# A driver without parasitics fails unless its net has no load, such as an
# unused SRAM output
foreach corner {ss ff} {
  set annotation [section "parasitic annotation, $corner" {report_parasitic_annotation -name $corner -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count list partial]} {
    fail "the parasitic annotation report was not understood"
  }
  set loaded 0
  foreach name [split [string trim $list] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [string trim $name]]
    }
    if {![llength $pin]} {
      fail "$corner: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  if {$loaded || $partial} {
    fail "$corner: $loaded loaded drivers without parasitics and $partial partly without, see $rpt"
  }
  puts "Parasitics $corner: [expr {$count - $loaded}] drivers without a load left unannotated"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The row's SDC for the mode, with the clocks propagated as sign-off does
set ::clock_tree_built 1
set sdc flow/constraints/row_$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set log [section "constraints $sdc" {read_sdc $sdc}]
if {[regexp -line {^Warning.*$} $log warning]} {
  fail "$sdc: $warning"
}

# The macro's own constraints that reach inside each instance, as its SDC
# states them. Every path between the clocks ends on a synchronizer or on a
# register that one qualifies, so it is bounded by one receiving period with
# no hold check. The SRAMs have a typical view only and take 10%.
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set coverage [section "constraint coverage" {check_setup -verbose}]
if {[regexp -line {^Warning.*$} $coverage warning]} {
  fail "check_setup: $warning"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Worst slack of the paths through pins, or of all paths
proc worst {min_max scene {through {}}} {
  set args [list -path_delay $min_max -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend args -through $through
  }
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set results {}
section "setup at SS" {
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 1 -digits 1
}
section "hold at FF" {
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 1 -digits 1
}
lappend results "all paths" setup [worst max ss] hold [worst min ff]

dict for {group pairs} $seam {
  set pins {}
  foreach pair $pairs {
    lappend pins [lindex $pair 0]
  }
  section "abutted $group, setup at SS" {
    report_checks -through $pins -path_delay max -scenes ss -group_path_count 1 -digits 1
  }
  section "abutted $group, hold at FF" {
    report_checks -through $pins -path_delay min -scenes ff -endpoint_path_count 1 -group_path_count 5 -format end -digits 1
    report_checks -through $pins -path_delay min -scenes ff -group_path_count 1 -digits 1
  }
  # A group that the mode's case analysis holds constant has no path, as
  # scan_out outside shift. The value is the leaf driver's, since a
  # hierarchical pin carries none.
  set constant 1
  foreach pair $pairs {
    set pins_of_net [[lindex $pair 2] connected_pin_iterator]
    while {[$pins_of_net has_next]} {
      set pin [$pins_of_net next]
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output" &&
          [sta::pin_sim_logic_value $pin] ni {0 1}} {
        set constant 0
      }
    }
    $pins_of_net finish
  }
  set name "abutted $group ([llength $pins] pins)"
  if {$constant} {
    lappend results $name setup constant hold constant
  } else {
    lappend results $name setup [worst max ss $pins] hold [worst min ff $pins]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set negative 0
set lines [list [format "%-30s %12s %12s" "Paths, mode $mode" "Setup SS ps" "Hold FF ps"]]
foreach {name - setup - hold} $results {
  set shown {}
  foreach value [list $setup $hold] {
    if {$value eq "constant"} {
      lappend shown $value
      continue
    }
    if {$value eq "" || $value < 0} {
      incr negative
    }
    lappend shown [expr {$value eq "" ? "none" : [format %.1f $value]}]
  }
  lappend lines [format "%-30s %12s %12s" $name {*}$shown]
}
set fh [open $rpt a]
puts $fh "\n=== summary\n[join $lines \n]"
close $fh
puts [join $lines \n]

if {$negative} {
  fail "$negative negative or missing slacks, see $rpt"
}
puts "FLAT $mode: PASS"
