# Global route, then repair on its parasitics at SS and FF
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint cts_repair

set congestion [report_file grt_congestion.rpt]
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
set timing [report_file grt_timing.txt]
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing

# Slew and capacitance, then setup, then hold. Each round moves cells, so
# their nets are routed again.
# The scan enable nets are repaired too, with their case analysis lifted as
# at placement: on r3 the SE pins of the SRAM gate copies, added after
# placement, reached 870 ps of slew at SS (limit 320).
# r6 met every slew limit here at a margin of 10%, yet sign-off found 17
# pins over 320 ps at SS, up to 394 ps, on x1 drivers whose routed nets came
# out longer than their global routes. The margin is 20%, and slew is
# repaired again after setup and hold, which resize and add cells.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
  repair_design -slew_margin 20 -cap_margin 20
  read_constraints $::func_sdc
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion
  estimate_parasitics -global_routing
}
repair_electrical

# Setup to a margin of 5 ps, which r6 lost from global route to extraction
repair_timing -setup -setup_margin 5 -skip_pin_swap -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Hold at SS and FF. Since the chains are stitched by clock branch, r4 had
# 174 endpoints below zero here (r3: 1,174, most on SI pins), so the repair
# is short. Routing the 1,240 hold buffers of r3's ECO took a pass over the
# whole die, so hold is met before detailed routing.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -max_utilization 75 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# Hold in scan shift behind scan_in and the reset ports
source flow/shift_hold.tcl
set shift_report [report_file grt_shift_hold.txt]
file delete $shift_report
estimate_parasitics -global_routing
global_route -start_incremental
set shift_cells [repair_shift_port_hold 10 $shift_report]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
puts [exec cat $shift_report]

estimate_parasitics -global_routing
repair_electrical
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 6 $timing]

connect_supplies
save_checkpoint grt
