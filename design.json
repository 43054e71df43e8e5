{
  "top": "pwr_slice",
  "files": [
    "rtl/csa42.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/reset_pipe.sv",
    "rtl/cfg_axi.sv",
    "rtl/cfg_regs.sv",
    "rtl/tog_ingress.sv",
    "rtl/inst_map.sv",
    "rtl/weight_store.sv",
    "rtl/lane_sum.sv",
    "rtl/tree_merge.sv",
    "rtl/frame_total.sv",
    "rtl/inst_bins.sv",
    "rtl/pwr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pwr_slice_tb",
    "files": [
      "macros/fakeram7_256x256.v",
      "macros/fakeregfile_128x64.v",
      "model/pwr_slice_model.sv",
      "tb/pwr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=oneword",
      "+test=windows",
      "+test=drainstall",
      "+test=winend",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pwr_slice_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pwr_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
