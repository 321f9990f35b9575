{
  "top": "etamine_bgs",
  "files": [
    "rtl/etamine_pkg.sv",
    "rtl/axi_read.sv",
    "rtl/axi_skid_fifo.sv",
    "rtl/axi_write.sv",
    "rtl/clus_close.sv",
    "rtl/clus_first_set.sv",
    "rtl/clus_gap.sv",
    "rtl/clus_label.sv",
    "rtl/clus_line.sv",
    "rtl/clus_slot.sv",
    "rtl/clus_union.sv",
    "rtl/etamine_bgs.sv",
    "rtl/geom_sin_table.sv",
    "rtl/mix_lane.sv",
    "rtl/mix_merge.sv",
    "rtl/mix_pack.sv",
    "rtl/mix_sort.sv",
    "rtl/mix_unpack.sv",
    "rtl/mix_update.sv",
    "rtl/regs_core.sv",
    "rtl/regs_counter.sv",
    "rtl/regs_host.sv",
    "rtl/ring_queue.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/u_axi.sv",
    "rtl/u_clus.sv",
    "rtl/u_emit.sv",
    "rtl/u_geom.sv",
    "rtl/u_ingest.sv",
    "rtl/u_mix.sv",
    "rtl/u_regs.sv",
    "rtl/u_ring.sv"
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
    "top": "etamine_tb",
    "files": [
      "tb/tb_random_pkg.sv",
      "tb/tb_geometry_pkg.sv",
      "tb/tb_dram.sv",
      "tb/tb_point_source.sv",
      "tb/tb_stream_sink.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_reset_rules.sv",
      "tb/tb_stream_rules.sv",
      "tb/tb_axi_rules.sv",
      "tb/tb_ahb_rules.sv",
      "tb/tb_watchdog.sv",
      "tb/etamine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=startup",
      "+test=backpressure",
      "+test=dram_slow",
      "+test=dram_error",
      "+test=commit",
      "+test=order",
      "+test=exhaustion",
      "+test=merge",
      "+test=mixture",
      "+test=reset_core",
      "+test=reset_host"
    ],
    "defines": [
      "ETAMINE_BENCH"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/etamine_model.py",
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
