# Partition constraints, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Append bus, west to east: station within 300 ps of the west pin, 200 ps of the east pin
set_input_delay {*}$outside -max 700 [get_ports {append_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {append_in_*}]
set_output_delay {*}$outside -max 800 [get_ports {append_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {append_out_*}]

# Gather stream, west to east: station within 300 ps of the west pin, 200 ps of the east pin
set_input_delay {*}$outside -max 700 [get_ports {stream_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {stream_in_*}]
set_output_delay {*}$outside -max 800 [get_ports {stream_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {stream_out_*}]

# Broadcast bus, east to west: capture register and coefficient banks within 200 ps of the
# east pin; the west pin's delay is what is left of the cycle after the feedthrough
set broadcast_in_delay 800
set broadcast_out_delay 100
set_input_delay {*}$outside -max $broadcast_in_delay [get_ports {broadcast_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {broadcast_in_*}]
set_output_delay {*}$outside -max $broadcast_out_delay [get_ports {broadcast_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {broadcast_out_*}]

# Bound the broadcast feedthrough to 100 ps from pin to pin, as the bus plan budgets each partition
# it crosses. A max delay adds both port delays, so the bound adds them too; clock latency and
# uncertainty belong to the registers at the ends of the whole path, not to this stretch of it.
set_max_delay -ignore_clock_latency [expr {$broadcast_in_delay + 100 + $broadcast_out_delay}] \
  -from [get_ports {broadcast_in_*}] -to [get_ports {broadcast_out_*}]

# Notify bus, west to east
set notify_in_delay 800
set notify_out_delay 100
set_input_delay {*}$outside -max $notify_in_delay [get_ports {notify_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {notify_in_*}]
set_output_delay {*}$outside -max $notify_out_delay [get_ports {notify_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {notify_out_*}]

# Bound the notify feedthrough to 100 ps from pin to pin, for the same reason as the broadcast.
set_max_delay -ignore_clock_latency [expr {$notify_in_delay + 100 + $notify_out_delay}] \
  -from [get_ports {notify_in_*}] -to [get_ports {notify_out_*}]
