{
  "top": "brezice_tile",
  "files": [
    "rtl/brezice_pkg.sv",
    "rtl/cells/*.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_tx.sv",
    "rtl/lane_crossbar.sv",
    "rtl/ltssm.sv",
    "rtl/ltssm_bank.sv",
    "rtl/consensus_arbiter.sv",
    "rtl/brezice_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tclk0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk3", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "prst_n", "active": "low", "sync": true},
  "bench": {
    "top": "brezice_tile_tb",
    "files": ["model/brezice_model_pkg.sv", "model/pipe_phy.sv", "model/link_partner.sv", "tb/brezice_tile_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=x4", "+test=x2", "+test=reversed", "+test=width", "+test=speed", "+test=gen12", "+test=disabled", "+test=reset", "+test=steering", "+test=upconfigure", "+test=clocks"]
  },
  "spec": "doc/plan.rst",
  "model": ["model/*.sv"],
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/common/platform.tcl", "sdc": ["constraints/brezice_tile_flow.sdc"]},
  "goal": {"figure": "bench_lane_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
