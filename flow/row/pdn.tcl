# ===========================================================================
# pdn.tcl  Row grid on M8 and M9 joined to the macros' M7 pins
# ===========================================================================

source flow/row/setup.tcl
source flow/scripts/report.tcl

read_db $::env(BUILD_DIR_ROW)/floorplan/$::env(ROW_DESIGN_NAME)_floorplan.odb
prepare_design
read_constraints

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Row grid
# ---------------------------------------------------------------------------
# The M9 straps are the row's supply pins. M1 to M7 repeat the macro's own
# grid, and the macros' obstructions confine them to the margins, where they
# feed the port buffers.
define_pdn_grid -name row -voltage_domains CORE -pins M9

add_pdn_stripe -grid row -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid row -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid row -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid row -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid row -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid row -layer M8 -width $::env(ROW_PDN_M8_WIDTH) -spacing $::env(ROW_PDN_M8_SPACING) \
  -pitch $::env(ROW_PDN_M8_PITCH) -offset $::env(ROW_PDN_M8_OFFSET)
add_pdn_stripe -grid row -layer M9 -width $::env(ROW_PDN_M9_WIDTH) -spacing $::env(ROW_PDN_M9_SPACING) \
  -pitch $::env(ROW_PDN_M9_PITCH) -offset $::env(ROW_PDN_M9_OFFSET)

set v6 $::env(PDN_V6_CUT_PITCH)
set v8 $::env(ROW_PDN_V8_CUT_PITCH)
add_pdn_connect -grid row -layers {M1 M2}
add_pdn_connect -grid row -layers {M2 M5}
add_pdn_connect -grid row -layers {M5 M6}
add_pdn_connect -grid row -layers {M6 M7} -cut_pitch [list $v6 $v6]
add_pdn_connect -grid row -layers {M7 M8}
add_pdn_connect -grid row -layers {M8 M9} -cut_pitch [list $v8 $v8]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each macro's supply pins are its M7 straps, which the row's M8 crosses
set macros {}
foreach inst [row_macros] {
  lappend macros [$inst getName]
}
define_pdn_grid -name macros -voltage_domains CORE -macro -instances $macros \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# ---------------------------------------------------------------------------
# Checks and checkpoint
# ---------------------------------------------------------------------------
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

set out $::env(STAGE_DIR)
write_db $out/$::env(ROW_DESIGN_NAME)_pdn.odb
save_image -width 1600 $out/$::env(ROW_DESIGN_NAME)_pdn.png
report_stage pdn $out
