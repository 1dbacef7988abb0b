{
  "top": "txc_top",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_bank.sv",
    "rtl/txc_bank_in_queue.sv",
    "rtl/txc_bank_out_queue.sv",
    "rtl/txc_bin.sv",
    "rtl/txc_bin_store.sv",
    "rtl/txc_clock_ctl.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_ctl.sv",
    "rtl/txc_data.sv",
    "rtl/txc_filter.sv",
    "rtl/txc_flush.sv",
    "rtl/txc_l2.sv",
    "rtl/txc_lod.sv",
    "rtl/txc_miss.sv",
    "rtl/txc_req_in.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_route.sv",
    "rtl/txc_rsp.sv",
    "rtl/txc_split.sv",
    "rtl/txc_sram_bin.sv",
    "rtl/txc_sram_data.sv",
    "rtl/txc_sram_desc.sv",
    "rtl/txc_sram_tag.sv",
    "rtl/txc_tag.sv",
    "rtl/txc_top.sv",
    "rtl/txc_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txc_tb",
    "files": [
      "tb/txc_tb_*.sv",
      "tb/txc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=idle",
      "+test=miss",
      "+test=split",
      "+test=timeout",
      "+test=bins",
      "+test=ctl",
      "+test=reset",
      "+test=rsp",
      "+test=random",
      "+test=lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txc_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram_256x128",
    "txc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/txc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rsp_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
