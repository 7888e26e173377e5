# Top constraints, functional mode

# Core clock, 1.1 GHz grade
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock, derived from clk outside the block with coincident rising edges
create_clock -name reg_clk -period 1818 -waveform {0 909} [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their only Liberty view is typical.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Append port, west
set append_inputs [get_ports {app_valid app_first app_layer[*] app_data[*]}]
set_input_delay {*}$core_outside -max 400 $append_inputs
set_input_delay {*}$core_outside -min 0 $append_inputs
set_output_delay {*}$core_outside -max 400 [get_ports app_ready]
set_output_delay {*}$core_outside -min 0 [get_ports app_ready]

# Gather request, east
set request_inputs [get_ports {req_valid req_layer[*] req_tag[*]}]
set_input_delay {*}$core_outside -max 400 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 400 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# Gather stream, east
set stream_outputs [get_ports {str_valid str_data[*] str_tag[*] str_last str_empty}]
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port, north
set register_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] \
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready \
  axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$register_outside -max 1000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 1000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Resets, north
# Time the resets from their clocks' edges rather than from the registers' mean arrival, because
# the bound below ignores clock latency and a reference pin's latency would still count into it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Bound each reset to 500 ps from its pin to its synchronizer. Both pins are asynchronous and feed
# only the first stage of a two-flop synchronizer, so the bound replaces the clocked check and keeps
# the wire short against the minimum reset length.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n reg_rst_n}]
# Drop the resets' hold check, because an asynchronous pin has no edge that a hold check could hold it to.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Test and scan, north. Hold test_mode and scan_en at 0, their functional values, which select
# the functional data and leave the clock gates to their enables; scan shift mode times the
# chains with scan_en at 1. The other test pins keep 100 ps of the cycle.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 100 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
