# CLOCKS

create_clock -name clk -period 7.40 [get_ports clk]

# The AXI4-Lite clock is the core clock with every other pulse removed by the clock gate, whose enable is lite_phase.
create_generated_clock -name clk_lite -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_reset.u_lite_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Functional mode: scan is off and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set lite_outside [at_mean_arrival clk_lite]

# record stream, west
set_input_delay {*}$core_outside -max 3.1 [get_ports {s_axis_rec_tdata[*] s_axis_rec_tvalid s_axis_rec_tlast s_axis_rec_tuser}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_rec_tdata[*] s_axis_rec_tvalid s_axis_rec_tlast s_axis_rec_tuser}]
set_output_delay {*}$core_outside -max 3.9 [get_ports s_axis_rec_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_rec_tready]

# flush stream, east
set_input_delay {*}$core_outside -max 3.1 [get_ports m_axis_flush_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_flush_tready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {m_axis_flush_tdata[*] m_axis_flush_tvalid m_axis_flush_tlast m_axis_flush_tuser[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_flush_tdata[*] m_axis_flush_tvalid m_axis_flush_tlast m_axis_flush_tuser[*]}]

# clock phase, mid-south
set_input_delay {*}$core_outside -max 3.1 [get_ports lite_phase]
set_input_delay {*}$core_outside -min 0.0 [get_ports lite_phase]

# AXI4-Lite, north
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
    s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
    s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 7.1 $lite_inputs
set_input_delay {*}$lite_outside -min 0.0 $lite_inputs
set_output_delay {*}$lite_outside -max 7.1 $lite_outputs
set_output_delay {*}$lite_outside -min 0.0 $lite_outputs

# scan data, south, timed like the control pins beside them
set_input_delay {*}$core_outside -max 3.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS

# rst_n is asynchronous and reaches only the first stage of its two-flop synchronizer. Bound the wire to it
# and drop hold, which the synchronizer makes irrelevant.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check, as above.
set_false_path -hold -from [get_ports rst_n]

# s_axil_aresetn is asynchronous and reaches only the first stage of its synchronizer on clk_lite. Bound it
# the same way.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports s_axil_aresetn]
# s_axil_aresetn: no hold check, as above.
set_false_path -hold -from [get_ports s_axil_aresetn]
