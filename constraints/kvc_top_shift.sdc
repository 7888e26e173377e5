# Top constraints, scan shift mode

# Shift clocks, both at 100 MHz with coincident edges
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold test_mode at 1, because shift runs only in test mode with every SRAM disabled.
set_case_analysis 1 [get_ports test_mode]
# Hold the scan flops' scan enables at 1, because this mode times the shift paths through the scan
# inputs of every flop. The case analysis goes on the flops' SE pins and not on scan_en: held at 1
# at a clock gate's SE pin, it leaves the timer the gate's conditional clock arc alone, which passes
# only the falling edge, so no register behind the gate would be timed. scan_en reaches the clock
# gates and the partitions as data, with the scan inputs' delays.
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

# Derate the SRAMs by 10% because their only Liberty view is typical.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Tester drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Scan chains
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Core ports at half the shift period
set core_inputs [get_ports {app_valid app_first app_layer[*] app_data[*] req_valid req_layer[*] req_tag[*]}]
set core_outputs [get_ports {app_ready req_ready str_valid str_data[*] str_tag[*] str_last str_empty}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port at half the shift period
set register_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] \
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready \
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$register_outside -max 5000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 5000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Resets
# Time the resets from their clocks' edges rather than from the registers' mean arrival, because
# the bound below ignores clock latency and a reference pin's latency would still count into it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Bound each reset to 500 ps from its pin to its synchronizer, as in the functional mode, because
# both pins stay asynchronous while the chains shift.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n reg_rst_n}]
# Drop the resets' hold check, because an asynchronous pin has no edge that a hold check could hold it to.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
