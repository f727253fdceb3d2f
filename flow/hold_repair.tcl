# Hold repaired again after the load moves, at SS and FF
set ::corners {slow fast}
set ::clock_tree_built 1
source flow/common.tcl
load_checkpoint hold_split
source flow/sram_hold.tcl

if {![grt::have_routes]} {
  error "hold_split.odb holds no global routes"
}
set congestion [report_file grt_congestion.rpt]
set timing [report_file hold_repair_timing.txt]
estimate_parasitics -global_routing
report_worst_slack -max > $timing
report_worst_slack -min >> $timing

apply_sram_hold_margin $sram_extra_hold
repair_timing -hold -hold_margin 5 -max_utilization 75 -max_buffer_percent 5
remove_sram_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 7 $timing]
check_placement -verbose

connect_supplies
save_checkpoint hold_repair
