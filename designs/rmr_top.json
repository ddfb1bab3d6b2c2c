{
  "top": "rmr_top",
  "files": [
    "rtl/common/rmr_sync.sv",
    "rtl/common/rmr_clock_gate.sv",
    "rtl/common/rmr_sram_256x32.sv",
    "rtl/common/rmr_sram_256x64.sv",
    "rtl/common/rmr_sram_256x128.sv",
    "rtl/slice/rmr_slice_in.sv",
    "rtl/slice/rmr_range_table.sv",
    "rtl/slice/rmr_walker.sv",
    "rtl/slice/rmr_expander.sv",
    "rtl/slice/rmr_merge.sv",
    "rtl/slice/rmr_skid.sv",
    "rtl/slice/rmr_slice_tables.sv",
    "rtl/slice/rmr_slice.sv",
    "rtl/top/rmr_ingress.sv",
    "rtl/top/rmr_spine.sv",
    "rtl/top/rmr_release.sv",
    "rtl/top/rmr_table_ctrl.sv",
    "rtl/top/rmr_regfile.sv",
    "rtl/top/rmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmr_tb",
    "files": [
      "tb/rmr_ports.sv",
      "tb/rmr_tb_pkg.sv",
      "tb/rmr_bench.sv",
      "tb/rmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=random +seed=1",
      "+test=tables",
      "+test=errors",
      "+test=credits",
      "+test=live",
      "+test=apb",
      "+test=resets +seed=3",
      "+test=reset_sweep,reset_edges",
      "+test=head_wait",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmr_model.py",
  "macros": [
    "rmr_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
