rtl/kvc_reset_sync.v
rtl/kvc_sync_cell.v
rtl/kvc_axi_slave.v
rtl/kvc_regfile.v
rtl/kvc_clock_gate.v
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/kvc_regs_tb.sv
