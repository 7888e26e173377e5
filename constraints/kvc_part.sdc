# Partition constraints, functional mode

# Core clock, 1.1 GHz grade
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode at 0, the functional value, which lets the banks run.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0, the functional value, which selects the functional data and leaves the clock
# gates to their enables. Scan shift mode times the chains with scan_en at 1.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the banks by 10% because their only Liberty view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads as the top's port limits give them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge: reset, test and scan, half a period each way
set north_inputs [get_ports {rst_n part_id[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 454 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 454 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Minimum input delays: each bus input is driven by a station register of the neighbouring
# partition or of the top, on this clock, through that partition's output buffer and a channel.
# The append and stream inputs change 31 ps or more after the mean clock arrival at the fast
# corner in the flat timing of release 1.0, and keep 20 ps of it; the broadcast and notify inputs
# keep 0 (the bus plan, section Minimum input delays, gives the derivation).

# Append bus, west to east: station within 400 ps of the west pin, 300 ps of the east pin
set_input_delay {*}$outside -max 509 [get_ports {append_in_*}]
set_input_delay {*}$outside -min 20 [get_ports {append_in_*}]
set_output_delay {*}$outside -max 609 [get_ports {append_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {append_out_*}]

# Gather stream, west to east: station within 400 ps of the west pin, 300 ps of the east pin
set_input_delay {*}$outside -max 509 [get_ports {stream_in_*}]
set_input_delay {*}$outside -min 20 [get_ports {stream_in_*}]
set_output_delay {*}$outside -max 609 [get_ports {stream_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {stream_out_*}]

# Broadcast bus, east to west: capture register and coefficient banks within 250 ps of the
# east pin. The feedthrough to the west pin is timed by the port delays alone, which leave it the
# bus plan's 150 ps less the setup uncertainty. A set_max_delay can't bound it once the tree is
# built: the timer adds the reference register's clock arrival to the input delay but not to the
# output delay, so the bound would miss by the whole clock latency.
set_input_delay {*}$outside -max 659 [get_ports {broadcast_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {broadcast_in_*}]
set_output_delay {*}$outside -max 100 [get_ports {broadcast_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {broadcast_out_*}]

# Notify bus, west to east, a feedthrough timed like the broadcast's
set_input_delay {*}$outside -max 659 [get_ports {notify_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {notify_in_*}]
set_output_delay {*}$outside -max 100 [get_ports {notify_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {notify_out_*}]
