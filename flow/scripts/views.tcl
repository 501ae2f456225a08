# ===========================================================================
# views.tcl  Timing view of one mode and corner, abstract at SS
# ===========================================================================

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set top    $::env(DESIGN_TOP)
if {$corner ni {ss tt ff}} {
  error "views: corner $corner is none of ss, tt, ff"
}
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift capture}} {
  error "views: mode $mode is none of func, shift, capture"
}
set view_name ${top}_$corner
if {$mode ne "func"} {
  set view_name ${top}_${mode}_$corner
}
file mkdir $out

# One corner in the session, because write_timing_model takes every path
# at a port into its clock-to-output, whatever corner it belongs to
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
  error "views: $odb holds [$block getName], not $top"
}

# A cell without a view would drop its paths from the model unnoticed
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "views: no $corner Liberty view of $name"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The parasitics come before the constraints. A port load set later is
# timed as the one that the parasitics were built with, and write_timing_model
# then sets the loads aside, so each table starts from the block's own load.
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The func session extracts each corner, and the test modes read its SPEF
set spef ""
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef $::env(VIEW_SPEF)
} elseif {$routed && $mode ne "func"} {
  if {![file readable $out/${top}_$corner.spef]} {
    error "views: $out/${top}_$corner.spef is missing; the func view writes it"
  }
  set spef $out/${top}_$corner.spef
} elseif {$routed} {
  source flow/scripts/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/${top}_$corner.spef
  set spef $out/${top}_$corner.spef
}
proc read_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Any warning while reading, such as a name that matches nothing, stops the
# session
tee -quiet -variable log {read_sdc flow/constraints/dpd_views.sdc}
set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
if {[llength $warnings]} {
  error "constraints: [join $warnings {; }]"
}
set_propagated_clock [all_clocks]

# The SDC times the reset pins' bound from their arrival, so reading it
# updated the timing with the port loads of the SDC in place, and the
# reduced parasitics kept them: the model's clock-to-output tables then held
# the 10 fF on coef_* that the chip adds again (the first views of run 28,
# 16.6 ps late at SS). The parasitics are read again, which drops every
# reduction, so that write_timing_model times the outputs from the block's
# own load as before.
read_parasitics $spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# write_timing_model sets the derates aside and keeps one clock-to-output per
# arc, the latest. Its model is kept under model/ and completed below.
file mkdir $out/model
set model $out/model/$view_name.lib
write_timing_model -library_name $view_name -cell_name $top $model

# ---------------------------------------------------------------------------
# Register clock arrival
# ---------------------------------------------------------------------------
# The model's arcs include the block's clock insertion, but a level that
# reads the model sees no register to count its port budgets from. The
# early and late arrival at the register that at_mean_arrival picks, with the
# derates in force, is written beside the view for that level's SDC. It
# comes after write_timing_model: a timing update ahead of it kept the port
# loads in the model's clock-to-output tables, which the chip then added
# again (run 15's views, 16.72 ps late at SS on coef_* with 10 fF).
set fh [open $out/$view_name.arrival w]
puts $fh "# $view_name.arrival  Clock arrival at the mean register, written by views.tcl"
puts $fh [format "# %-8s %10s %10s" clock "early ps" "late ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    error "views: at_mean_arrival finds no register on $name"
  }
  puts $fh [format "%-10s %10.3f %10.3f" $name \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
close $fh


proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

# ---------------------------------------------------------------------------
# Setup and hold with the block's derates
# ---------------------------------------------------------------------------
# The chip derates the view's delay arcs like its own cells, but a check arc
# takes no derate. Each setup and hold value is therefore the model's margin
# (data delay less clock latency plus the register's check) taken with the
# derates in force, so the block's own 5% on its clock tree stays in it.
# A port bound by set_max_delay (the reset pins) ignores clock latency, in
# the block and in the chip, but write_timing_model subtracts it from the
# setup arc all the same. The view takes it as zero there.
set checks {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set edge_object [$end target_clk_edge]
      if {[$end is_output_delay] || $edge_object eq "NULL"} {
        continue
      }
      set clock [dict get $clock_ports [get_name [$edge_object clock]]]
      set edge [expr {[$edge_object transition] in {^ rise} ? "rise" : "fall"}]
      set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
      set latency [ps [$end target_clk_delay]]
      if {[$end is_path_delay]} {
        set latency 0.0
      }
      if {[$end min_max] eq "max"} {
        set key [list $name setup $clock $edge $transition]
        set margin [expr {$data - $latency + [ps [$end margin]]}]
      } else {
        set key [list $name hold $clock $edge $transition]
        set margin [expr {$latency - $data + [ps [$end margin]]}]
      }
      if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
        dict set checks $key $margin
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Earliest clock-to-output
# ---------------------------------------------------------------------------
# Without derates, as the model's own arcs. The earliest arrival after each
# clock edge, less the latest, shifts the model's table into an early arc.
unset_timing_derate
sta::worst_slack_cmd max
set arrivals {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
        set key [list $name [dict get $clock_ports $clock] $edge $transition $side]
        if {![dict exists $arrivals $key] ||
            ($side eq "max" && $delay > [dict get $arrivals $key]) ||
            ($side eq "min" && $delay < [dict get $arrivals $key])} {
          dict set arrivals $key $delay
        }
      }
      $paths finish
    }
  }
}

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
# OpenSTA keeps only one of two arcs that differ in nothing else and reads no
# min_delay_flag, so the early arc also carries an sdf_cond of its own. A
# reader of either kind then times the earliest and the latest arrival.
set fh [open $model]
set lines [split [string trimright [read $fh] "\n"] "\n"]
close $fh

