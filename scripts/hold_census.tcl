# ===========================================================================
# hold_census.tcl  Hold cells by stage, master and cause
# ===========================================================================
# openroad -no_init -exit scripts/hold_census.tcl with CENSUS_BUILD (the
# macro's build folder, such as build/dpd) and CENSUS_OUT set. Writes
# hold_census.rpt and one hold_cells_STAGE.tsv for each stage there.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "CENSUS: FAIL, $reason"
  exit 1
}

foreach name {CENSUS_BUILD CENSUS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set build   $::env(CENSUS_BUILD)
set out     $::env(CENSUS_OUT)
set stages  [setting CENSUS_STAGES {cts grt route eco final}]
set logs    [setting CENSUS_LOGS {cts cts/cts.log grt grt/grt.log eco eco/eco.log}]
set hold    [setting CENSUS_HOLD hold*]
set buffers [setting CENSUS_BUFFERS {^(BUF|HB)}]
set causes  {scan sram port functional}
file mkdir $out
set_thread_count 4

# ---------------------------------------------------------------------------
# Netlist walks
# ---------------------------------------------------------------------------
# A buffer is a master of the buffer pattern with one signal input and one
# signal output, whatever its instance is called
proc is_buffer {master} {
  global buffer_cache buffers
  set name [$master getName]
  if {![info exists buffer_cache($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set buffer_cache($name) [expr {[regexp $buffers $name] && $inputs == 1 && $outputs == 1}]
  }
  return $buffer_cache($name)
}

proc buffer_pins {inst} {
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  return [list $in $out]
}

# Kind of a net's driver: port, register, sram, logic or none, with its name
proc driver_kind {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      return [list sram $name $inst]
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        return [list register $name $inst]
      }
    }
    return [list logic $name $inst]
  }
  return [list none "" ""]
}

# Upstream from a net through buffers to the first driver that is not one.
# Returns the driver's kind, name and instance and the buffers passed,
# nearest first.
proc chain_head {net} {
  set passed {}
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" "" $passed]
    }
    lassign [driver_kind $net] kind name driver
    if {$kind ne "logic" || ![is_buffer [$driver getMaster]]} {
      return [list $kind $name $driver $passed]
    }
    lappend passed $driver
    set net [[lindex [buffer_pins $driver] 0] getNet]
  }
  fail "no end to the buffers ahead of [$net getName]"
}

