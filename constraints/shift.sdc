# Issime-FCE scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# In shift, scan_mode = 1 bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 selects the scan input of every scan flop and turns every clock
# gate on.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival over all registers of the clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Core domain
set core_in [get_ports {weight_tdata[*] weight_tvalid weight_tlast hidden_tdata[*] hidden_tvalid hidden_tlast grad_tready loss_ready core_rst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {weight_tready hidden_tready grad_tdata[*] grad_tvalid grad_tlast grad_tuser loss_data[*] loss_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric domain
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[8]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[8]}]
set_input_delay {*}$fabric -max 3000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 3000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Clock crossings
# The clocks stay asynchronous in shift and no chain crosses between them, so
# the functional crossings keep their bound from core_clk to fabric_clk.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 1000
# The same bound holds from fabric_clk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 1000
# Between asynchronous clocks a hold check has no fixed edge to refer to.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same holds from fabric_clk to core_clk.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
