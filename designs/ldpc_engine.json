{
  "top": "ldpc_engine",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_clock_mux.sv",
    "rtl/common/ldpc_ram_2p_128x64.sv",
    "rtl/common/ldpc_ram_sp_256x32.sv",
    "rtl/common/ldpc_ram_sp_64x256.sv",
    "rtl/common/ldpc_reset_sync.sv",
    "rtl/common/ldpc_sync.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk", "period_ns": 2.083, "target_ns": 2.083}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lane_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldpc_engine_tb",
    "files": ["tb/engine/*.sv"],
    "inc": [],
    "data": ["tests/cases/engine"],
    "seconds": 40,
    "plusargs": [
      "+test=codes",
      "+test=fail",
      "+test=late_flip",
      "+test=no_early",
      "+test=dec_ready_low",
      "+test=latency",
      "+test=overrun",
      "+test=truncation",
      "+test=arm_abort",
      "+test=core_reset",
      "+test=lane_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/ldpc_engine_func.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
