# ===========================================================================
# dpd.toml  Sign-off configuration of the macro level
# ===========================================================================

include = "signoff/dpd.limits.toml"
design = "designs/dpd.json"
patience = 4

# The database is the final one; -D stage=place points the logic checks at
# the placed database while the later stages are missing
[vars]
stage = "final"

[files]
synth = "build/dpd/synth/dpd_synth.v"
odb   = "build/dpd/$stage/dpd_$stage.odb"
gds   = "build/dpd/final/dpd_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["flow/constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/dpd_capture.sdc"]

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after the floorplan; the chains are stitched by placement and stitched again along the clock trees; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch before its scan_out, so that abutted instances meet hold under the chip's clock skew"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_toggle_reg", "u_ring.status_ack_reg", "u_ring.settle*"]
to = ["u_cfg.u_apply_sync.meta_reg", "u_cfg.u_ack_sync.meta_reg", "u_cfg.u_ring_ready_sync.meta_reg"]
reason = "apply and acknowledge toggles and the ring-ready level, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.status_req_reg", "u_cfg.settle*"]
to = ["u_ring.u_request_sync.meta_reg", "u_ring.u_core_ready_sync.meta_reg"]
reason = "status request toggle and the core-ready level, each into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_*"]
to = ["u_cfg.cfg_*"]
reason = "shadow registers load in one cycle through a clock gate that the synchronized apply toggle enables; the ring registers hold for three ring cycles after the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_hold*", "u_cfg.status_reload_reg"]
to = ["u_ring.snapshot*"]
reason = "the snapshot loads through a clock gate that the synchronized status request enables; the core holds its words until the acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode drives the internal resets straight from the pins, which the tester holds still while the clocks run"

# ---------------------------------------------------------------------------
# Runs beyond the bench's twelve
# ---------------------------------------------------------------------------
# The design's bench holds the twelve runs that the sign-off allows. These
# runs of the same bench count for coverage and mutants, not at a release.
# The last one starts from a power-up state of all ones instead of zeros, so
# that a register that the design needs but never loads shows at the ports.
[[extra_bench]]
top = "tb_boninite_dpd"
files = ["tb/tb_boninite_dpd.sv"]
plusargs = ["+test=window", "+test=skip_flags", "+test=sustain", "+test=midwrite +verilator+rand+reset+1"]
