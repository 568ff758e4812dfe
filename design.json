{
  "top": "dcmp_top",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.066667, "target_ns": 1.066667},
    {"port": "lite_clk", "period_ns": 2.133333, "target_ns": 2.133333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcmp_tb",
    "files": ["tb/dcmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases/vectors"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/brotli_model.py",
  "macros": ["fakeram_256x128", "fakeram7_2048x39", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/dcmp_top_func.sdc"]},
  "goal": {"figure": "bench_workload_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RFC 7932, Brotli Compressed Data Format"]}
}
