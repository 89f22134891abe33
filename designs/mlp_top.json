{
  "top": "mlp_top",
  "files": [
    "rtl/mlp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/carry_save_tree.sv",
    "rtl/prefix_adder.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_control.sv",
    "rtl/axi_slave.sv",
    "rtl/control_regs.sv",
    "rtl/control_pipe.sv",
    "rtl/address_generator.sv",
    "rtl/sram_bank.sv",
    "rtl/operand_pipe.sv",
    "rtl/fill_unit.sv",
    "rtl/result_unit.sv",
    "rtl/operand_regs.sv",
    "rtl/fracturable_multiplier.sv",
    "rtl/adder_tree.sv",
    "rtl/accumulator.sv",
    "rtl/readout.sv",
    "rtl/mlp_tile.sv",
    "rtl/mlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlp_top_tb",
    "files": [
      "tb/mlp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=precision",
      "+test=config",
      "+test=stall",
      "+test=flush",
      "+test=backpressure",
      "+test=fill",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=axi_reset",
      "+test=axi_errors",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "mlp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlp_top/config.mk",
    "sdc": [
      "constraints/mlp_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
