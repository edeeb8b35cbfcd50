{
  "top": "lzs_decomp",
  "files": [
    "rtl/clock_gate.v",
    "rtl/bit_sync.v",
    "rtl/reset_sync.v",
    "rtl/history_bank.v",
    "rtl/context_bank.v",
    "rtl/bit_parser.v",
    "rtl/copy_engine.v",
    "rtl/lzs_engine.v",
    "rtl/ingress_dispatch.v",
    "rtl/swap_sequencer.v",
    "rtl/egress_merge.v",
    "rtl/core_regs.v",
    "rtl/apb_regs.v",
    "rtl/lzs_decomp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzs_decomp_tb",
    "files": [
      "tb/lzs_tb_pkg.sv",
      "tb/lzs_decomp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=framing",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=protocol",
      "+test=decode_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lzs.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