# Downstream through buffers to the real loads. Returns the load kinds
# (port, sram, si, other) with their names and the buffers passed.
proc chain_loads {inst} {
  set loads {}
  set passed {}
  set queue [list [[lindex [buffer_pins $inst] 1] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend loads sram $name
      } elseif {[is_buffer $master]} {
        if {[llength $passed] > 10000} {
          fail "[$inst getName]: more than 10,000 buffers behind it"
        }
        lappend passed $load
        lappend queue [[lindex [buffer_pins $load] 1] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads si $name
      } else {
        lappend loads other $name
      }
    }
  }
  return [list $loads $passed]
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# A hold cell is a scan link only where a register heads its chain and every
# load is a scan input. A chain that starts at an input port or ends at an
# output port makes it a port cell.
proc cause {head loads} {
  set found {}
  foreach {kind -} $loads {
    if {$head eq "port" || $kind eq "port"} {
      dict set found port 1
    } elseif {$kind eq "sram"} {
      dict set found sram 1
    } elseif {$kind eq "si" && $head eq "register"} {
      dict set found scan 1
    } else {
      dict set found functional 1
    }
  }
  if {![dict size $found]} {
    return unloaded
  }
  set label {}
  foreach name $::causes {
    if {[dict exists $found $name]} {
      lappend label $name
    }
  }
  return [join $label +]
}

# ---------------------------------------------------------------------------
# Repair logs
# ---------------------------------------------------------------------------
# A stage named here must show its hold repair's result, inserted buffers
# (RSZ-0032) or none needed (RSZ-0033). A missing log or a log without
# either line fails the census.
set logged {}
foreach {stage path} $logs {
  set file [file join $build $path]
  if {![file readable $file]} {
    fail "log $file is missing"
  }
  set fh [open $file]
  set text [read $fh]
  close $fh
  set inserted [regexp -all -inline -line {\[INFO RSZ-0032\] Inserted (\d+) hold buffers} $text]
  set clean [regexp -all -line {\[INFO RSZ-0033\] No hold violations found} $text]
  set found [regexp -all -inline -line {\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations} $text]
  set finals [regexp -all -inline {RSZ-0046\][^\n]*\n(?:[^\n]*\n)*?\s*final \|\s*\d+ \|\s*(\d+) \|[^\n]*?([+-][\d.]+)% \|} $text]
  if {![llength $inserted] && !$clean} {
    fail "$file holds no hold repair result (RSZ-0032 or RSZ-0033)"
  }
  set count 0
  foreach {- number} $inserted {
    incr count $number
  }
  set endpoints 0
  foreach {- number} $found {
    incr endpoints $number
  }
  set table {}
  foreach {- number growth} $finals {
    lappend table "$number, $growth%"
  }
  dict set logged $stage [dict create count $count runs [expr {[llength $inserted] / 2 + $clean}] \
    endpoints $endpoints table [join $table {; }] file $path]
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------
# Each stage's database in a database of its own, closed after its census
set census {}
foreach stage $stages {
  set file [file join $build $stage dpd_$stage.odb]
  if {![file readable $file]} {
    fail "database $file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  set cells {}
  set masters {}
  set area 0.0
  set next_buffers {}
  set far_buffers {}
  set scan_leaves {same 0 other 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $hold $name]} {
      continue
    }
    set master [$inst getMaster]
    if {![is_buffer $master]} {
      fail "$stage: $name is a [$master getName], not a buffer"
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    dict incr masters [$master getName]

    lassign [chain_head [[lindex [buffer_pins $inst] 0] getNet]] head_kind head_name head ahead
    lassign [chain_loads $inst] loads behind
    set label [cause $head_kind $loads]

    # Scan links: whether the two flops hang on one clock leaf net
    if {$label eq "scan"} {
      set leaf same
      foreach {- load} $loads {
        set flop [$block findInst [string range $load 0 [string last / $load]-1]]
        if {[clock_net $flop] ne [clock_net $head]} {
          set leaf other
        }
      }
      dict incr scan_leaves $leaf
    }
    set load_names {}
    foreach {- load} $loads {
      lappend load_names $load
    }

    # Place in a series of hold cells: those straight ahead of it, and
    # whether it drives another. Other buffers next to a hold cell are kept
    # apart from those further along its chain.
    set depth 0
    foreach buffer $ahead {
      if {![string match $hold [$buffer getName]]} {
        break
      }
      incr depth
    }
    set next {}
    foreach iterm [[[lindex [buffer_pins $inst] 1] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
        lappend next [$iterm getInst]
      }
    }
    set drives_hold 0
    foreach buffer $next {
      if {[string match $hold [$buffer getName]]} {
        set drives_hold 1
      } else {
        dict set next_buffers [$buffer getName] [[$buffer getMaster] getName]
      }
    }
    set buffer [lindex $ahead 0]
    if {$buffer ne "" && ![string match $hold [$buffer getName]]} {
      dict set next_buffers [$buffer getName] [[$buffer getMaster] getName]
    }
    foreach buffer [concat $ahead $behind] {
      if {![string match $hold [$buffer getName]]} {
        dict set far_buffers [$buffer getName] 1
      }
    }
    dict set cells $name [list [$master getName] $cell_area $label $head_kind $head_name \
      [expr {[llength $loads] / 2}] [lrange $load_names 0 3] $depth $drives_hold]
  }

  # Every scan link from a register, whether its flops share a leaf net and
  # whether hold cells pad it
  set links {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    lassign [chain_head [$scan_in getNet]] head_kind - head ahead
    if {$head_kind ne "register"} {
      continue
    }
    set leaf [expr {[clock_net $inst] eq [clock_net $head] ? "same" : "other"}]
    set padded unpadded
    foreach buffer $ahead {
      if {[string match $hold [$buffer getName]]} {
        set padded padded
      }
    }
    dict incr links "$leaf $padded"
  }
  dict set census $stage [dict create links $links cells $cells masters $masters area $area \
    next_buffers $next_buffers far_buffers [dict size $far_buffers] scan_leaves $scan_leaves]
  odb::dbDatabase_destroy $db
  puts [format "%-6s %6d hold cells, %8.1f um2" $stage [dict size $cells] $area]
}

# ---------------------------------------------------------------------------
# Origin of each cell and the stages' additions
# ---------------------------------------------------------------------------
# A cell's origin is the first stage whose database holds its name
set origin {}
set previous {}
foreach stage $stages {
  set cells [dict get $census $stage cells]
  set added {}
  foreach name [dict keys $cells] {
    if {![dict exists $origin $name]} {
      dict set origin $name $stage
    }
    if {![dict exists $previous $name]} {
      lappend added $name
    }
  }
  set removed 0
  foreach name [dict keys $previous] {
    if {![dict exists $cells $name]} {
      incr removed
    }
  }
  dict set census $stage added $added
  dict set census $stage removed $removed
  set previous $cells
}

# The repair numbers its cells in order, and a rolled-back insertion leaves
# its number unused
proc numbering {names} {
  set numbers {}
  foreach name $names {
    if {[regexp {(\d+)$} $name -> number]} {
      lappend numbers [scan $number %d]
    }
  }
  if {[llength $numbers] != [llength $names] || ![llength $numbers]} {
    return ""
  }
  set numbers [lsort -integer $numbers]
  set gaps {}
  set last [lindex $numbers 0]
  foreach number [lrange $numbers 1 end] {
    for {set missing [expr {$last + 1}]} {$missing < $number} {incr missing} {
      lappend gaps $missing
    }
    set last $number
  }
  set after [llength $numbers]
  if {[llength $gaps]} {
    set after 0
    foreach number $numbers {
      if {$number > [lindex $gaps end]} {
        incr after
      }
    }
  }
  return [list [lindex $numbers 0] [lindex $numbers end] $gaps $after]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set labels {}
foreach stage $stages {
  foreach {name row} [dict get $census $stage cells] {
    dict incr labels [lindex $row 2]
  }
}
set labels [lsort [dict keys $labels]]

proc by_cause {cells names} {
  set counts {}
  foreach name $names {
    dict incr counts [lindex [dict get $cells $name] 2]
  }
  return $counts
}

proc cause_row {title counts total} {
  set row [format "%-14s" $title]
  foreach label $::labels {
    append row [format " %16s" [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]]
  }
  append row [format " %8d" $total]
  return $row
}

set header [format "%-14s" ""]
foreach label $labels {
  append header [format " %16s" $label]
}
append header [format " %8s" total]

set rpt [open $out/hold_census.rpt w]
puts $rpt "Hold cells of $build, instances named $hold"
puts $rpt "Causes: scan = every load a scan input behind a register, sram = an SRAM"
puts $rpt "input, port = from an input or to an output port, functional = other loads"

puts $rpt "\n=== Cells, masters and area by stage database"
foreach stage $stages {
  set masters {}
  dict for {master count} [dict get $census $stage masters] {
    lappend masters "$master $count"
  }
  puts $rpt [format "%-6s %6d cells %8.1f um2   %s" $stage [dict size [dict get $census $stage cells]] \
    [dict get $census $stage area] [join $masters {, }]]
}

puts $rpt "\n=== Cells by cause in each stage database"
puts $rpt $header
foreach stage $stages {
  set cells [dict get $census $stage cells]
  puts $rpt [cause_row $stage [by_cause $cells [dict keys $cells]] [dict size $cells]]
}

puts $rpt "\n=== Cells added by each stage, by cause in that stage's database"
puts $rpt $header
foreach stage $stages {
  set cells [dict get $census $stage cells]
  set added [dict get $census $stage added]
  puts $rpt [cause_row $stage [by_cause $cells $added] [llength $added]]
}

puts $rpt "\n=== Final database by the stage that added each cell"
set last [lindex $stages end]
set cells [dict get $census $last cells]
puts $rpt $header
foreach stage $stages {
  set names {}
  foreach name [dict keys $cells] {
    if {[dict get $origin $name] eq $stage} {
      lappend names $name
    }
  }
  if {[llength $names]} {
    puts $rpt [cause_row "from $stage" [by_cause $cells $names] [llength $names]]
  }
}

puts $rpt "\n=== Repair logs against the databases"
puts $rpt [format "%-6s %-14s %8s %8s %9s %7s %8s %9s  %s" stage log logged repairs endpoints added removed \
  unlogged "hold repair table: buffers, area"]
foreach stage $stages {
  set added [llength [dict get $census $stage added]]
  set removed [dict get $census $stage removed]
  if {[dict exists $logged $stage]} {
    set entry [dict get $logged $stage]
    puts $rpt [format "%-6s %-14s %8d %8d %9d %7d %8d %9d  %s" $stage [dict get $entry file] [dict get $entry count] \
      [dict get $entry runs] [dict get $entry endpoints] $added $removed [expr {$added - [dict get $entry count]}] \
      [dict get $entry table]]
  } else {
    puts $rpt [format "%-6s %-14s %8s %8s %9s %7d %8d %9s" $stage "none named" - - - $added $removed \
      [expr {$added ? $added : "-"}]]
  }
}

puts $rpt "\n=== Numbering of the added cells"
puts $rpt "A rolled-back insertion leaves its number unused. The cells numbered after"
puts $rpt "the last gap are those inserted since the last roll-back."
foreach stage $stages {
  set added [dict get $census $stage added]
  if {![llength $added]} {
    continue
  }
  set numbers [numbering $added]
  if {$numbers eq ""} {
    puts $rpt [format "%-6s names without a number, not compared" $stage]
    continue
  }
  lassign $numbers first final gaps after
  set line [format "%-6s %6d cells numbered %d to %d, %d unused numbers (%s), %d after the last" \
    $stage [llength $added] $first $final [llength $gaps] [join [lrange $gaps 0 9] " "] $after]
  if {[dict exists $logged $stage] && [llength $gaps]} {
    append line [expr {$after == [dict get $logged $stage count] ? ", equal to the log's count" : ", not the log's count"}]
  }
  puts $rpt $line
}

puts $rpt "\n=== Series of hold cells"
puts $rpt "A series starts at a hold cell whose driver is not one. Other buffers are"
puts $rpt "those not named $hold, next to a hold cell or further along its chain."
puts $rpt [format "%-6s %7s %7s %8s %7s %8s %8s %8s" stage cells series "drive a" longest "added," "other," "other,"]
puts $rpt [format "%-6s %7s %7s %8s %7s %8s %8s %8s" "" "" "" "hold" "" "drive a" "next" "further"]
foreach stage $stages {
  set cells [dict get $census $stage cells]
  set starts 0
  set drivers 0
  set longest 0
  dict for {name row} $cells {
    lassign $row - - - - - - - depth drives_hold
    incr starts [expr {$depth == 0}]
    incr drivers $drives_hold
    set longest [expr {max($longest, $depth + 1)}]
  }
  set added_drivers 0
  foreach name [dict get $census $stage added] {
    incr added_drivers [lindex [dict get $cells $name] 8]
  }
  puts $rpt [format "%-6s %7d %7d %8d %7d %8d %8d %8d" $stage [dict size $cells] $starts $drivers $longest \
    $added_drivers [dict size [dict get $census $stage next_buffers]] [dict get $census $stage far_buffers]]
}
puts $rpt "\nBuffers not named $hold next to a hold cell, by master and name"
foreach stage $stages {
  set by_master {}
  set by_name {}
  dict for {name master} [dict get $census $stage next_buffers] {
    dict incr by_master $master
    regsub -all {\d+} $name N pattern
    dict incr by_name $pattern
  }
  set masters {}
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    lappend masters "$master $count"
  }
  set names {}
  foreach {pattern count} [lsort -stride 2 -index 1 -integer -decreasing $by_name] {
    lappend names "$pattern $count"
  }
  puts $rpt [format "%-6s %s" $stage [join $masters {, }]]
  puts $rpt [format "%-6s %s" "" [join [lrange $names 0 7] {, }]]
}

puts $rpt "\n=== Scan links by the clock leaf nets of their two flops"
puts $rpt [format "%-6s %14s %14s %14s %14s %12s %12s" stage "one leaf," "one leaf," "two leaves," "two leaves," "hold cells," "hold cells,"]
puts $rpt [format "%-6s %14s %14s %14s %14s %12s %12s" "" links padded links padded "one leaf" "two leaves"]
foreach stage $stages {
  set links [dict get $census $stage links]
  set counts {}
  foreach key {"same unpadded" "same padded" "other unpadded" "other padded"} {
    lappend counts [expr {[dict exists $links $key] ? [dict get $links $key] : 0}]
  }
  lassign $counts same_bare same_padded other_bare other_padded
  set leaves [dict get $census $stage scan_leaves]
  puts $rpt [format "%-6s %14d %14d %14d %14d %12d %12d" $stage [expr {$same_bare + $same_padded}] $same_padded \
    [expr {$other_bare + $other_padded}] $other_padded [dict get $leaves same] [dict get $leaves other]]
}

puts $rpt "\n=== Chain heads and load kinds in the final database"
set cells [dict get $census $last cells]
set pairs {}
dict for {name row} $cells {
  lassign $row - - label head_kind
  dict incr pairs "$head_kind -> $label"
}
foreach {pair count} [lsort -stride 2 -index 0 $pairs] {
  puts $rpt [format "  %-36s %6d" $pair $count]
}
close $rpt

# One row for each hold cell of each stage
foreach stage $stages {
  set fh [open $out/hold_cells_$stage.tsv w]
  puts $fh "cell\tmaster\tarea_um2\torigin\tcause\thead_kind\thead\tloads\tfirst_loads"
  dict for {name row} [dict get $census $stage cells] {
    lassign $row master cell_area label head_kind head_name count load_names
    puts $fh [join [list $name $master [format %.4f $cell_area] [dict get $origin $name] $label \
      $head_kind $head_name $count [join $load_names " "]] \t]
  }
  close $fh
}

set fh [open $out/hold_census.rpt]
puts [read $fh]
close $fh
puts "CENSUS: done, [llength $stages] databases and [dict size $logged] logs read"
