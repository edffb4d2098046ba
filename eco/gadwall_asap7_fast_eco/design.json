{
  "top": "gadwall_htf",
  "files": [
    "build/eco/source/rtl/kit/asap7/gadwall_clock_gate.sv",
    "build/eco/source/rtl/kit/asap7/gadwall_sync_cell.sv",
    "build/eco/source/rtl/kit/asap7/gadwall_tie_cell.sv",
    "build/eco/source/rtl/gadwall_reset_sync.sv",
    "build/eco/source/rtl/gadwall_input_stage.sv",
    "build/eco/source/rtl/gadwall_row_value_front.sv",
    "build/eco/source/rtl/gadwall_row_slice.sv",
    "build/eco/source/rtl/bank_gates/row_8_groups/gadwall_bank_gates.sv",
    "build/eco/source/rtl/gadwall_row_bank.sv",
    "build/eco/source/rtl/gadwall_accumulator.sv",
    "build/eco/source/rtl/gadwall_row_scanner.sv",
    "build/eco/source/rtl/gadwall_peak_finder.sv",
    "build/eco/source/rtl/gadwall_candidate_queue.sv",
    "build/eco/source/rtl/gadwall_core.sv",
    "build/eco/source/rtl/gadwall_core_control.sv",
    "build/eco/source/rtl/gadwall_config_slave.sv",
    "build/eco/source/rtl/gadwall_htf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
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
      "build/eco/source/tb/gadwall_model.sv",
      "build/eco/source/tb/gadwall_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +cfg_ratio=2.03 +cfg_jitter=2",
      "+test=random +seed=2 +cfg_ratio=1.97 +verilator+rand+reset+2",
      "+test=peaks +seed=3",
      "+test=framing +seed=4 +cfg_jitter=3",
      "+test=commit +seed=5 +cfg_jitter=3",
      "+test=core_reset +seed=6 +verilator+rand+reset+2",
      "+test=cfg_reset+axi_reset +seed=7 +cfg_ratio=2.02 +verilator+rand+reset+2",
      "+test=resets_min +seed=8 +verilator+rand+reset+2",
      "+test=resets_min +seed=9 +cfg_ratio=2.05 +cfg_jitter=3 +verilator+rand+reset+2",
      "+test=snapshot +seed=10 +cfg_jitter=2",
      "+test=registers +seed=11 +cfg_ratio=1.98"
    ],
    "defines": [
      "GADWALL_ID_KIT=0",
      "GADWALL_ID_GRADE=1",
      "GADWALL_ID_MAJOR=2",
      "GADWALL_ID_MINOR=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/tb/gadwall_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gadwall_asap7_fast/setup.tcl",
    "sdc": [
      "build/eco/source/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "GADWALL_ID_KIT=0",
    "GADWALL_ID_GRADE=1",
    "GADWALL_ID_MAJOR=2",
    "GADWALL_ID_MINOR=2"
  ]
}
