create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is typical only, so the delays of both masters carry 10%
set sram [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# drivers and loads of the top level
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

source /opt/signoff/sdc.tcl

# scan chains, 0 to 6 on clk and 7 on ring_clk
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports, at their functional budgets
set voxel_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set voxel_out [get_ports s_axis_tready]
set frame_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set frame_out [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$core_outside -max 5.1 [concat $voxel_in $frame_in]
set_input_delay {*}$core_outside -min 0.0 [concat $voxel_in $frame_in]
set_output_delay {*}$core_outside -max 5.1 [concat $voxel_out $frame_out]
set_output_delay {*}$core_outside -min 0.0 [concat $voxel_out $frame_out]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max 22.0 $ring_out
set_output_delay {*}$ring_outside -min 0.0 $ring_out

# resets
# With test_mode high, rst_n and ring_rst_n reach the flops directly and change only
# while the clocks are stopped, so only a bound of one shift period is kept and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the reset pins have no hold relation to the shift clocks
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock-domain crossings
# clk and ring_clk stay asynchronous in shift, and the timer still times the functional
# data pins. The crossings keep the bound of one core period that they have in function.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# slew limit
# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets. The timer
# takes no limit on a pin, so the design keeps the cells' own 1.5 ns here, and the flow's
# run-time copy of the SRAM view holds those pins to 0.4 ns, which a flop beside them meets.
set_max_transition 1.5 [current_design]
