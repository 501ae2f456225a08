# ===========================================================================
# check_views.tcl  Timing view against the flat block, one mode and corner
# ===========================================================================

set corner $::env(VIEW_CORNER)
set top    $::env(DESIGN_TOP)
set limit  10.0
set mode   func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift capture}} {
  error "mode $mode is none of func, shift, capture"
}
set view $::env(VIEW_DIR)/${top}_$corner.lib
if {$mode ne "func"} {
  set view $::env(VIEW_DIR)/${top}_${mode}_$corner.lib
}
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
  set view $::env(VIEW_LIB)
}
set report $::env(VIEW_DIR)/check_${mode}_$corner.rpt
if {[info exists ::env(VIEW_REPORT)] && $::env(VIEW_REPORT) ne ""} {
  set report $::env(VIEW_REPORT)
}
file delete $report

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
# The groups and attributes that write_timing_model writes. Any other line
# stops the check, so that nothing in the view goes uncompared.
set known_keys {
  file              {}
  library           {comment delay_model simulation capacitive_load_unit
                     leakage_power_unit current_unit pulling_resistance_unit
                     time_unit voltage_unit library_features
                     input_threshold_pct_rise input_threshold_pct_fall
                     output_threshold_pct_rise output_threshold_pct_fall
                     slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall
                     slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall
                     slew_derate_from_library nom_process nom_temperature
                     nom_voltage}
  lu_table_template {variable_1 index_1}
  type              {base_type data_type bit_width bit_from bit_to}
  cell              {area is_macro_cell}
  bus               {bus_type direction capacitance}
  pin               {direction capacitance clock}
  timing            {related_pin timing_type timing_sense min_delay_flag sdf_cond}
  rise_constraint   {values}
  fall_constraint   {values}
  cell_rise         {index_1 values}
  cell_fall         {index_1 values}
  rise_transition   {index_1 values}
  fall_transition   {index_1 values}
}

