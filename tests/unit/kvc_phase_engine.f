rtl/kvc_phase_engine.v
rtl/kvc_sram_256x64.v
rtl/kvc_sram_64x256.v
tb/models/fakeram_256x64.v
tb/models/fakeram7_64x256.v
tests/unit/kvc_phase_engine_tb.sv
