# ===========================================================================
# dpd_func.sdc  Functional mode constraints, times in ps, loads in fF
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
# The implementation flow sets dpd_flow and times the test controls as inputs
# instead, so that its repairs buffer scan_en and cover the test paths.
if {![info exists ::dpd_flow]} {
  # Functional mode: scan shift off, so every clock gate's test enable is low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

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
# The timing views keep the arc, which the row's shift mode times.
if {![info exists ::dpd_views]} {
  set_false_path -setup -to $core_scan_out
}

# Reset pins, north edge: the edge budget, set aside below by their bound
set_input_delay  {*}$core_at -max [expr {0.35 * $core_period}] [get_ports core_rst_n]
set_input_delay  {*}$core_at -min 0 [get_ports core_rst_n]
set_input_delay  {*}$ring_at -max [expr {0.35 * $ring_period}] [get_ports ring_rst_n]
set_input_delay  {*}$ring_at -min 0 [get_ports ring_rst_n]

# Test controls in the implementation flow only, bounded by what shift
# leaves scan_en (65% of 10 ns), so that the flow buffers them without
# chasing a core-clock budget. Sign-off times scan_en in shift mode, and
# test_mode is static in every mode.
if {[info exists ::dpd_flow]} {
  set_input_delay {*}$core_at 0 [get_ports {scan_en test_mode}]
  set_max_delay 6500 -from [get_ports {scan_en test_mode}]
}

# In capture mode test_mode routes core_rst_n past the synchronizer to every
# register's reset and to the clock gates' enables, on the pin's 35% budget
# at both levels. In the row the pin first passes the row's root and branch
# buffers and reaches the macro with a slower edge: run 13's flat timing of
# the row read 152 ps more on that path than the macro alone (row timing,
# flat timing). The flow therefore times the pin against 35% plus
# core_rst_row_ps, so that the macro keeps that share for the row. Sign-off
# times the macro at 35%.
if {[info exists ::dpd_flow]} {
  set core_rst_row_ps 170.0
  set_input_delay {*}$core_at -max [expr {0.35 * $core_period + $core_rst_row_ps}] [get_ports core_rst_n]
}

# ---------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# ---------------------------------------------------------------------------
# Latest arrival at an input pin after its clock's edge, the input delay on
# top of the clock arrival that it counts from
proc pin_arrival {port} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "pin_arrival: no clocked arrival at $port"
  }
  return [sta::time_sta_ui $latest]
}

# The reset pins are asynchronous and in this mode reach only the first
# stages of the reset synchronizers. The bound, one period of the pin's own
# clock after its input delay, keeps that wiring short. A path under the
# bound starts at the input delay on top of the register clock arrival that
# it counts from, and -ignore_clock_latency takes neither off, so the bound
# is the period plus that arrival. Hold stays checked against the minimum
# input delay above: in the shift and capture modes the same wire is a
# tester-driven input timed against the clock, and run 12 missed hold there
# by up to 76.4 ps, so the flow pads it here, where it repairs.
set core_reset_sync [get_pins {u_core_rst.u_sync.meta_reg/D}]
set ring_reset_sync [get_pins {u_ring_rst.u_sync.meta_reg/D}]
set_max_delay [expr {$core_period + [pin_arrival core_rst_n]}] -ignore_clock_latency \
  -from [get_ports core_rst_n] -to $core_reset_sync
set_max_delay [expr {$ring_period + [pin_arrival ring_rst_n]}] -ignore_clock_latency \
  -from [get_ports ring_rst_n] -to $ring_reset_sync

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
