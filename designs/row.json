{
  "top": "boninite_row",
  "files": [
    "rtl/dpd_sync_2ff.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_fmul.sv",
    "rtl/dpd_fadd.sv",
    "rtl/dpd_frecip.sv",
    "rtl/dpd_fix2float.sv",
    "rtl/dpd_float2q315.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_gain.sv",
    "rtl/dpd_coef_store.sv",
    "rtl/dpd_update_engine.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_csa_tree.sv",
    "rtl/dpd_mul16.sv",
    "rtl/dpd_mul16_half.sv",
    "rtl/dpd_isqrt.sv",
    "rtl/dpd_fir16.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_obs_retime.sv",
    "rtl/dpd_ring_node.sv",
    "rtl/dpd_core_cdc.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/boninite_dpd.sv",
    "rtl/boninite_row.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.17647, "target_ns": 1.17647},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "tb_boninite_row",
    "files": ["tb/tb_boninite_row.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ring", "+test=ring_reset", "+test=dense +test_mode=1", "+test=stop", "+test=core_reset", "+test=limits"]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/dpd_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "boninite_dpd"],
  "platform": "asap7",
  "flow": {"config": "flow/row/config.mk", "sdc": ["flow/constraints/row_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
