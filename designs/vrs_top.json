{
  "top": "vrs_top",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/vrs_sync.sv",
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_tag_ram.sv",
    "rtl/vrs_index_ram.sv",
    "rtl/vrs_prim_ram.sv",
    "rtl/vrs_slice_input.sv",
    "rtl/vrs_compactor.sv",
    "rtl/vrs_steer.sv",
    "rtl/vrs_tag_bank.sv",
    "rtl/vrs_alloc.sv",
    "rtl/vrs_assembler.sv",
    "rtl/vrs_prim_queue.sv",
    "rtl/vrs_wave_batcher.sv",
    "rtl/vrs_slice.sv",
    "rtl/vrs_fetch_in.sv",
    "rtl/vrs_dispatch_xbar.sv",
    "rtl/vrs_cmpl_router.sv",
    "rtl/vrs_prim_out.sv",
    "rtl/vrs_ahb_regs.sv",
    "rtl/vrs_cdc.sv",
    "rtl/vrs_event_counters.sv",
    "rtl/vrs_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "vrs_tb",
    "files": [
      "model/vrs_ref_model.sv",
      "tb/vrs_tb_pkg.sv",
      "tb/vrs_tb_fetch.sv",
      "tb/vrs_tb_cluster.sv",
      "tb/vrs_tb_setup.sv",
      "tb/vrs_tb_ahb.sv",
      "tb/vrs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=draws",
      "+test=sparse",
      "+test=culled",
      "+test=instanced",
      "+test=blocks",
      "+test=generation",
      "+test=resets",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/vrs_top/config.mk",
    "sdc": [
      "constraints/vrs_top_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/vrs_ref_model.sv",
  "platform": "asap7",
  "macros": [
    "vrs_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
