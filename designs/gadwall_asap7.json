{
  "top": "gadwall_htf",
  "files": [
    "rtl/kit/asap7/gadwall_clock_gate.sv",
    "rtl/kit/asap7/gadwall_sync_cell.sv",
    "rtl/gadwall_reset_sync.sv",
    "rtl/gadwall_input_stage.sv",
    "rtl/gadwall_row_value_front.sv",
    "rtl/gadwall_row_slice.sv",
    "rtl/gadwall_row_bank.sv",
    "rtl/gadwall_accumulator.sv",
    "rtl/gadwall_row_scanner.sv",
    "rtl/gadwall_peak_finder.sv",
    "rtl/gadwall_candidate_queue.sv",
    "rtl/gadwall_core.sv",
    "rtl/gadwall_core_control.sv",
    "rtl/gadwall_config_slave.sv",
    "rtl/gadwall_htf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "gadwall_tb",
    "files": [
      "tb/gadwall_model.sv",
      "tb/gadwall_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=peaks",
      "+test=framing",
      "+test=commit",
      "+test=snapshot",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets_min +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gadwall_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gadwall_asap7/setup.tcl",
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
