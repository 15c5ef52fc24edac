{
  "top": "pzu",
  "files": [
    "rtl/pzu_pkg.sv",
    "rtl/pzu.sv",
    "rtl/pzu_axi_regs.sv",
    "rtl/pzu_bank_write.sv",
    "rtl/pzu_channel.sv",
    "rtl/pzu_clock_gate.sv",
    "rtl/pzu_core_regs.sv",
    "rtl/pzu_egress.sv",
    "rtl/pzu_gather_channel.sv",
    "rtl/pzu_gather_ctrl.sv",
    "rtl/pzu_ingress.sv",
    "rtl/pzu_landing_fifo.sv",
    "rtl/pzu_op_decode.sv",
    "rtl/pzu_reset_sync.sv",
    "rtl/pzu_sequencer.sv",
    "rtl/pzu_slot_stage.sv",
    "rtl/pzu_sram_bank.sv",
    "rtl/pzu_width_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "axi_clk",
      "period_ns": 1.482,
      "target_ns": 1.482
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pzu_tb",
    "files": [
      "tb/pzu_tb_pkg.sv",
      "tb/pzu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths +seed=1",
      "+test=random +seed=2",
      "+test=unzip",
      "+test=illegal",
      "+test=overlap",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pzu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "narrow_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
