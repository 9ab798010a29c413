{
  "top": "diffa_cae",
  "files": [
    "rtl/grade/grade_1000.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/sync_bit.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/tie_bit.sv",
    "rtl/mem/sram_sp.sv",
    "rtl/lane.sv",
    "rtl/lane_bank.sv",
    "rtl/weight_unit.sv",
    "rtl/guide_row.sv",
    "rtl/rev_buffer.sv",
    "rtl/col_state.sv",
    "rtl/vert_bank.sv",
    "rtl/winner.sv",
    "rtl/datapath.sv",
    "rtl/in_port.sv",
    "rtl/out_port.sv",
    "rtl/seq.sv",
    "rtl/crossing.sv",
    "rtl/ahb_regs.sv",
    "rtl/diffa_cae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "diffa_cae_tb",
    "files": [
      "tb/diffa_cae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pass1",
      "+test=pass2",
      "+test=stall +seed=1",
      "+test=workload",
      "+test=core_reset +seed=3",
      "+test=fabric_reset",
      "+test=first_cycle +seed=7",
      "+test=table_race +seed=7",
      "+test=pass_race +seed=5",
      "+test=errors",
      "+test=registers",
      "+test=short +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/diffa_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The FloPoCo arithmetic core generator: past, present and future"
    ]
  }
}
