{
  "top": "txc_top",
  "files": [
    "build/r13/src/rtl/txc_pkg.sv",
    "build/r13/src/rtl/txc_bank.sv",
    "build/r13/src/rtl/txc_bank_in_queue.sv",
    "build/r13/src/rtl/txc_bank_out_queue.sv",
    "build/r13/src/rtl/txc_bin.sv",
    "build/r13/src/rtl/txc_bin_store.sv",
    "build/r13/src/rtl/txc_clock_ctl.sv",
    "build/r13/src/rtl/txc_clock_gate.sv",
    "build/r13/src/rtl/txc_ctl.sv",
    "build/r13/src/rtl/txc_data.sv",
    "build/r13/src/rtl/txc_filter.sv",
    "build/r13/src/rtl/txc_flush.sv",
    "build/r13/src/rtl/txc_l2.sv",
    "build/r13/src/rtl/txc_lod.sv",
    "build/r13/src/rtl/txc_miss.sv",
    "build/r13/src/rtl/txc_req_in.sv",
    "build/r13/src/rtl/txc_reset_sync.sv",
    "build/r13/src/rtl/txc_route.sv",
    "build/r13/src/rtl/txc_rsp.sv",
    "build/r13/src/rtl/txc_split.sv",
    "build/r13/src/rtl/txc_sram_bin.sv",
    "build/r13/src/rtl/txc_sram_data.sv",
    "build/r13/src/rtl/txc_sram_desc.sv",
    "build/r13/src/rtl/txc_sram_tag.sv",
    "build/r13/src/rtl/txc_tag.sv",
    "build/r13/src/rtl/txc_top.sv",
    "build/r13/src/rtl/txc_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/r13/src/tb/txc_tb_*.sv",
      "build/r13/src/tb/txc_tb.sv"
    ],
    "inc": [
      "build/r13/src/tb"
    ],
    "data": [
      "build/r13/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +cases=build/r13/src/tests/cases/",
      "+test=sustained +cases=build/r13/src/tests/cases/",
      "+test=idle +cases=build/r13/src/tests/cases/",
      "+test=miss +cases=build/r13/src/tests/cases/",
      "+test=split +cases=build/r13/src/tests/cases/",
      "+test=timeout +cases=build/r13/src/tests/cases/",
      "+test=bins +cases=build/r13/src/tests/cases/",
      "+test=ctl +cases=build/r13/src/tests/cases/",
      "+test=reset +cases=build/r13/src/tests/cases/",
      "+test=rsp +cases=build/r13/src/tests/cases/",
      "+test=random +cases=build/r13/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r13/src/model/txc_ref.py",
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