proc parse_liberty {path} {
  global known_keys
  set fh [open $path]
  set lines [split [read $fh] "\n"]
  close $fh
  set root [dict create name file arg {} attributes {} groups {}]
  set stack [list $root]
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    set group [lindex $stack end]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> name arg]} {
      if {![dict exists $known_keys $name]} {
        error "view line $number: unparsed group: $line"
      }
      lappend stack [dict create name $name arg $arg attributes {} groups {}]
      continue
    }
    if {$line eq "\}"} {
      if {[llength $stack] < 2} {
        error "view line $number: unmatched brace"
      }
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      dict lappend parent groups $group
      lset stack end $parent
      continue
    }
    if {![regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
      if {![regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key value]} {
        error "view line $number: unparsed: $line"
      }
      set value [string map {\" {} , { }} $value]
    }
    if {$key ni [dict get $known_keys [dict get $group name]]} {
      error "view line $number: unparsed attribute in [dict get $group name]: $line"
    }
    dict lappend group attributes $key $value
    lset stack end $group
  }
  if {[llength $stack] != 1} {
    error "view: [expr {[llength $stack] - 1}] groups left open at the end"
  }
  return [lindex [dict get [lindex $stack 0] groups] 0]
}

proc attribute {group key} {
  set attributes [dict get $group attributes]
  if {![dict exists $attributes $key]} {
    error "view: [dict get $group name] [dict get $group arg] has no $key"
  }
  return [dict get $attributes $key]
}

if {![file readable $view]} {
  error "view $view is missing"
}
set library [parse_liberty $view]
if {[dict get $library name] ne "library"} {
  error "view: $view holds no library"
}
if {[attribute $library time_unit] ne "1ps" || [attribute $library capacitive_load_unit] ne "1 fF"} {
  error "view: units are not ps and fF"
}
set cells {}
foreach group [dict get $library groups] {
  if {[dict get $group name] eq "cell"} {
    lappend cells $group
  }
}
if {[llength $cells] != 1 || [dict get [lindex $cells 0] arg] ne $top} {
  error "view: $view does not hold the one cell $top"
}

# Arcs of the view, each as {port kind clock edge transition} -> value,
# where a clock-to-output arc keeps the list of its tables against the load,
# the latest and the earliest
set view_arcs {}
set pins {}
foreach group [dict get [lindex $cells 0] groups] {
  switch [dict get $group name] {
    pin {
      lappend pins $group
    }
    bus {
      foreach member [dict get $group groups] {
        if {[dict get $member name] ne "pin"} {
          error "view: bus [dict get $group arg] holds a [dict get $member name] group"
        }
        lappend pins $member
      }
    }
    default {
      error "view: unexpected group [dict get $group name] in the cell"
    }
  }
}

foreach pin $pins {
  set port [dict get $pin arg]
  foreach timing [dict get $pin groups] {
    if {[dict get $timing name] ne "timing"} {
      error "view: pin $port holds a [dict get $timing name] group"
    }
    set type [attribute $timing timing_type]
    set tables {}
    foreach table [dict get $timing groups] {
      set attributes [dict get $table attributes]
      set index {}
      if {[dict exists $attributes index_1]} {
        set index [dict get $attributes index_1]
      }
      set values [dict get $attributes values]
      if {[llength $values] != max(1, [llength $index])} {
        error "view: pin $port has a table of [llength $values] values on [llength $index] loads"
      }
      dict set tables [dict get $table name] [list $index $values]
    }

    switch -regexp -matchvar match -- $type {
      {^(setup|hold)_(rising|falling)$} {
        set clock [attribute $timing related_pin]
        set edge [expr {[lindex $match 2] eq "rising" ? "rise" : "fall"}]
        foreach {name transition} {rise_constraint rise fall_constraint fall} {
          if {[dict exists $tables $name]} {
            dict set view_arcs [list $port [lindex $match 1] $clock $edge $transition] [lindex [dict get $tables $name] 1]
          }
        }
      }
      {^(rising|falling)_edge$} {
        set clock [attribute $timing related_pin]
        set edge [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
        foreach {name transition} {cell_rise rise cell_fall fall} {
          if {[dict exists $tables $name]} {
            dict lappend view_arcs [list $port output $clock $edge $transition] [dict get $tables $name]
          }
        }
      }
      {^(min|max)_clock_tree_path$} {
        set inverted [expr {[attribute $timing timing_sense] eq "negative_unate"}]
        foreach {name transition} {cell_rise rise cell_fall fall} {
          if {[dict exists $tables $name]} {
            set edge $transition
            if {$inverted} {
              set edge [expr {$transition eq "rise" ? "fall" : "rise"}]
            }
            dict set view_arcs [list $port "insertion_[lindex $match 1]" $port $edge $transition] [lindex [dict get $tables $name] 1]
          }
        }
      }
      default {
        error "view: pin $port has a $type arc, which this check does not compare"
      }
    }
  }
}
puts "view: [dict size $view_arcs] arcs in $view"

# ---------------------------------------------------------------------------
# Flat block
# ---------------------------------------------------------------------------
set libs [concat $::env([string toupper $corner]_LIB) $::env(MACRO_LIB)]
foreach variable [list [string toupper $corner]_SLVT_LIB CLOCK_SLVT_LIB_[string toupper $corner]] {
  if {[info exists ::env($variable)]} {
    lappend libs {*}$::env($variable)
  }
}
foreach lib $libs {
  read_liberty $lib
}

set odb build/dpd/final/dpd_final.odb
if {[info exists ::env(VIEW_ODB)] && $::env(VIEW_ODB) ne ""} {
  set odb $::env(VIEW_ODB)
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  error "flat: $odb holds [$block getName], not $top"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "flat: no $corner Liberty view of $name"
  }
}

# The constraints come first, so that the parasitics include the port
# loads. A load set later is timed as the one they were built with.
tee -quiet -variable log {read_sdc flow/constraints/dpd_views.sdc}
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "constraints: [join $warnings {; }]"
}
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  read_spef $::env(VIEW_DIR)/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}

sta::worst_slack_cmd max

# ---------------------------------------------------------------------------
# Flat port timing
# ---------------------------------------------------------------------------
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Tag fields: index, scene, transition and side, clock, clock edge
proc tag_fields {path} {
  if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^]) } [$path tag] -> mark side clock edge_mark]} {
    error "flat: tag not understood: [$path tag]"
  }
  set transition [expr {$mark eq "^" ? "rise" : "fall"}]
  set edge [expr {$edge_mark eq "^" ? "rise" : "fall"}]
  return [list $transition $side $clock $edge]
}

