{
  "top": "mau_top",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/mau_clock_gate.sv",
    "rtl/mau_secded_encode.sv",
    "rtl/mau_secded_decode.sv",
    "rtl/mau_scrubber.sv",
    "rtl/mau_cfg_store.sv",
    "rtl/mau_gateway.sv",
    "rtl/mau_alu_slot.sv",
    "rtl/mau_resolve.sv",
    "rtl/mau_commit.sv",
    "rtl/mau_tile.sv",
    "rtl/mau_sync.sv",
    "rtl/mau_reset_sync.sv",
    "rtl/mau_retime.sv",
    "rtl/mau_cfg_port.sv",
    "rtl/mau_cfg_bridge.sv",
    "rtl/mau_err_collect.sv",
    "rtl/mau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mau_top_tb",
    "files": ["tb/mau_tb_pkg.sv", "tb/mau_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=key +seed=3",
      "+test=cfgwrite +seed=4",
      "+test=secded_single +seed=5",
      "+test=secded_double +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=registers +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pipeline.py",
  "macros": [
    {"name": "mau_tile"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": ["constraints/mau_top_func.sdc"]
  },
  "goal": {"figure": "bench_throughput_gvps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Enhanced Implementations of Hamming Codes to Protect FIR Filters",
      "Reliable Communications Using FPGAs in High-Radiation Environments, Part I"
    ]
  }
}
