{
  "top": "sic_chain",
  "files": [
    "rtl/sic_clock_gate.v",
    "rtl/sic_sram_256x64.v",
    "rtl/sic_window.v",
    "rtl/sic_lane.v",
    "rtl/sic_residual.v",
    "rtl/sic_update.v",
    "rtl/sic_taps.v",
    "rtl/sic_sweep_ctrl.v",
    "rtl/sic_history_ctrl.v",
    "rtl/sic_bank_ctrl.v",
    "rtl/sic_chain_regs.v",
    "rtl/sic_chain.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "melfi_sic_tb",
    "files": [
      "rtl/sic_sync.v",
      "rtl/sic_reset_sync.v",
      "rtl/sic_clock_mux.v",
      "rtl/sic_ring_node.v",
      "rtl/sic_reg_file.v",
      "rtl/sic_bist_ctrl.v",
      "rtl/sic_sequencer.v",
      "rtl/sic_spine_west.v",
      "rtl/sic_spine_column.v",
      "rtl/sic_spine_east.v",
      "rtl/melfi_sic.v",
      "tb/ring_host.sv",
      "tb/melfi_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 20,
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=beams",
      "+test=converge",
      "+test=ring",
      "+test=bist",
      "+test=rst",
      "+test=ring_rst",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_xfer",
      "+test=delay_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.tcl",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sic_chain/config.mk",
    "sdc": [
      "constraints/sic_chain/func.sdc"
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
