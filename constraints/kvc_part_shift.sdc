# Partition constraints, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold test_mode at 1, which blocks the banks while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Hold the scan flops' scan enables at 1, which selects their scan inputs. The case analysis goes
# on the flops' SE pins and not on scan_en: held at 1 at a clock gate's SE pin, it leaves the timer
# the gate's conditional clock arc alone, which passes only the falling edge, so no register behind
# the gate would be timed. scan_en reaches the clock gates as data, with the scan inputs' delays.
# A netlist from synthesis, before the scan flops are swapped in, has none to hold.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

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

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports at 40% of the shift period each, which leaves the feedthroughs 20%
set functional_inputs [get_ports {rst_n part_id[*] append_in_* stream_in_* broadcast_in_* notify_in_*}]
set functional_outputs [get_ports {append_out_* stream_out_* broadcast_out_* notify_out_*}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# The append and stream inputs come from the same station registers as in functional mode, which
# shift too, so they keep the functional mode's minimum delay of 20 ps (the bus plan, section
# Minimum input delays). The timer checks hold at the stations' data pins in this mode as well.
set_input_delay {*}$outside -min 20 [get_ports {append_in_* stream_in_*}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
