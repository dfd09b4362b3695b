{
  "top": "ldpc_dec",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_sched_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/cfg_if.sv",
    "rtl/cfg_cdc.sv",
    "rtl/regs.sv",
    "rtl/list_insert.sv",
    "rtl/delay_line.sv",
    "rtl/ecn.sv",
    "rtl/cn_lane.sv",
    "rtl/post_lane.sv",
    "rtl/cnu.sv",
    "rtl/llr_in.sv",
    "rtl/intrinsic_engine.sv",
    "rtl/intrinsic_gen.sv",
    "rtl/post_bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/cmsg_mem.sv",
    "rtl/sched.sv",
    "rtl/syndrome.sv",
    "rtl/hd_dump.sv",
    "rtl/dec_out.sv",
    "rtl/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limit",
      "+test=framing",
      "+test=lists",
      "+test=iterations",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
