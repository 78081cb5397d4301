# Scan shift mode

# shift clocks
create_clock -name clk -period 40.0 [get_ports clk]

# Both clock pins run at the shift rate from one tester source, rising edges
# aligned, so chains on the two clocks are timed together.
create_generated_clock -name fabric_clk -source [get_ports clk] -divide_by 1 [get_ports fabric_clk]

# uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold shift and the reset bypass on. The clock gates then pass the clock
# through their test enable, and the resets come straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive the inputs, except when the hand-off timing views are written.
if {![info exists ::view_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pc_valid pc_data[*] pc_tone[*] pc_line[*] pc_last}]

source /opt/signoff/sdc.tcl

# precoder bus, against the clock at the block pin as in func
set_input_delay -clock clk -max 20.0 [get_ports pc_ready]
set_input_delay -clock clk -min 0 [get_ports pc_ready]
set_output_delay -clock clk -max 20.0 [get_ports {pc_valid pc_data[*] pc_tone[*] pc_line[*] pc_last}]
set_output_delay -clock clk -min 0 [get_ports {pc_valid pc_data[*] pc_tone[*] pc_line[*] pc_last}]

# compute-side ports, chains 0 to 6 and the input of chain 7
set compute_arrival [at_mean_arrival clk]
set compute_inputs [get_ports {fr_pay_tdata[*] fr_pay_tvalid[*] fr_pay_tlast[*] fr_pay_tuser[*] fr_desc_tdata[*] fr_desc_tvalid[*] fr_desc_tuser[*] fr_desc_tlast[*] rst_n scan_en test_mode scan_in[*]}]
set compute_outputs [get_ports {fr_pay_tready[*] fr_desc_tready[*] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay {*}$compute_arrival -max 20.0 $compute_inputs
set_input_delay {*}$compute_arrival -min 0 $compute_inputs
set_output_delay {*}$compute_arrival -max 20.0 $compute_outputs
set_output_delay {*}$compute_arrival -min 0 $compute_outputs

# Fabric-side ports and the output of chain 7. The chain changes from clk to
# fabric_clk through a lock-up latch.
set fabric_arrival [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready fabric_rst_n}]
set fabric_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[7]}]
set_input_delay {*}$fabric_arrival -max 20.0 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 20.0 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# Bound the reset inputs to one shift period and drop their hold check.
# With test_mode high they drive every register's reset pin directly, and the
# tester holds them still while it shifts. The bound spans the input delay,
# which counts from the registers' mean clock arrival that the timer adds to
# the path even with -ignore_clock_latency.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]
