rtl/kvc_rotator.v
tests/unit/kvc_rotator_tb.sv
