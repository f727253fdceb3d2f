# Setup repair on the placed database, as an estimate of what the tree and
# route stages will start from
source flow/common.tcl
load_checkpoint place

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Sizing, Vt swaps and buffering only; the netlist's registers stay as they are.
repair_timing -setup -skip_pin_swap -max_utilization 70 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing [report_file place_repair_timing.txt]
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end >> $timing
puts [exec head -n 2 $timing]

connect_supplies
save_checkpoint place_repair
