# Electrical repair, detailed placement and placement reports
source flow/common.tcl
load_checkpoint stitch
require_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Both modes hold scan_en and scan_mode constant, and the functional mode
# scan_in, so OpenSTA sees no slew on them, repair would leave every SE pin
# on the port and buffer_ports would skip them. They are buffered and
# repaired with the case analysis lifted, which the constraints then restore.
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]

# A buffer at every port, and one tie cell for each load
buffer_ports
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  repair_tie_fanout -separation 2 $cell/$port
}

# The margin leaves room for the moves of legalization.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_constraints $func_sdc

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at SS in functional mode
estimate_parasitics -placement
set timing [report_file place_timing.txt]
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec head -n 2 $timing]
puts "slew, capacitance and fanout violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"

# Utilization of the L
set notch_x [[odb::dbDoubleProperty_find $block fce_notch_x] getValue]
set notch_y [[odb::dbDoubleProperty_find $block fce_notch_y] getValue]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set l_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - ($core_right - $notch_x) * ($core_top - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set out [open [report_file place_utilization.txt] w]
puts $out [format "cells        %8d" $cells]
puts $out [format "cell area    %10.1f um2" $cell_area]
puts $out [format "macro area   %10.1f um2" $macro_area]
puts $out [format "L area       %10.1f um2" $l_area]
puts $out [format "utilization  %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $out
puts [exec cat [report_file place_utilization.txt]]

connect_supplies
save_checkpoint place
