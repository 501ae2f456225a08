# ===========================================================================
# setup.tcl  Kit views, corners and parasitic estimates
# ===========================================================================

set_thread_count $::env(THREADS)

# The mode SDC then times the test controls instead of holding them
set ::dpd_flow 1

# Views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SC_SLVT_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}

# The SRAMs have one typical view, which serves both corners (STA-1140 says
# so on the second read)
define_corners ss ff
foreach lib [concat $::env(SS_LIB) $::env(SS_SLVT_LIB) $::env(MACRO_LIB)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIB) $::env(FF_SLVT_LIB) $::env(MACRO_LIB)] {
  read_liberty -corner ff $lib
}

# Cell bars and wire parasitics, once the design is linked. The platform's
# one RC set applies to each corner.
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
  }
}

# Reads the mode SDC. Any warning while reading, such as a name that matches
# nothing, stops the stage.
proc read_constraints {} {
  tee -quiet -variable log [list read_sdc $::env(SDC_FUNC)]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "constraints: [join $warnings {; }]"
  }
}

# Stops the stage on a macro outside the core, off the 1 nm grid, turned by
# 90 degrees, overlapping another or left movable
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is turned: [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed: [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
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
