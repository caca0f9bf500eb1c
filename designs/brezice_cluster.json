{
  "top": "brezice_cluster",
  "files": [
    "rtl/brezice_pkg.sv",
    "rtl/cells/*.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_tx.sv",
    "rtl/lane_crossbar.sv",
    "rtl/ltssm.sv",
    "rtl/ltssm_bank.sv",
    "rtl/consensus_arbiter.sv",
    "rtl/brezice_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/timeout_prescaler.sv",
    "rtl/reg_slice.sv",
    "rtl/irq_combine.sv",
    "rtl/brezice_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "tclk0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk3", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "prst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "brezice_cluster_tb",
    "files": ["model/brezice_model_pkg.sv", "model/pipe_phy.sv", "model/link_partner.sv", "tb/ahb_master.sv", "tb/brezice_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=registers", "+test=irq", "+test=bifurcation", "+test=reset_hclk", "+test=reset_pclk", "+test=training"]
  },
  "spec": "doc/plan.rst",
  "model": ["model/*.sv"],
  "macros": ["brezice_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/common/platform.tcl", "sdc": ["constraints/brezice_cluster_flow.sdc"]},
  "goal": {"figure": "bench_lane_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