set view {}
set group {}
set depth 0
set pin ""
set written 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set group [list $line]
      set depth 1
    } else {
      lappend view $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }

  set text [join $group "\n"]
  if {![regexp {timing_type : (\w+);} $text -> type]} {
    error "views: a timing group of $pin has no timing_type"
  }
  set related ""
  regexp {related_pin : "([^"]+)";} $text -> related
  switch -regexp -matchvar match -- $type {
    {^(setup|hold)_(rising|falling)$} {
      set edge [expr {[lindex $match 2] eq "rising" ? "rise" : "fall"}]
      set table ""
      foreach line $group {
        regexp {^\s*(rise|fall)_constraint\(} $line -> table
        if {$table ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
          set key [list $pin [lindex $match 1] $related $edge $table]
          if {![dict exists $checks $key]} {
            error "views: no path for the model's arc $key"
          }
          set line [format "%s%.5f%s" $head [dict get $checks $key] $tail]
          set table ""
          incr written
        }
        lappend view $line
      }
    }
    {^(rising|falling)_edge$} {
      set edge [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
      lappend view {*}$group
      set table ""
      foreach line $group {
        if {[regexp {^(\s*)timing_type : } $line -> indent]} {
          lappend view "${indent}min_delay_flag : true;" "${indent}sdf_cond : \"early\";"
        }
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
          set transition [string range $table 5 end]
          set key [list $pin $related $edge]
          foreach side {min max} {
            if {![dict exists $arrivals [concat $key $transition $side]]} {
              error "views: no path for the model's arc $key $transition"
            }
          }
          set shift [expr {[dict get $arrivals [concat $key $transition min]] - [dict get $arrivals [concat $key $transition max]]}]
          set shifted {}
          foreach value [split $values ,] {
            lappend shifted [format %.5f [expr {$value + $shift}]]
          }
          set line "$head[join $shifted ,]$tail"
          set table ""
          incr written
        }
        lappend view $line
      }
    }
    default {
      lappend view {*}$group
    }
  }
  set group {}
}
if {$depth != 0} {
  error "views: $model ends inside a group"
}

set fh [open $out/$view_name.lib w]
puts $fh [join $view "\n"]
close $fh
puts "views: $written tables changed in $out/$view_name.lib"

# The block's own routing fills M1 to M7, and the chip routes nothing across
# it because every east pin abuts a west pin. Each used layer is therefore
# blocked whole, which keeps the chip's router off the block and the
# abstract small. Only the chip's M8 and M9 straps cross it.
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
