{
  "top": "rxe_top",
  "files": [
    "build/patched/rtl/rxe_clock_gate.sv",
    "build/patched/rtl/rxe_sync.sv",
    "build/patched/rtl/rxe_reset_sync.sv",
    "build/patched/rtl/rxe_sram_256x128.sv",
    "build/patched/rtl/rxe_sram_256x64.sv",
    "build/patched/rtl/rxe_sram_64x256.sv",
    "build/patched/rtl/rxe_feedthrough.sv",
    "build/patched/rtl/rxe_revision.sv",
    "build/patched/rtl/rxe_ahb.sv",
    "build/patched/rtl/rxe_regs.sv",
    "build/patched/rtl/rxe_symbol.sv",
    "build/patched/rtl/rxe_context.sv",
    "build/patched/rtl/rxe_ingress.sv",
    "build/patched/rtl/rxe_state_group.sv",
    "build/patched/rtl/rxe_report_count.sv",
    "build/patched/rtl/rxe_report_adder.sv",
    "build/patched/rtl/rxe_report_prefix.sv",
    "build/patched/rtl/rxe_report_pick.sv",
    "build/patched/rtl/rxe_report_chunk.sv",
    "build/patched/rtl/rxe_report_fifo.sv",
    "build/patched/rtl/rxe_report.sv",
    "build/patched/rtl/rxe_top.sv"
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
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "rxe_tb",
    "files": [
      "build/patched/tb/models/fakeram_256x128.sv",
      "build/patched/tb/models/fakeram_256x64.sv",
      "build/patched/tb/models/fakeram7_64x256.sv",
      "build/patched/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/patched/tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "build/patched/tb/models/TIELOx1_ASAP7_75t_L.sv",
      "build/patched/tb/rxe_tb_pkg.sv",
      "build/patched/tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/replay_*.memh"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=backpressure",
      "+test=spread",
      "+test=tablewrite",
      "+test=corereset",
      "+test=flowswitch",
      "+test=ahbreset",
      "+test=replay",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rxe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient FPGA-based regular expression pattern matching",
      "A reconfigurable multi-byte regular-expression matching architecture"
    ]
  }
}
