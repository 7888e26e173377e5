rtl/kvc_write_sched.v
tests/unit/kvc_write_sched_tb.sv
