# ===========================================================================
# row_func.sdc  Row functional mode constraints, times in ps, loads in fF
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
# Functional mode: scan shift off, so every clock gate's test enable is low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {chain*_coef_*}]
set_load 3  [get_ports {obs_out_* ring_out_* scan_out*}]

# ---------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source flow/constraints/row_arrival.sdc
set core_at [at_register_arrival core_clk 10 35]
set ring_at [at_register_arrival ring_clk 10 35]

# South edge, both actuator interfaces: 65% of core_clk
set_input_delay  {*}$core_at -max [expr {0.65 * $core_period}] [get_ports {chain*_ref_*}]
set_input_delay  {*}$core_at -min 0 [get_ports {chain*_ref_*}]
set_output_delay {*}$core_at -max [expr {0.65 * $core_period}] [get_ports {chain*_coef_*}]
set_output_delay {*}$core_at -min 0 [get_ports {chain*_coef_*}]

# West and east edges, observation stream: 35% of core_clk. East outputs
# take -30 ps for hold, leaving that margin to the next row's instance.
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
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] $core_scan_in
set_input_delay  {*}$core_at -min 0 $core_scan_in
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

# Reset pins, north edge: the edge budget, set aside below by their bound
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] [get_ports core_rst_n]
set_input_delay  {*}$core_at -min 0 [get_ports core_rst_n]
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports ring_rst_n]
set_input_delay  {*}$ring_at -min 0 [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# The reset pins are asynchronous and in this mode reach only the first
# stages of each instance's reset synchronizers. The bound, one period of
# the pin's own clock after its input delay, keeps the row's wiring and the
# instance's short, and hold means nothing against a clock that the pin does
# not follow. The bound adds the pin's arrival (pin_arrival) to the period,
# because a path under it starts at that arrival.
set_max_delay [expr {$core_period + [pin_arrival core_rst_n]}] -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay [expr {$ring_period + [pin_arrival ring_rst_n]}] -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
