# ===========================================================================
# dpd_shift.sdc  Scan shift constraints, times in ps, loads in fF
# ===========================================================================

# Both clocks shift at 100 MHz
set core_period 10000.0
set ring_period 10000.0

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
# Scan shift: test mode drives the resets straight from the pins. scan_en
# stays a timed input, and with it every clock gate's test enable.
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

# Every data port keeps 35% of the shift period. West and east outputs take
# -30 ps for hold, leaving that margin to the abutted neighbour.
set core_in  [get_ports {ref_* obs_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {obs_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_in  [get_ports {ring_in_* scan_in[7]}]
set ring_out [get_ports {ring_out_* scan_out[7]}]
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] $core_in
set_input_delay  {*}$core_at -min 0 $core_in
set_output_delay {*}$core_at -max [expr {0.35 * $core_period}] [get_ports {coef_*}]
set_output_delay {*}$core_at -min 0 [get_ports {coef_*}]
set_output_delay {*}$core_at -max [expr {0.35 * $core_period}] $core_out
set_output_delay {*}$core_at -min -30 $core_out
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] $ring_in
set_input_delay  {*}$ring_at -min 0 $ring_in
set_output_delay {*}$ring_at -max [expr {0.35 * $ring_period}] $ring_out
set_output_delay {*}$ring_at -min -30 $ring_out

# Scan enable, north edge: shifts both clocks' chains. Each clock's registers
# time it against their own clock, and the crossing bounds below take the
# other pairing.
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] [get_ports scan_en]
set_input_delay  {*}$core_at -min 0 [get_ports scan_en]
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports scan_en] -add_delay
set_input_delay  {*}$ring_at -min 0 [get_ports scan_en] -add_delay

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
