{
  "top": "isu_slice",
  "files": [
    "build/isu_slice_eco1/src/rtl/isu_clock_gate.sv",
    "build/isu_slice_eco1/src/rtl/isu_sync.sv",
    "build/isu_slice_eco1/src/rtl/isu_reset_sync.sv",
    "build/isu_slice_eco1/src/rtl/isu_sram_256x128.sv",
    "build/isu_slice_eco1/src/rtl/isu_sram_256x64.sv",
    "build/isu_slice_eco1/src/rtl/isu_intake.sv",
    "build/isu_slice_eco1/src/rtl/isu_bank_ctrl.sv",
    "build/isu_slice_eco1/src/rtl/isu_collector.sv",
    "build/isu_slice_eco1/src/rtl/isu_crossbar.sv",
    "build/isu_slice_eco1/src/rtl/isu_forward.sv",
    "build/isu_slice_eco1/src/rtl/isu_issue.sv",
    "build/isu_slice_eco1/src/rtl/isu_fetch_buffer.sv",
    "build/isu_slice_eco1/src/rtl/isu_ahb.sv",
    "build/isu_slice_eco1/src/rtl/isu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "isu_slice_tb",
    "files": ["build/isu_slice_eco1/src/tb/isu_model.sv", "build/isu_slice_eco1/src/tb/isu_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=forward",
      "+test=fetch",
      "+test=illegal",
      "+test=meet",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/isu_slice_eco1/src/tb/isu_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/isu_slice_func.sdc"]},
  "goal": {"figure": "bench_operands_per_cycle", "claimed": 30},
  "lineage": {"kind": "own", "documents": ["Radeon HD 2900 unified shader architecture", "R520 ultra-threaded dispatch processor"]}
}
