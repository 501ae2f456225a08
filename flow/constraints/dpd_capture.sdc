# ===========================================================================
# dpd_capture.sdc  Scan capture constraints, times in ps, loads in fF
# ===========================================================================

set core_period 1176.47
set ring_period 5000.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan capture: the chains hold still while the functional paths capture
set_case_analysis 0 [get_ports scan_en]
# Scan capture: test mode drives the resets straight from the pins
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAMs have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
if {![info exists ::dpd_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [get_ports {coef_*}]
set_load 3  [get_ports {obs_out_* ring_out_* scan_out*}]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival core_clk]
set ring_at [at_mean_arrival ring_clk]

# South edge, actuator interface: 65% of core_clk
set_input_delay  {*}$core_at -max [expr {0.65 * $core_period}] [get_ports {ref_*}]
set_input_delay  {*}$core_at -min 0 [get_ports {ref_*}]
set_output_delay {*}$core_at -max [expr {0.65 * $core_period}] [get_ports {coef_*}]
set_output_delay {*}$core_at -min 0 [get_ports {coef_*}]

# West and east edges, observation stream: 35% of core_clk. East outputs
# take -30 ps for hold, leaving that margin to the abutted neighbour.
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] [get_ports {obs_in_*}]
set_input_delay  {*}$core_at -min 0 [get_ports {obs_in_*}]
set_output_delay {*}$core_at -max [expr {0.35 * $core_period}] [get_ports {obs_out_*}]
set_output_delay {*}$core_at -min -30 [get_ports {obs_out_*}]

# West and east edges, register ring: 40% of ring_clk
set_input_delay  {*}$ring_at -max [expr {0.40 * $ring_period}] [get_ports {ring_in_*}]
set_input_delay  {*}$ring_at -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_at -max [expr {0.40 * $ring_period}] [get_ports {ring_out_*}]
set_output_delay {*}$ring_at -min -30 [get_ports {ring_out_*}]

# Scan ports keep the edge budget: chains 0 to 6 on core_clk, chain 7 on ring_clk
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] $core_scan
set_input_delay  {*}$core_at -min 0 $core_scan
set_output_delay {*}$core_at -max [expr {0.35 * $core_period}] $core_scan_out
set_output_delay {*}$core_at -min -30 $core_scan_out
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_at -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_at -min -30 [get_ports {scan_out[7]}]

# scan_out is defined in shift mode only (interface, port table). Here
# scan_en is held low, so the neighbour's scan_in reaches only deselected SI
# pins and nothing samples scan_out: its setup is not checked. Hold stays.
set_false_path -setup -to $core_scan_out

# Reset pins, north edge: in test mode they reach every register directly
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] [get_ports core_rst_n]
set_input_delay  {*}$core_at -min 0 [get_ports core_rst_n]
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports ring_rst_n]
set_input_delay  {*}$ring_at -min 0 [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Every ring-to-core path ends on a two-flop synchronizer or on a register
# that such a synchronizer qualifies (shadow registers, acknowledge). The bound
# of one core period keeps a toggle and the data it qualifies within one
# receiving cycle of each other. The clocks are asynchronous, so hold is not
# checked between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Every core-to-ring path ends on a two-flop synchronizer or on the ring-side
# status snapshot, which the acknowledge handshake qualifies. Same bound and
# reason as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
