# ===========================================================================
# views.tcl  Timing view of one corner, abstract at SS
# ===========================================================================

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)
set top    $::env(DESIGN_TOP)
if {$corner ni {ss tt ff}} {
  error "views: corner $corner is none of ss, tt, ff"
}
file mkdir $out

# One corner in the session, because write_timing_model takes every path
# at a port into its clock-to-output, whatever corner it belongs to
set libs [concat $::env([string toupper $corner]_LIB) $::env(MACRO_LIB)]
if {[info exists ::env([string toupper $corner]_SLVT_LIB)]} {
  lappend libs {*}$::env([string toupper $corner]_SLVT_LIB)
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

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/${top}_$corner.spef
  read_spef $out/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}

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

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# The block's own routing fills M1 to M7, and the chip routes nothing across
# it because every east pin abuts a west pin. Each used layer is therefore
# blocked whole, which keeps the chip's router off the block and the
# abstract small. Only the chip's M8 and M9 straps cross it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
