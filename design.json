{
  "top": "etamine_bgs",
  "files": [
    "rtl/etamine_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/etamine_bgs.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etamine_bgs_tb",
    "files": [
      "tb/etamine_bgs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/etamine_bgs.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
