{
  "top": "ghaghara",
  "files": [
    "rtl/twiddle_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/coef_banks.sv",
    "rtl/core_reset.sv",
    "rtl/fft64.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/ghaghara.sv",
    "rtl/ifft64.sv",
    "rtl/in_stage.sv",
    "rtl/out_stage.sv",
    "rtl/pair_csa_tree.sv",
    "rtl/pair_multiply.sv",
    "rtl/pair_path.sv",
    "rtl/pair_rf.sv",
    "rtl/pair_round.sv",
    "rtl/pair_seq.sv",
    "rtl/pair_twiddle.sv",
    "rtl/precoder.sv",
    "rtl/reset_sync.sv",
    "rtl/solver.sv",
    "rtl/solver_cmul.sv",
    "rtl/solver_recip.sv",
    "rtl/solver_rf.sv",
    "rtl/solver_round.sv",
    "rtl/solver_subtract.sv",
    "rtl/split_fwd.sv",
    "rtl/split_inv.sv",
    "rtl/sram_coef.sv",
    "rtl/sram_out.sv",
    "rtl/sram_pilot.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ghaghara_tb",
    "files": [
      "tb/ghaghara_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=swap",
      "+test=windows",
      "+test=input_errors",
      "+test=disable",
      "+test=core_reset",
      "+test=short_reset",
      "+test=apb_reset",
      "+test=round_wrap",
      "+test=init_refusal +core_period_ns=8",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
