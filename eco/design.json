{
  "top": "kohala_lzd",
  "files": [
    "build/eco/src/rtl/lzd_clock_gate.sv",
    "build/eco/src/rtl/lzd_clock_mux.sv",
    "build/eco/src/rtl/lzd_sync.sv",
    "build/eco/src/rtl/lzd_reset_sync.sv",
    "build/eco/src/rtl/lzd_flit_ingress.sv",
    "build/eco/src/rtl/lzd_token_parser.sv",
    "build/eco/src/rtl/lzd_window_sched.sv",
    "build/eco/src/rtl/lzd_rollback.sv",
    "build/eco/src/rtl/lzd_front_end.sv",
    "build/eco/src/rtl/lzd_copy_agen.sv",
    "build/eco/src/rtl/lzd_history_bank.sv",
    "build/eco/src/rtl/lzd_history.sv",
    "build/eco/src/rtl/lzd_read_align.sv",
    "build/eco/src/rtl/lzd_overlap_fwd.sv",
    "build/eco/src/rtl/lzd_egress.sv",
    "build/eco/src/rtl/lzd_back_end.sv",
    "build/eco/src/rtl/lzd_regs.sv",
    "build/eco/src/rtl/kohala_lzd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kohala_lzd_tb",
    "files": [
      "build/eco/src/tb/models/fakeregfile_128x64.sv",
      "build/eco/src/tb/kohala_lzd_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=overlap",
      "+test=replay",
      "+test=credits",
      "+test=longoffset",
      "+test=malformed",
      "+test=regs",
      "+test=resets",
      "+test=cuts",
      "+test=stalls",
      "+test=drains"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lzd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kohala_lzd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
