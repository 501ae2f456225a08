# ===========================================================================
# synth.tcl  Row top with the macro as a black box
# ===========================================================================

yosys -import
package require json

set out $::env(STAGE_DIR)

set fh [open $::env(ROW_DESIGN_JSON)]
set design [json::json2dict [read $fh]]
close $fh

# Kit cells and SRAMs inside the macro's RTL are only parsed
foreach lib [concat $::env(MACRO_LIB) $::env(SS_LIB)] {
  read_liberty -lib $lib
}

# The macro is hardened: its RTL gives the ports, and the row's netlist holds
# two instances of it and no logic of its own
read_slang --blackboxed-module $::env(ROW_MACRO) --top $::env(ROW_DESIGN_TOP) {*}[dict get $design files]
hierarchy -check -top $::env(ROW_DESIGN_TOP)
check -assert

# The black box carries the macro's default LANES, which the hardened macro
# has already fixed, and the netlist names no parameter
setparam -unset LANES t:$::env(ROW_MACRO)

splitnets
opt_clean -purge
tee -o $out/synth_stat.rpt stat
write_verilog -noattr -noexpr -nohex -nodec $out/$::env(ROW_DESIGN_NAME)_synth.v
