# ===========================================================================
# floorplan.tcl  Outline, macro columns, taps and pins
# ===========================================================================

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

read_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN_NAME)_synth.v
link_design $::env(DESIGN_TOP)
prepare_design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at the starting
# utilization, in a die twice as wide as tall.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin    $::env(FP_CORE_MARGIN)
set aspect    $::env(FP_ASPECT)
set core_need [expr {($cell_area + $macro_area) / $::env(FP_UTILIZATION)}]
if {$::env(FP_DIE_HEIGHT) ne ""} {
  set die_h $::env(FP_DIE_HEIGHT)
} else {
  set core_h [expr {sqrt($core_need / $aspect)}]
  set die_h  [expr {round(($core_h + 2 * $margin) / $::env(FP_DIE_SNAP)) * $::env(FP_DIE_SNAP)}]
}
set die_w [expr {$aspect * $die_h}]

set row_h    0.27
set core_lx  $margin
set core_ly  $margin
set core_ux  [expr {$die_w - $margin}]
set core_uy  [expr {$core_ly + [snap [expr {$die_h - 2 * $margin}] $row_h]}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

set cap0   [find_macro "u_capture*u_cap_bank0*u_mem"]
set cap1   [find_macro "u_capture*u_cap_bank1*u_mem"]
set basis0 [find_macro "u_basis*u_basis_bank0*u_mem"]
set basis1 [find_macro "u_basis*u_basis_bank1*u_mem"]
set mat_a0 [find_macro "u_engine*u_mat_a0*u_mem"]
set mat_b0 [find_macro "u_engine*u_mat_b0*u_mem"]
set mat_a1 [find_macro "u_engine*u_mat_a1*u_mem"]
set mat_b1 [find_macro "u_engine*u_mat_b1*u_mem"]

# Columns west to east, macros flush with the north edge. The width left
# between the columns is shared out among the logic regions.
set columns [list $cap0 $basis0 $basis1 $mat_a0 $mat_b0 $mat_a1 $mat_b1]
set macro_w 0.0
foreach inst $columns {
  set macro_w [expr {$macro_w + [width $inst]}]
}
set free [expr {$core_w - $macro_w}]
set region_basis   [expr {$::env(FP_SHARE_BASIS) * $free}]
set region_regfile [expr {$::env(FP_SHARE_REGFILE) * $free}]
set region_lane    [expr {$::env(FP_SHARE_LANE) * $free}]
set region_middle  [expr {$free - $region_basis - $region_regfile - 2 * $region_lane}]

set halo    $::env(FP_MACRO_HALO)
set channel [expr {$::env(FP_PIN_CHANNEL) + 2 * $halo}]
foreach region {basis regfile lane middle} {
  set value [set region_$region]
  puts [format "Region %-8s %7.2f um" $region $value]
  if {$value < $channel} {
    error "floorplan: region $region is [format %.2f $value] um, below a pin channel of $channel um"
  }
}

# Origins snap east onto the site grid, the last column west to stay inside
# the core. M4 pins of an upright SRAM land on tracks when its origin is on a
# multiple of 48 nm.
proc place_column {inst x orient} {
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  if {$x + [width $inst] > $::core_ux} {
    set x [snap [expr {$::core_ux - [width $inst]}] 0.054]
  }
  set y [snap [expr {$::core_uy - [height $inst]}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  return [um [[$inst getBBox] xMax]]
}

set east [place_column $cap0 $core_lx MY]
set east [place_column $basis0 [expr {$east + $region_basis}] R0]
set east [place_column $basis1 $east MY]
set east [place_column $mat_a0 [expr {$east + $region_regfile}] MY]
set east [place_column $mat_b0 [expr {$east + $region_lane}] R0]
set middle_west $east
set east [place_column $mat_a1 [expr {$east + $region_middle}] MY]
set middle_east [um [[$mat_a1 getBBox] xMin]]
place_column $mat_b1 [expr {$east + $region_lane}] R0

# Capture bank 1 sits under bank 0, FP_CAPTURE_GAP lower, so that its
# obstruction keeps clear of the wire on bank 0's lowest pin
set y_cap1 [expr {[um [[$cap0 getBBox] yMin]] - $::env(FP_CAPTURE_GAP)}]
place_macro -macro_name [$cap1 getName] -orientation MY \
  -location [list $core_lx [expr {$y_cap1 - [height $cap1]}]]
$cap1 setPlacementStatus FIRM
check_macros

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# M5 pins keep clear of the M5 supply straps, which the power grid derives
# from the same settings
proc clear_of_straps {x} {
  set pitch  $::env(PDN_M5_PITCH)
  set start  [expr {$::core_lx + $::env(PDN_M5_OFFSET) - 0.1}]
  set length [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 0.2}]
  set phase  [expr {fmod($x - $start, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase > $length}]
}

proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Places ports along the south or north edge from x, stepping by step
proc place_row {ports x step y} {
  foreach port $ports {
    set x [track $x 0.012 0.048]
    while {![clear_of_straps $x]} {
      set x [expr {$x + 0.048 * ($step > 0 ? 1 : -1)}]
    }
    place_pin -pin_name $port -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
    set x [expr {$x + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# West and east edges: each input opposite its output partner, same y and layer
set west {}
foreach name [concat [port_names scan_in*] [port_names ring_in_*] [port_names obs_in_*]] {
  regsub {_in} $name {_out} partner
  lappend west $name $partner
}
set y [track [expr {$core_ly + $::env(FP_EDGE_PIN_Y)}] 0.012 0.048]
foreach {name partner} $west {
  place_pin -pin_name $name    -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024}
  place_pin -pin_name $partner -layer M4 -location [list [expr {$die_w - 0.096}] $y] -pin_size {0.192 0.024}
  set y [expr {$y + $::env(FP_EDGE_PIN_STEP)}]
}

# South edge: reference inputs at the west end, coefficients at the east end
set inset $::env(FP_SOUTH_PIN_INSET)
set step  $::env(FP_SOUTH_PIN_STEP)
place_row [port_names ref_*] [expr {$core_lx + $inset}] $step 0.096
place_row [lreverse [port_names coef_*]] [expr {$core_ux - $inset}] [expr {-$step}] 0.096

# North edge: clocks, resets and test controls over the middle region
set north {ring_rst_n ring_clk core_clk core_rst_n scan_en test_mode}
set middle [expr {($middle_west + $middle_east) / 2}]
set step $::env(FP_NORTH_PIN_STEP)
place_row $north [expr {$middle - 2 * $step}] $step [expr {$die_h - 0.096}]

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db $out/$::env(DESIGN_NAME)_floorplan.odb
save_image -width 1600 $out/$::env(DESIGN_NAME)_floorplan.png
report_stage floorplan $out
