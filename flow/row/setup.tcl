# ===========================================================================
# setup.tcl  Row views, corners and shared stage procedures
# ===========================================================================

set_thread_count $::env(ROW_THREADS)

# Views
foreach view [list $::env(ROW_MACRO_LEF) $::env(ROW_MACRO_LIB_SS) $::env(ROW_MACRO_LIB_FF)] {
  if {![file readable $view]} {
    error "row: macro view $view is missing"
  }
}
# The SLVT cells serve only as fill, which the filler placer wants in every
# flavour that the kit's settings name
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SC_SLVT_LEF)
read_lef $::env(ROW_MACRO_LEF)

define_corners ss ff
foreach lib [concat $::env(SS_LIB) $::env(ROW_MACRO_LIB_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIB) $::env(ROW_MACRO_LIB_FF)] {
  read_liberty -corner ff $lib
}

# Cell bars and wire parasitics, once the design is linked. The platform's
# one RC set applies to each corner, and M8 and M9 get the extraction rules'
# resistance, which the platform leaves out.
proc prepare_design {} {
  set_dont_use $::env(DONT_USE)
  set fh [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $fh] "\n"]
  close $fh
  foreach corner {ss ff} {
    foreach line $lines {
      if {[regexp {^set_(layer|wire)_rc } $line]} {
        eval "$line -corner $corner"
      }
    }
    set_layer_rc -layer M8 -resistance $::env(ROW_M8_RESISTANCE) -capacitance 0 -corner $corner
    set_layer_rc -layer M9 -resistance $::env(ROW_M9_RESISTANCE) -capacitance 0 -corner $corner
  }
}

# Reads the functional SDC. Any warning while reading stops the stage.
proc read_constraints {} {
  tee -quiet -variable log [list read_sdc $::env(ROW_SDC_FUNC)]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints: [join $warnings {; }]"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The two macro instances, west first
proc row_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ROW_MACRO)} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "row: [llength $found] instances of $::env(ROW_MACRO), expected 2"
  }
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $found]
}

# Stops the stage unless the macros are fixed, inside the core and abutted,
# and every east pin of the west instance meets its partner on the same net,
# layer and track
proc check_abutment {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [row_macros] west east
  foreach inst [list $west $east] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "row: [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "row: [$inst getName] lies outside the core"
    }
  }
  set seam [[$west getBBox] xMax]
  if {[[$east getBBox] xMin] != $seam || [[$east getBBox] yMin] != [[$west getBBox] yMin]} {
    error "row: [$west getName] and [$east getName] do not abut"
  }
  set count 0
  foreach iterm [$west getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMax] != $seam} {
      continue
    }
    set net [$iterm getNet]
    set partner {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other getInst] eq $east} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      error "row: [$west getName]/[[$iterm getMTerm] getName] has no partner on [$east getName]"
    }
    set other_box [$partner getBBox]
    if {[$other_box xMin] != $seam || [$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax]} {
      error "row: [[$iterm getMTerm] getName] does not meet [[$partner getMTerm] getName] at the seam"
    }
    incr count
  }
  if {$count == 0} {
    error "row: no pin of [$west getName] lies on the seam"
  }
  puts "Abutment: $count pins meet at x [format %.3f [um $seam]] um"
  return $count
}

# Stops the stage on an instance whose supply pin is on no net or on the
# wrong one
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        error "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
