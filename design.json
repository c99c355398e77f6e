{
  "top": "nobeoka_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_tree_csa.sv",
    "rtl/eq_layer1_tree.sv",
    "rtl/eq_tree_activation.sv",
    "rtl/eq_requant_shift.sv",
    "rtl/eq_requant_activation.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_datapath.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_128x64.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_feedthrough.sv",
    "rtl/eq_cfg_port.sv",
    "rtl/eq_cfg_engine.sv",
    "rtl/eq_regs.sv",
    "rtl/eq_model_loader.sv",
    "rtl/eq_model_store.sv",
    "rtl/eq_model_regs.sv",
    "rtl/eq_capture.sv",
    "rtl/nobeoka_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9035, "target_ns": 0.9035},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nobeoka_eq_tb",
    "files": ["tb/nobeoka_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fullscale", "+test=random", "+test=commit_switch", "+test=reset_model", "+test=commit_reset", "+test=core_reset_handshake", "+test=load_reset", "+test=capture_read", "+test=capture_abort", "+test=cfg_reset", "+test=registers"]
  },
  "spec": "doc/specification.rst",
  "model": "model/nobeoka_eq_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