# Arrival at each clock port after its clock edge, which a driving cell
# would make nonzero
proc clock_port_latency {} {
  set latency {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
      set vertex [lindex [$source vertices] 0]
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            lassign [tag_fields $path] - - path_clock edge
            if {$path_clock eq $name} {
              dict set latency $name $edge $side [expr {[ps [$path arrival]] - [ps [$clock time $edge]]}]
            }
          }
          $paths finish
        }
      }
    }
  }
  return $latency
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
set port_latency [clock_port_latency]

proc merge {dictionary key value side} {
  upvar $dictionary values
  if {![dict exists $values $key]} {
    dict set values $key $value
  } elseif {$side eq "max"} {
    dict set values $key [expr {max([dict get $values $key], $value)}]
  } else {
    dict set values $key [expr {min([dict get $values $key], $value)}]
  }
}

set flat_arcs {}
set feedthroughs {}
set unclocked {}

# Inputs: the worst setup and hold requirement over the registers that each
# port reaches, counted from the port and from the clock port
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay]} {
        lappend feedthroughs "$name -> [get_full_name [$end pin]]"
        continue
      }
      set edge_object [$end target_clk_edge]
      if {$edge_object eq "NULL"} {
        lappend unclocked "$name -> [get_full_name [$end pin]]"
        continue
      }
      set clock [get_name [$edge_object clock]]
      set edge [expr {[$edge_object transition] in {^ rise} ? "rise" : "fall"}]
      set path [$end path]
      set data [expr {[ps [$end data_arrival_time]] - [ps [[$path start_path] arrival]]}]
      if {[$end min_max] eq "max"} {
        set latency [expr {[ps [$end target_clk_delay]] - [dict get $port_latency $clock $edge min]}]
        # The reset pins' bound ignores clock latency, in the block and in the chip
        if {[$end is_path_delay]} {
          set latency 0.0
        }
        set margin [expr {$data - $latency + [ps [$end margin]]}]
        merge flat_arcs [list $name setup $clock $edge $transition] $margin max
      } else {
        set latency [expr {[ps [$end target_clk_delay]] - [dict get $port_latency $clock $edge max]}]
        set margin [expr {$latency - $data + [ps [$end margin]]}]
        merge flat_arcs [list $name hold $clock $edge $transition] $margin max
      }
    }
  }
}

# Outputs: the latest and earliest arrival after each clock edge, counted
# from the clock port, with the SDC's load on the port
set loads {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set loads $name [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* input *" [$path tag]]} {
          lappend feedthroughs "[lindex [$path tag] end] -> $name"
          continue
        }
        lassign [tag_fields $path] - - clock edge
        set clock_object [sta::find_clock $clock]
        set delay [expr {[ps [$path arrival]] - [ps [$clock_object time $edge]] - [dict get $port_latency $clock $edge $side]}]
        merge flat_arcs [list $name output_$side $clock $edge $transition] $delay $side
      }
      $paths finish
    }
  }
}

# Clock insertion: the earliest and latest arrival at every register clock
# pin, counted from the clock port. The chip reads these arcs without a
# derate, to balance its tree, so the block's are taken without its own.
unset_timing_derate
sta::worst_slack_cmd max
set port_latency [clock_port_latency]
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [tag_fields $path] - - clock edge
        if {![dict exists $clock_ports $clock]} {
          continue
        }
        set delay [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]] - [dict get $port_latency $clock $edge $side]}]
        set port [dict get $clock_ports $clock]
        merge flat_arcs [list $port insertion_$side $port $edge $transition] $delay $side
      }
      $paths finish
    }
  }
}
puts "flat: [dict size $flat_arcs] arcs"

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# The view is taken as the chip times it. The chip derates every cell and
# net by the specification's 5%, early and late, and the view's
# clock-to-output arcs with them, but no setup or hold arc and no clock tree
# path. Among parallel clock-to-output arcs the earliest serves the early
# side and the latest the late side.
set chip_derate {output_min 0.95 output_max 1.05}

