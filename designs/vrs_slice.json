{
  "top": "vrs_slice",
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
    "rtl/vrs_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrs_tb",
    "files": [
      "rtl/vrs_fetch_in.sv",
      "rtl/vrs_dispatch_xbar.sv",
      "rtl/vrs_cmpl_router.sv",
      "rtl/vrs_prim_out.sv",
      "rtl/vrs_ahb_regs.sv",
      "rtl/vrs_cdc.sv",
      "rtl/vrs_event_counters.sv",
      "rtl/vrs_top.sv",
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
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/vrs_slice/config.mk",
    "sdc": [
      "constraints/vrs_slice_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/vrs_ref_model.sv",
  "platform": "asap7",
  "macros": [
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
