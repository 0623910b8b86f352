# CLOCKS

create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Scan shift: test_mode bypasses the reset synchronizers and scan_en opens every clock gate, so the AXI4-Lite
# registers take the core clock through their gate and no generated clock is defined.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan data of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held released while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# AXI4-Lite reset held released, as rst_n.
set_case_analysis 1 [get_ports s_axil_aresetn]

# ELECTRICAL

set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set shifted_inputs [get_ports {lite_phase s_axis_rec_tdata[*] s_axis_rec_tvalid s_axis_rec_tlast s_axis_rec_tuser
    m_axis_flush_tready s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
    s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[*]}]
set_input_delay {*}$core_outside -max 10.0 $shifted_inputs
set_input_delay {*}$core_outside -min 0.0 $shifted_inputs
set_output_delay {*}$core_outside -max 10.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]
