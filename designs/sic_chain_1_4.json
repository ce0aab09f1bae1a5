{
  "top": "sic_chain",
  "files": [
    "build/release_1_4/src/rtl/sic_clock_gate.v",
    "build/release_1_4/src/rtl/sic_sram_256x64.v",
    "build/release_1_4/src/rtl/sic_window.v",
    "build/release_1_4/src/rtl/sic_lane.v",
    "build/release_1_4/src/rtl/sic_residual.v",
    "build/release_1_4/src/rtl/sic_update.v",
    "build/release_1_4/src/rtl/sic_taps.v",
    "build/release_1_4/src/rtl/sic_sweep_ctrl.v",
    "build/release_1_4/src/rtl/sic_history_ctrl.v",
    "build/release_1_4/src/rtl/sic_bank_ctrl.v",
    "build/release_1_4/src/rtl/sic_chain_regs.v",
    "build/release_1_4/src/rtl/sic_chain.v"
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
      "build/release_1_4/src/rtl/sic_sync.v",
      "build/release_1_4/src/rtl/sic_reset_sync.v",
      "build/release_1_4/src/rtl/sic_clock_mux.v",
      "build/release_1_4/src/rtl/sic_ring_node.v",
      "build/release_1_4/src/rtl/sic_reg_file.v",
      "build/release_1_4/src/rtl/sic_bist_ctrl.v",
      "build/release_1_4/src/rtl/sic_sequencer.v",
      "build/release_1_4/src/rtl/sic_spine_west.v",
      "build/release_1_4/src/rtl/sic_spine_column.v",
      "build/release_1_4/src/rtl/sic_spine_east.v",
      "build/release_1_4/src/rtl/melfi_sic.v",
      "build/release_1_4/src/tb/ring_host.sv",
      "build/release_1_4/src/tb/melfi_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*",
      "tests/cases/release_1_4/*"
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
