rtl/kvc_part.v
rtl/kvc_bank_store.v
rtl/kvc_coef_regs.v
rtl/kvc_rotator.v
rtl/kvc_clock_gate.v
rtl/kvc_sram_256x128.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.v
tests/unit/kvc_part_tb.sv
