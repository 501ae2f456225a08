# ===========================================================================
# place.tcl  Port buffers, clock branches and legalization
# ===========================================================================

source flow/row/setup.tcl
source flow/scripts/report.tcl

read_db $::env(BUILD_DIR_ROW)/pdn/$::env(ROW_DESIGN_NAME)_pdn.odb
prepare_design
read_constraints

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set halo    $::env(ROW_MACRO_HALO)
lassign [row_macros] west east
set macro_top [um [[$west getBBox] yMax]]

# Snaps a point onto the site grid and a row of the core
proc on_site {x y} {
  set x [expr {$::core_lx + round(($x - $::core_lx) / 0.054) * 0.054}]
  set y [expr {$::core_ly + round(($y - $::core_ly) / 0.27) * 0.27}]
  return [list $x $y]
}

proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# insert_buffer appends a number to the names it is given, so the buffer and
# its new net are renamed afterwards
proc named_buffer {name net_name args} {
  set inst [sta::sta_to_db_inst [insert_buffer {*}$args -buffer_name $name -net_name $net_name]]
  $inst rename $name
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {[regexp "^${net_name}\\d*$" [$net getName]]} {
      $net rename $net_name
    }
  }
  return $inst
}

proc macro_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex [row_macros] 0] getMaster]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Shared north ports
# ---------------------------------------------------------------------------
# Each port that both macros take (clocks, resets, test controls) drives a
# root buffer midway between the two macro pins, and the root drives one
# branch buffer on the way to each pin. The two branches of a clock are
# mirror images just above the pins, so both instances see the same
# insertion delay and the abutted paths keep their hold margin. The other
# ports route on the signal layers, where 150 um from root to branch broke
# the slew limit at the branch input (0.38 ns at SS against 0.32), so their
# branches stand halfway between root and pin.
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net  [$bterm getNet]
  set pins [macro_pins $net]
  if {[llength $pins] < 2} {
    continue
  }
  if {[llength $pins] != 2} {
    error "place: [$bterm getName] reaches [llength $pins] macro pins, expected 2"
  }
  set name [$bterm getName]
  lappend shared $name
  lassign [center [[lindex $pins 0] getBBox]] x0
  lassign [center [[lindex $pins 1] getBBox]] x1
  set middle [expr {($x0 + $x1) / 2}]

  named_buffer ${name}_root ${name}_trunk -buffer_cell $::env(ROW_SHARED_ROOT) \
    -net [$net getName] -location [on_site $middle [expr {$core_uy - 1.35}]]
  foreach pin $pins side {west east} {
    lassign [center [$pin getBBox]] x
    if {$name ni $::env(ROW_CLOCKS)} {
      set x [expr {($x + $middle) / 2}]
    }
    named_buffer ${name}_branch_${side} ${name}_${side} -buffer_cell $::env(ROW_SHARED_BRANCH) \
      -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
      -location [on_site $x [expr {$macro_top + $halo + 0.54}]]
  }
}
foreach clock $::env(ROW_CLOCKS) {
  if {$clock ni $shared} {
    error "place: clock $clock does not reach both macros"
  }
}
puts "Shared ports: [join $shared {, }]"

# The row's timing from here on follows the branches
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every other port gets a buffer just inside the die edge, on the line from
# its pin to the macro pin. The net between buffer and macro is PORT_macro.
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $shared} {
    continue
  }
  lassign [center [$bterm getBBox]] x y
  if {$x < $core_lx} {
    set x [expr {$core_lx + 0.5}]
  } elseif {$x > $core_ux} {
    set x [expr {$core_ux - 1.0}]
  }
  if {$y < $core_ly} {
    set y [expr {$core_ly + 0.3}]
  } elseif {$y > $core_uy} {
    set y [expr {$core_uy - 0.6}]
  }
  set base [string trimright [regsub -all {[\[\]]} $name _] _]
  named_buffer port_$base ${base}_macro -buffer_cell $::env(ROW_PORT_BUFFER) \
    -net [[$bterm getNet] getName] -location [on_site $x $y]
  incr count
}
puts "Port buffers: $count"

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(ROW_SLEW_MARGIN) -cap_margin $::env(ROW_CAP_MARGIN)
detailed_placement
check_placement -verbose
check_abutment

# Legalization may move a clock buffer. The two branches must stay mirror
# images within a micron.
foreach clock $::env(ROW_CLOCKS) {
  lassign [center [[$block findInst ${clock}_root] getBBox]] root
  lassign [center [[$block findInst ${clock}_branch_west] getBBox]] west_x
  lassign [center [[$block findInst ${clock}_branch_east] getBBox]] east_x
  set offset [expr {($root - $west_x) - ($east_x - $root)}]
  puts [format "Clock %s: root at x %.3f um, branches %.3f and %.3f um away" \
    $clock $root [expr {$root - $west_x}] [expr {$east_x - $root}]]
  if {abs($offset) > 1.0} {
    error "place: the $clock branches differ by [format %.3f $offset] um"
  }
}

# New cells join the supply nets
global_connect
check_supplies

# ---------------------------------------------------------------------------
# Checkpoint and reports
# ---------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db $out/$::env(ROW_DESIGN_NAME)_place.odb
write_verilog $out/$::env(ROW_DESIGN_NAME)_place.v
save_image -width 1600 -display_option {Nets/Power false} $out/$::env(ROW_DESIGN_NAME)_place.png

estimate_parasitics -placement
report_stage place $out
