# Loose clocks with every input timed, the resets and test_mode too, so that no enable keeps its
# multiplexer for timing and every enable of the chosen width becomes a gate.
create_clock -name clk -period 100.0 [get_ports clk]
create_clock -name ring_clk -period 400.0 [get_ports ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[7]}]
set core_inputs [get_ports {rst_n test_mode scan_en s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set_input_delay 1.0 -clock clk $core_inputs
set_input_delay 1.0 -clock ring_clk $ring_inputs
set_output_delay 1.0 -clock clk [get_ports {s_axis_tready m_axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay 1.0 -clock ring_clk [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