# Linear in the load between the table's points, and beyond its ends
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    error "view: a clock-to-output table has [llength $index] loads"
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index $segment+1]
  set y0 [lindex $values $segment]
  set y1 [lindex $values $segment+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc port_group {port} {
  foreach pattern {obs_in_* obs_out_* ring_in_* ring_out_* ref_* coef_* scan_in* scan_out* *_rst_n *_clk} {
    if {[string match $pattern $port]} {
      return $pattern
    }
  }
  return [regsub {\[\d+\]$} $port {}]
}

proc arc_text {key} {
  return [format "%-20s %-13s %-9s %-5s %-5s" {*}$key]
}

# Worst signed difference, view less block, by group and kind
set worst {}
set counts {}
set misses {}

foreach feedthrough $feedthroughs {
  lappend misses "feedthrough $feedthrough, not compared"
}
foreach path $unclocked {
  lappend misses "$path ends on no clock, which the view cannot hold"
}

foreach port [get_ports *] {
  dict set counts [port_group [get_full_name $port]] 0
}
dict for {key flat} $flat_arcs {
  lassign $key port kind clock edge transition
  set group [port_group $port]
  dict incr counts $group
  set view_key $key
  if {[string match output_* $kind]} {
    set view_key [list $port output $clock $edge $transition]
  }
  if {![dict exists $view_arcs $view_key]} {
    lappend misses "[arc_text $key] no view arc ([format %.2f $flat] ps in the block)"
    continue
  }
  set value [dict get $view_arcs $view_key]
  if {[string match output_* $kind]} {
    set delays {}
    foreach table $value {
      lappend delays [table_value $table [dict get $loads $port]]
    }
    set pick [expr {$kind eq "output_max" ? "max" : "min"}]
    set value [expr {[tcl::mathfunc::$pick {*}$delays] * [dict get $chip_derate $kind]}]
  }
  set difference [expr {$value - $flat}]
  if {![dict exists $worst $group $kind] || abs($difference) > abs([dict get $worst $group $kind])} {
    dict set worst $group $kind $difference
  }
  if {abs($difference) > $limit} {
    lappend misses [format "%s %8.2f" [arc_text $key] $difference]
  }
}

dict for {key table} $view_arcs {
  lassign $key port kind clock edge transition
  set flat_key $key
  if {![dict exists $counts [port_group $port]]} {
    lappend misses "[arc_text $key] no such port in the block"
    continue
  }
  if {$kind eq "output"} {
    set flat_key [list $port output_max $clock $edge $transition]
  }
  if {![dict exists $flat_arcs $flat_key]} {
    lappend misses "[arc_text $key] no path in the block"
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set kinds {setup hold output_max output_min insertion_min insertion_max}
set lines {}
lappend lines "View $view in $mode mode at $corner against [file tail $::env(VIEW_ODB)]"
lappend lines "Worst difference, view as the chip derates it less the block with its own derates, in ps"
lappend lines "(clock insertion without derates); every one must lie within $limit ps"
lappend lines ""
lappend lines [format "%-7s %-11s %5s %8s %8s %8s %8s %8s %8s" \
  corner group arcs setup hold "out max" "out min" "ins min" "ins max"]
dict for {group count} $counts {
  set row [format "%-7s %-11s %5d" $corner $group $count]
  foreach kind $kinds {
    if {[dict exists $worst $group $kind]} {
      append row [format " %8.2f" [dict get $worst $group $kind]]
    } else {
      append row [format " %8s" -]
    }
  }
  lappend lines $row
}
set timed {}
foreach key [concat [dict keys $flat_arcs] [dict keys $view_arcs]] {
  dict set timed [lindex $key 0] 1
}
set silent {}
foreach port [get_ports *] {
  if {![dict exists $timed [get_full_name $port]]} {
    lappend silent [get_full_name $port]
  }
}
lappend lines ""
if {![llength $silent]} {
  set silent none
}
lappend lines "Ports without an arc in the view and without a path in the block: [lsort -dictionary $silent]"
lappend lines ""
if {[llength $misses]} {
  lappend lines "[llength $misses] misses:"
  foreach miss $misses {
    lappend lines "  $miss"
  }
  lappend lines "FAIL"
} else {
  lappend lines "PASS"
}

set fh [open $report w]
puts $fh [join $lines "\n"]
close $fh
puts [join $lines "\n"]
if {[llength $misses]} {
  exit 1
}
