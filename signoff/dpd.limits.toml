# Boninite-DPD macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                       # twice the planned 50,000 placed cells; synthesis at LANES = 2 gives about 101,000

[limits]
ir_drop_pct = 2.0                    # block's share of 3% per rail; the row takes 1.0

[routing]
top_layer = "M7"                     # M8 and M9 belong to the chip's grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.17647                  # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 5.0                      # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# Ports by interface, functional and capture modes
[[timing.port]]
name = ["ref_*", "coef_*"]
modes = ["func", "capture"]
input_pct = [0, 65]                  # south edge, actuator interface
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "capture"]
input_pct = [0, 40]                  # of ring_clk's own period
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "capture"]
output_ns = [-0.030, 2.0]            # 40% of ring_clk; -30 ps keeps abutted hold margin
load_ff = 3

[[timing.port]]
name = ["obs_out_*"]
modes = ["func", "capture"]
output_ns = [-0.030, 0.41176]        # 35% of core_clk; -30 ps keeps abutted hold margin
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_pct = [0, 35]                  # west and east edges, observation stream
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Throughput at LANES = 2, the lane count kept after trial synthesis
[[goal]]
figure = "bench_update_cycles"
max = 1150

# Outline fixed at RTL freeze: 300.672 x 150.336 um, twice as wide as tall
# at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 45201
max = 45202
