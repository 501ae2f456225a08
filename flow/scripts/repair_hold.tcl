# ===========================================================================
# repair_hold.tcl  Hold repair with the kit's hold buffers
# ===========================================================================

# The platform bars the hold buffers with every xp cell, so they are freed
# for the hold repair only and barred again after it
proc repair_hold {margin} {
  set cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

# Hold cells in the block so far, by count and area
proc report_hold_cells {file} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set fh [open $file a]
  puts $fh [format "hold_cells     %d" $count]
  puts $fh [format "hold_area_um2  %.1f" $area]
  close $fh
}
