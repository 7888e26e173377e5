{
  "top": "kvc_top_n2",
  "defines": [
    "KVC_N2"
  ],
  "files": [
    "rtl/kvc_axi_slave.v",
    "rtl/kvc_bank_store.v",
    "rtl/kvc_clock_gate.v",
    "rtl/kvc_coef_regs.v",
    "rtl/kvc_gather_issue.v",
    "rtl/kvc_ingress.v",
    "rtl/kvc_layer_table.v",
    "rtl/kvc_output.v",
    "rtl/kvc_part.v",
    "rtl/kvc_phase_engine.v",
    "rtl/kvc_regfile.v",
    "rtl/kvc_reset_sync.v",
    "rtl/kvc_ring_ctrl.v",
    "rtl/kvc_rotator.v",
    "rtl/kvc_sink_store.v",
    "rtl/kvc_sram_256x128.v",
    "rtl/kvc_sram_256x256.v",
    "rtl/kvc_sram_256x64.v",
    "rtl/kvc_sram_64x256.v",
    "rtl/kvc_sync_cell.v",
    "rtl/kvc_top.v",
    "rtl/kvc_write_sched.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvc_tb",
    "files": [
      "tb/kvc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "KVC_N2"
    ],
    "data": [
      "tests/cases_n2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=evict",
      "+test=wrap",
      "+test=sinks",
      "+test=clear",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=registers",
      "+test=rotation",
      "+test=admission",
      "+test=reset_async"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "kvc_part_n2",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "flow": {
    "config": "flow/kvc_top_n2/config.mk",
    "sdc": [
      "constraints/kvc_top.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kvc_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
