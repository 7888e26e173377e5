{
  "top": "kvc_part_n2",
  "defines": [
    "KVC_N2"
  ],
  "files": [
    "rtl/kvc_part.v",
    "rtl/kvc_bank_store.v",
    "rtl/kvc_rotator.v",
    "rtl/kvc_coef_regs.v",
    "rtl/kvc_sram_256x128.v",
    "rtl/kvc_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvc_tb",
    "files": [
      "rtl/kvc_axi_slave.v",
      "rtl/kvc_gather_issue.v",
      "rtl/kvc_ingress.v",
      "rtl/kvc_layer_table.v",
      "rtl/kvc_output.v",
      "rtl/kvc_phase_engine.v",
      "rtl/kvc_regfile.v",
      "rtl/kvc_reset_sync.v",
      "rtl/kvc_ring_ctrl.v",
      "rtl/kvc_sink_store.v",
      "rtl/kvc_sram_256x256.v",
      "rtl/kvc_sram_256x64.v",
      "rtl/kvc_sram_64x256.v",
      "rtl/kvc_sync_cell.v",
      "rtl/kvc_top.v",
      "rtl/kvc_write_sched.v",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/kvc_part_n2/config.mk",
    "sdc": [
      "constraints/kvc_part.sdc"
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
