{
  "top": "infl",
  "files": [
    "rtl/infl_pkg.sv",
    "rtl/infl_clock_gate.sv",
    "rtl/infl_sync.sv",
    "rtl/infl_sram_256x128.sv",
    "rtl/infl_sram_128x64.sv",
    "rtl/infl_sram_256x64.sv",
    "rtl/infl_sram_256x256.sv",
    "rtl/infl_lane_fetch.sv",
    "rtl/infl_lane_decode.sv",
    "rtl/infl_lane_token.sv",
    "rtl/infl_lane_sync.sv",
    "rtl/infl_lane_ctrl.sv",
    "rtl/infl_lane_bist.sv",
    "rtl/infl_lane.sv",
    "rtl/infl_instream.sv",
    "rtl/infl_bankport.sv",
    "rtl/infl_header.sv",
    "rtl/infl_resolver.sv",
    "rtl/infl_stitcher.sv",
    "rtl/infl_regs.sv",
    "rtl/infl_bist.sv",
    "rtl/infl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "infl_tb",
    "files": [
      "tb/infl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=peak",
      "+test=fixed +seed=1",
      "+test=dynamic +seed=2",
      "+test=copies +seed=3",
      "+test=errors +seed=4",
      "+test=continuation +seed=5",
      "+test=dr +seed=6",
      "+test=leftover,stall,overrun +seed=7",
      "+test=registers",
      "+test=bist",
      "+test=resets +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "infl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/infl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
