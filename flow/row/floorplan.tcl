# ===========================================================================
# floorplan.tcl  Row outline, abutted macros, taps and pins
# ===========================================================================

source flow/row/setup.tcl
source flow/scripts/report.tcl

read_verilog $::env(BUILD_DIR_ROW)/synth/$::env(ROW_DESIGN_NAME)_synth.v
link_design $::env(ROW_DESIGN_TOP)
prepare_design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The die is the two macros side by side with a margin on every side for
# the port buffers
set master  [$db findMaster $::env(ROW_MACRO)]
set macro_w [um [$master getWidth]]
set macro_h [um [$master getHeight]]

set grid   $::env(ROW_GRID)
set margin [expr {ceil($::env(ROW_MARGIN) / $grid - 1e-6) * $grid}]
set die_w  [expr {2 * $macro_w + 2 * $margin}]
set die_h  [expr {$macro_h + 2 * $margin}]

set row_h   0.27
set inset   $::env(ROW_CORE_INSET)
set core_lx $inset
set core_ly $inset
set core_ux [expr {$die_w - $inset}]
set core_uy [expr {$core_ly + floor(($die_h - 2 * $inset) / $row_h + 1e-6) * $row_h}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um, macro %.3f x %.3f um, margin %.3f um" \
  $die_w $die_h $macro_w $macro_h $margin]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The instance fed by the row's west ports goes west, and its neighbour
# abuts it on the east
set west {}
foreach iterm [[[$block findBTerm ring_in_frame] getNet] getITerms] {
  if {[[$iterm getInst] getMaster] eq $master} {
    set west [$iterm getInst]
  }
}
if {$west eq ""} {
  error "floorplan: ring_in_frame reaches no $::env(ROW_MACRO)"
}
set east {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master && $inst ne $west} {
    set east $inst
  }
}

place_macro -macro_name [$west getName] -location [list $margin $margin] -orientation R0
place_macro -macro_name [$east getName] -location [list [expr {$margin + $macro_w}] $margin] -orientation R0
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM
check_abutment

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
set halo $::env(ROW_MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each port sits on the die edge in line with the macro pin that it serves,
# on the same layer. A north port serves both macros and sits midway between
# their pins. M5 pins step east off the row's M5 supply straps, which the
# power grid derives from the same settings.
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

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

set depth $::env(ROW_PIN_DEPTH)
set width $::env(ROW_PIN_WIDTH)
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    error "floorplan: port $name reaches no macro pin"
  }

  set x 0.0
  set y 0.0
  set edges {}
  foreach iterm $pins {
    set box  [$iterm getBBox]
    set inst [[$iterm getInst] getBBox]
    set x [expr {$x + [um [expr {[$box xMin] + [$box xMax]}]] / 2.0 / [llength $pins]}]
    set y [expr {$y + [um [expr {[$box yMin] + [$box yMax]}]] / 2.0 / [llength $pins]}]
    if {[$box xMin] == [$inst xMin]} {
      lappend edges west
    } elseif {[$box xMax] == [$inst xMax]} {
      lappend edges east
    } elseif {[$box yMin] == [$inst yMin]} {
      lappend edges south
    } else {
      lappend edges north
    }
  }
  set edge  [lindex [lsort -unique $edges] 0]
  set layer [pin_layer [lindex $pins 0]]
  if {[llength [lsort -unique $edges]] != 1} {
    error "floorplan: port $name serves macro pins on edges $edges"
  }

  switch $edge {
    west {
      set location [list [expr {$depth / 2}] $y]
      set size [list $depth $width]
    }
    east {
      set location [list [expr {$die_w - $depth / 2}] $y]
      set size [list $depth $width]
    }
    south -
    north {
      while {![clear_of_straps $x]} {
        set x [expr {$x + 0.048}]
      }
      set y [expr {$edge eq "south" ? $depth / 2 : $die_h - $depth / 2}]
      set location [list $x $y]
      set size [list $width $depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr count
}
puts "Pins: $count ports placed in line with their macro pins"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db $out/$::env(ROW_DESIGN_NAME)_floorplan.odb
save_image -width 1600 $out/$::env(ROW_DESIGN_NAME)_floorplan.png
report_stage floorplan $out
