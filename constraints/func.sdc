# Issime-FCE functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional use. scan_mode = 0 keeps the reset synchronizers
# in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en = 0 selects the functional data of every scan flop and leaves the
# clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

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

# Weight stream
set weight_in [get_ports {weight_tdata[*] weight_tvalid weight_tlast}]
set_input_delay {*}$core -max 500 $weight_in
set_input_delay {*}$core -min 0 $weight_in
set_output_delay {*}$core -max 500 [get_ports weight_tready]
set_output_delay {*}$core -min 0 [get_ports weight_tready]

# Hidden stream
set hidden_in [get_ports {hidden_tdata[*] hidden_tvalid hidden_tlast}]
set_input_delay {*}$core -max 450 $hidden_in
set_input_delay {*}$core -min 0 $hidden_in
set_output_delay {*}$core -max 450 [get_ports hidden_tready]
set_output_delay {*}$core -min 0 [get_ports hidden_tready]

# Gradient stream
set grad_out [get_ports {grad_tdata[*] grad_tvalid grad_tlast grad_tuser}]
set_input_delay {*}$core -max 450 [get_ports grad_tready]
set_input_delay {*}$core -min 0 [get_ports grad_tready]
set_output_delay {*}$core -max 450 $grad_out
set_output_delay {*}$core -min 0 $grad_out

# Loss stream
set loss_out [get_ports {loss_data[*] loss_valid}]
set_input_delay {*}$core -max 400 [get_ports loss_ready]
set_input_delay {*}$core -min 0 [get_ports loss_ready]
set_output_delay {*}$core -max 400 $loss_out
set_output_delay {*}$core -min 0 $loss_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Clock crossings
# The clocks are asynchronous and every crossing ends on a synchronizer or on
# held data sampled after one, so we bound the delay from core_clk to
# fabric_clk instead of timing it against either clock.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 1000
# The same bound holds from fabric_clk to core_clk.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 1000
# Between asynchronous clocks a hold check has no fixed edge to refer to.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The same holds from fabric_clk to core_clk.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Resets
# The input delays give each asynchronous reset a start point in its own
# domain.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# core_rst_n enters only its reset synchronizer, so its wire is bounded
# instead of being timed against core_clk.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
# fabric_rst_n likewise enters only its own synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] 1000
# An asynchronous input has no clock edge for a hold check.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Scan ports
# The chains shift only with scan_en = 1, so scan_in carries no data in
# functional mode. Holding it at 0 keeps the first SI pin of each chain out of
# timing, which OpenSTA would otherwise check although scan_en = 0 deselects it.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric 0 [get_ports {scan_out[8]}]
# scan_out is not observed in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
