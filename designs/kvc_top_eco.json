{
  "top": "kvc_top",
  "files": [
    "build/kvc_top_eco/src/rtl/kvc_axi_slave.v",
    "build/kvc_top_eco/src/rtl/kvc_bank_store.v",
    "build/kvc_top_eco/src/rtl/kvc_clock_gate.v",
    "build/kvc_top_eco/src/rtl/kvc_coef_regs.v",
    "build/kvc_top_eco/src/rtl/kvc_gather_issue.v",
    "build/kvc_top_eco/src/rtl/kvc_ingress.v",
    "build/kvc_top_eco/src/rtl/kvc_layer_table.v",
    "build/kvc_top_eco/src/rtl/kvc_output.v",
    "build/kvc_top_eco/src/rtl/kvc_part.v",
    "build/kvc_top_eco/src/rtl/kvc_phase_engine.v",
    "build/kvc_top_eco/src/rtl/kvc_regfile.v",
    "build/kvc_top_eco/src/rtl/kvc_reset_sync.v",
    "build/kvc_top_eco/src/rtl/kvc_ring_ctrl.v",
    "build/kvc_top_eco/src/rtl/kvc_rotator.v",
    "build/kvc_top_eco/src/rtl/kvc_sink_store.v",
    "build/kvc_top_eco/src/rtl/kvc_sram_256x128.v",
    "build/kvc_top_eco/src/rtl/kvc_sram_256x256.v",
    "build/kvc_top_eco/src/rtl/kvc_sram_256x64.v",
    "build/kvc_top_eco/src/rtl/kvc_sram_64x256.v",
    "build/kvc_top_eco/src/rtl/kvc_sync_cell.v",
    "build/kvc_top_eco/src/rtl/kvc_top.v",
    "build/kvc_top_eco/src/rtl/kvc_write_sched.v"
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
      "build/kvc_top_eco/src/tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/kvc_top_eco/src/tests/cases"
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
    "kvc_part",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "flow": {
    "config": "flow/kvc_top/config.mk",
    "sdc": [
      "constraints/kvc_top.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/kvc_top_eco/src/model/kvc_model.py",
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
